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
repair_design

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
