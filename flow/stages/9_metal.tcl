# -----------------------------------------------------------------------------
# 9_metal.tcl : metal-only change on the routed base
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_db $::env(BASE_ODB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# The metal-only change routes on these layers alone; Metal5 and TopMetal1,
# which carry the grid and the clock trunks, stay as the base has them
set metal_eco_layers Metal2-Metal4

source $flow/metal/metal_eco.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source $flow/metal/metal_hold.tcl

write_stage 9_metal
write_verilog $build/9_metal.v
write_sdc $build/9_metal.sdc
write_spef $build/9_metal.spef
report_stage 9_metal
report_modes 9_metal

# Hold of the changed endpoints in each mode, each in a session of its own
set endpoint_file $reports/9_metal.endpoints.txt
set endpoint_names [lmap iterm [hold_endpoints] {pin_name $iterm}]
set handle [open $endpoint_file w]
puts $handle [join $endpoint_names \n]
close $handle
set missed 0
foreach mode {wideband narrowband shift} {
    set ::env(MODE_SDC) [file join [file dirname $::sdc_flow] $mode.sdc]
    set ::env(ENDPOINTS) $endpoint_file
    exec [info nameofexecutable] -exit $flow/metal/hold_mode.tcl \
        > $reports/9_metal.$mode.hold.log 2>@1
    set handle [open $reports/9_metal.$mode.hold_endpoints.rpt]
    set lines [split [string trim [read $handle]] \n]
    if {[llength $lines] != [llength $endpoint_names]} {
        error "metal hold: FAIL, $mode reports [llength $lines] of [llength $endpoint_names] changed endpoints"
    }
    foreach line $lines {
        lassign $line name slack
        puts [format "metal hold: %-10s %-48s %7.3f ns at fast" $mode $name $slack]
        if {![string is double -strict $slack] || $slack < $hold_target} {
            incr missed
        }
    }
    close $handle
}
if {$missed > 0} {
    error "metal hold: FAIL, $missed changed endpoints below $hold_target ns at the fast corner across the modes"
}

# Slack through every net that the change touched, at both corners
set handle [open $reports/9_metal.changed.rpt w]
foreach name $changed_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach {kind corner} {max slow min fast} {
        set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner] 0]
        if {$path eq ""} {
            puts $handle [format "%-48s %-4s %-5s unconstrained" $name $kind $corner]
        } else {
            puts $handle [format "%-48s %-4s %-5s %8.3f" $name $kind $corner [get_property $path slack]]
        }
    }
}
close $handle

write_gds 9_metal
