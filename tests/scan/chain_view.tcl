# -----------------------------------------------------------------------------
# chain_view.tcl : chain definition of a routed database
# -----------------------------------------------------------------------------

# The hand-off view's own tracer, so that the capture bench loads the chains
# as the view gives them and not as its netlist happens to be stitched.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

read_db $::env(DATABASE)
set ::env(SCAN_CSV) $::env(VIEW_CSV)
source $root/flow/lib/scan_view.tcl
puts "chain view: $scan_summary"
