# -----------------------------------------------------------------------------
# common.sdc : clocks, interfaces and derates shared by every mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set functional [expr {$mode in {wideband narrowband flow}}]
set shifting   [expr {$mode in {shift flow}}]

# Synthesis keeps the units as modules and joins their levels with a slash,
# the flat layout with a dot.
if {![info exists level]} { set level . }

# clock mux pins
set rate_mux_out  u_clock_mux${level}u_core_test_mux${level}u_mux/X
set rate_merge_nb u_clock_mux${level}u_merge/B
set wb_gate_en    u_clock_mux${level}u_wb_gate/GATE
set nb_gate_en    u_clock_mux${level}u_nb_gate/GATE

# -----------------------------------------------------------------------------
# Sample clocks and fabric clock
# -----------------------------------------------------------------------------

if {$functional} {
    create_clock -name clk_wb -period 8.680  [get_ports clk_wb]
    create_clock -name clk_nb -period 13.020 [get_ports clk_nb]
    create_clock -name hclk   -period 20.000 [get_ports hclk]

    # The rate mux output carries the sample clock of the mode. The other
    # gate is held shut by case analysis, so its clock reaches only the mux
    # control flops and needs no clock of its own behind the mux.
    switch $mode {
        wideband {
            create_generated_clock -name clk_wb_core -combinational \
                -source [get_ports clk_wb] -master_clock clk_wb [get_pins $rate_mux_out]
        }
        narrowband {
            create_generated_clock -name clk_nb_core -combinational \
                -source [get_ports clk_nb] -master_clock clk_nb [get_pins $rate_mux_out]
        }
    }

    set_clock_uncertainty -setup 0.261 [get_clocks clk_wb*]
    set_clock_uncertainty -setup 0.391 [get_clocks clk_nb*]
    set_clock_uncertainty -setup 0.600 [get_clocks hclk*]
    set_clock_uncertainty -hold  0.050 [get_clocks {clk_wb* clk_nb* hclk*}]
}

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

if {$shifting} {
    create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
    set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]
}

if {$mode eq "flow"} {
    # Placement and repair time the core on clk_wb, the faster sample clock.
    # clk_nb stops at the merge gate, so core paths are not also timed as
    # crossings between the two sample clocks.
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_nb] [get_pins $rate_merge_nb]

    # With scan_mode left free every test mux passes scan_clk beside the
    # functional clock, and the two never reach a register together.
    set_clock_groups -name test_select -physically_exclusive \
        -group [get_clocks scan_clk] -group [get_clocks {clk_wb clk_nb hclk}]
}

# -----------------------------------------------------------------------------
# Mode selection
# -----------------------------------------------------------------------------

switch $mode {
    wideband {
        # Functional mode: scan is off.
        set_case_analysis 0 [get_ports scan_mode]
        # Functional mode: every scan flop takes its data input.
        set_case_analysis 0 [get_ports scan_en]
        # The narrowband gate stays shut while the wideband rate is in force.
        set_case_analysis 0 [get_pins $nb_gate_en]
    }
    narrowband {
        # Functional mode: scan is off.
        set_case_analysis 0 [get_ports scan_mode]
        # Functional mode: every scan flop takes its data input.
        set_case_analysis 0 [get_ports scan_en]
        # The wideband gate stays shut while the narrowband rate is in force.
        set_case_analysis 0 [get_pins $wb_gate_en]
    }
    shift {
        # Every test mux hands its clock tree to scan_clk.
        set_case_analysis 1 [get_ports scan_mode]
        # The sample clocks stand still during shift and reach only the idle
        # gates of the rate mux.
        set_case_analysis 0 [get_ports {clk_wb clk_nb}]
        # With their clocks still, the rate mux gates pass nothing, whatever
        # the shifted data in their enable flops.
        set_case_analysis 0 [get_pins [list $wb_gate_en $nb_gate_en]]
    }
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# Every crossing between the sample clocks and hclk is a toggle handshake or a
# two-flop synchronizer with its data held stable. A bound of one period of the
# faster clock keeps the data skew below one receiving edge, so the data has
# settled before the synchronized toggle (two edges later) selects it.
#   clk_wb with clk_nb or hclk : 8.680 ns
#   clk_nb with hclk           : 13.020 ns
if {$functional} {
    # rate change handshake, wideband to narrowband
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_wb*] -to [get_clocks clk_nb*]
    # rate change handshake, narrowband to wideband
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_nb*] -to [get_clocks clk_wb*]
    # bridge answers and events on the wideband clock
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_wb*] -to [get_clocks hclk*]
    # bridge requests and reset release into the wideband clock
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks hclk*] -to [get_clocks clk_wb*]
    # bridge answers and events on the narrowband clock
    set_max_delay 13.020 -ignore_clock_latency -from [get_clocks clk_nb*] -to [get_clocks hclk*]
    # bridge requests and reset release into the narrowband clock
    set_max_delay 13.020 -ignore_clock_latency -from [get_clocks hclk*] -to [get_clocks clk_nb*]

    # Hold is met by the synchronizers, not by the timing of the crossing.
    set_false_path -hold -from [get_clocks {clk_wb* clk_nb*}] -to [get_clocks hclk*]
    # hold across the same crossings, fabric side first
    set_false_path -hold -from [get_clocks hclk*] -to [get_clocks {clk_wb* clk_nb*}]
    # hold between the two sample clocks at the mux synchronizers
    set_false_path -hold -from [get_clocks clk_wb*] -to [get_clocks clk_nb*]
    # hold between the two sample clocks, narrowband first
    set_false_path -hold -from [get_clocks clk_nb*] -to [get_clocks clk_wb*]
}

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rate_nb is sampled on the falling edge of the running sample clock. Half the
# clk_wb period less its setup uncertainty (4.340 - 0.261 = 4.079 ns) lets a
# change reach both falling-edge synchronizers within the same half cycle.
set_max_delay 4.000 -ignore_clock_latency -from [get_ports rate_nb]
# rate_nb has no timed relation to any clock, so it has no hold check.
set_false_path -hold -from [get_ports rate_nb]

# core_rst_n asserts asynchronously and is released through synchronizers in
# every clock it reaches. One clk_wb period keeps assertion and release at all
# synchronizers within one cycle of the fastest clock, far inside the 100 ns
# minimum reset length.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports core_rst_n]
# Reset release is synchronized, so the raw reset pin has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# In shift hresetn reaches only the core's reset synchronizer, since scan_mode
# holds the fabric side released, so it is bounded like core_rst_n. In the
# functional modes it is an AHB input (below).
if {!$functional} {
    set_max_delay 8.680 -ignore_clock_latency -from [get_ports hresetn]
    # release synchronized in the core, so no hold check in shift
    set_false_path -hold -from [get_ports hresetn]
}

# The router counts an endpoint that only an unclocked input reaches as
# unconstrained, so these inputs are clocked at zero delay in every mode. The
# bounds above still apply.
if {$functional} {
    set_input_delay 0.0 -clock clk_wb [get_ports {rate_nb core_rst_n}]
} else {
    set_input_delay 0.0 -clock scan_clk [get_ports {rate_nb core_rst_n hresetn}]
}

# -----------------------------------------------------------------------------
# Drive, load and design rules
# -----------------------------------------------------------------------------

# Every input is driven by a neighbour's sg13g2_buf_4 and every clock by an
# sg13g2_buf_8 at the southwest or north edge. Every output sees one buf_4
# input (3.5 fF) and about 40 um of route at 0.17 fF/um (6.9 fF), rounded up
# to 10 fF.
# A timing view for the chip level is written without drivers, because they
# name cells of the slow library at every corner.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_wb clk_nb hclk scan_clk}]
}
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

if {$functional} {
    set sample_clock [expr {$mode eq "narrowband" ? "clk_nb" : "clk_wb"}]
    set core_clock   [expr {$mode eq "flow" ? $sample_clock : "${sample_clock}_core"}]

    # modem in, west edge
    set outside [at_mean_arrival $core_clock]
    set_input_delay  {*}$outside -max $mod_input  [get_ports mod_*]
    set_input_delay  {*}$outside -min 0.0         [get_ports mod_*]

    # feedback receiver in, east edge
    set_input_delay  {*}$outside -max $fb_input   [get_ports fb_*]
    set_input_delay  {*}$outside -min 0.0         [get_ports fb_*]

    # envelope and phase out, east edge
    set_output_delay {*}$outside -max $tx_output  [get_ports tx_*]
    set_output_delay {*}$outside -min 0.0         [get_ports tx_*]

    # AHB-Lite, north edge
    set outside [at_mean_arrival hclk]
    set_input_delay  {*}$outside -max 9.0         $ahb_inputs
    set_input_delay  {*}$outside -min 0.0         $ahb_inputs
    set_output_delay {*}$outside -max 8.0         $ahb_outputs
    set_output_delay {*}$outside -min 0.0         $ahb_outputs

    # The fabric releases hresetn synchronously to hclk and the slave side
    # takes it without a synchronizer, so its release is timed by recovery
    # and removal on the budget of the other AHB inputs.
    set_input_delay  {*}$outside -max 9.0         [get_ports hresetn]
    set_input_delay  {*}$outside -min 0.0         [get_ports hresetn]
    # The core's reset synchronizer counts from the same 9.0 ns, so one clk_wb
    # period after the pin (17.680 ns) bounds its crossing as for core_rst_n.
    set_max_delay 17.680 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks {clk_wb* clk_nb*}]
}

if {$mode eq "shift"} {
    # Every register shifts on scan_clk, so the functional ports get a
    # quarter of its period on each side, like the scan ports.
    set outside [at_mean_arrival scan_clk]
    set functional_inputs  [get_ports {mod_* fb_* ahb_*} -filter "direction == input"]
    set functional_outputs [get_ports {tx_* ahb_*} -filter "direction == output"]
    set_input_delay  {*}$outside -max 10.0 $functional_inputs
    set_input_delay  {*}$outside -min 0.0  $functional_inputs
    set_output_delay {*}$outside -max 10.0 $functional_outputs
    set_output_delay {*}$outside -min 0.0  $functional_outputs
}

# With scan_mode free, the flow times the functional ports against scan_clk
# as well, on the shift mode's budgets, so that its hold repair sees the
# capture paths from the AHB and sample inputs into registers that scan_clk
# clocks in test. Without these, the flow left such paths to sign-off's shift
# mode with 31 ps of hold (layout run 15).
if {$mode eq "flow"} {
    set outside [at_mean_arrival scan_clk]
    set functional_inputs  [get_ports {mod_* fb_* ahb_*} -filter "direction == input"]
    set functional_outputs [get_ports {tx_* ahb_*} -filter "direction == output"]
    set_input_delay  {*}$outside -max 10.0 -add_delay $functional_inputs
    set_input_delay  {*}$outside -min 0.0  -add_delay $functional_inputs
    set_output_delay {*}$outside -max 10.0 -add_delay $functional_outputs
    set_output_delay {*}$outside -min 0.0  -add_delay $functional_outputs
}

# scan, south edge
if {$shifting} {
    set outside [at_mean_arrival scan_clk]
    set scan_input  10.0
    set scan_output 10.0
} else {
    # Outside shift the chains carry nothing, and scan_in reaches only scan
    # inputs that scan_en holds deselected, so the ports keep a token budget
    # that no shift path needs to meet in these modes.
    set outside [at_mean_arrival $core_clock]
    set scan_input  1.0
    set scan_output 1.0
}
set_input_delay  {*}$outside -max $scan_input  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]

# scan_en stays free in the shift mode, so shift and capture are both timed
# on scan_clk, hold between the fabric and core trees included.
if {$mode eq "shift"} {
    set_input_delay  {*}$outside -max $scan_input [get_ports scan_en]
    set_input_delay  {*}$outside -min 0.0         [get_ports scan_en]
}

if {$mode eq "flow"} {
    set_input_delay  {*}$outside -max $scan_input [get_ports {scan_en scan_mode}]
    set_input_delay  {*}$outside -min 0.0         [get_ports {scan_en scan_mode}]
}
