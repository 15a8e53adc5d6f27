# -----------------------------------------------------------------------------
# flow.sdc : placement and repair, scan control left free
# -----------------------------------------------------------------------------

# scan_en and scan_mode carry no case analysis here, so that placement and
# repair see the functional clocks and scan_clk together and also fix hold
# on the shift paths. The port budgets are the wideband ones, the tighter set.

if {![info exists constraints]} { set constraints constraints }
set mode flow

# port budgets (ns)
set mod_input  3.5
set fb_input   4.7
set tx_output  4.3

source $constraints/common.sdc
