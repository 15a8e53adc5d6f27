.. ---------------------------------------------------------------------------
.. 39_timing_sim_16.rst : timing simulation of release 1.6's routed base
.. ---------------------------------------------------------------------------

=================================================================
Run 39: timing simulation of release 1.6's base with reset sweeps
=================================================================

Release 1.6 adds to the timing simulation the runs reset_core, with core_rst_n
swept in quarter core periods over three bridge transfers, and reset_host, with
the R13 passes of hresetn. This run simulates them and the other 49 runs on a
fresh routed base of commit d01bad1, traces every timing-check line that the
explained lines did not cover, explains the groups that are harmless by design
and leaves one design fault failing.

The layout is the base built from d01bad1 (7_eco.def, SHA-256 prefix
20486729a6eb; 7_eco.v, 59a5380a1208), in a build folder of its own. The SDF
was written by the check's own sdf step. Every simulation ran with one thread,
six side by side::

    make check-timing-sim THREADS=6 TSIM_JOBS=6 SDF_THREADS=6 CHECK_THREADS=1
    make check-scan-sdf THREADS=6 SHIFT_JOBS=6 SDF_THREADS=6 CHECK_THREADS=1

The simulator does not name the data pin of a timing-check line, so the pin of
each line was taken from its limit against the corner's SDF. The event chains
below come from reruns of single simulations with the same options, seed and
SDF and one more top, a probe that prints the named pins in a window.

1. Result before the change
===========================

At d01bad1 the check passed 147 of 153 simulations (258 s), and
check-scan-sdf 6 of 6. Six runs failed on 66 unexplained setup lines, and slow
reset_core also ended BENCH FAIL::

   FAIL reset_core: transfer under core reset: STATUS read, core_rst_n 86.80 ns after the drive point: STATUS read OKAY with 00000000 (at 83544.436 ns)
   FAIL reset_core: transfer under core reset: u_bank0 write, core_rst_n 86.80 ns after the drive point: response 0 to a reset a cycle before the usual answer, expected ERROR (at 141664.436 ns)

The lines fall into the groups below, counted at the slow, typical and fast
corners, with their time after the last fall of core_rst_n, or of hresetn for
the reset_host and gate_reset lines.

=====  ===========================================  =========  ============  ==========================
Group  Instances and pin                            Lines      After fall    Cause
=====  ===========================================  =========  ============  ==========================
G1     eight unit gates of u_phase_delay, GATE      19, 10, 1  2.1-6.1 ns    enable decodes slot
G2     u_cdc_bridge.send_addr, send_write,          6, 8, 0    2.6-4.6 ns    send latched before the
       send_wdata, D                                                         reset reached the gate
G3a    u_ahb_slave.addr_q[7], SCD                   3, 0, 0    3.4 ns        scan input from in_flight
G3b    u_ahb_slave.phase[1], rdata_q[12], D         4, 0, 0    3.9, 5.3 ns   design fault (section 2)
G4     u_cdc_bridge.u_load_gate.u_icg, GATE         1, 2, 1    1.7-4.3 ns    enable takes the reset
G5     u_ahb_rst_core_sync.rst_sync_q1, SCD         1, 1, 1    1.5-3.6 ns    scan input from the
                                                                             request synchronizer
G6     u_cdc_bridge.ans_rdata (4 bits), D           2, 0, 2    2.3-6.6 ns    access ends at the reset
G7     u_cal_gate.u_icg, GATE                       1, 0, 0    8.3 ns        unit enables cleared
G8     u_fft_ctrl.clockgate$_10, GATE (reset_host)  1, 0, 0    4.5 ns        access flag cleared
G9     u_live_input.phase_out[3], SCD (reset_host,  0, 2, 0    0.78 ns       scan input from
       gate_reset)                                                           mem_wdata[31]
=====  ===========================================  =========  ============  ==========================

G1 and G7 are gates whose enable comes from registers that core_rst_n clears,
with every register behind them in the same reset. Behind u_cal_gate sit 1,772
such registers and 11 SRAM clock pins, each behind the SRAM's own gate, whose
enable is one of the unit enables that u_cal_gate joins. In the slow line the
SRAM gates' enables fell at 139005.259 to 139005.758 ns, before u_cal_gate's
at 139006.192 ns and its edge at 139006.452 ns.

G2 is a request that the send gate latched for the first hclk edge after the
pin, before the reset reached its enable. In every line in_flight was 0 and
the core half had answered the last request, and the words took a mix of the
request and the resend command, which auto_pending selects as soon as the
reset sets it. At the typical corner (core_rst_n at 61165.362 ns)::

   61167.112  u_core_rst_hclk_sync.rst_sync_q2 cleared
   61167.351  auto_pending set
   61167.790  hclk edge at u_send_gate, GATE still 1
   61168.120  u_send_gate GATE falls
   61168.124  edge at the words, send_wdata[29] setup short by 3 ps

The send term that d01bad1 closes with the half's reset reached the gate
1.008 ns after the synchronizer cleared, after that edge. The core half reads
the words only under req_new, and the resend reloads them at the edge that
toggles req_toggle, which the reset clears.

G4 is the load gate, whose enable takes the core half's reset. Its 405
registers are all cleared by core_rst_n except the 33 answer words, whose
inputs hold unless an access ends at that edge, which is G6. In the slow G6
line an FFT memory read was ending (u_fft_ctrl.mem_ack at 140700.850 ns) when
the reset cleared fft_access and mem_ack, so mem_done fell and the words'
inputs changed 350 ps before the edge. The reset clears the hclk half before that answer is acknowledged, and
the next answer loads the words again at its own acknowledge.

G8 is a unit gate of u_fft_ctrl whose enable fft_en falls when hresetn clears
fft_access through the core half, 4.5 ns after the pin. Behind it are only
tw_q[0:5] and bank0_q[30:31], which take the macros' outputs at every edge of
the unit and hold nothing between reads.

G3a, G5 and G9 are scan data inputs, fed straight by a register that the
reset clears, which the cell model checks although scan_en is 0.

2. Design fault: the slave takes the core reset as data
=======================================================

core_rst_n reaches the hclk side through u_core_rst_hclk_sync, which asserts
asynchronously. Its output is link_down, the slave's core_down, and it clears
in_flight, auto_flight, ack_seen and u_ack_sync at once, which make the
slave's core_done and reg_hold. The slave and the register bank are reset by
hresetn alone and take these signals into their next state. The STATUS read
of the sweep, with core_rst_n at 83444.436 ns at the slow corner, ran as
follows::

   83447.269  u_core_rst_hclk_sync.rst_sync_q2 cleared
   83447.755  link_down rises
   83447.857  in_flight cleared
   83448.360  u_ahb_slave.phase[1] D falls (PH_CORE to PH_ERR1)
   83448.435  u_ahb_slave.phase[2] D rises
   83448.624  hclk edge: phase[1] takes 0 (setup short by 95 ps), phase[2] keeps 0
   83450.051  ahb_hreadyout 1 with ahb_hresp 0

The phase register went to PH_IDLE, and the read ended OKAY with data 0. The
u_bank0 write at 141564.436 ns ended OKAY without the write in the same way.
The third phase[1] line follows core_rst_n at 218204.436 ns. At 165943.026 ns
the clear came 1.8 ns earlier in the cycle, phase reached PH_ERR1 whole, and
rdata_q[12], loaded under core_done and ~core_down, still saw its input change
258 ps before the edge. The same path exists at every corner, and only the
slow corner's sweep points met its window. The lines are not explained.

The proposed change gives the hclk side the core reset at hclk edges only. In
txcal.v, u_core_rst_hclk_sync becomes a two-flop synchronizer of core_rst_n on
hclk, reset by hresetn alone and held released in scan mode. In cdc_bridge.v
the hclk half's registers (req_toggle, ack_seen, in_flight, auto_flight,
auto_pending, ev_seen and the acknowledge and event synchronizers) are reset
asynchronously by hresetn alone and take hclk_core_rst_n as a synchronous
clear, or set for auto_pending. link_down, cfg_hold, resp_valid and send then
change only at hclk edges, and G2 goes with it. The core half's clear of
ack_toggle reaches the slave through u_ack_sync no earlier than link_down,
since it follows the pin by 1.77 ns at the fast corner in the G4 line at
175990.044 ns, and core_down keeps its priority over core_done in PH_CORE.
The ERROR of a core access then ends one hclk cycle later, up to four cycles
after the pin, so the bound of 60 ns in the bench's core reset sweep and the
block specification, section 6.3, must change with the RTL.

3. Entries added
================

``tests/timing/reset_clears.py`` now traces, beside the registers that each
reset clears, three sets at check time: the clock gates whose enable the reset
reaches and behind which every register is one that it clears and every macro
sits behind a gate whose enable the reset holds at 0 and the outer gate joins
(PORT:gates), the gates whose enable it reaches and behind which every
register takes its data straight from a macro (PORT:read), and the registers
outside the reset whose scan input comes straight from a register that it
clears (PORT:scan). ``tests/timing/pin_limits.py`` writes each corner's setup
and hold limits of the scan-set registers' data pins from the SDF, and an
entry's check written as ``$setup:SCD`` explains a line only when the line's
limit is that pin's and no other data pin's. The sets of this netlist are
listed below.

===========  ==========  =====  =====  ====
Reset        Registers   gates  read   scan
===========  ==========  =====  =====  ====
core_rst_n   3,385       315    31     16
hresetn      486         1      31     35
===========  ==========  =====  =====  ====

The entries added and the lines that each explained over the 51 runs of each
corner at the final commit are listed below. The request words, the load gate
and the answer words are named by their RTL names, because their reasons rest
on the bridge's protocol. The entry of run 35 for the scan input of
u_core_rst_sync.rst_sync_q2 is replaced by the host reset's scan set, since on
this netlist that input comes from its first stage.

=================================================  =======  =======  =======
Entry                                              Slow     Typical  Fast
=================================================  =======  =======  =======
``$setup @core_rst_n:gates``                       20       10       1
``$setup u_cdc_bridge.send_*$*``                   6        8        0
``$setup u_cdc_bridge.u_load_gate.u_icg``          1        2        1
``$setup u_cdc_bridge.ans_*$*``                    2        0        2
``$setup @hresetn:read``                           1        0        0
``$setup:SCD @core_rst_n:scan``                    4        1        1
``$setup:SCD @hresetn:scan``                       0        2        0
=================================================  =======  =======  =======

Each entry was seen to leave its neighbours' lines alone. At the slow corner
the SCD limits of u_ahb_slave.addr_q[7] (350 and 363 ps) are explained and its
D limits (326 and 345 ps) are not, and nothing is explained without the limits
file. With the request, load gate and answer entries taken out of a copy of
the list, the rejudge of the outputs gave 150 passed and 3 failed, on exactly
those 24 lines and the four of section 2.

The planted fault timing_line_unexplained added its setup line at
u_cdc_bridge.ans_rdata[0] 3 ns after a core reset, which the answer-word entry
now explains, so the fault no longer failed. It now plants the line at
u_ahb_slave.phase[1], the register of section 2. On copies of the project with
this netlist the rejudge of the record passed clean and failed with the fault
(``miss: 1 unexplained timing-check lines``).

4. Before and after
===================

The passes of each corner are compared below.

========  ===============  ===============
Corner    d01bad1          64f728d
========  ===============  ===============
slow      49 of 51         50 of 51
typical   48 of 51         51 of 51
fast      50 of 51         51 of 51
shift     6 of 6           6 of 6
========  ===============  ===============

::

   timing-sim slow reset_core: FAIL (2968 timing-check lines, 2964 explained; ...)
   timing-sim: 152 passed, 1 failed
   scan-sdf: 6 passed, 0 failed

5. Not checked
==============

The check does not pass. slow reset_core fails on the fault of section 2,
which needs the RTL change, and the bench's and the specification's bound with
it. The change was not made or simulated. gate_reset, release 1.5's miss,
passes at all three corners on this base. The sign-off command was not run,
and its faults group, which runs timing_line_unexplained, only by hand. The
base will be rebuilt with the spare flip-flops in the chains, which changes the
scan sets, and the entries trace them again at check time.

6. The fix and the release layout
=================================

Both resets now act on the bridge's hclk half at an hclk edge (block
specification, section 6.3). core_down registers the core reset's hclk
synchronizer, host_down is set by hresetn, and the half clears its handshake
at each edge while either is set, so the slave no longer sees link_down,
in_flight or the acknowledge flops change between edges. The layout of
commit 5200a6b (7_eco.def 22b57462e2e7, with the spare flip-flops in the
chains) was then simulated whole::

   make check-timing-sim THREADS=8 TSIM_JOBS=8 SDF_THREADS=8 CHECK_THREADS=1

It gave 147 of 153 passes. The slave's fault was gone, and the six failures
had three causes, none in the design:

- The AHB monitor took a sample point twice where the 1 ps precision rounded
  it down, and then missed the first cycle of a correct ERROR response (slow
  reset_core and gate_reset). Its margin is now above the precision.
- hreadyout rises through the reset tree 3.2 ns after hresetn falls at the
  slow corner, and a sample point fell inside that time. The monitor allows the
  output budget after the fall.
- The sweep's bound of 60 ns for ERROR does not allow the extra edge that
  core_down takes; ERROR came 60.76 ns after the pin at the slow corner.

After those bench changes 8 lines stayed unexplained, all setups: scan data
inputs of spare flip-flops, whose scan data comes from the chain's previous
register on another branch while scan_en is 0, one at a lockup latch, and one
at u_cdc_bridge.ack_seen as host_down moved its data input during hresetn.
Entries for these were added, and the entries for the request words and for
two scan inputs of release 1.5's chain order, which explained no line, were
removed. Judged again (make timing-sim-rejudge) all 153 runs passed; the
counts of each entry on the layout that was signed off are in run 42's record.
