# -----------------------------------------------------------------------------
# mux_checks.tcl : gating and pulse-width checks behind the rate mux
# -----------------------------------------------------------------------------

set database $::env(DATABASE)
set mode     $::env(MODE)
set report   $::env(REPORT)
set root_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# =============================================================================
# Views, slow corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram_ref/lib/${macro}_slow_1p08V_125C.lib
}

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $sram_ref/lef/$macro.lef
    }
    read_def $database
}

set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$root_dir/constraints"}]
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# =============================================================================
# Mux cells and their clock fanout
# =============================================================================

# The cells instantiated in the clock mux: two gates, the merge gate and the
# three test muxes. Its synchronizer flops are registers, not clock cells.
set mux_cells [get_cells -quiet {
    u_clock_mux.u_wb_gate
    u_clock_mux.u_nb_gate
    u_clock_mux.u_merge
    u_clock_mux.u_*_test_mux.u_mux
}]
if {[llength $mux_cells] != 6} {
    puts "mux checks: found [llength $mux_cells] of the 6 clock mux cells"
    exit 1
}

# Every clock gate and sink fed by a mux cell, through buffers, inverters
# and further clock gates
set registers [all_registers -cells]
set gates {}
set checked {}
set seen {}
set front {}
foreach cell $mux_cells {
    lappend checked [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend front $pin
    }
}
while {[llength $front]} {
    set next {}
    foreach driver $front {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $load]
            set name [get_full_name $inst]
            if {$name in $checked} continue
            lappend checked $name
            if {$inst in $registers} continue
            set cell [get_lib_cells -of_objects $inst]
            set clock_inputs [get_pins -of_objects $inst -filter "direction == input && is_clock"]
            set through [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            if {!$through && [llength $clock_inputs] == 1} {
                lappend gates $inst
                set through 1
            }
            if {$through} {
                foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend next $pin
                }
            }
        }
    }
    set front $next
}

# =============================================================================
# Clock-gating checks
# =============================================================================

# The enable pins of the mux gates and of every clock gate behind the mux,
# and the select and data pins of the merge gate and test muxes, where an
# inferred gating check may stand
set gating_pins {}
foreach cell [concat $mux_cells $gates] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend gating_pins $pin
        }
    }
}

set out [open $report w]
puts $out "mode $mode, [llength $mux_cells] mux cells, [llength $gates] clock gates behind them"
close $out

set gating_checks 0
set gating_slack ""
set failures {}
foreach pin $gating_pins {
    foreach delay {max min} {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack eq "" || $slack eq "INF"} continue
            incr gating_checks
            if {$gating_slack eq "" || $slack < $gating_slack} {
                set gating_slack $slack
            }
            if {$slack < 0} {
                lappend failures "gating $delay at [get_full_name $pin], slack $slack ns"
            }
        }
    }
}
report_checks -to $gating_pins -path_delay min_max -group_path_count 1000 -endpoint_path_count 1 \
    -format end >> $report
report_checks -to $gating_pins -path_delay min_max -group_path_count 3 -format full_clock_expanded \
    -digits 3 >> $report

# =============================================================================
# Minimum pulse width
# =============================================================================

with_output_to_variable text {report_check_types -min_pulse_width -max_count 1000000 -digits 3}
set out [open $report a]
puts $out "\nminimum pulse width, every clock pin of the timer"
puts $out $text
close $out

set width_checks 0
set width_slack ""
foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> inst pin level required actual slack]} {
        continue
    }
    if {$inst ni $checked} continue
    incr width_checks
    if {$width_slack eq "" || $slack < $width_slack} {
        set width_slack $slack
    }
    if {$slack < 0} {
        lappend failures "pulse width $level at $inst/$pin, $actual ns for $required ns"
    }
}

# =============================================================================
# Result
# =============================================================================

puts ""
puts "mux checks: mode $mode, [llength $gates] clock gates behind the mux, report in $report"
puts "FIGURE mux_gating_checks_$mode $gating_checks"
puts "FIGURE mux_pulse_width_checks_$mode $width_checks"
if {$gating_checks > 0} {
    puts [format "FIGURE mux_gating_slack_%s_ns %.3f" $mode $gating_slack]
} else {
    lappend failures "no clock-gating check found"
}
if {$width_checks > 0} {
    puts [format "FIGURE mux_pulse_width_slack_%s_ns %.3f" $mode $width_slack]
} else {
    lappend failures "no pulse-width check found"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "mux checks: MISS $failure"
    }
    exit 1
}
puts "mux checks: $mode clean"
exit 0
