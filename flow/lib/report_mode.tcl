# -----------------------------------------------------------------------------
# report_mode.tcl : timing of one stage under one mode's constraints
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

set stage $::env(STAGE)
set sdc   $::env(MODE_SDC)
set mode  [file rootname [file tail $sdc]]

read_stage $stage
if {[string match {[3-79]_*} $stage]} {
    set ::clock_tree_built 1
}
tee -variable sdc_messages -quiet "read_sdc $sdc"
source $platform/setRC.tcl
if {[string match {[3-79]_*} $stage]} {
    set_propagated_clock [all_clocks]
}
if {[string match {[5-79]_*} $stage]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set file [open $reports/$stage.$mode.rpt w]
puts $file [format "%-12s %-12s setup %7.3f  tns %9.3f  hold %7.3f" $stage $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/$stage.$mode.setup.rpt

# Constraint checks: a name that matches nothing, or an endpoint that no
# constraint reaches, stops the stage.
tee -variable setup_messages -quiet {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set problems {}
foreach line [split $sdc_messages \n] {
    if {[regexp -nocase {not found|matches nothing|no .* objects? match} $line]} {
        lappend problems $line
    }
}
set section ""
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning.*unconstrained endpoints} $line]} {
        set section unconstrained
    } elseif {[regexp {^Warning.*unclocked register/latch pins} $line]} {
        set section unclocked
    } elseif {[regexp {^Warning} $line]} {
        set section other
        lappend problems $line
    } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)} $line -> clock_pin]} {
        lappend problems "unclocked register pin $clock_pin"
    } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)} $line -> endpoint]} {
        set unread 0
        foreach pattern $unread_inputs {
            if {[string match $pattern $endpoint]} {
                set unread 1
            }
        }
        if {!$unread} {
            lappend problems "unconstrained endpoint $endpoint"
        }
    }
}
set file [open $reports/$stage.$mode.constraints.rpt w]
puts $file [join [concat [split $sdc_messages \n] [split $setup_messages \n]] \n]
close $file
if {[llength $problems] > 0} {
    puts [join $problems \n]
    error "constraints of $mode at $stage: [llength $problems] problems, see $reports/$stage.$mode.constraints.rpt"
}
