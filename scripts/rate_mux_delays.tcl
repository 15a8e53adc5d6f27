# -----------------------------------------------------------------------------
# rate_mux_delays.tcl : rate mux crossing delays of one corner
# -----------------------------------------------------------------------------

set corner $::env(CORNER)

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

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
    read_liberty $sram_ref/lib/${macro}_$sram_corner.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)

# Both control clocks exist in the wideband constraints. The corner's own
# delays are taken, as in the SDF, so the derates are taken off.
set mode wideband
set ::clock_tree_built 1
source constraints/wideband.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
unset_timing_derate

# =============================================================================
# Crossings
# =============================================================================

# The control flops take their clock's falling edge at the pin, half a
# period after time 0.
proc pin_of {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] != 1} {
        error "rate mux delays: $pattern matches [llength $pins] pins"
    }
    return $pins
}

proc latest {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc control_latency {pin clock} {
    set edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    return [expr {[get_property $pin arrival_max_rise] - $edge}]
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

set rows {}

# Ownership token. It leaves its flop a clock-to-output and a wire after
# the launching clock's falling edge at the flop, and the first
# synchronizer stage takes it at its own clock's falling edge.
foreach {from launch to capture} {wb clk_wb nb clk_nb nb clk_nb wb clk_wb} {
    set source   [pin_of u_clock_mux.${from}_token*/CLK]
    set data     [pin_of u_clock_mux.u_${to}_token_sync.sync_q1*/D]
    set sink     [pin_of u_clock_mux.u_${to}_token_sync.sync_q1*/CLK]
    set launched [control_latency $source $launch]
    set path     [expr {[latest $data] - [get_property $source arrival_max_rise]}]
    set taken    [control_latency $sink $capture]
    set setup    [setup_of $source $data]
    lappend rows [list "token $from to $to" $launched $path $taken $setup]
}

# rate_nb from the pin to the first stage of each side
foreach {side clock} {wb clk_wb nb clk_nb} {
    set data  [pin_of u_clock_mux.u_${side}_rate_sync.sync_q1*/D]
    set sink  [pin_of u_clock_mux.u_${side}_rate_sync.sync_q1*/CLK]
    set path  [latest $data]
    set taken [control_latency $sink $clock]
    set setup [setup_of [get_ports rate_nb] $data]
    lappend rows [list "rate_nb to $side" 0.0 $path $taken $setup]
}

# =============================================================================
# Report
# =============================================================================

# Excess is the time by which the signal reaches the first stage later than
# an ideal edge at the pins, and the setup time is added on top.
puts "rate mux delays, $corner corner (ns)"
puts [format "  %-16s %8s %8s %8s %8s %8s %8s" crossing launch path capture excess setup total]
foreach row $rows {
    lassign $row name launched path taken setup
    set excess [expr {$launched + $path - $taken}]
    puts [format "  %-16s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" $name $launched $path $taken $excess $setup \
        [expr {$excess + $setup}]]
}
