# -----------------------------------------------------------------------------
# report_mode.tcl : timing of one stage under one mode's constraints
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

set stage $::env(STAGE)
set sdc   $::env(MODE_SDC)
set mode  [file rootname [file tail $sdc]]

read_stage $stage
if {[string match {[3-7]_*} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
source $platform/setRC.tcl
if {[string match {[3-7]_*} $stage]} {
    set_propagated_clock [all_clocks]
}
if {[string match {[5-7]_*} $stage]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set file [open $reports/$stage.$mode.rpt w]
puts $file [format "%-12s %-12s setup %7.3f  tns %9.3f  hold %7.3f" $stage $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/$stage.$mode.setup.rpt
