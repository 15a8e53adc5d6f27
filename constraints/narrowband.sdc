# -----------------------------------------------------------------------------
# narrowband.sdc : narrowband mode, core on clk_nb at 76.8 MHz
# -----------------------------------------------------------------------------

if {![info exists constraints]} { set constraints constraints }
set mode narrowband

# port budgets (ns)
set mod_input  5.2
set fb_input   7.1
set tx_output  6.5

source $constraints/common.sdc
