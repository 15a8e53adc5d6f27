# -----------------------------------------------------------------------------
# write_constraints.tcl : flat constraints of one mode for hand-off
# -----------------------------------------------------------------------------

set sdc     $::env(MODE_SDC)
set corner  $::env(CORNER)
set sdc_out $::env(SDC_OUT)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

array set cell_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
}

# =============================================================================
# Routed block at one corner
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $sram_macros {
    read_liberty $sram_ref/lib/${macro}_$sram_corner($corner).lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# =============================================================================
# Constraints after the tree
# =============================================================================

# The port budgets take the register nearest the mean clock arrival as their
# reference, so the parasitics are read first.
set ::clock_tree_built 1
set ::constraints [file dirname $sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Flat file
# =============================================================================

write_sdc -no_timestamp -digits 4 $sdc_out
puts "write_constraints: [file tail $sdc_out] from [file tail $sdc]"
