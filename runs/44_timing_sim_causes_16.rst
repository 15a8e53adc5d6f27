.. ---------------------------------------------------------------------------
.. 44_timing_sim_causes_16.rst : causes of run 42's timing-simulation lines
.. ---------------------------------------------------------------------------

=====================================================================
Run 44: causes of run 42's timing-simulation lines, and the bridge fix
=====================================================================

Run 42's layout (7_eco.def, SHA-256 prefix 0f7067d8bddd, commit 730421e)
failed 7 of the timing simulation's 153 runs on setup lines that no entry
explained. This run traces each line and fixes the design where the line was a
fault. It then builds and simulates the new layout. The work was done in the
working tree of commits 247a20f and de68176.

1. Tracing
==========

The simulator does not name the data pin of a timing-check line. The pin was
taken from the line's limit against the corner's SDF, and the driver of the pin
from the routed netlist (7_eco.v).

==========================================  ==============================  ==================================
Line                                        Pin and driver                  Cause
==========================================  ==============================  ==================================
u_fft_ctrl.bridge_wait[0], wr_data0[21],    D; the bridge's fft_mem_req,    fault: hresetn cleared the
tw_addr[2], tw_wen; slow reset_host,        mem_addr, mem_write and         bridge's core half asynchronously
16,020.6 to 16,020.8 ns, 53 to 104 ps       mem_wdata                       through its core synchronizer,
                                                                            and the FFT unit, which hresetn
                                                                            does not reset, took the clear as
                                                                            data
u_cdc_bridge.core_down; slow and typical    D; the output of the core       designed: one flop samples an
reset_core, 26 and 3 ps                     reset's hclk synchronizer,      asynchronously asserted reset
                                            which asserts asynchronously
u_gss_search.u_log.u_cg.u_icg; slow         GATE; run_active, log_access    the log's own gate, whose enable
reset_core, 60 ps                           and search_busy                 core_rst_n clears between edges
u_clock_mux.u_wb_rst_sync.rst_sync_q2;      SCD; lockup latch               scan data from another clock's
slow seed_03, early_03, late_03 (6 ps),     scan_lockup_q_0_0               stretch of chain 0, not selected
fast seed_13 (22 ps), during rate changes                                   while scan_en is 0
==========================================  ==============================  ==================================

For rst_sync_q2 the slow limit, 332 ps, is that of a rising SCD (332.2 ps)
against 330.4 ps for a rising D. At the fast corner the D and SCD limits are
131.8 and 131.6 ps, so the line's 132 ps names neither pin alone. Its D is the
first stage on the same clock net, which changes only a clock-to-output after
that net's edges or as core_rst_n clears it, and no core reset falls in those
runs near the lines, so the fast lines are the scan data input too. This
follows from the structure and was not shown by a probe.

2. Changes
==========

- RTL (247a20f). The core half takes hresetn at a core edge, through
  host_down_core, two flops behind the output of hresetn's core synchronizer.
  Its accesses, commands and handshake clear at each core edge while that
  flag is set, and the request strobe closes. The request toggle takes a
  third flop, so that a change of the toggle caused by hresetn (which comes at
  an hclk edge after the pin falls, while the synchronizer's output falls a
  small part of a core period after the pin) reaches the strobe no earlier
  than host_down_core. The answer words and event toggles keep the
  asynchronous clear, since only the hclk half reads them. The specification
  and the interface specification, section 6.3 and the table of requests that
  meet, give the new bounds.
- Bench (de68176). tests/bridge/core_edge_rule.sv, in make clip-rule, fails a
  run when the core half's strobe, access words, memory requests, commands,
  shadow load or CLIPPED clear change with no core edge and no change of the
  core reset in the same time step. On the RTL of 3843b92 it failed reset_host,
  reset_both and clip. On 247a20f all 12 runs pass.
- Explanations (247a20f). core_down: an entry with its reason. The design keeps
  one flop, because an event toggle cleared by the same reset crosses in two
  flops and core_down must mask the interrupt outputs first. The macro gates:
  @core_rst_n:macro, the gates whose clock reaches macros alone, with the new
  rule that a core reset during a unit's activity leaves its SRAM contents
  undefined. The lockup-fed scan inputs: @latch:scan, traced from the netlist
  and bound to the SCD pin.

3. The new layout
=================

The working build of 247a20f (``make finish THREADS=8 SYNTH_THREADS=8``) gave
7_eco.def with SHA-256 prefix 5f2d06582786 and 7_eco.v 3af587d4fca5. A clean
clone of 090a96b built the same DEF (run 45). On it::

   make check-timing-sim THREADS=12

passed 153 of 153 simulations in 207 s. The rejudged record (``make
timing-sim-rejudge``) counts the entries as follows. Entries with no lines
are left out.

====  ==================================================================  ======
Line  Entry                                                               Lines
====  ==================================================================  ======
37    power-up, registers                                                 3,264
38    power-up, clock gates                                               204
42    first stages, rate synchronizers                                    7
43    first stages, token synchronizers                                   1
44    first stages, bridge synchronizers                                  52
50    core reset assertion, @core_rst_n                                   5,174
53    core reset assertion at clock gates, @core_rst_n:gates              40
56    core reset assertion at the bridge's load gate                      3
57    core reset assertion at the answer words                            3
63    core reset assertion at core_down                                   6
66    host reset assertion, @hresetn                                      6
80    scan data cleared by core_rst_n, @core_rst_n:scan                   4
84    reset release                                                       6
87    scan data of the spare flip-flops                                   35
====  ==================================================================  ======

The entries for the bridge's hclk handshake at hresetn, the read gates at
hresetn, the macro gates and the lockup-fed scan inputs had no line on this
layout. In the new netlist hresetn reaches no macro gate and no read
register's gate (reset_clears: 0 and 0 of 327). Three scan inputs are fed by
lockup latches.

core_down's longest path at the slow corner, with the wideband constraints and
the router's parasitics (openroad, report_checks from the register), ends at
u_cdc_bridge.req_toggle with 13.74 ns of slack in the 20 ns hclk period. The
second stage of the bridge's acknowledge synchronizer has 18.70 ns. No
resolution time constant of the kit's flip-flops is available, so no failure
rate was computed.

A quick sign-off of the layout (``signoff run ... --only slack``) passed with
setup +0.864 ns and hold +0.136 ns. The worst wideband setup path is the
accumulator SRAM's read (u_spectrum_acc.u_acc A_DOUT[4] to acc_q[4]).
