# -----------------------------------------------------------------------------
# clock.tcl : txcal clock trees, repair behind them
# -----------------------------------------------------------------------------

# =============================================================================
# Trees
# =============================================================================

# A unit clock gate from synthesis drives eight registers at most, and the tree
# builder would root each such net on a buffer of its own and then drive its
# registers through leaf buffers: two levels where one serves. Each gets one
# buffer, which the builder leaves as it is, balancing the gate with the time
# behind it. These buffers are kept out of the sizing below, which judges a
# buffer by its own output and left them slower.
set block [ord::get_db_block]
set leaf_nets {}
set leaf_count 0
set split_gates 0
foreach inst [$block getInsts] {
    if {![string match *.clockgate* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0 || [llength $loads] > 2 * $cts_cluster_size} {
        continue
    }

    # The gate and its buffer sit among the registers: the placer pulls a
    # gate towards the logic of its enable, which left some of them hundreds
    # of microns from their registers and the slew there over the limit.
    set xs 0
    set ys 0
    set x_values {}
    set y_values {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        lappend x_values $x
        lappend y_values $y
    }
    $inst setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    $inst setPlacementStatus PLACED

    # A gate with more registers than a leaf takes one buffer for each
    # share of them, cut along the wider side of their box, so that a
    # register added later beside a full gate keeps one buffer level.
    set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set axis [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
        >= [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $loads {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    if {$groups > 1} {
        incr split_gates
    }
    set timer_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        dict set timer_pins [sta::sta_to_db_pin $pin] $pin
    }
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lmap entry [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $entry 0}]
        set pins [lmap iterm $group {dict get $timer_pins $iterm}]
        insert_buffer -load_pins $pins -buffer_cell $leaf_gate_buffer \
            -buffer_name clkleaf_$leaf_count -net_name clkleaf_net_$leaf_count

        # insert_buffer appends a number to the names given
        set leaf_net [[lindex $group 0] getNet]
        set buffer NULL
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || ![string match clkleaf_* [$buffer getName]]} {
            error "clock: no buffer behind [$inst getName]"
        }
        set xs 0
        set ys 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr xs $x
            incr ys $y
        }
        $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend leaf_nets [$leaf_net getName]
        incr leaf_count
    }
    lappend leaf_nets [$net getName]
}
puts "clock: $leaf_count buffers behind the unit clock gates, $split_gates gates with more than one"
set_cts_config -skip_nets $leaf_nets

detailed_placement

# The gates of the live and calibration parts take the mux output itself, so
# that no tree buffer stands between the mux and them: the trees behind them
# are the deepest, and the tree builder would otherwise buffer this net like
# any other. The rest of the core clock's loads hang on one buffer beside the
# mux, from which the builder grows the always-running tree.
set mux_out [[[$block findInst $root_mux] findITerm X] getNet]
set free_loads {}
foreach pin [get_pins -of_objects [get_nets [$mux_out getName]]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    if {[get_full_name [get_cells -of_objects $pin]] ni $root_gates} {
        lappend free_loads $pin
    }
}
insert_buffer -load_pins $free_loads -buffer_cell sg13g2_buf_8 \
    -buffer_name clkroot_core_free -net_name clknet_core_free
set free_buffer NULL
foreach inst [$block getInsts] {
    if {[string match clkroot_core_free* [$inst getName]]} {
        set free_buffer $inst
    }
}
if {$free_buffer eq "NULL"} {
    error "clock: no buffer after insert_buffer on the mux output"
}
set mux_location [[$block findInst $root_mux] getLocation]
$free_buffer setLocation [lindex $mux_location 0] [lindex $mux_location 1]
$free_buffer setPlacementStatus PLACED
detailed_placement
set_dont_touch [get_nets [$mux_out getName]]
set_dont_touch [get_cells [$free_buffer getName]]
puts "clock: [llength $free_loads] loads of the mux output behind clkroot_core_free, [llength $root_gates] root gates on it"

# The builder times its wires with the routed clock nets' figures, and the
# sizing and repair below go back to the platform's, as the other stages use.
set_wire_rc -clock -resistance $cts_wire_resistance -capacitance $cts_wire_capacitance
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_skew_aim \
    -apply_ndr none
source $platform/setRC.tcl

set_propagated_clock [all_clocks]

# =============================================================================
# Rate mux flops
# =============================================================================

# The flow's constraints time the core on clk_wb alone, so the tree builder
# delays the mux's own clk_wb flops to the core's latest register through a
# chain of single buffers, and after routing they were the latest sinks of
# all. The clk_nb side has no such chain. The chain is removed so that both
# sides clock their flops straight from the port's root buffer.
set block [ord::get_db_block]
foreach port {clk_wb clk_nb} {
    set root_net [[$block findBTerm $port] getNet]
    set root [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set chain {}
    set net [[$root findITerm X] getNet]
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1 || [llength [$net getITerms]] > 3} {
            break
        }
        set inst [lindex $next 0]
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] != 2} {
            break
        }
        lappend chain [$inst getName]
    }
    if {[llength $chain] > 0} {
        remove_buffers {*}$chain
    }
    puts "clock: $port side, [llength $chain] chain buffers removed"
}

# An SRAM's own clock gate that hangs on the free core clock passes one gate
# where the SRAMs behind the calibration gate pass two, and the tree builder
# leaves its single load without a buffer: in the first base layout of
# release 1.4 the log memory's clock came 0.62 ns before the latest register.
# One buffer behind such a gate takes up the missing gate's delay.
proc behind_root_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver getName] eq $::root_mux} {
            return 0
        }
        if {[$driver getName] in $::root_gates} {
            return 1
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return 0
}
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match *.u_cg.u_icg [$inst getName]] || [behind_root_gate $inst]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    insert_buffer -net [$gclk getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name clksram_$sram_buffers -net_name clksram_net_$sram_buffers
    foreach other [$block getInsts] {
        if {[string match clksram_${sram_buffers}* [$other getName]]} {
            $other setLocation {*}[$inst getLocation]
            $other setPlacementStatus PLACED
        }
    }
    puts "clock: [$inst getName] hangs on the free core clock, one buffer behind it"
    incr sram_buffers
}
if {$sram_buffers > 0} {
    detailed_placement
}

# =============================================================================
# Buffer sizes
# =============================================================================

# The tree builder roots every gated net on its root buffer, though a unit
# clock gate drives eight registers at most, and sizes the rest of the tree
# for the worst branch. Each buffer is resized to the smallest cell whose
# output slew stays within the target at the slow corner and whose output
# switches no later than before, so that insertion and skew keep what the tree
# builder gave. A smaller cell also loads its driver less, which pays for part
# of its own delay. Leaves go first, so that a buffer above is sized for the
# loads below it.
proc size_clock_buffers {names} {
    set block [ord::get_db_block]
    set resized 0
    foreach name $names {
        set inst [$block findInst $name]
        set original [[$inst getMaster] getName]
        set output [get_pins $name/X]
        set arrival [get_property $output arrival_max_rise]
        set chosen $original
        foreach cell $::clock_buffer_cells {
            if {$cell eq $original} {
                break
            }
            replace_cell $name $cell
            if {[get_property $output slew_max] <= $::clock_buffer_slew
                && [get_property $output arrival_max_rise] <= $arrival} {
                set chosen $cell
                break
            }
        }
        replace_cell $name $chosen
        if {$chosen ne $original} {
            incr resized
        }
    }
    return $resized
}

# Buffers by how many tree buffers lie below them
estimate_parasitics -placement
set block [ord::get_db_block]
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
array unset height
foreach inst $tree_buffers {
    set height([$inst getName]) 0
}
for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst $tree_buffers {
        set name [$inst getName]
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            set below [[$load getInst] getName]
            if {[$load isInputSignal] && [info exists height($below)]
                && $height($name) < $height($below) + 1} {
                set height($name) [expr {$height($below) + 1}]
                set changed 1
            }
        }
    }
}
set order [lsort -command {apply {{a b} {expr {$::height($a) - $::height($b)}}}} [array names height]]
puts "clock: [size_clock_buffers $order] of [llength $order] tree buffers resized"

# A unit gate's buffer can meet registers spread wider than a leaf cluster of
# the tree builder's. Where the slew at one of them is over the target, the
# buffer takes the next larger cell.
set upsized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkleaf_* $name]} {
        continue
    }
    set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set larger [lrange $clock_buffer_cells [expr {[lsearch $clock_buffer_cells [[$inst getMaster] getName]] + 1}] end]
    foreach cell $larger {
        set worst 0.0
        foreach pin $sinks {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $clock_buffer_slew} {
            break
        }
        replace_cell $name $cell
        incr upsized
    }
}
puts "clock: $upsized steps up in unit gate buffers over the slew target"

# Slews are read again on fresh estimates, as a check of the incremental ones
estimate_parasitics -placement
set over 0
foreach name $order {
    if {[get_property [get_pins $name/X] slew_max] > $clock_buffer_slew} {
        incr over
    }
}
puts "clock: $over tree buffers over the slew target"

# =============================================================================
# Routing rule above the leaves
# =============================================================================

# Nets of the tree that drive only other tree buffers are the long ones, many
# of them across the SRAMs, which block Metal1 to Metal4. They get twice the
# width and spacing and the two layers above the macros, and so does the free
# tree's root net, which runs about 1 mm from the mux.
create_ndr -name clock_upper -width $clock_upper_width -spacing $clock_upper_spacing
set block [ord::get_db_block]
set upper_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkroot_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match clkbuf_* [[$load getInst] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend upper_nets [$net getName]
        }
    }
}
foreach name $upper_nets {
    assign_ndr -ndr clock_upper -net $name
}
set_net_routing -layers $clock_upper_layers $upper_nets
puts "clock: [llength $upper_nets] nets above the leaves on $clock_upper_layers"

# The tree builder can leave a clock of a few registers without a tree, with
# the port driving register pins; such a port gets one buffer of its own.
set block [ord::get_db_block]
foreach port {clk_wb clk_nb hclk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -buffer_name ${port}_root -net_name ${port}_root
        puts "clock: $port drove $registers registers directly, buffered"
    }
}

# =============================================================================
# Repair behind the tree
# =============================================================================

# Port budgets follow the tree, so the constraints are read again with the
# tree in place before timing repair
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# =============================================================================
# Insertion and skew
# =============================================================================

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -corner $corner > $reports/3_cts.skew.$corner.rpt
    report_clock_latency -corner $corner > $reports/3_cts.latency.$corner.rpt
}
