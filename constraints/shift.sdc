# -----------------------------------------------------------------------------
# shift.sdc : scan shift, every register on scan_clk
# -----------------------------------------------------------------------------

if {![info exists constraints]} { set constraints constraints }
set mode shift

source $constraints/common.sdc
