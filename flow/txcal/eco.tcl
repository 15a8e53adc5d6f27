# -----------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed txcal
# -----------------------------------------------------------------------------

# Unchanged cells stay where they are; only new and resized cells move
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed [$inst getName]
    }
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair removes some cells, so the unchanged ones are found again by name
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

global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc $reports/7_eco.drc.rpt
filler_placement $fill_cells
global_connect
