# -----------------------------------------------------------------------------
# write_view.tcl : timing model of one mode at one corner
# -----------------------------------------------------------------------------

set build   $::env(BUILD)
set views   $::env(VIEWS_DIR)
set corner  $::env(CORNER)
set sdc     $::env(MODE_SDC)
set mode    [file rootname [file tail $sdc]]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# =============================================================================
# One corner
# =============================================================================

array set cell_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
}

read_db $build/[expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}].odb

# Only this corner is loaded. With both, every model takes the slow corner's
# clock-to-output, which hides hold misses at the top level.
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$master getName]
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty -corner $corner $sram_ref/lib/${macro}_$sram_corner($corner).lib
}

# =============================================================================
# Parasitics
# =============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {[info exists ::env(SPEF_OUT)]} {
    write_spef $::env(SPEF_OUT)
}

# =============================================================================
# Constraints
# =============================================================================

# The drivers that the SDC names are slow-corner cells, and the model would
# count them into every arc, so they are left out here.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Model
# =============================================================================

report_checks -path_delay min_max -digits 3 > $build/reports/8_views.${mode}_$corner.rpt
write_timing_model -corner $corner -library_name txcal_${mode}_$corner \
    $views/txcal_${mode}_$corner.lib

# =============================================================================
# Checks as the timer sees them
# =============================================================================

# Setup and hold of every data input, taken in this session with the same
# zero slews at the ports as the first entry of each model table. The views
# stage compares the two and corrects the model where they differ. Checks
# against a falling edge are left out, because there the timer counts from
# another edge than the model (one clk_nb period apart for scan_in[0] in
# narrowband).
set clock_ports {clk_wb clk_nb hclk scan_clk}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

array set check {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach {side kind} {max setup min hold} {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                  -group_path_count 1000 -endpoint_path_count 20] {
                if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [$path_end is_output_delay]} {
                    continue
                }
                set start   [get_property [lindex [get_property $path_end points] 0] arrival]
                set delay   [expr {[ns [$path_end data_arrival_time]] - $start}]
                set latency [ns [$path_end target_clk_delay]]
                set margin  [ns [$path_end margin]]
                set target  [$path_end target_clk_edge]
                if {[$target transition] ne "^"} {
                    continue
                }
                set clock   [regsub {_core$} [get_name [$target clock]] {}]
                if {$kind eq "setup"} {
                    set figure [expr {$delay + $margin - $latency}]
                } else {
                    set figure [expr {$latency + $margin - $delay}]
                }
                set key "$kind $name $edge $clock rise"
                if {![info exists check($key)] || $figure > $check($key)} {
                    set check($key) $figure
                }
            }
        }
    }
}

set out [open $build/reports/8_views.${mode}_$corner.checks w]
foreach key [lsort [array names check]] {
    puts $out [format "%s %.5f" $key $check($key)]
}
close $out
