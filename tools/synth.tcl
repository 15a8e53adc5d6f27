# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of txcal at the slow corner
# -----------------------------------------------------------------------------

set out     $env(SYNTH_DIR)
set taps    $env(TAPS)
set unit    $env(UNIT)
set sram    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set macros  {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The cells come first because the first Liberty file sets the units.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wires, so the library's wire-load model is not used.
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so none may stand in for an
# enable multiplexer here. sg13g2_lgcp_1 appears only where the clock mux
# instantiates it.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# A clock-gated unit is built alone first, because no enable behind the rate
# mux can become a clock gate (SEQ-011). The top then reads its netlist in
# place of its RTL. The FIR is built alone at the block's tap count as well,
# so that a metal-only change finds its multipliers as the base has them.
if {$unit eq "bw_fir"} {
    read_rtl -top $unit -parameter TAPS=$taps -ignore_assertions $env(RTL_FILES)
} elseif {$unit ne ""} {
    read_rtl -top $unit -ignore_assertions $env(RTL_FILES)
} else {
    read_rtl -top txcal -parameter TAPS=$taps -ignore_assertions $env(RTL_FILES)
}

# Registers keep their names and are neither merged nor inverted, because the
# sign-off comparison with the RTL pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each unit stays a module for the cell report; logic is still optimised
# across the borders and the netlist is written flat.
if {$unit eq ""} {
    set_keep_hierarchy -all -across
}

# The kit marks its clock gates dont_use. One inferred gate drives at most
# eight flops, the kit's fanout limit, so no tree is needed behind it.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The top constraints read signoff's port budget helper from /opt/signoff
# and reach cells inside the kept unit modules through a slash.
if {$unit ne ""} {
    read_sdc constraints/unit.sdc
    set out $out/units/$unit
} else {
    set constraints [file normalize constraints]
    set level /
    read_sdc -read_dir /opt/signoff constraints/flow.sdc
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/[expr {$unit ne "" ? $unit : "txcal"}].v

report_results                      > $out/results.rpt
report_cell_usage                   > $out/cells_by_module.rpt
report_design_area                  > $out/area.rpt
report_worst_slack -max -digits 3   > $out/worst_slack.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_memories                     > $out/memories.rpt
