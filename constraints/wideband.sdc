# -----------------------------------------------------------------------------
# wideband.sdc : wideband mode, core on clk_wb at 115.2 MHz
# -----------------------------------------------------------------------------

if {![info exists constraints]} { set constraints constraints }
set mode wideband

# port budgets (ns)
set mod_input  3.5
set fb_input   4.7
set tx_output  4.3

source $constraints/common.sdc
