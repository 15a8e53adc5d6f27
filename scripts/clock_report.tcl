# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew at every sink
# -----------------------------------------------------------------------------

set database $::env(DATABASE)
set mode     $::env(MODE)
set root_dir [file dirname [file dirname [file normalize [info script]]]]

set insertion_limit 2.7
set skew_limit      0.6

# Clocks measured in each mode. The idle rate's core clock is left out,
# because case analysis cuts it from its master.
array set measured {
    wideband   {clk_wb clk_wb_core clk_nb hclk}
    narrowband {clk_nb clk_nb_core clk_wb hclk}
    shift      {scan_clk}
}
set limited {clk_wb* clk_nb* scan_clk*}
set from_sample_pin {clk_wb* clk_nb*}

if {![info exists measured($mode)]} {
    puts "clock report: no mode $mode"
    exit 1
}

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

# =============================================================================
# Constraints and parasitics
# =============================================================================

set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$root_dir/constraints"}]
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ESTIMATE=global_route routes the database again with the flow's layer
# settings, to judge a tree at global routing before detailed routing.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_route"} {
    source $platform/setRC.tcl
    set file [open $root_dir/flow/txcal/setup.tcl]
    set settings [read $file]
    close $file
    if {![regexp -line {^set\s+signal_layers\s+(\S+)$} $settings -> signal_layers]
        || ![regexp -line {^set\s+macro_extension\s+(\S+)$} $settings -> macro_extension]
        || ![regexp {array set route_adjustment \{([^\}]*)\}} $settings -> adjustments]} {
        puts "clock report: no routing settings in flow/txcal/setup.tcl"
        exit 1
    }
    array set route_adjustment $adjustments
    set_routing_layers -signal $signal_layers
    foreach layer [array names route_adjustment] {
        set_global_routing_layer_adjustment $layer $route_adjustment($layer)
    }
    set_macro_extension $macro_extension
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# =============================================================================
# Sinks
# =============================================================================

# Every register clock pin, lockup latches and spare flip-flops included,
# and the clock pin of every port of every SRAM. The BIST clock pins are
# tied off and are no sinks. A register clock pin that no clock reaches,
# such as a tied one, counts below as a sink without a measured clock.
set sinks [all_registers -clock_pins]
set register_pins [llength $sinks]
foreach inst [get_cells *] {
    if {![get_property $inst is_memory]} continue
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $inst]] {
        if {[get_property $lib_pin is_register_clock]} {
            lappend sinks [get_pins [get_full_name $inst]/[get_name $lib_pin]]
        }
    }
}
set memory_pins [expr {[llength $sinks] - $register_pins}]

# The tree root of a sink is the first cell behind it that is neither a
# buffer, an inverter nor a clock gate (one of the test muxes), or a port.
proc tree_root {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return unconnected
        }
        if {[info exists ::root_of([get_full_name $net])]} {
            return $::root_of([get_full_name $net])
        }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            return [get_full_name $port]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return undriven
        }
        set inst [get_cells -of_objects $driver]
        set cell [get_lib_cells -of_objects $inst]
        set clock_inputs {}
        set inputs {}
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            lappend inputs $input
            if {[get_property $input is_clock]} {
                lappend clock_inputs $input
            }
        }
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set pin [lindex $inputs 0]
        } elseif {[llength $clock_inputs] == 1} {
            set pin [lindex $clock_inputs 0]
        } else {
            return [get_full_name $inst]
        }
    }
    return loop
}

proc cache_root {pin} {
    set root [tree_root $pin]
    set ::root_of([get_full_name [get_nets -of_objects $pin]]) $root
    return $root
}

# =============================================================================
# Arrivals
# =============================================================================

# Rising arrivals {clock edge early late} at a pin, counted from the clock's
# own port also for the clocks generated at the rate mux. Every sink acts on a
# rising clock pin: the kit's flops, the SRAMs and the closing edge of a
# lockup latch. A falling root edge (the mux's own flops) counts from half
# the period, since every clock keeps the default waveform.
proc rising_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) } $line -> clock edge early late]} {
            continue
        }
        if {$early eq "---" || $late eq "---"} {
            continue
        }
        set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
        lappend found [list $clock $edge [expr {$early - $offset}] [expr {$late - $offset}]]
    }
    return $found
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Skew is taken from the late arrivals alone. The gap between early and late
# at one sink is the derate on the shared path, which reconvergence
# pessimism removal takes back in every check.
set unclocked 0
foreach pin $sinks {
    set arrivals [rising_arrivals $pin]
    set clocked 0
    foreach arrival $arrivals {
        lassign $arrival clock edge early late
        if {$clock ni $measured($mode)} continue
        set domain "$clock [cache_root $pin]"
        set name [get_full_name $pin]
        if {![info exists count($domain)]} {
            set count($domain) 0
            set min_early($domain) $early
            set min_late($domain)  $late
            set max_late($domain)  $late
            set first($domain) $name
            set last($domain) $name
        }
        incr count($domain)
        if {$early < $min_early($domain)} {
            set min_early($domain) $early
        }
        if {$late < $min_late($domain)} {
            set min_late($domain) $late
            set first($domain) $name
        }
        if {$late > $max_late($domain)} {
            set max_late($domain) $late
            set last($domain) $name
        }
        set clocked 1
    }
    if {!$clocked} {
        incr unclocked
    }
}

# =============================================================================
# Report
# =============================================================================

set failures {}
set worst_insertion 0.0
set worst_skew 0.0
puts ""
puts "clock report: mode $mode, [llength $sinks] sinks ($memory_pins SRAM clock pins), $unclocked without a measured clock"
puts [format "%-14s %-36s %6s %8s %8s %8s  %s" clock root sinks min_ns max_ns skew_ns latest]
foreach domain [lsort [array names count]] {
    lassign $domain clock root
    set skew [expr {$max_late($domain) - $min_late($domain)}]
    set flags ""
    if {[matches $clock $from_sample_pin]} {
        set worst_insertion [expr {max($worst_insertion, $max_late($domain))}]
        if {$max_late($domain) > $insertion_limit} {
            lappend failures "$clock insertion [format %.3f $max_late($domain)] ns at $last($domain)"
            append flags " INSERTION"
        }
    }
    if {[matches $clock $limited]} {
        set worst_skew [expr {max($worst_skew, $skew)}]
        if {$skew > $skew_limit} {
            lappend failures "$clock skew [format %.3f $skew] ns behind $root, $first($domain) to $last($domain)"
            append flags " SKEW"
        }
    } else {
        append flags " information"
    }
    puts [format "%-14s %-36s %6d %8.3f %8.3f %8.3f  %s%s" $clock $root $count($domain) \
        $min_early($domain) $max_late($domain) $skew $last($domain) $flags]
}
puts ""

foreach clock $measured($mode) {
    set domains [array names count "$clock *"]
    if {![llength $domains]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set high [tcl::mathfunc::max {*}[lmap domain $domains {set max_late($domain)}]]
    set low  [tcl::mathfunc::min {*}[lmap domain $domains {set min_early($domain)}]]
    puts [format "FIGURE clock_insertion_max_%s_%s_ns %.3f" $mode $clock $high]
    puts [format "FIGURE clock_insertion_min_%s_%s_ns %.3f" $mode $clock $low]
}
if {$mode ne "shift"} {
    puts [format "FIGURE clock_insertion_%s_ns %.3f" $mode $worst_insertion]
}
puts [format "FIGURE clock_skew_%s_ns %.3f" $mode $worst_skew]

# A sink that no measured clock reaches has no insertion to judge.
if {$unclocked > 0} {
    lappend failures "$unclocked sinks reached by no clock of the mode"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock report: MISS $failure"
    }
    exit 1
}
puts "clock report: $mode met (insertion $insertion_limit ns, skew $skew_limit ns)"
exit 0
