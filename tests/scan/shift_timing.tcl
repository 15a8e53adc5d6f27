# -----------------------------------------------------------------------------
# shift_timing.tcl : scan_clk arrival and port budgets in shift
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]

array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# =============================================================================
# Layout and parasitics
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $sram_macros {
    read_liberty $sram_ref/lib/${macro}_$sram_corner($corner).lib
}
read_def $::env(DEF)

# The parasitics should be those that the SDF was written from. The SDF
# itself does not serve, because the timer finds no instance whose flat name
# holds an escaped divider.
read_spef $::env(SPEF)

# =============================================================================
# Shift mode
# =============================================================================

set ::clock_tree_built 1
set ::constraints $root/constraints
read_sdc $root/constraints/shift.sdc
set_propagated_clock [all_clocks]

# External delay that the timer applies to a port, from a path report of
# the max or min side
proc external_delay {direction port side} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $end [get_ports $port] -path_delay $side -format full -digits 3]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\\S*\\s*$direction external delay" $text -> delay]} {
        error "shift timing: no $side $direction external delay on $port"
    }
    return [expr {abs($delay)}]
}

# One budget for each group of ports, so every port of a group must agree
proc budget {direction ports side} {
    set values {}
    foreach port $ports {
        lappend values [external_delay $direction $port $side]
    }
    if {[llength [lsort -unique -real $values]] != 1} {
        error "shift timing: $side $direction budgets of $ports differ: $values"
    }
    return [lindex $values 0]
}

set arrival [mean_clock_arrival scan_clk]
if {![string is double -strict $arrival] || $arrival <= 0.0} {
    error "shift timing: no mean arrival of scan_clk at $corner ($arrival)"
}
set scan_ports       {scan_in[0] scan_in[7] scan_en}
set functional_ports {mod_amp[0] mod_valid fb_i[0] fb_valid ahb_hsel ahb_hwdata[0] ahb_haddr[0]}
set output_ports     {scan_out[0] scan_out[7]}
set budgets [dict create]
foreach side {max min} {
    dict set budgets scan_input $side       [budget input $scan_ports $side]
    dict set budgets functional_input $side [budget input $functional_ports $side]
    dict set budgets scan_output $side      [budget output $output_ports $side]
}

# Inputs at the late end of their budgets, and in the second file at the
# early end. Both sample at the late end of the output budget, and give the
# early end as the time up to which the old value must hold.
foreach {variable side} {OUT max OUT_EARLY min} {
    if {![info exists ::env($variable)]} {
        continue
    }
    set file [open $::env($variable) w]
    puts $file [format "+latency_ns=%.3f +scan_input_ns=%.3f +input_ns=%.3f +output_ns=%.3f +output_hold_ns=%.3f" \
        $arrival [dict get $budgets scan_input $side] [dict get $budgets functional_input $side] \
        [dict get $budgets scan_output max] [dict get $budgets scan_output min]]
    close $file
}
puts [format "shift timing: %s, scan_clk at the registers %.3f ns after the port" $corner $arrival]
puts [format "shift timing: inputs %.3f to %.3f ns (scan) and %.3f to %.3f ns (functional), outputs %.3f to %.3f ns" \
    [dict get $budgets scan_input min] [dict get $budgets scan_input max] \
    [dict get $budgets functional_input min] [dict get $budgets functional_input max] \
    [dict get $budgets scan_output min] [dict get $budgets scan_output max]]
