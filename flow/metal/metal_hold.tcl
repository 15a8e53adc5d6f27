# -----------------------------------------------------------------------------
# metal_hold.tcl : hold repair of the change with spare delay cells
# -----------------------------------------------------------------------------

# Runs after metal_eco.tcl, with the routed change extracted. A register whose
# data pin sits on a changed net and whose hold at the fast corner is below
# the target takes a free spare sg13g2_dlygate4sd3_1 in its data net (the
# block specification, section 8.4). The spare must lie within the reach of
# the net's driver and of the data pin, less 25 um for the pins' offsets in
# the cells, as the mapping asks of every spare.

set hold_target $::env(HOLD_TARGET_NS)
set hold_reach  [expr {[dict get $patch reach_um] - 25.0}]
set unit        [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]]
}

proc hold_slack {iterm} {
    set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay min -corner fast] 0]
    if {$path eq ""} {
        error "metal hold: no hold path to [pin_name $iterm]"
    }
    return [get_property $path slack]
}

proc distance_um {inst iterm} {
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "metal hold: no shape for [pin_name $iterm]"
    }
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    return [expr {($dx + $dy) / $::unit}]
}

# Changed register endpoints
# A spare flip-flop that no register took keeps its name, a tied clock and a
# tied data pin, so it has no hold to meet.
proc hold_endpoints {} {
    set endpoints {}
    foreach name $::changed_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"
                && [string match sg13g2_*df* [[$inst getMaster] getName]]
                && ![string match g_spare* [$inst getName]]} {
                lappend endpoints $iterm
            }
        }
    }
    return [lsort -unique $endpoints]
}

# Free delay cells
# A spare is free while nothing reads its output.
set taken [lmap spare [dict get $patch spares] {dict get $spare inst}]
set delay_spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"
        || ![string match g_spare*.u_group.* [$inst getName]]
        || [$inst getName] in $taken} {
        continue
    }
    set out [$inst findITerm X]
    set net [$out getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
    }
    lappend delay_spares $inst
}

set endpoints [hold_endpoints]
set short {}
foreach iterm $endpoints {
    set slack [hold_slack $iterm]
    puts [format "metal hold: %-48s %7.3f ns at fast before repair" [pin_name $iterm] $slack]
    if {$slack < $hold_target} {
        lappend short $iterm
    }
}

# Insert one delay cell per short endpoint
set hold_cells {}
set hold_nets {}
set held_insts {}
set held_nets {}
set touched [dict create]
if {[llength $short] > 0} {
    global_route -start_incremental
}
foreach iterm $short {
    set data_net [$iterm getNet]
    set driver NULL
    foreach other [$data_net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "NULL"} {
        error "metal hold: [pin_name $iterm] has no driver on [$data_net getName]"
    }

    set best NULL
    foreach inst $delay_spares {
        set to_driver [distance_um $inst $driver]
        set to_load   [distance_um $inst $iterm]
        if {$to_driver > $hold_reach || $to_load > $hold_reach} {
            continue
        }
        if {$best eq "NULL" || $to_driver + $to_load < $best_driver + $best_load} {
            set best $inst
            set best_driver $to_driver
            set best_load $to_load
        }
    }
    if {$best eq "NULL"} {
        error "metal hold: FAIL, no free sg13g2_dlygate4sd3_1 within $hold_reach um of [pin_name $driver] and [pin_name $iterm]"
    }
    set delay_spares [lsearch -all -inline -not -exact $delay_spares $best]

    set name eco_hold_[llength $hold_nets]
    set net [odb::dbNet_create $block $name]
    rewire [$best findITerm A] $data_net
    rewire [$best findITerm X] $net
    rewire $iterm $net
    lappend hold_cells [list inst [$best getName] pin A net [$data_net getName]] \
        [list inst [$best getName] pin X net $name drives 1] \
        [list inst [[$iterm getInst] getName] pin D net $name]
    lappend hold_nets $name
    puts [format "metal hold: %s joins %s to %s, %.1f um from the driver and %.1f um from the pin" \
        [$best getName] [pin_name $driver] [pin_name $iterm] $best_driver $best_load]
}

foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
if {[cell_record] ne $cells_before} {
    error "metal hold: a cell was added, moved, resized or removed"
}

# Route the repaired nets and extract again
if {[llength $short] > 0} {
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_net_routing -layers $metal_eco_layers [dict keys $touched]
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc $reports/9_metal.hold_drc.rpt
    global_connect
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

    set changed_nets [lsort -unique [concat $changed_nets [dict keys $touched]]]
    set handle [open $reports/9_metal.nets.txt w]
    puts $handle [join $changed_nets \n]
    close $handle
}
puts "metal hold: [llength $endpoints] changed register endpoints, [llength $short] below $hold_target ns, [llength $hold_nets] delay cells joined, [dict size $touched] nets routed again"

# Every changed endpoint must now meet the target
set hold_report [open $reports/9_metal.hold_endpoints.rpt w]
set missed 0
foreach iterm [hold_endpoints] {
    set slack [hold_slack $iterm]
    puts $hold_report [format "%-48s %7.3f" [pin_name $iterm] $slack]
    if {$slack < $hold_target} {
        puts "metal hold: [pin_name $iterm] is $slack ns at fast, below $hold_target ns"
        incr missed
    }
}
close $hold_report
if {$missed > 0} {
    error "metal hold: FAIL, $missed changed endpoints below $hold_target ns at the fast corner after repair"
}

# The patch as built, with the delay cells, for the reach check
set handle [open $build/9_metal.patch.tcl w]
puts $handle "# Generated by flow/metal/metal_hold.tcl from $::env(PATCH) and the hold repair"
puts $handle [list set patch $patch]
foreach item $hold_cells {
    puts $handle [list dict lappend patch connections $item]
}
foreach name $hold_nets {
    puts $handle [list dict lappend patch new_nets $name]
}
close $handle
