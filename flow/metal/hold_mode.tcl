# -----------------------------------------------------------------------------
# hold_mode.tcl : hold of the changed endpoints under one mode
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

set sdc  $::env(MODE_SDC)
set mode [file rootname [file tail $sdc]]

read_stage 9_metal
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set handle [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $handle]] \n]
close $handle

set out [open $reports/9_metal.$mode.hold_endpoints.rpt w]
foreach name $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$path eq ""} {
        error "metal hold: no hold path to $name in $mode"
    }
    puts $out [format "%-48s %7.3f" $name [get_property $path slack]]
}
close $out
