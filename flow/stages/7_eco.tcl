# -----------------------------------------------------------------------------
# 7_eco.tcl : hold repair on the extracted block, and GDS
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 6_finish
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Sign-off's extraction of 6_finish, one copy a corner
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_parasitics/$corner.spef
}

source $flow/txcal/eco.tcl

write_stage 7_eco
write_verilog $build/7_eco.v
write_sdc $build/7_eco.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
report_stage 7_eco
report_modes 7_eco

write_gds 7_eco
