# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed txcal against floorplan and scan targets
# -----------------------------------------------------------------------------

# Run from the repository root:
#   CHECK_DEF=build/txcal/2_place.def openroad -exit scripts/check_floorplan.tcl

# =============================================================================
# Targets
# =============================================================================

set target_utilization   52.0
set target_aspect        1.5
set target_halo          20.0
set target_channel       40.0
set growth_allowance     8.0
set scan_chains          8
set macro_orients        {R0 MX}
set top_signal_layer     TopMetal1
set forbidden_layer      TopMetal2

# Spare cells (the block specification, section 8.4)
set spare_columns        7
set spare_rows           4
set spare_group_cells    21
set spare_logic_cells    20
set spare_grid_offset    100.0
set spare_reach          250.0
set metal_bits           8

set failures 0

proc verdict {rule ok detail} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
    if {!$ok} {
        incr ::failures
    }
}

# =============================================================================
# Views
# =============================================================================

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL   input                  no DEF in CHECK_DEF"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_ref/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# =============================================================================
# Flow settings
# =============================================================================

set settings [dict create]
set file [open flow/txcal/setup.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set\s+(\w+)\s+(\S+)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

proc setting {name} {
    if {![dict exists $::settings $name]} {
        verdict setting 0 "flow/txcal/setup.tcl sets no $name"
        return 0
    }
    return [dict get $::settings $name]
}

verdict setting_utilization [expr {abs([setting utilization] * 100 - $target_utilization) < 1e-6}] \
    "utilization [setting utilization]"
verdict setting_aspect [expr {abs([setting aspect_ratio] - $target_aspect) < 1e-6}] \
    "aspect_ratio [setting aspect_ratio]"
verdict setting_halo [expr {[setting macro_halo] >= $target_halo}] "macro_halo [setting macro_halo]"
verdict setting_channel [expr {[setting macro_channel] >= $target_channel}] \
    "macro_channel [setting macro_channel]"
verdict setting_layers [expr {[lindex [split [setting signal_layers] -] 1] eq $top_signal_layer}] \
    "signal_layers [setting signal_layers]"

# =============================================================================
# Outline and utilization
# =============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $target_aspect) < 0.01}] \
    [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

# The die is what the abstract hands to the top level, so its ratio must be
# exact to within one site width.
set site_width  0.48
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
verdict die_aspect [expr {abs($die_width - $target_aspect * $die_height) <= $site_width}] \
    [format "die %.2f x %.2f um, %.4f:1, %.2f um from %.1f:1" $die_width $die_height \
        [expr {$die_width / $die_height}] [expr {$die_width - $target_aspect * $die_height}] $target_aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= $target_utilization - 0.5
                           && $utilization <= $target_utilization + $growth_allowance}] \
    [format "%.1f%% (cells %.0f, macros %.0f um2)" $utilization $cell_area $macro_area]

# =============================================================================
# Macros
# =============================================================================

verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] SRAMs"

foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict orientation [expr {$orient in $macro_orients}] "$name $orient"
    verdict macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
        "$name [$inst getPlacementStatus]"

    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict macro_in_core $inside $name
}

# Channels between macros: two outlines that face each other across a gap
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
        set gap_y [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $target_channel} {
            verdict channel 0 [format "%.1f um between %s and %s" $gap \
                [[lindex $macros $i] getName] [[lindex $macros $j] getName]]
        }
    }
}

# Widest macro row with halos against 98% of the core width
set boxes [lsort -integer -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set widest 0.0
set row {}
foreach box [concat $boxes [list {inf inf 0 0}]] {
    if {[llength $row] > 0 && ([lindex $box 0] eq "inf" || [lindex $box 0] >= [lindex $row 1])} {
        set width [expr {[um [expr {[lindex $row 3] - [lindex $row 2]}]] + 2 * $target_halo}]
        set widest [expr {max($widest, $width)}]
        set row {}
    }
    if {[lindex $box 0] eq "inf"} {
        break
    }
    if {[llength $row] == 0} {
        set row $box
    } else {
        set row [list [lindex $row 0] [expr {max([lindex $row 1], [lindex $box 1])}] \
            [expr {min([lindex $row 2], [lindex $box 2])}] [expr {max([lindex $row 3], [lindex $box 3])}]]
    }
}
verdict row_width [expr {$widest <= 0.98 * $core_width}] \
    [format "widest row %.1f um, limit %.1f um" $widest [expr {0.98 * $core_width}]]

# Halos: no standard cell within the halo of any macro
set halo [expr {round($target_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            if {$intruders < 5} {
                puts "       [$inst getName] lies within the halo of [$macro getName]"
            }
            incr intruders
        }
    }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within [format %.0f $target_halo] um of a macro"

# =============================================================================
# Pins
# =============================================================================

# Side and span of each interface as fractions of the die, west to east and
# south to north
set pin_rules {
    mod_*        west   0.30 0.70
    fb_*         east   0.00 0.50
    tx_*         east   0.50 1.00
    ahb_*        north  0.50 1.00
    hclk         north  0.00 1.00
    hresetn      north  0.00 1.00
    clk_wb       south  0.00 0.15
    clk_nb       south  0.00 0.15
    rate_nb      south  0.00 0.15
    core_rst_n   south  0.00 0.15
    scan_*       south  0.00 1.00
}

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced 0
set unmatched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule_found 0
    foreach {pattern side low high} $pin_rules {
        if {![string match $pattern $name]} {
            continue
        }
        set rule_found 1
        set box [$bterm getBBox]
        set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}]
        set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] / $die_height}]
        set along [expr {$side in {west east} ? $y : $x}]
        if {[pin_side $bterm] ne $side || $along < $low || $along > $high} {
            if {$misplaced < 5} {
                puts [format "       %s on the %s side at %.2f, expected %s %.2f to %.2f" \
                    $name [pin_side $bterm] $along $side $low $high]
            }
            incr misplaced
        }
        break
    }
    if {!$rule_found} {
        puts "       $name has no side in the floorplan"
        incr unmatched
    }
}
verdict pin_sides [expr {$misplaced == 0 && $unmatched == 0}] \
    "$misplaced pins off their side, $unmatched without a side"

# =============================================================================
# Scan chains
# =============================================================================

# Repair may put buffers, delay cells or inverter pairs on a scan path
proc passes_through {inst pin} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
        return 1
    }
    # the scan_mode gate that the stitch puts in front of each scan output
    if {[string match sg13g2_and2* $master] && $pin eq "A"} {
        return [string match scan_out_gate_* [$inst getName]]
    }
    return 0
}

# Chain links that a net reaches through buffers, inverters and delay cells:
# scan data pins, lockup latch inputs and scan output ports
proc next_links {net} {
    set links {}
    if {$net eq "NULL"} {
        return $links
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend links [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[passes_through $inst $pin]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set links [concat $links [next_links [$output getNet]]]
                }
            }
        } elseif {$pin eq "SCD"} {
            lappend links [list register $inst]
        } elseif {$pin eq "D" && [string match sg13g2_dll* [[$inst getMaster] getName]]} {
            lappend links [list latch $inst]
        }
    }
    return $links
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_registers
    }
}

set chained 0
set chained_spares 0
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
        verdict chain_$k 0 "no port scan_in\[$k\]"
        continue
    }
    set links [next_links [$port getNet]]
    set length 0
    set ending ""
    while {1} {
        if {[llength $links] != 1} {
            set ending "a branch of [llength $links] links after $length registers"
            break
        }
        lassign [lindex $links 0] kind item
        if {$kind eq "port"} {
            set ending $item
            break
        }
        if {$kind eq "register"} {
            incr length
            if {[regexp {^g_spare\\?\[} [$item getName]]} {
                incr chained_spares
            }
        }
        if {$length > $scan_registers} {
            set ending "a loop"
            break
        }
        set output [$item findITerm Q]
        set links [next_links [$output getNet]]
    }
    incr chained $length
    lappend lengths $length
    verdict chain_$k [expr {$ending eq "scan_out\[$k\]" && $length > 0}] \
        "scan_in\[$k\] to $ending through $length registers"
}
verdict chain_cover [expr {$chained == $scan_registers}] \
    "$chained of $scan_registers scan registers on the chains"
verdict chain_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers (at most one apart)"

# =============================================================================
# Routing layers
# =============================================================================

# Pins, supply wires and signal wires as the DEF writes them; a cut to the
# forbidden layer counts as well
set forbidden_cut [regsub {Metal} $forbidden_layer Via]
set on_top 0
set section ""
set file [open $::env(CHECK_DEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^(PINS|SPECIALNETS|NETS)\s} $line -> name]} {
        set section $name
    } elseif {[regexp {^END\s+(PINS|SPECIALNETS|NETS)} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp "\\m($forbidden_layer|$forbidden_cut)" $line]} {
        incr on_top
    }
}
close $file
verdict top_layer [expr {$on_top == 0}] "$on_top shapes or pins on $forbidden_layer"

# =============================================================================
# Spare cells
# =============================================================================

proc center_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] [expr {($y + [$master getHeight] / 2.0) / $::dbu}]]
}

array unset group_cells
foreach inst [$block getInsts] {
    if {[regexp {^g_spare\\?\[(\d+)\\?\]\.u_group\.} [$inst getName] -> k]} {
        lappend group_cells($k) $inst
    }
}
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / double($dbu) / $spare_columns}]
set pitch_y [expr {[$core dy] / double($dbu) / $spare_rows}]
set short_groups 0
set worst_offset 0.0
set centers {}
for {set k 0} {$k < $spare_columns * $spare_rows} {incr k} {
    # A group whose flip-flop a metal-only change took has one cell less in
    # the RTL of that change
    if {![info exists group_cells($k)] || [llength $group_cells($k)] < $spare_logic_cells
        || [llength $group_cells($k)] > $spare_group_cells} {
        incr short_groups
        continue
    }
    set sx 0.0
    set sy 0.0
    foreach inst $group_cells($k) {
        lassign [center_of $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $group_cells($k)]}]
    set cy [expr {$sy / [llength $group_cells($k)]}]
    lappend centers [list $cx $cy]
    set gx [expr {[$core xMin] / double($dbu) + (($k % $spare_columns) + 0.5) * $pitch_x}]
    set gy [expr {[$core yMin] / double($dbu) + (($k / $spare_columns) + 0.5) * $pitch_y}]
    set worst_offset [expr {max($worst_offset, hypot($cx - $gx, $cy - $gy))}]
}
verdict spare_groups [expr {$short_groups == 0 && [array size group_cells] == $spare_columns * $spare_rows}] \
    "[array size group_cells] groups, $short_groups without $spare_logic_cells logic and tie cells and at most one flip-flop"
verdict spare_grid [expr {$worst_offset <= $spare_grid_offset}] \
    [format "largest offset of a group from its grid point %.1f um (at most %.0f)" $worst_offset $spare_grid_offset]

# Every row, sampled every 20 um, lies within the reach of a group
set farthest 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 20.0}]} {
        set nearest 1e9
        foreach c $centers {
            set nearest [expr {min($nearest, hypot([lindex $c 0] - $x, [lindex $c 1] - $y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
verdict spare_reach [expr {$farthest <= $spare_reach}] \
    [format "farthest row point %.1f um from a group (at most %.0f)" $farthest $spare_reach]

# Spare flip-flops: scan flops on a chain, on the core clock that synthesis
# gives them (through buffers alone from the core test mux), with the data
# pin on a tielo and the reset on a tiehi
proc driver_cell {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        return port
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[[$other getInst] getMaster] getName]
        }
    }
    return none
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return undriven
}

set core_clock_root [setting root_mux]

set loose 0
set spare_flops 0
foreach k [array names group_cells] {
    foreach inst $group_cells($k) {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        incr spare_flops
        set clock [$inst findITerm CLK]
        set problems {}
        if {[$inst findITerm SCE] eq "NULL"} {
            lappend problems "no scan input"
        }
        set source [clock_source $clock]
        if {$source ne $core_clock_root} {
            lappend problems "clock from $source"
        }
        if {[driver_cell [$inst findITerm D]] ne "sg13g2_tielo"} {
            lappend problems "data not on a tielo"
        }
        if {[driver_cell [$inst findITerm RESET_B]] ne "sg13g2_tiehi"} {
            lappend problems "reset not on a tiehi"
        }
        if {[llength $problems]} {
            if {$loose < 5} {
                puts "       [$inst getName]: [join $problems {, }]"
            }
            incr loose
        }
    }
}
verdict spare_flops [expr {$spare_flops > 0 && $loose == 0 && $chained_spares == $spare_flops}] \
    "$spare_flops spare flip-flops, $chained_spares on the chains, $loose off the core clock, their scan input or their ties"

# METAL tie pairs abut on one row
set pairs 0
set apart 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_reg_bank\.g_metal\\?\[\d+\\?\]\.u_metal)\.u_lo$} [$inst getName] -> base]} {
        continue
    }
    incr pairs
    set high [$block findInst $base.u_hi]
    if {$high eq "NULL"} {
        incr apart
        continue
    }
    lassign [$inst getLocation] lx ly
    lassign [$high getLocation] hx hy
    set width [[$inst getMaster] getWidth]
    if {$ly != $hy || ($hx != $lx + $width && $lx != $hx + [[$high getMaster] getWidth])} {
        incr apart
    }
}
verdict metal_pairs [expr {$pairs == $metal_bits && $apart == 0}] "$pairs METAL tie pairs, $apart not abutting"

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures failures in [file tail $::env(CHECK_DEF)]"
    exit 1
}
puts "check_floorplan: all rules pass in [file tail $::env(CHECK_DEF)]"
exit 0
