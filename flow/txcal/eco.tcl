# -----------------------------------------------------------------------------
# eco.tcl : hold repair round on the routed txcal
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# Hold is repaired again on sign-off's extraction of the routed block. The
# router's own extraction read the log memory's write data 0.125 ns better at
# the fast corner. Each net's pins are noted first, to find the nets that
# change.
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
    }
    return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed [$inst getName]
    }
}

proc report_eco_hold {when} {
    foreach corner {slow fast} {
        puts [format "eco: hold %s repair at %s %.3f ns" $when $corner [worst_slack -min -corner $corner]]
    }
}

remove_fillers
global_route -start_incremental
report_eco_hold before
repair_timing -hold -hold_margin $eco_hold_margin
report_eco_hold after

# Unchanged cells stay where they are; only new and resized cells move
set kept {}
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Routing
# =============================================================================

# A net whose pins changed or moved loses its wires and is routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc $reports/7_eco.drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
