# -----------------------------------------------------------------------------
# setup.tcl : txcal views, corners and settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Run environment
# =============================================================================

set build     $::env(BUILD)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_flow  $::env(SDC_FLOW)
set reports   $build/reports
file mkdir $reports
set_thread_count $threads

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set flow_lib  [file dirname [file dirname [file normalize [info script]]]]/lib
source $flow_lib/stage.tcl

# =============================================================================
# Views
# =============================================================================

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

# Slow for setup, fast for hold, with the macros in both
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
    read_liberty -corner slow $sram_ref/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_ref/lib/${macro}_fast_1p32V_m55C.lib
}

# =============================================================================
# Floorplan settings
# =============================================================================

set site             CoreSite
set utilization      0.52
set frozen_core      {1927.68 1285.20}
set aspect_ratio     1.5
set core_margin      10.0
set macro_halo       20.0
set macro_channel    40.0
set clock_corner     120.0
set street_height    380.0

# The channel between the FFT banks carries all the street-to-band wiring
# east of the west channel, so it is twice the usual width.
set bank_channel     80.0

# Each rail meets each TopMetal1 strap through a stack of vias from Metal1.
# Two columns of cuts keep the stack about 1 um wide, so it blocks two or
# three Metal2 and Metal4 tracks where a full-width stack blocked seven.
set rail_via_columns 2

# =============================================================================
# Layers
# =============================================================================

set signal_layers    Metal2-TopMetal1

# AHB inputs that the slave ignores by the interface specification (burst,
# protection and the SEQ/NONSEQ bit), and the scan inputs before the stitch
set unread_inputs    {ahb_hburst* ahb_hprot* {ahb_htrans\[0\]} scan_in*}
set pin_layer_hor    Metal3
set pin_layer_ver    Metal2

# Tracks on the cells' own grid; the platform's offsets miss it
set track_pitch_x    0.48
set track_pitch_y    0.42

# The halos already keep cells 20 um from every SRAM. A blockage extended
# beyond the outline as well left 11 um of the 40 um channel between the FFT
# banks to the street-to-band traffic and blocked the gcells at the SRAM pins.
set macro_extension  0

# Crowding Metal2 slows detailed routing most. The mouth of the channel
# between the FFT banks, on the row of gcells at the banks' north edge, is
# where the global route leaves an edge one track over the adjusted capacity,
# with free tracks under it. At 0.65 and 0.60 it did so on the netlist with
# the bridge's snapshot, at 0.55 it does not.
array set route_adjustment {
    Metal2     0.55
    Metal3     0.50
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.15
}

# =============================================================================
# Placement settings
# =============================================================================

set place_density    0.60
set dont_use_cells   {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set scan_chains      8

# Scan twin of every register cell that synthesis may use
array set scan_twin {
    sg13g2_dfrbp_1     sg13g2_sdfrbp_1
    sg13g2_dfrbp_2     sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
}

# =============================================================================
# Clock tree settings
# =============================================================================

# The kit's fanout limit of 8 binds the tree's leaves too
set cts_cluster_size 8

# The builder spends all the skew it is allowed. At 0.4 ns it left the
# calibration tree's unit gates 0.25 ns apart and the SRAM gates two levels
# above them. At 0.25 ns, with the spares on the free tree, it left the
# capture unit's gates earliest, and the input budget from fb_valid into
# their enables fell to +0.614 ns at sign-off.
set cts_skew_aim     0.15

set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
set leaf_gate_buffer sg13g2_buf_4
set root_mux         u_clock_mux.u_core_test_mux.u_mux
set root_gates       {u_live_gate.u_icg u_cal_gate.u_icg}

# Clock wire resistance (kohm/um) and capacitance (pF/um) for the builder,
# within 2% of the mean over its routed nets in release 1.5's base. With the
# platform's 2.49 ohm/um it repeated its trunks every 400 to 500 um, where the
# nets above the leaves measure 0.27 ohm/um on Metal5 and TopMetal1.
set cts_wire_resistance  5.05e-4
set cts_wire_capacitance 1.40e-4

# Tree buffers are sized for their loads. A slew of 0.15 ns at the slow
# corner is about 0.10 ns at the typical one, against the clock-pin limit of
# 0.15 ns there.
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_buffer_slew  0.15

# Rule and layers of the nets above the leaves. The wider rule holds on the
# two layers above the SRAMs only, so the drops to the buffer pins take no
# more of the crowded Metal2 to Metal4 than a signal.
set clock_upper_layers  Metal5-TopMetal1
set clock_upper_width   {Metal5:TopMetal1 *2}
set clock_upper_spacing {Metal5:TopMetal1 *2}

# =============================================================================
# Repair settings
# =============================================================================

# The SRAMs' write-data hold is about 1.0 ns at the slow corner, so a margin
# is kept on every hold end to avoid misses at the macro pins after extraction.
# At 0.1 ns sign-off found +0.012 ns at the write data of u_cap0 (run 10).
set hold_margin      0.15
set setup_margin     0.05

# Sign-off scales the extracted capacitance by 1.12 at the slow corner, which
# put a modem input buffer driving a 1.2 mm wire 3% over its 300 fF limit
# with no repair before it. The repairs keep that share of each limit in hand.
set cap_margin       12

# The ECO round repairs hold again on sign-off's own extraction, so its margin
# holds no allowance for another extractor and is the aim at the SRAM write
# data. At 0.10 ns sign-off read +0.127 ns, 10 ps above the repair's own figure
# (the run record "Hold repair on the sign-off extraction", section 3).
set eco_hold_margin  0.10
set antenna_diode    sg13g2_antennanp

# =============================================================================
# Finish settings
# =============================================================================

# Decap cells break rule M1.b, so the rows are filled with plain fill only
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
