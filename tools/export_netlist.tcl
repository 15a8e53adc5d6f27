# -----------------------------------------------------------------------------
# export_netlist.tcl : gate netlist of one layout stage
# -----------------------------------------------------------------------------

read_db $::env(BUILD)/$::env(STAGE).odb
write_verilog $::env(OUT)
