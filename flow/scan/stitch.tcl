# -----------------------------------------------------------------------------
# stitch.tcl : scan chains by clock domain and location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set gate_master   [$db findMaster sg13g2_and2_1]
set band          [expr {20 * $dbu}]

# =============================================================================
# Clock domains
# =============================================================================

# A register's domain is the first cell on its clock path that is neither a
# buffer, an inverter nor a clock gate (the rate mux, a test mux), or a port.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    return none
}

# =============================================================================
# Chain ends
# =============================================================================

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Driver of a net seen through buffers: port, an output pin or NULL
proc driver_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Input pins that a net reaches through buffers; a port counts as "port"
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            set loads [concat $loads [loads_of [[[$iterm getInst] findITerm X] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend loads port
    }
    return $loads
}

# A synchronizer's first stage takes D straight from a port, a tie cell or a
# register and feeds exactly one register; no chain may end on one, because
# its scan output would then be checked as a second crossing.
proc first_stage {inst} {
    if {[string match {*sync*q1*} [$inst getName]]} {
        return 1
    }
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    if {$source ne "port"
        && ![regexp {^sg13g2_(s?df|tie)} [[[$source getInst] getMaster] getName]]} {
        return 0
    }
    set loads {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set loads [concat $loads [loads_of [$iterm getNet]]]
        }
    }
    if {[llength $loads] != 1 || $loads eq "port"} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D"
                  && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]}]
}

# =============================================================================
# Order by location
# =============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of one half strip, upward or downward
proc serpentine {cells upward} {
    set keyed {}
    foreach inst $cells {
        lassign [centre $inst] x y
        set row [expr {$y / $::band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set x [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Each chain runs up the west half of its strip and back down the east half,
# so it starts and ends near the south edge where the scan pins are
proc order_strip {cells} {
    set by_x [lsort -integer -index 0 [lmap inst $cells {list [lindex [centre $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# =============================================================================
# Chains
# =============================================================================

set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict lappend registers [clock_domain $inst] $inst
    }
}
set total 0
dict for {domain cells} $registers {
    incr total [llength $cells]
    puts "scan stitch: domain $domain, [llength $cells] registers"
}

# Every chain holds the same number of registers, give or take one. Domains
# too small for a chain of their own go at the front of the westmost chain
# of the largest domain, behind lockup latches, since they sit at the clock
# corner. Each other domain takes as many chains as it fills, and its last
# chain is made up with the largest domain's registers nearest to it, ahead
# of one lockup latch. The largest domain fills the rest in strips by x.
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
    lappend sizes [expr {$base + ($k < $extra)}]
}
proc take_size {} {
    set size [lindex $::sizes 0]
    set ::sizes [lrange $::sizes 1 end]
    return $size
}

proc by_x {cells} {
    return [lmap item [lsort -integer -index 0 [lmap inst $cells {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
}

proc nearest {cells count x y} {
    set keyed [lmap inst $cells {
        lassign [centre $inst] cx cy
        list [expr {hypot($cx - $x, $cy - $y)}] $inst
    }]
    return [lmap item [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

set front {}
set biggest ""
dict for {domain cells} $registers {
    if {$biggest eq "" || [llength $cells] > [llength [dict get $registers $biggest]]} {
        set biggest $domain
    }
}
set pool [dict get $registers $biggest]
set chains {}
dict for {domain cells} $registers {
    if {$domain eq $biggest} {
        continue
    }
    if {2 * [llength $cells] * $scan_chains < $total} {
        set front [concat $front [serpentine $cells 1]]
        continue
    }
    set strip_cells [by_x $cells]
    while {[llength $strip_cells] > 0} {
        set size [take_size]
        if {$size eq ""} {
            error "scan stitch: more chains needed than $scan_chains"
        }
        set own [lrange $strip_cells 0 [expr {$size - 1}]]
        set strip_cells [lrange $strip_cells $size end]
        set guests {}
        if {[llength $own] < $size} {
            set sx 0.0
            set sy 0.0
            foreach inst $own {
                lassign [centre $inst] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set guests [nearest $pool [expr {$size - [llength $own]}] \
                [expr {$sx / [llength $own]}] [expr {$sy / [llength $own]}]]
            set pool [lmap inst $pool {expr {$inst in $guests ? [continue] : $inst}}]
            puts "scan stitch: domain $domain makes up its chain with [llength $guests] registers of $biggest"
        }
        lappend chains [list [lindex [centre [lindex $own 0]] 0] [concat [order_strip $guests] [order_strip $own]]]
    }
}

set strip_cells [by_x $pool]
set first_strip 1
while {[llength $sizes] > 0} {
    set size [take_size]
    if {$first_strip} {
        set size [expr {$size - [llength $front]}]
    }
    set strip [lrange $strip_cells 0 [expr {$size - 1}]]
    set strip_cells [lrange $strip_cells $size end]
    set key [lindex [centre [lindex $strip 0]] 0]
    if {$first_strip} {
        lappend chains [list $key [concat $front [order_strip $strip]]]
        set first_strip 0
    } else {
        lappend chains [list $key [order_strip $strip]]
    }
}
if {[llength $strip_cells] > 0} {
    error "scan stitch: [llength $strip_cells] registers of $biggest left over"
}
set chains [lmap chain [lsort -integer -index 0 $chains] {lindex $chain 1}]
set lengths [lmap chain $chains {llength $chain}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan stitch: chain lengths $lengths differ by more than one"
}

# Move the nearest register that is no first stage to the end of each chain
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $chain $i]]} {
            break
        }
    }
    if {$i < 0} {
        error "scan stitch: chain $k has only synchronizer first stages"
    }
    lset chains $k [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
}

# =============================================================================
# Connections
# =============================================================================

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Transparent while the launching clock is low, so the next domain's edge
# takes the bit that the launching edge shifted out
proc add_lockup {source_inst net k index} {
    set latch [odb::dbInst_create $::block $::lockup_master "scan_lockup_${k}_$index"]
    set tie   [odb::dbInst_create $::block $::tie_master "scan_lockup_tie_${k}_$index"]
    set high  [odb::dbNet_create $::block "scan_lockup_high_${k}_$index"]
    set out   [odb::dbNet_create $::block "scan_lockup_q_${k}_$index"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$source_inst findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    foreach cell [list $latch $tie] {
        lassign [centre $source_inst] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return $out
}

# The buffers and tie cell that held a scan output low, once nothing reads them
proc drop_tie_off {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|tie)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream [expr {[$driver findITerm A] eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set lockups 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set net [port_net "scan_in\[$k\]"]
    set previous NULL
    set previous_domain ""
    foreach inst $chain {
        set domain [clock_domain $inst]
        if {$previous ne "NULL" && $domain ne $previous_domain} {
            set net [add_lockup $previous $net $k $lockups]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set previous $inst
        set previous_domain $domain
    }

    # The port leaves its tie-off for the last register, through an AND with
    # scan_mode, so that it stays 0 in the functional modes as in the RTL and
    # no functional register reaches it
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
    set gated [odb::dbNet_create $block "scan_out_gated_$k"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm X] connect $gated
    lassign [centre [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $port connect $gated
    drop_tie_off $old
    set spares [llength [lsearch -all -regexp [lmap inst $chain {$inst getName}] {^g_spare}]]
    puts "scan stitch: chain $k, [llength $chain] registers ($spares spare), ends on [[lindex $chain end] getName]"
}
puts "scan stitch: $scan_chains chains, $lockups lockup latches"
