# -----------------------------------------------------------------------------
# 1_floorplan.tcl : outline, macros, pins, scan swap and grid
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_verilog $::env(NETLIST)
link_design txcal
load_constraints

source $flow/txcal/floorplan.tcl

# Swap before the grid is built: the tools' own scan replacement fails after it
source $flow/scan/swap.tcl

source $flow/txcal/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/1_floorplan.$net.grid.rpt
}

write_stage 1_floorplan
report_stage 1_floorplan
