# -----------------------------------------------------------------------------
# 6_finish.tcl : fill and extraction of the routed block
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 5_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 6_finish
write_verilog $build/6_finish.v
write_sdc $build/6_finish.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_finish.spef
report_stage 6_finish
report_modes 6_finish
