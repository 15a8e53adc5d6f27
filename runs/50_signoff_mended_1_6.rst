.. ---------------------------------------------------------------------------
.. 50_signoff_mended_1_6.rst : sign-off record of the mended release 1.6
.. ---------------------------------------------------------------------------

=====================================================================
Run 50: sign-off record of release 1.6 with the reset and abort mends
=====================================================================

Five defects of the RTL broke rules of the interface specification and the
block specification at resets, rate changes and aborts. They were mended at
their causes, each with a testbench case that fails on the RTL before the
mend, and the block was laid out anew, since the bridge's snapshot adds 320
flip-flops and no metal-only change could carry it. This run is one make
signoff of that layout from a clean clone. **It is release 1.6's sign-off
record** and replaces run 48 in that role.

1. Mends
========

=========================================  ==============================================
Defect                                     Mend
=========================================  ==============================================
a COMMIT that hresetn meets while it       the bridge's hclk half copies the bank into a
crosses loaded the cleared bank            snapshot (snap_*) whenever it sends a request;
                                           the snapshot has no reset, and the core half
                                           loads its shadows and staged sets from it
hresetn after a landed resend sent the     the resend also ends when core_ready, taken
cleared bank again                         into hclk by a synchronizer that only the core
                                           reset clears, shows a landed snapshot
a START taken on the first edge of the     the search latches the mux select itself, not
new clock latched the old rate             the select retimed by one core edge
a chirp step or restart registered on an   capture drops both on the edge of an abort,
abort's edge acted after it                which the search now gives as an output
an abort at the metrics edge loaded RES    RES loads only when no abort lands on that edge
alone
=========================================  ==============================================

The testbench cases and how the RTL of commit 346d345 failed them are in the
testbench's README (tb/README.rst, section 2).

2. Layout
=========

The layout flow, floorplan, pins' sides and spans, macro placement and power
grid are those of release 1.6. The mended netlist needed four changes before
it passed, each found in a working build on the layout stage named below.

===============================  =================================================  ======================================================
Stage, finding                   Cause                                              Change
===============================  =================================================  ======================================================
4_groute: one Metal2 edge one    the mouth of the channel between the FFT banks,    Metal2 adjustment 0.65, then 0.60, then 0.55 (each of
track over the adjusted          on the gcell row at the banks' north edge, with    the first two left the same row over after the
capacity after the second        free tracks under it (GRT-9010)                    repaired netlist's route)
route
make views: timing models 22     repair_design had replaced the buffers of          each port buffer goes back beside its pin after
to 44 ps off the block at        mod_valid and ahb_hwdata[9] by buffers 1,197 and   repair_design (3 of 192 moved), and the net from the
mod_valid and ahb_hwdata[9]      568 um from their pins, and a later repair         pin is fixed
                                 removed the second
own check utilization: 53.30%    the snapshot's 320 flip-flops and the hold         the snapshot and request words load on the send clock
at the floorplan, target 52%     multiplexer that each of them and of the 45        alone, which the gate already limits to a send (52.96%)
within one point                 request-word flip-flops kept behind the send
                                 clock gate
sign-off electrical: 308.8 fF    sign-off scales the extraction by 1.12 at the      every repair_design keeps 12% of each capacitance
at input5837/X (mod_phase[5]),   slow corner; the buffer beside the pin drove a     limit in hand
limit 300 fF                     1.2 mm wire to the live input register
===============================  =================================================  ======================================================

Two crossings were added to the sign-off configuration: core_ready into the
hclk half's new synchronizer, and, in shift mode alone, hresetn into the
register bank's write gate. The router rebuilt that gate's enable so that
hresetn and scan_mode reach it on two branches that meet again at the gate,
and case analysis does not cut the path. The enable cone of the final
netlist was evaluated for all 32 values of its five other inputs (outputs of
registers) with scan_mode at 1, and hresetn changed the enable in none.

Two entries of the timing simulation's list (tests/timing/explained.txt)
changed. Every slow-corner run had a setup line at the scan data input of
spare g_spare[23] at 6.0 ns, where the chain register before it settles after
power-up, so the spare scan data entry starts at 0 ns instead of 20 ns. Seed
13 at the fast corner had two setup lines at u_clock_mux.u_wb_rst_sync
.rst_sync_q2 during rate changes, where the D and scan data limits agree
within a picosecond (131.0 and 131.1 ps), and a named entry takes them within
a rate change. make timing-sim-rejudge on the recorded runs of the layout then
passed 153 of 153.

3. Setting
==========

- Commit: 1a2fd37, the head with the mends, their testbench cases, the flow
  changes above, the views of the layout and the two crossing entries.
- Clone: a clean clone of the head in /work/rel20, beside the lock, with
  build/ a link to an empty folder under /var/cache, and an empty HOME.
- Commands, in order, in the clone::

     make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record
     make power-cases THREADS=4
     make clip-rule THREADS=4
     make idle-breakdown

  make signoff took 116 minutes and exited 0. The power cases and the bridge
  checkers ran while the own checks of make signoff were still running, in
  folders that those checks do not use. make fault-coverage (the defaults of
  run 30: 1,000 faults, seed 1, 32 patterns, 3 jobs) ran in the working build
  of /work/main, which had built the same layout (7_eco.def 3bda59dedd00).
- Disk: /var/cache had 115.1 GB free at the start. The use, sampled with df
  every 20 s, peaked at 11.2 GB above the start during the faults group, with
  the working build's own checks running beside it, so at least 103.9 GB
  stayed free.

4. Result
=========

make signoff synthesized 30,613 cells and wrote 7_eco.def with SHA-256 prefix
3bda59dedd00, the digest of the working build. Its sign-off run ended::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  faults       13 of 13 items passed, 662 s
   SIGNOFF PASS txcal: 31 passed; not applicable: frozen, levels, record

With --record, the record check wrote runs/signoff.csv, committed afterwards
with these figures (c10ae54).

Every own check passed (11 of 11 targets of make checks):

- utilization and die ratio: 52.96% at the floorplan, within the 52% target's
  point, and 55.47% after routing, 1.5:1;
- clock insertion and skew: 2.308, 2.267 and 2.149 ns in wideband,
  narrowband and shift, skew 0.264 to 0.265 ns;
- rate mux checks: clean in 3 modes at 3 corners;
- scan shift at zero delay: 8 of 8 chains (524 to 525 registers);
- four-state reset check: RTL, synthesis and the stitched netlist, each with 0
  unknown or valid samples;
- scan capture: none, slow, fast, slow_early and fast_early, each 0 mismatches
  with 3,876 registers compared;
- timing simulation: 153 of 153 in 231 s;
- SDF parasitics: equal to sign-off's at three corners but for their dates;
- rate mux allowance: 1.098 ns slow and 0.431 ns fast, within 1.2 ns;
- scan shift with SDF: 6 of 6;
- METAL tie flips: the base word and 8 bits, 9 of 9.

The power by use case gave 5 of 5 cases, and its calibration case lies within
0.009% of this run's sign-off power. make clip-rule gave 12 of 12 runs as
required. The fault coverage on the same layout detected 743 of
1,000 sampled faults, 74.3% (95% Wilson interval 71.5 to 76.9%), with 53
unknown only, 204 undetected and 0 not run, and the register bank at 78.8%
(26 of its 33 sampled faults). The netlist differs from run 48's, so the
sample draws other pins, and the two figures are not a before and after of
one sample.

5. Against run 48
=================

=========================================  ======================  ======================
Item                                       Run 48 (before)         Run 50 (mends)
=========================================  ======================  ======================
7_eco.def SHA-256 prefix                   5f2d06582786            3bda59dedd00
synthesized cells                          30,510                  30,613
cell area                                  567,292 um2             589,328 um2
utilization, floorplan and routed          not recorded, 54.58%    52.96%, 55.47%
power, sign-off workload, typical          41.064 mW               41.318 mW
idle power, wideband and narrowband        2.133 and 1.582 mW      2.179 and 1.625 mW
live power, wideband and narrowband        12.053 and 8.639 mW     12.068 and 8.668 mW
setup slack, wideband, slow                +0.864 ns               +0.960 ns
setup slack, narrowband, slow              +2.936 ns               +2.599 ns
setup slack, shift, slow                   +3.389 ns               +3.355 ns
hold slack, all modes                      +0.136 ns               +0.121 ns
clock insertion                            2.222 ns                2.308 ns
clock skew                                 0.273 ns                0.265 ns
static IR drop                             0.138%                  0.116%
rate mux allowance, slow                   1.120 ns                1.098 ns
timing models against the block            pass, 2,088 figures     pass, 2,088 figures
committed views against rebuilt            14 of 14                14 of 14
scan shift, zero delay; with SDF           8 of 8; 6 of 6          8 of 8; 6 of 6
scan capture, registers compared           0 in 5, 3,554           0 in 5, 3,876
timing simulation                          153 of 153              153 of 153
sign-off groups; faults                    31; 13                  31; 13
bridge checkers                            12 of 12                12 of 12
sampled coverage (95% Wilson)              76.3% (73.6 to 78.8)    74.3% (71.5 to 76.9)
register bank coverage                     61.9%                   78.8%
=========================================  ======================  ======================

The snapshot adds 320 flip-flops and takes 22,036 um2 more cell area than run
48's layout, against a floorplan fixed at 52% of the core. Setup and hold
still meet in every mode, and power stays within the 42.0 mW goal.

6. Worst paths
==============

``make path-excerpts`` on this run's reports printed the worst path of each
mode and check. The first lines of the wideband setup path and of the hold
path of the functional modes are these::

   == wideband, setup, slow_1p08V_125C
   start     u_spectrum_acc.spectrum_count[1]$_DFFE_PN0P_
   end       u_spectrum_acc.write_data[31]$_DFFE_PN0P_ (max, group clk_wb_core)
   data      41 stages, arrival 9.2126, required 10.1722, slack 0.9596 ns
   == wideband, hold, fast_1p32V_m40C
   start     u_cdc_bridge.snap_adju_hi[1]$_DFF_P_
   end       u_reg_bank.adju_hi[5]$_DFFE_PP0P_ (min, group hclk)
   data      2 stages, arrival 0.7106, required 0.5685, slack 0.1421 ns

The worst hold path of the functional modes is a scan chain step from a
snapshot flip-flop to the bank register beside it, and the worst of all
modes is in shift (+0.121 ns, ahb_hwdata[26] to u_reg_bank.tau_hi[10]).

7. Not run or unchecked
=======================

- The idle breakdown ran on the idle cases of this build; no other power
  breakdown was run.
- The new testbench sweeps of reset_both, rate and chirp ran on the routed
  netlist at zero delay only, in the sign-off command's gate-level check, and
  not with SDF.
- make equiv-full was not run (undecided since run 31).
