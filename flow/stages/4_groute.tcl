# -----------------------------------------------------------------------------
# 4_groute.tcl : global routing, antenna and timing repair
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 3_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set_macro_extension $macro_extension

# The router writes a congestion report only where overflow is left, and
# detailed routing must start from none.
set congestion_reports [list $reports/4_groute.congestion.rpt $reports/4_groute.incremental.rpt]
file delete {*}$congestion_reports

global_route -congestion_iterations 50 -congestion_report_file [lindex $congestion_reports 0] -verbose

estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The repaired netlist is routed afresh. The incremental route left one
# overflowing edge in the FFT area after hold repair, where a full route with
# its congestion iterations clears it.
detailed_placement
tee -variable final_route -quiet \
    "global_route -congestion_iterations 50 -congestion_report_file [lindex $congestion_reports 1]"
puts $final_route

repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose

# Detailed routing takes the last route, after repair. Its report can also
# hold the first route's markers (GRT-1279), so the route's own word decides
# when the file exists; overflow left by the first route alone is reported.
if {[file exists [lindex $congestion_reports 0]]} {
    puts "groute: the first route left overflow, see [lindex $congestion_reports 0]"
}
if {[file exists [lindex $congestion_reports 1]]
    && ![regexp {stored no congestion markers} $final_route]} {
    error "global routing left overflow, see [lindex $congestion_reports 1]"
}

estimate_parasitics -global_routing
write_guides $build/4_groute.guide
write_stage 4_groute
report_stage 4_groute
report_modes 4_groute
