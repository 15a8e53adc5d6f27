.. ---------------------------------------------------------------------------
.. power_cases.rst : power of the routed block in each use case
.. ---------------------------------------------------------------------------

=================
Power by use case
=================

The chip's power budget needs the block's power in each use case, while the
sign-off command measures the calibration workload alone. ``make power-cases``
measures every case on the routed layout at the typical corner
(typ_1p20V_25C), with the project's own extraction and the activity of one
simulation of the routed netlist for each case. It was run at commit 719db02,
with the power scripts, the bench and the make target of this record still
uncommitted in the working tree::

    make power-cases THREADS=4

The layout is release 1.0's 6_finish, the DEF that the report of sign-off run
11 lists (SHA-256 7d610074e5b8), copied with its netlist into the working
tree's build folder. The main build folder's layout was rebuilt while this work
ran, so it was not read.

1. Method
=========

Each case simulates the routed netlist (6_finish.v) with the kit's cell and SRAM
models, without specify blocks, from an unknown start. The simulator writes the
toggle count and the time at 0, 1 and X of every net of the block over the
window of the case. The cases are listed below.

===========  ==========================================  ==========  =====================
Case         Stimulus                                    Mode        Window
===========  ==========================================  ==========  =====================
calibration  the locked testbench, ``+test=workload      wideband    whole run,
             +period_ns=8.68``                                       1,365,609.3 ns
live_wb      tests/power, rate_nb = 0                    wideband    10 to 210 us
live_nb      tests/power, rate_nb = 1                    narrowband  10 to 210 us
idle         tests/power, rate_nb = 0, no samples        wideband    10 to 210 us
===========  ==========================================  ==========  =====================

The calibration window is the sign-off command's own (its workload_ns). The
bench in tests/power configures the block over AHB with the model's tau -512
case (filter set C, beta 128, wideband tau -512, narrowband tau 341, COMMIT with
LOAD_CORR) and starts no run. In the live cases it drives a random full-scale
envelope and a random phase with mod_valid high at every core edge, so about
half of the sample bits toggle at every edge, more than a modulated signal
would give. The feedback inputs
stay at 0 and scan_clk stays low, as in a system. hclk runs at 50 MHz with no
transfer in the window. In the idle case mod_valid stays 0.

The bench fails a case if the ID, CORE_READY, the configuration's SYNCED bit,
STATUS (rate in force, BUSY 0), RUN_COUNT 0 or IRQ_STATUS 0 read wrong before
the window, if the setup ends after the window start, or if in the window
tx_valid misses an edge (live) or rises (idle), an output is unknown, ahb_irq
rises, tx_phase is not the accepted phase delayed by 12 - floor(tau / 1024)
edges, or tx_env changes on fewer than half the edges. It ends with ``POWER
PASS <case>`` or ``POWER FAIL <case>``.

The power is taken in OpenROAD with the typical Liberty of the cells and SRAMs,
the routed DEF, the parasitics of ``extract_parasitics`` with the platform's
rules, the mode's SDC (its clocks, port drivers and loads) and propagated
clocks. The rules file holds one nominal corner, which is the typical one, and
gives 274.92 pF of wire capacitance, the sign-off command's typical figure to the
last digit. The flow's own 6_finish.spef is the router's extraction of the same
nominal corner. It gives 286.62 pF and 52.44 mW for the calibration case, 0.9%
above the figures below, so it is not used.

The simulator writes one SAIF entry for each net, while the power engine reads
a SAIF entry as a pin of its instance. scripts/power_cases.tcl therefore copies
every net's entry to each pin on the net, the ports included, and reads the
result. The engine applies an activity only at pins that its walk of the timing
graph reaches, and the walk does not cross clock-to-output arcs. The 225 SRAM
read-data pins and 729 pins behind them had no activity on the first run, and
the calibration case came out 0.27 mW (0.52%) low. The SRAMs are now read from a
run-time copy of their Liberty without the timing groups of the DOUT buses,
which makes those pins roots of the graph. After the power is computed, the
script counts the pins by the origin of their activity, and checks that every
pin whose activity comes from an SDC clock toggled within 1% of that clock's
rate in the simulation.

The clock network is the engine's clock group, which holds every cell whose
outputs are all clocks (the tree's buffers and inverters, the clock gates, the
rate mux and the test muxes) with the wires that they drive, plus the internal
power at the clock pins of the registers and lockup latches. That last part is
measured in a second pass in which every other pin of those cells keeps its
duty and loses its toggles. The SRAMs' clock pins are counted as memory access
and are left out.

2. Results
==========

The summary printed by the make target reads:

.. code-block:: text

   case             total  internal switching  leakage clock net  share    tree reg clk  window (ns) sim (s) power (s)
   calibration     51.977    41.176    10.792  0.00877    23.798  45.8%  11.026  12.773    1365609.3     148        23
   live_wb         18.753    13.243     5.502  0.00879    11.829  63.1%   5.534   6.296     200000.0      17        24
   live_nb         13.465     9.464     3.992  0.00880     8.441  62.7%   3.899   4.542     200000.0      15        24
   idle            12.620    10.131     2.480  0.00874    12.613  99.9%   5.534   7.079     200000.0      15        24
   leakage        0.00874                      0.00874   (idle state)

Every case passed in its bench. In every case 125,348 cell pins took the
simulated activity, and the 15 pins of the free-running clocks (the first
buffer of clk_wb, clk_nb and hclk, the rate-mux gates' clock pins and the test
muxes' inputs) took the SDC clock's, which the simulation matched. No net of
the layout was missing from any simulation. The figures in mW are listed below.

===========  ======  ========  =========  ========  =============  ============
Case         Total   Internal  Switching  Leakage   Clock network  Share
===========  ======  ========  =========  ========  =============  ============
calibration  51.98   41.18     10.79      0.0088    23.80          45.8%
live_wb      18.75   13.24     5.50       0.0088    11.83          63.1%
live_nb      13.47   9.46      3.99       0.0088    8.44           62.7%
idle         12.62   10.13     2.48       0.0087    12.61          99.9%
leakage      0.0087  -         -          0.0087    -              -
===========  ======  ========  =========  ========  =============  ============

Leakage is given for the idle state and differs by less than 0.1 uW between the
cases. The SRAMs draw only leakage outside calibration, because their clocks
sit behind the calibration units' clock gates. In the idle case almost all of
the power is the clock network. The kit's Liberty gives a flop's clock pin its
own energy only for an edge that leaves the flop unchanged, and charges an edge
that changes the flop to its output, which counts as data here. Idle flops hold
their values, so their clock pins take more (7.08 mW) than with live data
(6.30 mW). The scan_clk tree, which runs in the locked testbench only, takes
0.064 mW of the calibration case. The live_wb activity read with the
narrowband SDC gave the same 18.753 mW, because every clock behind the rate mux
takes its simulated activity.

The whole target took 5 min 2 s with four threads. The simulations took 148 s
(calibration) and 17, 15 and 15 s (live_wb, live_nb, idle), each power session
23 or 24 s, and the extraction about 10 s. Three whole runs gave the same
figures to the last digit.

3. Against sign-off
===================

Sign-off run 11 gave 51.98 mW on the same layout. The calibration case is
compared with its report below, in mW.

=====================  ===========  ===========  ===========
Figure                 Sign-off     Own          Difference
=====================  ===========  ===========  ===========
power_mw               51.9824      51.9769      -0.011%
internal               41.1795      41.1759      -0.009%
switching              10.7941      10.7922      -0.018%
leakage                0.0088       0.0088       -0.074%
clock                  11.0244      11.0257      +0.011%
sequential             18.9919      18.9905      -0.007%
combinational          7.6209       7.6180       -0.038%
macro                  14.3452      14.3431      -0.014%
workload_ns            1,365,609.3  1,365,609.3  0
=====================  ===========  ===========  ===========

Instance by instance, the absolute differences add up to 0.009 mW, and 17,455
of the 19,882 instances above 1 nW lie within 0.1% of the sign-off figure. The
largest differences are the four SRAMs of the FFT and accumulator (-0.0021 mW
together) and the write-data registers in front of them. The residual comes
from the simulation. The sign-off activity comes from a two-state run, while
this one starts from X, and 9,070 of the 36,497 nets were unknown for 87 us on
average (1.6% of all net time), mostly SRAM data and registers without reset
before their first write. A toggle to or from X is not counted, and a duty
that depends on such a net is lower.

4. Checks seen to fail
======================

A window that opens before the setup ends was given to the make target, in a
scratch build folder, and the first case failed at once::

    make power-cases BUILD=<scratch> POWER_FROM_NS=1000 THREADS=4

.. code-block:: text

   FAIL live_wb: window: configuration and start ended at 2513 ns, after the window start 1000 ns (at 2512.860 ns)
   POWER FAIL live_wb: 1 checks missed
   make: *** [Makefile:317: power-cases] Error 1

The locked testbench was also run by hand with ``+period_ns=10`` and its
activity read by the power script, which found six clk_wb pins off their SDC
rate (2.000e8 against 2.304e8 transitions per second), so the summary fails
such a case.

5. Not run or not checked
=========================

- The live cases use random samples at every edge. No modulated signal of the
  radio and no gap in mod_valid was simulated, and a real signal will give
  less data power.
- Idle was measured in wideband only. Idle in narrowband, a rate change, AHB
  traffic outside the workload and scan shift were not measured.
- Glitches are not counted, because the simulation has no cell delays.
- The clock-pin figure follows the kit's Liberty, which charges an edge that
  changes a flop to its output. The engine estimates the state of each flop
  from the duties of its pins taken as independent.
- Only the typical corner was measured. Leakage at the slow corner (125 C),
  which the budget may need, was not.
- The extraction was not compared with sign-off's again on release 1.1's
  layout (275.57 pF here); the power comparison below stands for it.

6. Release 1.1
==============

The target was run again on release 1.1's layout, the DEF of sign-off run 17
(SHA-256 4281b08991c7), at commit f47c053 in the main build folder, right
after run 17 and before any other sign-off run, with the comparison step fixed
to read the sign-off report's DEF whatever its stage (on the ECO layout it had
looked for 6_finish.def and compared nothing)::

    make power-cases THREADS=8

Every case passed in its bench, and 127,454 cell pins took the simulated
activity in each. It ran from 16:31 to 16:37; the simulations took 154 s
(calibration) and 17, 13 and 18 s (live_wb, live_nb, idle), and each power
session 27 to 33 s. The summary read:

.. code-block:: text

   case             total  internal switching  leakage clock net  share    tree reg clk  window (ns) sim (s) power (s)
   calibration     40.880    32.005     8.867  0.00853    14.110  34.5%   6.164   7.946    1365609.3     154        27
   live_wb         13.599     8.815     4.776  0.00851     6.961  51.2%   4.160   2.801     200000.0      17        29
   live_nb          9.653     6.182     3.462  0.00852     4.801  49.7%   2.855   1.946     200000.0      13        33
   idle             7.569     5.766     1.794  0.00846     7.513  99.3%   4.160   3.354     200000.0      18        29
   leakage        0.00846                      0.00846   (idle state)

   figure                     sign-off        own  own - sign-off    ratio
   power_mw                    40.8838    40.8805         -0.0034  -0.008%
   internal_power_mw           32.0070    32.0049         -0.0021  -0.006%
   switching_power_mw           8.8683     8.8670         -0.0013  -0.015%
   leakage_power_mw             0.0085     0.0085         -0.0000  -0.075%
   clock_power_mw               6.1626     6.1638          0.0012   0.020%
   sequential_power_mw         13.9035    13.9027         -0.0008  -0.006%
   combinational_power_mw       7.0369     7.0351         -0.0018  -0.026%
   macro_power_mw              13.7808    13.7793         -0.0015  -0.011%

   instances: 120910 in both, 0 only in sign-off, 0 only here; sum of |own - sign-off| 0.0067 mW

Against release 1.0 the calibration case fell by 11.1 mW, and its clock
network from 23.80 to 14.11 mW: the tree's buffers from 11.03 to 6.16 mW, and
the registers' clock pins from 12.77 to 7.95 mW, since the new gates stop the
edges to registers that would not change. The live cases fell by 27 and 28%
and idle by 40%, most of it in the clock network: the smaller tree buffers,
and the bridge, register bank and phase delay words, which no longer take
every edge. Run 17 gave a static drop of 0.106% on VDD (1.27 mV) and 0.103% on
VSS (1.23 mV) at the calibration power.

The same target had been run on run 16's layout (commit 3f4a013) with 40.932
mW in calibration, 13.428 live in wideband, 9.537 in narrowband and 7.327 idle;
run 17's layout replaced it.
