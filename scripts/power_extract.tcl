# -----------------------------------------------------------------------------
# power_extract.tcl : typical-corner parasitics for the power cases
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(DEF_IN)

# The platform's rules hold a single nominal corner, which is the typical one.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
