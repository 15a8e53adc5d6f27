# -----------------------------------------------------------------------------
# 7_eco.tcl : ECO round on the finished database
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 6_finish
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $build/6_finish.spef

source $flow/txcal/eco.tcl

write_stage 7_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
report_modes 7_eco
