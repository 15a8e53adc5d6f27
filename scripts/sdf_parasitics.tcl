# -----------------------------------------------------------------------------
# sdf_parasitics.tcl : routed block's parasitics for the SDF corners
# -----------------------------------------------------------------------------

set out_dir $::env(OUT_DIR)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# =============================================================================
# Layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(DEF_IN)

# The router's database keeps the 2 ohm cuts of the flow's setRC.tcl. Read
# afresh from the technology LEF, the cuts carry the kit's own resistance,
# which is what sign-off extracts with.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        if {[$layer getResistance] <= 0.0} {
            error "cut layer [$layer getName] has no resistance"
        }
        puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

# =============================================================================
# Extraction
# =============================================================================

# The kit's rules are nominal only. As in sign-off, one extraction serves
# every corner: the typical copy is that extraction unchanged, and the slow
# and fast copies scale all capacitance by the spread of the kit's other rule
# sets.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/nominal.spef

set file [open $out_dir/nominal.spef]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF\n" $text] < 0 || [string first "*D_NET" $text] < 0} {
    error "extraction wrote no nets or another capacitance unit"
}

file copy -force $out_dir/nominal.spef $out_dir/typ.spef
puts "parasitics: typ.spef as extracted"

foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out_dir/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF\n" "*C_UNIT $scale PF\n"] $text]
    close $file
    puts "parasitics: $corner.spef with capacitance scaled by $scale"
}
