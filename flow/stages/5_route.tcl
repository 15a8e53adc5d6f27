# -----------------------------------------------------------------------------
# 5_route.tcl : detailed routing
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 4_groute
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers
read_guides $build/4_groute.guide

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc $reports/5_route.drc.rpt \
    -verbose 1

check_antennas -report_file $reports/5_route.antenna.rpt

write_stage 5_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_route
