# -----------------------------------------------------------------------------
# layout_picture.tcl : small PNG of a routed DEF
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 2P_256x32 1P_256x32 1P_256x64} {
    read_lef $sram_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF_IN)

save_image -resolution 3.0 $::env(PNG_OUT)
