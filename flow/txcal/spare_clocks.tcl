# -----------------------------------------------------------------------------
# spare_clocks.tcl : spare flip-flops onto the nearest register's clock
# -----------------------------------------------------------------------------

# Runs once the groups stand on their grid and before the stitch, which puts
# each spare into the chain of the clock that it joins here. The clock nets
# are still those of the netlist, so the tree builder later takes a spare as
# one more sink near the registers around it, where a spare on the free core
# clock would need a branch of its own across the core (a layout with every
# spare so read 0.700 ns of skew, run 24).

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Root of a clock net: the first cell behind it that is no buffer, inverter
# or clock gate, or a port, with the inverters passed on the way
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {none 0}
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list [$driver getName] $inverted]
        }
    }
    return {none 0}
}

proc loads_on {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# =============================================================================
# Registers a spare may join
# =============================================================================

# Left out: the rate mux's own flops, which hang on the sample clocks' port
# roots ahead of the core tree, and registers on an inverted clock.
set candidates {}
array unset root_of
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [regexp {^g_spare\\?\[} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![info exists root_of($name)]} {
        set root_of($name) [clock_root $net]
    }
    lassign $root_of($name) root inverted
    if {$inverted || ($root ne $root_mux && [string match u_clock_mux.* $root]) || $root eq "none"} {
        continue
    }
    lappend candidates [list $inst {*}[centre_of $inst]]
}
if {[llength $candidates] == 0} {
    error "spare clocks: no register to join"
}

# A unit gate with a full leaf gets a single buffer from the clock script
# only up to that count, so a spare beside one of its registers joins the
# gate's own clock instead. The gate stands among its registers once the
# clock script has moved it, so the spare is still a sink near them.
proc clock_to_join {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || ![string match *.clockgate* [$gate getName]]
            || [loads_on $net] < $::cts_cluster_size} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

# =============================================================================
# Joins
# =============================================================================

# A spare takes the nearest register whose clock has room, among those up to
# this much farther than the nearest of all, because ahead of a full unit
# gate it shares a leaf with no register and often takes a tree buffer of
# its own. The tie net stays held from repair; its hold is lifted for the
# one disconnection, which the database refuses on a held net.
set room_search_um 50.0

set joined 0
set farthest 0.0
array unset per_root
foreach inst [$block getInsts] {
    if {![regexp {^g_spare\\?\[\d+\\?\]\.u_group\.} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [centre_of $inst] x y
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate register rx ry
        list [expr {hypot($rx - $x, $ry - $y)}] $register
    }]]
    lassign [lindex $ranked 0] best_distance best
    foreach item $ranked {
        lassign $item distance register
        if {$distance > $best_distance + $room_search_um * $dbu} {
            break
        }
        set register_net [[$register findITerm CLK] getNet]
        if {[clock_to_join $register_net] eq $register_net} {
            set best $register
            set best_distance $distance
            break
        }
    }
    set clock [$inst findITerm CLK]
    set tie_net [$clock getNet]
    if {$tie_net ne "NULL"} {
        set held [$tie_net isDoNotTouch]
        $tie_net setDoNotTouch 0
        $clock disconnect
        $tie_net setDoNotTouch $held
    }
    set register_net [[$best findITerm CLK] getNet]
    set net [clock_to_join $register_net]
    $clock connect $net

    set root [lindex $root_of([$register_net getName]) 0]
    incr per_root($root)
    set farthest [expr {max($farthest, $best_distance / $dbu)}]
    puts [format "spare clocks: %s joins %s, %.1f um from %s%s, behind %s" [$inst getName] [$net getName] \
        [expr {$best_distance / $dbu}] [$best getName] [expr {$net eq $register_net ? "" : " (ahead of its gate)"}] $root]
    incr joined
}
foreach root [lsort [array names per_root]] {
    puts "spare clocks: $per_root($root) spare flip-flops behind $root"
}
puts [format "spare clocks: %d spare flip-flops joined, farthest %.1f um from its register" $joined $farthest]
