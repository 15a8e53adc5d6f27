# -----------------------------------------------------------------------------
# 2_place.tcl : global placement, scan stitch, repair, legalization
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 1_floorplan
load_constraints

source $flow/txcal/spare_hold.tcl
hold_spares
global_placement -timing_driven -routability_driven -density $place_density

# Spare groups onto their grid before the chains are stitched by location
source $flow/txcal/spares.tcl

# Chains by location, once every register has its place
source $flow/scan/stitch.tcl

# Every switching port gets its own buffer beside the pin
buffer_ports

estimate_parasitics -placement
repair_design -cap_margin $cap_margin

# repair_design can replace a port's buffer by one beside far loads, which
# leaves the pin driving the long wire and the timing models off the block's
# figures, and later repairs can remove a port's buffer as an ordinary one.
# Each port buffer therefore goes back beside its pin, and the short net from
# the pin is fixed. The buffer can still be sized.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_nets 0
set buffers_moved 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
        continue
    }
    set buffer [[lindex $pins 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    set pin_box [$term getBBox]
    set pin_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set pin_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > 50 * $dbu} {
        $buffer setLocation $pin_x $pin_y
        incr buffers_moved
    }
    set_dont_touch [get_nets [$net getName]]
    incr port_nets
}
puts "place: $port_nets port nets fixed between pin and buffer, $buffers_moved buffers moved back beside their pins"

# The scan enable reaches every register, so it must leave here as a tree
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_loads > 8} {
    error "scan_en drives $scan_enable_loads pins after repair_design"
}

detailed_placement
optimize_mirroring
check_placement -verbose

# The spares keep their legal places from here on
foreach inst [$block getInsts] {
    if {[regexp {^g_spare\\?\[\d+\\?\]\.u_group\.} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_spare_flops
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/2_place.$net.grid.rpt
}

estimate_parasitics -placement
write_stage 2_place
report_stage 2_place
report_modes 2_place
