.. ---------------------------------------------------------------------------
.. eco_hold_extraction.rst : ECO hold repair on sign-off's extraction
.. ---------------------------------------------------------------------------

======================================
Hold repair on the sign-off extraction
======================================

The ECO stage (7_eco) is the last stage of the layout. It repairs hold on the
finished layout, places only the new and resized cells, routes the changed
nets again and writes the signed-off GDS. Up to release 1.2 its repair timed
the router's own nominal extraction of 6_finish. That extraction read hold
better than sign-off's, and sign-off found +0.065 ns at the fast corner in
every mode, at the write data of u_gss_search's log memory (runs 17 and 19).
The repair now reads sign-off's extraction of 6_finish at the slow and the
fast corner. One attempt, with the margin of 0.10 ns kept, met every goal.

1. Method
=========

A make step extracts 6_finish.def in OpenROAD with
``scripts/sdf_parasitics.tcl``, the script that ``make sdf`` uses. It runs
OpenRCX with the kit's rules and the technology LEF's cut resistances, and
writes a slow copy with all capacitance scaled by 1.12 and a fast copy scaled
by 0.88, as sign-off does. The files are listed below.

===========================================  ======================================
File                                         Content
===========================================  ======================================
``build/txcal/eco_parasitics.sum``           stamp over 6_finish.def and the script
``build/txcal/eco_parasitics/slow.spef``     capacitance x 1.12
``build/txcal/eco_parasitics/fast.spef``     capacitance x 0.88
``build/txcal/eco_parasitics/nominal.spef``  the extraction as written
``build/txcal/logs/eco_parasitics.log``      the OpenROAD session
===========================================  ======================================

The extraction reruns only when its stamp changes, and the ECO stage's stamp
holds both corner files, so a new extraction redoes the ECO stage. The router's
own extraction is not used, because it differs from sign-off's (the run record
"Timing simulation of the routed block", section 1). The ECO session reads
each file with ``read_spef -corner``. The incremental global route, the locked
unchanged cells and the new route of every net whose pins changed or moved
are as before. The stage prints the repair's worst hold at each corner before
and after the repair (``eco: hold before repair at fast ...``).

The extraction with 8 threads gives sign-off's own files. The script was run
on attempt 1's 7_eco.def into a scratch folder, and ``make
check-sdf-extraction`` with ``SDF_DIR`` set to that folder and
``SIGNOFF_PARASITICS`` to the parasitics of run ``so_slack_1`` printed:

.. code-block:: text

   check-sdf-extraction: slow.spef equals .../so_slack_1/parasitics/slow_1p08V_125C.spef but for its date
   check-sdf-extraction: fast.spef equals .../so_slack_1/parasitics/fast_1p32V_m40C.spef but for its date

2. The two extractions on 6_finish
==================================

Before any change the copied 6_finish (DEF SHA-256 prefix dee560a072be, the
layout of release 1.1) was timed in a scratch session of the router with the
flow's constraints, once with the router's 6_finish.spef and once with the two
corner files, as the ECO session times it before its repair. The figures at
the fast corner are given below.

============================================  ============  ============
Figure at the fast corner                     Router's      Sign-off's
                                              extraction    extraction
============================================  ============  ============
worst hold (ns)                               +0.107        +0.066
hold at u_gss_search.u_log A_DIN[21] (ns)     +0.191        +0.066
clock-to-output of log_data[21] (ns)          0.317         0.218
capacitance of that net, nominal (pF)         0.1034        0.0503
============================================  ============  ============

The log memory's write data had 0.125 ns less slack on sign-off's extraction,
nearly all of it at the register's output, whose net the router's extraction
reads at twice the capacitance. Sign-off had found +0.065 ns on that pin on
7_eco.def, so the repair now starts from sign-off's figure. On sign-off's
extraction only two ends were below 0.10 ns, A_DIN[21] and B_DIN[18] of
u_fft_ctrl's bank 0 (+0.10 ns). The slow corner's worst hold read +0.245 ns.

3. Attempt 1: margin 0.10 ns
============================

The ECO stage ran at commit ef8ebe8, with the margin of release 1.1, and was
judged by the sign-off command's slack check alone::

    make eco THREADS=8
    signoff run signoff/txcal.toml --only slack -j 8 --out /var/cache/txcal/wt-hold/so_slack_1

The stage's log read:

.. code-block:: text

   eco: hold before repair at slow 0.245 ns
   eco: hold before repair at fast 0.066 ns
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0132] Resized 27 instances.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   eco: hold after repair at slow 0.378 ns
   eco: hold after repair at fast 0.117 ns
   eco: 238 nets routed again

Detailed routing ended with no violation. The new 7_eco.def has SHA-256
prefix e6ee3a87612a. The slack check ended ``PASS slack 60 of 60 items
passed, 88 s``. The figures are compared below with release 1.1, whose
sign-off figures come from run 17 and equal run 19's on the same layout.
Attempt 1's figures come from the stage's log and report at commit ef8ebe8 and
from the sign-off runs in ``so_slack_1`` and ``so_power_1``.

============================================  ================  ================
Figure                                        Release 1.1       Attempt 1
============================================  ================  ================
ECO hold margin (ns)                          0.10              0.10
parasitics of the repair                      router's,         sign-off's,
                                              nominal           slow and fast
repair's worst hold before, slow / fast (ns)  +0.321 / +0.107   +0.245 / +0.066
repair's worst hold after, slow / fast (ns)   +0.107 (both)     +0.378 / +0.117
hold buffers inserted                         67                123
cells resized                                 19                27
nets routed again                             133               238
router DRC after the ECO                      0                 0
hold, fast, wideband (ns)                     +0.065            +0.143
hold, fast, narrowband (ns)                   +0.065            +0.143
hold, fast, shift (ns)                        +0.065            +0.127
hold, slow, every mode (ns)                   not recorded      +0.376
hold at the SRAM write data, fast (ns)        +0.065            +0.152
setup, wideband, slow (ns)                    +0.712            +0.712
setup, narrowband, slow (ns)                  +2.133            +2.137
setup, shift, slow (ns)                       +3.414            +3.414
power, workload, typical (mW)                 40.88             40.896
standard-cell area, flow's report (um2)       557,520           557,930
============================================  ================  ================

The release's figures before its repair come from the scratch session of
section 2, because its own log printed one worst hold for both corners. The
repair figures after the repair use the router's estimate for the changed
nets, and sign-off read 10 ps more than that estimate at the fast corner.
The power is that of the sign-off command's power check, run alone after the
slack check (``--only electrical,power``, folder ``so_power_1``), in which the
electrical check passed 28 of 28 items.

The SRAM write-data figure was read from sign-off's own files of ``so_slack_1``
(its database, parasitics, Liberty list and each mode's constraints) in a
scratch OpenROAD session, whose worst hold in shift at the fast corner equals
sign-off's +0.1273 ns. The least write-data hold is now at A_DIN[43] of the log
memory, +0.152 ns in every mode. A_DIN[21] came to +0.229 ns, because the
repair changed its delay cell hold8609 from sg13g2_dlygate4sd1_1 to
sg13g2_dlygate4sd3_1. Of the 123 new buffers (all sg13g2_buf_1), 35 drive
SRAM data or address pins, 49 the scan data inputs of registers, 18 the tx_env
and tx_phase outputs, 12 other new hold buffers and 9 register data inputs or
older buffers.

The worst paths, as ``make path-excerpts
SIGNOFF_TIMING=/var/cache/txcal/wt-hold/so_slack_1/timing`` prints them:

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   start     u_bw_fir.sum[3]$_DFF_PP0_
   end       u_farrow.coef3[16]$_DFF_PP0_ (max, group clk_wb_core)
   data      35 stages, arrival 9.6893, required 10.4014, slack 0.7122 ns
   == wideband, hold, fast_1p32V_m40C
   start     u_phase_delay.ring[96]$_DFFE_PN0P_
   end       u_farrow.env_out[7]$_DFF_PP0_ (min, group clk_wb_core)
   data      2 stages, arrival 1.0639, required 0.9205, slack 0.1434 ns
   == shift, hold, fast_1p32V_m40C
   start     ahb_hwdata[27]
   end       u_reg_bank.tau_hi[11]$_DFFE_PP0P_ (min, group scan_clk)
   data      4 stages, arrival 1.0863, required 0.9591, slack 0.1273 ns

The wideband setup path is the release's, with the same slack. The narrowband
setup path now runs from scan_in[0] through a new hold buffer (hold9168) to the
scan input of u_clock_mux.nb_token, with 2.137 ns, more than the release's
2.133 ns. Setup did not get worse in any mode.

4. Margin
=========

The margin stays at 0.10 ns. It no longer holds an allowance for the
difference between the router's extraction and sign-off's, since the repair
now reads sign-off's. It is the aim at the SRAM write data, where sign-off's
least hold had been. At the fast corner sign-off read 10 ps more than the
repair's own figure after the repair, so a larger margin would only add
buffers, and a smaller one could leave a write-data pin under the aim. Attempt 1 met the goal of +0.065 ns and
the aim of 0.1 ns at the SRAM write data with setup unchanged, so the second
and third attempts were not made.

5. Build
========

The first ``make eco THREADS=8`` took 1 minute 42 seconds. The flow scripts that every
stage's stamp holds include ``flow/txcal/eco.tcl`` and ``flow/txcal/setup.tcl``,
so each change to them also ran the floorplan to finish stages again. Those
reruns rebuilt every DEF and database of stages 1 to 6 byte for byte, and
the ECO stage read the copied 6_finish unchanged. The extraction took 13 s
with 8 threads in a scratch run. At
commit 7525e89, where only the comment on the margin changed, ``make eco
THREADS=8`` rebuilt the same 7_eco.def and 7_eco.odb, and a further call ran
nothing.

6. Not run and open
===================

The points below were not run or remain open:

- the whole sign-off command, and its checks other than slack, electrical and
  power (routing, antenna, equivalence, DRC and LVS among them) on the new
  layout;
- the project's own checks (``make checks``), the timing simulation and the
  scan capture on the new netlist, and the hand-off views;
- the ECO stage's own report after routing still times the router's
  extraction (7_eco.spef, which ``make checks`` also reads), and reads hold
  +0.107 ns where sign-off reads +0.127 ns;
- leaving eco.tcl out of the stamps of stages 1 to 6 would need a change to
  the Makefile's flow script list;
- the repository's README and the tools README still describe the ECO round
  as repairing on the routed database's own extraction;
- runs/signoff.csv was not recorded again for this layout.

Release 1.3
===========

The ECO stage repaired hold on the sign-off extraction with the same margin of
0.10 ns on release 1.3's layout (run 21, attempt L6). After the stage the
flow's own report read hold +0.138 ns in wideband and narrowband and +0.100
ns in shift. The whole sign-off run from a clean clone (run 22) read +0.115
ns, the worst in the shift mode at the fast corner, and +0.145 ns in the
wideband and narrowband modes at the fast corner, against +0.065 ns in release
1.1.
