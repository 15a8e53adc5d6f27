.. ---------------------------------------------------------------------------
.. 30_fault_coverage.rst : sampled stuck-at coverage of the capture patterns
.. ---------------------------------------------------------------------------

=================================================
Run 30: sampled stuck-at coverage of scan capture
=================================================

The scan capture check (``make check-capture``) loads random and directed
patterns through the eight chains, gives one capture edge and compares every
captured bit of the 3,518 compared registers with the reference. It says
whether the netlist captures what the design intends, but not which faults
its patterns would find on silicon. The machine has no pattern generator and
no fault simulator, so this run measures that share by simulation of a
random sample of single stuck-at faults on the released netlist of release
1.4. The figure has no target.

1. Inputs
=========

The run read copies of the main build's files, listed below.

======================  ==============  ==========================================
File                    SHA-256 prefix  Use
======================  ==============  ==========================================
9_metal.v               f45136af47b7    netlist under test, fault population
9_metal.odb             5ee77fcd7b6b    chain definition
synth/txcal.v           8f25238de236    reference of the capture bench
======================  ==============  ==========================================

The pin directions come from the slow-corner Liberty of the cells
(sg13g2_stdcell_slow_1p08V_125C).

2. Method
=========

2.1 Fault population
--------------------

Every pin of a standard cell that the netlist connects is in the population,
inputs and outputs alike, and each pin gives a stuck-at-0 and a stuck-at-1
fault. That makes 250,844 faults on 125,422 pins of 37,058 cells. Faults are
not collapsed, so a buffer's input and output count as separate pins. The
following instances are left out:

- the 83,342 fill cells, which have no signal pin in the netlist,
- the one antenna diode, whose pin is one more load on its net and has no
  logic function,
- the seven SRAMs, which are macros with behavioural models, not standard
  cells.

Tie cells stay in, because their outputs drive logic. A tie output stuck at its
own value cannot be detected, and stuck at the other value it is a real fault.
The 28 spare groups also stay in (586 cells, 1,530 pins), since they are
cells of the netlist.

``tests/scan/fault_sample.py draw`` drew 1,000 faults uniformly without
replacement from the population, with seed 1. They fell on 998 pins (697
input and 303 output faults).

2.2 Fault injection
-------------------

The script writes a copy of the netlist with a wire of its own between each
drawn pin and its net. The wire's ``assign`` passes the net's value unless
the bench's fault number selects one of that pin's faults, and then gives the
stuck value. A stuck input pin therefore affects that pin alone, and a stuck
output pin affects every load of its net. The simulator applies a ``force``
on a cell's input port to the whole net, so a force could not make a pin
fault. A force on each of the 1,000 wires also slowed the fault-free run
about tenfold.

The capture bench runs at zero delay, without the cells' specify blocks, as
the ``none`` run of ``check-capture`` does. The batch compiles the bench once
and runs it once without a fault and once for each fault, three runs at a
time, each with a time limit of 600 s.

2.3 Patterns
------------

The bench's own patterns with seed 1 are used: 32 random patterns and the 16
directed ones that close the root clock gates (``all:8 live:4 cal:4``), 48 in
all. ``check-capture`` runs 64 random patterns. A trial of 30 other faults
(seed 99) at 64 random patterns took 230 s, a mean of 15 s a fault at three
runs at a time, which would have been about 80 minutes for 1,000 faults. The
random patterns were therefore halved (section 5).

2.4 Detection
-------------

A fault is detected when a compared register's bit, as unloaded at scan_out,
differs in a known value (0 or 1) from the fault-free run. The fault-free run
must pass the capture comparison with no mismatch and no unknown expected
bit, so a mismatch against the reference is a difference from the
fault-free run. Each faulty run ends at the first pattern with such a
difference (``+stop_at_miss``). A fault whose only differences are unknown
(X) bits is counted as not detected and listed as unknown only. The
functional outputs (tx_env, tx_phase, the AHB read data and the other
ports) are not compared by the capture check, so a fault seen only there is
undetected. The bench's checks of the root gates' pulses watch internal nets
and do not count either. A run that ends without its figures, by a crash or
the time limit, counts as not run, never as detected, and fails the target.

The interval is the 95% Wilson score interval of the detected share.

3. Results
==========

The report of ``make fault-coverage`` gave:

.. code-block:: text

   fault coverage: 707 of 1000 sampled faults detected, 70.7%, 95% Wilson interval 67.8% to 73.4%
   fault coverage: 707 detected, 55 unknown only, 238 undetected, 0 not run
   fault coverage: PASS

The sampled stuck-at coverage of the capture patterns is therefore 70.7%
(95% interval 67.8% to 73.4%). Counting the unknown-only faults as detected
would give 76.2%. The table below splits the sample by unit, the first part of
the instance name. The top level holds the cells that the layout flow added
(buffers, hold cells, the clock tree) besides the top's own logic, and
g_spare holds the spare groups.

==============  ======  ========  ============  ==========  ============
Unit            Faults  Detected  Unknown only  Undetected  Coverage (%)
==============  ======  ========  ============  ==========  ============
g_spare         11      0         0             11          0.0
top level       123     56        18            49          45.5
u_ahb_slave     7       5         0             2           71.4
u_bw_fir        168     157       0             11          93.5
u_capture       34      14        1             19          41.2
u_cdc_bridge    53      39        3             11          73.6
u_chirp_gen     90      81        8             1           90.0
u_farrow        133     122       3             8           91.7
u_fft_ctrl      172     131       4             37          76.2
u_gss_search    62      23        3             36          37.1
u_phase_delay   23      10        4             9           43.5
u_reg_bank      40      6         5             29          15.0
u_spectrum_acc  84      63        6             15          75.0
all             1000    707       55            238         70.7
==============  ======  ========  ============  ==========  ============

The report also walks forward from each fault through the netlist, for one
capture, to the chain registers, the outputs and the SRAMs. The next table
sorts the sample by the furthest point each fault can reach. No fault in the
last three rows was detected, which agrees with the walk.

=====================================  ========  ============  ==========
Reach                                  Detected  Unknown only  Undetected
=====================================  ========  ============  ==========
scan or clock pin of a chain register  129       55            51
data input of a compared register      578       0             121
data input of left-out registers only  0         0             10
outputs or SRAMs only                  0         0             45
no load                                0         0             11
=====================================  ========  ============  ==========

So 66 of the 293 faults not detected (6.6% of the sample) cannot be seen by
this check at all. They drive only the SRAM inputs, the outputs or the 321
registers left out of the comparison, or nothing (the spare cells, whose
outputs are open). The commonest kinds among the faults not detected were the
following, from the head of the report's table by cell, pin and value.

================  =======  ==========  ============  ======
Cell              Pin      Value       Outcome       Faults
================  =======  ==========  ============  ======
sg13g2_sdfrbpq_1  CLK      stuck-at-0  unknown only  17
sg13g2_sdfrbpq_1  RESET_B  stuck-at-1  undetected    14
sg13g2_sdfrbpq_1  CLK      stuck-at-1  unknown only  13
sg13g2_sdfrbpq_1  SCE      stuck-at-1  undetected    9
sg13g2_a22oi_1    B1       stuck-at-1  undetected    8
sg13g2_tielo      L_LO     stuck-at-1  undetected    8
sg13g2_a22oi_1    B1       stuck-at-0  undetected    7
sg13g2_inv_1      A        stuck-at-1  undetected    7
================  =======  ==========  ============  ======

A register whose clock pin is stuck never loads, so it stays unknown from
the start of the simulation and shifts X into every unload. On silicon it
would hold some value and would almost surely be seen, but the count keeps
it as not detected. A reset pin stuck at 1 cannot be seen, because the test
protocol holds core_rst_n and hresetn high and never resets. A scan enable
pin stuck at 1 changes only what its register takes at the capture edge, so
it is seen only in a pattern in which that register's clock passes its clock
gate and its two inputs differ.

The register bank and the search unit are covered least. Every one of the
register bank's 34 misses and 32 of the search unit's 39 reach a compared
register's data, scan or clock pin, so the patterns, not the observation,
limit them. Their registers load only on an AHB write to
their own address or on a bridge request, which random patterns seldom form,
as the record "Scan capture simulation of the routed netlist" found. Most of
the top level's misses that no compared register can see (29) drive only the
outputs or the SRAM inputs. Of the 707 detected faults, 271 were found in the
first pattern and 12 only in the directed patterns (``results.csv``).

4. Self-tests
=============

Two named runs of the same target show the judgement at both ends, each with
one fault and a fault-free run, expecting one outcome.

``make fault-self-chain`` sticks the scan data input of the register at
position 251 of chain 0 at 0. The fault was detected in the first pattern:

.. code-block:: text

   fault sample: fault 0, u_bw_fir.delay_line[90]$_DFF_PN0_ (sg13g2_sdfrbpq_1) SCD stuck-at-0, net u_bw_fir._11880_ driven by u_bw_fir.delay_line[6]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
   fault self-test: u_bw_fir.delay_line[90]$_DFF_PN0_ SCD stuck-at-0: detected (exit 1, 247 mismatches, stopped at pattern 0), detected expected
   fault coverage: PASS

``make fault-self-spare`` sticks input B of a spare XOR at 0, the value its
tie cell gives it, so it cannot be detected by construction. It was not
detected in any of the 48 patterns:

.. code-block:: text

   fault sample: fault 0, g_spare[0].u_group.u_xor2_0 (sg13g2_xor2_1) B stuck-at-0, net g_spare[0].u_group._03_ driven by g_spare[0].u_group.u_tielo_3 (sg13g2_tielo)
   fault self-test: g_spare[0].u_group.u_xor2_0 B stuck-at-0: undetected (exit 0, 0 mismatches, all patterns run), undetected expected
   fault coverage: PASS

Both were also seen to fail on bad input, in a folder of their own
(``FAULT_DIR=<build>/checks/fault_bad``). Given a detectable fault
(``FAULT_SPARE=fanout10113/X=0``, a fan-out buffer's output stuck at 0), the
spare test failed on 6 mismatches in the first pattern. With a time limit of
2 s (``FAULT_TIMEOUT=2``) both of its runs timed out, and the fault was
counted as not run and failed the target:

.. code-block:: text

   fault self-test: fanout10113 X stuck-at-0: detected (exit 1, 6 mismatches, stopped at pattern 0), undetected expected
   fault coverage: FAIL, 1 of 1 faults not undetected
   fault self-test: g_spare[0].u_group.u_xor2_0 B stuck-at-0: not run (timeout, no mismatches, no figures), undetected expected
   fault coverage: FAIL, fault-free run not clean (timeout, no mismatches); 1 faulty runs ended without figures; 1 of 1 faults not undetected

5. Run time
===========

The batch took 2,542 s for its compile and 1,001 runs, at three runs at a
time, and the whole target 42 min 44 s with the set-up. The times of the
single runs, from the time stamps of their output files, are given below.

==============  ====  ==========  ========  =======
Outcome         Runs  Median (s)  Mean (s)  Max (s)
==============  ====  ==========  ========  =======
fault-free      1     17.3        17.3      17.3
detected        707   2.1         3.1       22.9
unknown only    55    17.1        17.5      25.7
undetected      238   17.6        18.0      24.3
==============  ====  ==========  ========  =======

An undetected fault runs all 48 patterns and costs as much as the fault-free
run, so the run time grows with the share of faults not detected. The
machine was shared with other work. An earlier run of the same draw at
commit 9b56132, whose report had no reach table yet, took 37 min 51 s (batch
2,254 s, fault-free run 14.3 s) and gave the same outcome for every fault.

6. Commands
===========

The figures come from commit 57b33d3, in a build folder holding the copies of
section 1 (``<build>``)::

    make fault-coverage
    make fault-self-tests
    make fault-self-spare FAULT_DIR=<build>/checks/fault_bad FAULT_SPARE=fanout10113/X=0
    make fault-self-spare FAULT_DIR=<build>/checks/fault_bad FAULT_TIMEOUT=2

``FAULT_COUNT`` (1000), ``FAULT_SEED`` (1), ``FAULT_PATTERNS`` (32),
``FAULT_JOBS`` (3) and ``FAULT_TIMEOUT`` (600 s) hold the defaults used here.
The report is ``<build>/checks/fault_coverage/sample/report.txt``, and
``results.csv`` beside it lists every fault with its outcome, the pattern
that found it and its reach. The run-time table was read from the batch's
output folders with ``stat``.

7. Limits
=========

- The figure is a sample of 1,000 faults over pins, not over collapsed faults,
  so it is not comparable one for one with the figure of an ATPG tool.
- Only stuck-at faults were simulated, at zero delay. Transition and path
  delay faults are not covered.
- Faults that give only unknown bits are counted as not detected, which
  lowers the figure (by 5.5 points in this sample).
- The functional outputs, the SRAM contents and the 321 left-out registers
  are not observed, and reset is never asserted.
- Only 32 of the check's 64 random patterns were used, with the bench's
  seed 1. A second draw of faults or of patterns was not run.

The same draw was run again on release 1.5's netlist (9_metal.v of the METAL
2 change, c2c2b1d6e162) with ``make fault-coverage
FINAL=build/txcal/9_metal CAPTURE_REFERENCE=build/metal/src/build/txcal/synth/txcal.v``:
707 of 1,000 faults detected, 70.7%, 95% Wilson interval 67.8% to 73.4%, 55
unknown only, 238 undetected, 0 not run, with the same figures by unit.
