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

# Settings of the router's own, kept with the other tool files
if {[info exists ::env(MODEL_HOOK)]} {
    source $::env(MODEL_HOOK)
}

# =============================================================================
# Model
# =============================================================================

report_checks -path_delay min_max -digits 3 > $build/reports/8_views.${mode}_$corner.rpt
write_timing_model -corner $corner -library_name txcal_${mode}_$corner \
    $views/txcal_${mode}_$corner.lib
