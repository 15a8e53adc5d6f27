# -----------------------------------------------------------------------------
# clock_trunk.tcl : placed core clock trunk with taps at one depth
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Core clock and its sinks
# =============================================================================

set mux_inst [$block findInst u_clock_mux.u_core_test_mux.u_mux]
if {$mux_inst eq "NULL"} {
    error "clock trunk: no rate mux output cell"
}
set core_net [[$mux_inst findITerm X] getNet]

set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
puts "clock trunk: [llength $sinks] sinks on [$core_net getName]"

# =============================================================================
# Sink groups
# =============================================================================

# Bands of the floorplan, south to north, from the SRAM rows
proc sram_edge {pattern side} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [[$inst getBBox] $side]
        }
    }
    error "clock trunk: no SRAM $pattern"
}
set bank_south  [sram_edge *u_bank1* yMin]
set north_south [expr {min([sram_edge *u_log* yMin], [sram_edge *u_acc* yMin])}]

array set members {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[[$inst getMaster] isBlock]} {
        set group [expr {$y < $bank_south + ($north_south - $bank_south) / 2 ? "sram_street" : "sram_north"}]
    } elseif {$y < $bank_south} {
        set group street
    } elseif {$y < $north_south} {
        set group band
    } else {
        set group north
    }
    lappend members($group) [list $x $y $iterm]
}

# =============================================================================
# Trunk cells
# =============================================================================

proc add_buffer {name x y} {
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The root sits beside the mux, each group gets one buffer at the centre of
# its taps, and each tap the sinks of one slice of its group by x. Every tap
# is therefore three cells behind the mux, whatever its distance.
lassign [$mux_inst getLocation] mux_x mux_y
set root [add_buffer clock_trunk_root [expr {$mux_x + 4 * $dbu}] $mux_y]
[$root findITerm A] connect $core_net
foreach iterm $sinks {
    $iterm disconnect
}
[$root findITerm A] connect $core_net

set tap_nets {}
foreach group [lsort [array names members]] {
    set points [lsort -real -index 0 $members($group)]
    set taps [expr {max(1, int(ceil([llength $points] / double($clock_tap_sinks))))}]
    set size [expr {int(ceil([llength $points] / double($taps)))}]
    set tap_points {}
    set slices {}
    for {set k 0} {$k < $taps} {incr k} {
        set slice [lrange $points [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        lappend slices $slice
        lappend tap_points [centroid $slice]
    }

    lassign [centroid $tap_points] group_x group_y
    set branch [add_buffer clock_trunk_$group $group_x $group_y]
    [$branch findITerm A] connect [[$root findITerm X] getNet]

    for {set k 0} {$k < $taps} {incr k} {
        lassign [lindex $tap_points $k] tap_x tap_y
        set tap [add_buffer clock_tap_${group}_$k $tap_x $tap_y]
        [$tap findITerm A] connect [[$branch findITerm X] getNet]
        set tap_net [[$tap findITerm X] getNet]
        foreach point [lindex $slices $k] {
            [lindex $point 2] connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
    }
    puts "clock trunk: group $group, [llength $points] sinks on $taps taps"
}

detailed_placement

# =============================================================================
# Trees below the taps and on the other clocks
# =============================================================================

# With a list of nets the tree builder leaves the trunk as placed. Nets behind
# clock gates get a tree only if listed, so every gate output is listed too.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
        && ![string match u_clock_mux.* [$inst getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach port {clk_wb clk_nb hclk scan_clk} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "clock trunk: trees on [llength $tree_nets] nets"
