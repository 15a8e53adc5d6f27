# -----------------------------------------------------------------------------
# rate_mux_delays.tcl : rate mux crossings against the allowance
# -----------------------------------------------------------------------------

foreach name {CORNER DEF_IN SPEF_IN ALLOWANCE_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "rate mux allowance: FAIL, $name is not set"
        exit 1
    }
}
set corner    $::env(CORNER)
set allowance $::env(ALLOWANCE_NS)
if {![string is double -strict $allowance] || $allowance <= 0} {
    puts "rate mux allowance: $corner FAIL, allowance '$allowance' is no time in ns"
    exit 1
}
if {$corner ni {slow fast}} {
    puts "rate mux allowance: $corner FAIL, no such corner (slow or fast)"
    exit 1
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# =============================================================================
# Views
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The SRAMs' fast views are characterized at -55 C
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $sram_macros {
    lappend libraries $sram_ref/lib/${macro}_$sram_corner.lib
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    lappend lefs $sram_ref/lef/$macro.lef
}
foreach file [concat $libraries $lefs [list $::env(DEF_IN) $::env(SPEF_IN) constraints/wideband.sdc]] {
    if {![file readable $file]} {
        puts "rate mux allowance: $corner FAIL, no file $file"
        exit 1
    }
}

foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)

# Both control clocks exist in the wideband constraints, which also set the
# derates.
set mode wideband
set ::clock_tree_built 1
source constraints/wideband.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The timer keeps no early arrival behind the false hold path of rate_nb,
# so that exception is taken off. It does not touch the late figures.
unset_path_exceptions -hold -from [get_ports rate_nb]

# =============================================================================
# Crossings
# =============================================================================

proc pin_of {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] != 1} {
        error "rate mux delays: $pattern matches [llength $pins] pins"
    }
    return $pins
}

# Every figure must be a finite time, or the crossing was not timed.
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "rate mux delays: $property of [get_full_name $pin] is '$value'"
    }
    return $value
}

proc latest {pin} {
    return [expr {max([arrival $pin arrival_max_rise], [arrival $pin arrival_max_fall])}]
}

proc earliest {pin} {
    return [expr {min([arrival $pin arrival_min_rise], [arrival $pin arrival_min_fall])}]
}

# The control flops take their clock's falling edge at the pin, half a
# period after time 0.
proc falling_edge {clock} {
    return [expr {[get_property [get_clocks $clock] period] / 2.0}]
}

proc setup_of {from to} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $from -to $to -unconstrained -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+\S+\s+library setup time} $text -> setup]} {
        error "rate mux delays: no setup time from [get_full_name $from] to [get_full_name $to]"
    }
    return [expr {-$setup}]
}

# One row a crossing: the late launch, late path and early capture, whose
# excess plus setup is what the allowance covers, and the early excess
# (early launch and path, late capture) of the lower bounds. Without derates
# the early and late figures differ only by slew.
proc crossings {} {
    set rows {}

    # Ownership token, from its flop to the first synchronizer stage
    foreach {from launch to capture} {wb clk_wb nb clk_nb nb clk_nb wb clk_wb} {
        set source [pin_of u_clock_mux.${from}_token*/CLK]
        set data   [pin_of u_clock_mux.u_${to}_token_sync.sync_q1*/D]
        set sink   [pin_of u_clock_mux.u_${to}_token_sync.sync_q1*/CLK]
        set launch_late  [expr {[arrival $source arrival_max_rise] - [falling_edge $launch]}]
        set launch_early [expr {[arrival $source arrival_min_rise] - [falling_edge $launch]}]
        set path_late    [expr {[latest $data] - [arrival $source arrival_max_rise]}]
        set path_early   [expr {[earliest $data] - [arrival $source arrival_min_rise]}]
        set capture_early [expr {[arrival $sink arrival_min_rise] - [falling_edge $capture]}]
        set capture_late  [expr {[arrival $sink arrival_max_rise] - [falling_edge $capture]}]
        lappend rows [list "token $from to $to" token $launch_late $path_late $capture_early \
            [setup_of $source $data] [expr {$launch_early + $path_early - $capture_late}]]
    }

    # rate_nb from the pin to the first stage of each side
    foreach {side clock} {wb clk_wb nb clk_nb} {
        set data [pin_of u_clock_mux.u_${side}_rate_sync.sync_q1*/D]
        set sink [pin_of u_clock_mux.u_${side}_rate_sync.sync_q1*/CLK]
        set capture_early [expr {[arrival $sink arrival_min_rise] - [falling_edge $clock]}]
        set capture_late  [expr {[arrival $sink arrival_max_rise] - [falling_edge $clock]}]
        lappend rows [list "rate_nb to $side" rate_nb 0.0 [latest $data] $capture_early \
            [setup_of [get_ports rate_nb] $data] [expr {[earliest $data] - $capture_late}]]
    }
    return $rows
}

# =============================================================================
# Report
# =============================================================================

# Excess is the time by which the signal reaches the first stage later than
# an ideal edge at the pins, and the setup time is added on top. A change
# passes one rate_nb crossing and one token crossing before the first new
# edge, so the worst of each are summed.
proc report {title rows} {
    puts "rate mux delays, $::corner corner, $title (ns)"
    puts [format "  %-16s %8s %8s %8s %8s %8s %8s %8s" \
        crossing launch path capture excess setup total early]
    array set worst {token "" rate_nb ""}
    foreach row $rows {
        lassign $row name kind launch path capture setup early
        set excess [expr {$launch + $path - $capture}]
        set total  [expr {$excess + $setup}]
        puts [format "  %-16s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" \
            $name $launch $path $capture $excess $setup $total $early]
        if {$worst($kind) eq "" || $total > [lindex $worst($kind) 1]} {
            set worst($kind) [list $name $total]
        }
    }
    return [list {*}$worst(rate_nb) {*}$worst(token)]
}

set rows [crossings]
set derated [report "derates of the constraints" $rows]
set early_token [expr {min([lindex $rows 0 6], [lindex $rows 1 6])}]

unset_timing_derate
set underated [report "no derates" [crossings]]

lassign $derated rate_name rate_total token_name token_total
set sum [expr {$rate_total + $token_total}]
set sum_underated [expr {[lindex $underated 1] + [lindex $underated 3]}]

puts [format "FIGURE rate_mux_crossings_%s_ns %.4f" $corner $sum]
puts [format "FIGURE rate_mux_crossings_no_derate_%s_ns %.4f" $corner $sum_underated]
puts [format "FIGURE rate_mux_token_early_excess_%s_ns %.4f" $corner $early_token]

set parts [format "%s %.3f + %s %.3f" $rate_name $rate_total $token_name $token_total]
if {$sum > $allowance} {
    puts [format "rate mux allowance: %s FAIL, derated crossings %.3f ns (%s) exceed the allowance of %.3f ns" \
        $corner $sum $parts $allowance]
    exit 1
}
puts [format "rate mux allowance: %s PASS, derated crossings %.3f ns (%s) within the allowance of %.3f ns, margin %.0f%%" \
    $corner $sum $parts $allowance [expr {100.0 * ($allowance - $sum) / $sum}]]
exit 0
