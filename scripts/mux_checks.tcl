# -----------------------------------------------------------------------------
# mux_checks.tcl : gating and pulse-width checks behind the rate mux
# -----------------------------------------------------------------------------

set database $::env(DATABASE)
set mode     $::env(MODE)
set report   $::env(REPORT)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]
set root_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# =============================================================================
# Views of one corner
# =============================================================================

# The kit's fast SRAM views are characterized at -55 C, the cells at -40 C.
array set sram_corner {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
}
if {![info exists sram_corner($corner)]} {
    puts "mux checks: no corner $corner"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

set libraries [list $platform/lib/sg13g2_stdcell_$corner.lib]
foreach macro $sram_macros {
    lappend libraries $sram_ref/lib/${macro}_$sram_corner($corner).lib
}
foreach library $libraries {
    if {![file readable $library]} {
        puts "mux checks: no library $library"
        exit 1
    }
    read_liberty $library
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

# The extraction has one RC corner, so every library corner reads the same SPEF.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# =============================================================================
# Named checks
# =============================================================================

# The rate gate whose enable path is timed in each mode. Case analysis holds
# the other gate shut, and in shift both.
array set select_gate {
    wideband   u_clock_mux.u_wb_gate
    narrowband u_clock_mux.u_nb_gate
    shift      {}
}

# The gates at the core clock root, which stop the live and calibration
# parts. Each has gating checks of its own beside those behind the mux.
set root_gates {
    live_gate  u_live_gate.u_icg
    cal_gate   u_cal_gate.u_icg
}

# Clock roots at the test muxes and the root gates. core_clk is the rate mux
# output.
set roots {
    core_clk   u_clock_mux.u_core_test_mux.u_mux/X
    wb_clk     u_clock_mux.u_wb_test_mux.u_mux/X
    nb_clk     u_clock_mux.u_nb_test_mux.u_mux/X
    live_clk   u_live_gate.u_icg/GCLK
    cal_clk    u_cal_gate.u_icg/GCLK
    hclk_root  u_hclk_test_mux.u_mux/X
}

# Clock pins of the rate gates, fed from the sample clock ports. In shift both
# sample clocks stand still.
array set gate_clocks {
    wideband   {wb_gate u_clock_mux.u_wb_gate/CLK nb_gate u_clock_mux.u_nb_gate/CLK}
    narrowband {wb_gate u_clock_mux.u_wb_gate/CLK nb_gate u_clock_mux.u_nb_gate/CLK}
    shift      {}
}

if {![info exists select_gate($mode)]} {
    puts "mux checks: no mode $mode"
    exit 1
}

set expected {}
if {$select_gate($mode) ne ""} {
    set gate_name [string map {u_clock_mux.u_ ""} $select_gate($mode)]
    lappend expected gating_setup.$gate_name gating_hold.$gate_name
}
lappend expected gating_setup.behind_mux gating_hold.behind_mux
foreach {name inst} $root_gates {
    lappend expected gating_setup.$name gating_hold.$name
}
foreach {name pin} $roots {
    lappend expected pulse_high.$name pulse_low.$name pulse_sinks.$name
}
foreach {name pin} $gate_clocks($mode) {
    lappend expected pulse.$name
}

set results [dict create]
set failures {}

proc record {name pin slack} {
    global results
    dict set results $name [list $pin $slack]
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

# Clock sink pins below one root, each with 1 where an odd count of
# inverters lies between, so that the root's high pulse is the sink's low one
proc root_sinks {root} {
    set sinks [dict create]
    set seen [dict create]
    set front [list $root 0]
    while {[llength $front]} {
        set next {}
        foreach {driver inverted} $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [get_cells -of_objects $load]
                set cell [get_lib_cells -of_objects $inst]
                if {[get_property $cell is_buffer]} {
                    set passes $inverted
                } elseif {[get_property $cell is_inverter]} {
                    set passes [expr {!$inverted}]
                } else {
                    dict set sinks [get_full_name $load] $inverted
                    if {![get_property $cell is_clock_gate]} continue
                    set passes $inverted
                }
                foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend next $pin $passes
                }
            }
        }
        set front $next
    }
    return $sinks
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
puts $out "mode $mode, corner $corner, [llength $mux_cells] mux cells, [llength $gates] clock gates behind them"
close $out

set gating_checks 0
set gating_slack ""
foreach pin $gating_pins {
    set pin_name [get_full_name $pin]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_clock_mux.* $inst_name]} {
        set names [list [string map {u_clock_mux.u_ "" .u_mux ""} $inst_name]]
    } else {
        set names [list behind_mux]
    }
    foreach {name inst} $root_gates {
        if {$inst_name eq $inst} {
            lappend names $name
        }
    }
    foreach delay {max min} kind {gating_setup gating_hold} {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack eq "" || $slack eq "INF"} continue
            incr gating_checks
            if {$gating_slack eq "" || $slack < $gating_slack} {
                set gating_slack $slack
            }
            if {$slack < 0} {
                lappend failures "gating $delay at $pin_name, slack $slack ns"
            }
            foreach short $names {
                set name $kind.$short
                if {![dict exists $results $name] || $slack < [lindex [dict get $results $name] 1]} {
                    record $name $pin_name $slack
                }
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

# Required width of every clock pin, by level
set required [dict create]
set width_checks 0
set width_slack ""
set width_misses {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> inst pin level need_width actual_width slack]} {
        if {[regexp {\((MET|VIOLATED)\)} $line]} {
            lappend failures "unparsed pulse-width line: $line"
        }
        continue
    }
    dict set required $inst/$pin $level [list $need_width $slack]
    if {$inst ni $checked} continue
    incr width_checks
    if {$width_slack eq "" || $slack < $width_slack} {
        set width_slack $slack
    }
    if {$slack < 0} {
        lappend width_misses "pulse width $level at $inst/$pin, $actual_width ns for $need_width ns"
    }
}

# Only the first ten misses are named here. The report holds them all.
set shown 10
lappend failures {*}[lrange $width_misses 0 [expr {$shown - 1}]]
if {[llength $width_misses] > $shown} {
    lappend failures "pulse width at [expr {[llength $width_misses] - $shown}] more clock pins"
}

foreach {name pin} $gate_clocks($mode) {
    if {![dict exists $required $pin]} continue
    set worst ""
    dict for {level values} [dict get $required $pin] {
        set slack [lindex $values 1]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    record pulse.$name $pin $worst
}

# The pulse at a root runs from its latest opening edge to its earliest
# closing edge, without the reconvergence credit of the sink checks. It must
# cover the widest pulse that any sink below the root requires.
set out [open $report a]
puts $out "\nminimum pulse width at the clock roots"
puts $out [format "%-10s %-40s %-5s %9s %9s %9s" root pin level required actual slack]
foreach {name pin_name} $roots {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        lappend failures "no pin $pin_name"
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts $out "$name: [llength $clocks] clocks at $pin_name"
        continue
    }
    set period [get_property [lindex $clocks 0] period]

    set sinks [root_sinks $pin]
    set need(high) ""
    set need(low)  ""
    set sink_count 0
    set sink_pin ""
    set sink_slack ""
    dict for {sink inverted} $sinks {
        if {![dict exists $required $sink]} continue
        incr sink_count
        dict for {level values} [dict get $required $sink] {
            lassign $values width slack
            if {$inverted} {
                set level [expr {$level eq "high" ? "low" : "high"}]
            }
            if {$need($level) eq "" || $width > $need($level)} {
                set need($level) $width
            }
            if {$sink_slack eq "" || $slack < $sink_slack} {
                set sink_slack $slack
                set sink_pin $sink
            }
        }
    }
    if {$sink_count > 0} {
        record pulse_sinks.$name $sink_pin $sink_slack
    }

    set rise_early [get_property $pin arrival_min_rise]
    set rise_late  [get_property $pin arrival_max_rise]
    set fall_early [get_property $pin arrival_min_fall]
    set fall_late  [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise_late] || ![string is double -strict $fall_late]
        || [string match *INF* "$rise_early $rise_late $fall_early $fall_late"]} {
        puts $out "$name: no arrival at $pin_name"
        continue
    }
    set actual(high) [expr {fmod(fmod($fall_early - $rise_late, $period) + $period, $period)}]
    set actual(low)  [expr {fmod(fmod($rise_early - $fall_late, $period) + $period, $period)}]
    foreach level {high low} {
        if {$need($level) eq ""} continue
        set slack [expr {$actual($level) - $need($level)}]
        puts $out [format "%-10s %-40s %-5s %9.3f %9.3f %9.3f" $name $pin_name $level \
            $need($level) $actual($level) $slack]
        record pulse_$level.$name $pin_name $slack
    }
}
close $out

# =============================================================================
# Result
# =============================================================================

puts ""
puts "mux checks: mode $mode, corner $corner, [llength $gates] clock gates behind the mux, report in $report"
foreach name [concat $expected [lsort [dict keys $results]]] {
    if {[info exists printed($name)]} continue
    set printed($name) 1
    if {![dict exists $results $name]} {
        puts [format "CHECK %s %s %-24s %-48s %9s %s" $corner $mode $name - - MISSING]
        lappend failures "no check $name"
        continue
    }
    lassign [dict get $results $name] pin slack
    set verdict [expr {$slack < 0 ? "MISS" : "MET"}]
    puts [format "CHECK %s %s %-24s %-48s %9.3f %s" $corner $mode $name $pin $slack $verdict]
    if {$slack < 0} {
        lappend failures "$name at $pin, slack [format %.3f $slack] ns"
    }
}

# The slow corner keeps the figure names of the slow-only check.
set suffix [expr {$corner eq "slow_1p08V_125C" ? "" : "_$corner"}]
puts "FIGURE mux_gating_checks_$mode$suffix $gating_checks"
puts "FIGURE mux_pulse_width_checks_$mode$suffix $width_checks"
if {$gating_checks > 0} {
    puts [format "FIGURE mux_gating_slack_%s%s_ns %.3f" $mode $suffix $gating_slack]
} else {
    lappend failures "no clock-gating check found"
}
if {$width_checks > 0} {
    puts [format "FIGURE mux_pulse_width_slack_%s%s_ns %.3f" $mode $suffix $width_slack]
} else {
    lappend failures "no pulse-width check found"
}

set at [expr {$suffix eq "" ? "" : " at $corner"}]
if {[llength $failures]} {
    foreach failure $failures {
        puts "mux checks: MISS $failure"
    }
    puts "mux checks: $mode failed$at"
    exit 1
}
puts "mux checks: $mode clean$at"
exit 0
