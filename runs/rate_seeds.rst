.. ---------------------------------------------------------------------------
.. rate_seeds.rst : 32 seeds of the seeded rate-change run on the RTL
.. ---------------------------------------------------------------------------

==================================
Seeded rate changes, 32 RTL seeds
==================================

The block must change rate mid-stream at any phase of clk_nb against clk_wb and
at any spacing of rate_nb changes down to the 70 ns of the specification,
section 6.2. The testbench's rate_random run draws these from a seed, and 32
seeds were run on the RTL in the simulator at commit 1abe2cf, with a clean
working tree, in the scratch build folder /var/cache/txcal/bench/txcal
(``<build>`` below).

1. Run
======

The seeds were run with three simulations at a time::

    make rate-seeds BUILD=<build> THREADS=3

which runs each seed as::

    +test=rate_random +period_ns=8.68 +seed=S

The 32 simulations took 2.9 s of wall time together. The target ended:

.. code-block:: text

   rate-seeds: seed 31 PASS: resume 14 cycles, 8 changes, clk_nb phase 7245 ps, closest spacing 97.559 ns
   rate-seeds: seed 32 PASS: resume 13 cycles, 10 changes, clk_nb phase 6556 ps, closest spacing 71.844 ns
   rate-seeds: 32 passed, 0 failed

Each seed's log, ``<build>/rate_seeds/seed_<S>/sim.log``, prints its draw, a
line for each change whose output resumed and its verdict. Seed 6, whose clk_nb
rising edges lie 19 ps after clk_wb edges, printed among others:

.. code-block:: text

   NOTE rate_random: seed 6: clk_nb phase 19 ps (near a coincidence), rising edges 19 ps and falling edges -2151 ps from the nearest clk_wb edge
   NOTE rate_random: seed 6 burst 3: during START_MEASURE, nb->wb, first after 139 edges
   NOTE rate_random: seed 6 burst 3 change 1 nb->wb: first new sample on new edge 9, 69.662 ns after the request (limit 82.460) and 30.361 ns after the flush edge, resume 14 cycles (14 specified)
   NOTE rate_random: seed 6 burst 4: wb->nb->wb->nb->wb, first after 60 edges, spacing 92.768 685.916 561.775 ns
   NOTE rate_random: seed 6 burst 4 change 2 nb->wb: first new sample on new edge 10, 78.583 ns after the request (limit 121.520), resume 14 cycles (14 specified)
   SEED 6 resume_cycles 14 changes 10 phase_ps 19 closest_spacing_ps 92768 below_spacing_ps 0
   SEED 6 PASS

No seed printed a FAIL line. The same seeds built in Verilator printed the same
NOTE and SEED lines, to the picosecond.

2. Draws
========

The draw of each seed is listed below, from its NOTE and SEED lines. Phase is
the time from a clk_wb rising edge to a clk_nb rising edge modulo 13.02 ns, and
Rise and Fall give the signed distance in ps from clk_nb's rising and falling
edges to the nearest clk_wb edge. A set is tau/beta. Bursts are listed in
order, with M for a change during START_MEASURE and B for a burst below the
minimum spacing. Closest is the smallest spacing in ns of the other bursts,
Below that of the B burst, and Resume the worst resume in cycles.

====  ======  =======  ======  ======  ==========  ==========  ==============================================================  ========  ========  ======
Seed  Phase   Class    Rise    Fall    WB set      NB set      Bursts                                                          Closest   Below     Resume
====  ======  =======  ======  ======  ==========  ==========  ==============================================================  ========  ========  ======
1     4718    uniform  378     -1792   -1454/175   -870/214    wb->nb->wb->nb; B nb->wb->nb; nb->wb                            71.659    34.647    15
2     12979   near     -41     2129    -735/164    889/112     wb->nb->wb; wb->nb; nb->wb                                      361.867   -         14
3     12144   uniform  -876    1294    -1967/19    1667/147    wb->nb; nb->wb->nb->wb; M wb->nb; nb->wb->nb->wb                296.796   -         15
4     10838   near     2158    -12     -1960/69    -446/244    wb->nb->wb; wb->nb->wb->nb; nb->wb->nb->wb                      90.555    -         15
5     1165    uniform  1165    -1005   1543/203    1502/154    B wb->nb->wb; wb->nb->wb->nb; nb->wb                            121.396   27.119    13
6     19      near     19      -2151   -679/69     1529/254    wb->nb; nb->wb->nb->wb->nb; M nb->wb; wb->nb->wb->nb->wb        92.768    -         14
7     10774   uniform  2094    -76     -993/34     -1173/80    wb->nb->wb->nb; nb->wb->nb; nb->wb->nb->wb                      77.313    -         15
8     8696    near     16      -2154   722/19      -474/177    wb->nb->wb->nb->wb; wb->nb; nb->wb->nb->wb->nb                  88.471    -         14
9     4494    uniform  154     -2016   -1874/137   1684/232    wb->nb->wb->nb->wb; wb->nb->wb->nb; M nb->wb; B wb->nb->wb->nb  72.534    17.301    15
10    4296    near     -44     2126    1542/143    -395/131    wb->nb->wb->nb->wb; wb->nb->wb; wb->nb->wb->nb->wb              253.804   -         14
11    9399    uniform  719     -1451   -1071/142   1682/105    wb->nb->wb->nb; nb->wb->nb->wb; wb->nb->wb->nb                  99.332    -         15
12    12988   near     -32     2138    -1003/190   1168/158    wb->nb->wb->nb; M nb->wb; wb->nb->wb; wb->nb->wb                100.500   -         14
13    12724   uniform  -296    1874    1347/241    1506/81     B wb->nb->wb->nb; nb->wb->nb; nb->wb                            149.048   33.741    13
14    10885   near     -2135   35      -1128/226   -1455/65    wb->nb->wb; wb->nb->wb->nb->wb; wb->nb->wb->nb                  94.474    -         15
15    5148    uniform  808     -1362   -84/167     -1207/119   wb->nb; nb->wb; wb->nb->wb->nb; M nb->wb                        106.814   -         15
16    2166    near     2166    -4      307/211     1594/229    wb->nb; nb->wb->nb; nb->wb->nb                                  318.749   -         13
17    11653   uniform  -1367   803     -1728/35    1365/244    wb->nb->wb->nb; B nb->wb->nb; nb->wb->nb->wb->nb                89.208    15.849    13
18    8700    near     20      -2150   480/62      -706/19     wb->nb; nb->wb->nb->wb->nb; M nb->wb; wb->nb->wb                127.115   -         14
19    11155   uniform  -1865   305     1002/9      889/255     wb->nb->wb; wb->nb->wb; wb->nb                                  113.198   -         13
20    8710    near     30      -2140   674/16      -1293/131   wb->nb->wb->nb; nb->wb; wb->nb->wb->nb->wb                      88.447    -         15
21    6048    uniform  1708    -462    -787/67     1162/116    M wb->nb; nb->wb; B wb->nb->wb; wb->nb->wb                      380.923   12.093    14
22    24      near     24      -2146   -1847/79    -886/132    wb->nb->wb; wb->nb; nb->wb                                      125.255   -         15
23    5252    uniform  912     -1258   1978/77     2037/132    wb->nb->wb->nb->wb; wb->nb->wb; wb->nb                          95.701    -         13
24    13013   near     -7      2163    -1149/102   -1344/206   wb->nb->wb; wb->nb->wb->nb->wb; wb->nb->wb; M wb->nb            109.351   -         15
25    5921    uniform  1581    -589    -916/197    575/221     B wb->nb->wb->nb->wb; wb->nb->wb->nb; nb->wb->nb->wb            119.593   5.891     14
26    48      near     48      -2122   742/243     -680/113    wb->nb->wb->nb; nb->wb->nb->wb; wb->nb                          83.704    -         14
27    11207   uniform  -1813   357     -1484/101   1547/111    M wb->nb; nb->wb->nb; nb->wb->nb->wb; wb->nb->wb->nb            232.767   -         15
28    8676    near     -4      2166    1079/125    -1151/5     wb->nb; nb->wb->nb->wb->nb; nb->wb                              130.694   -         15
29    8874    uniform  194     -1976   -1482/75    105/119     wb->nb->wb; wb->nb->wb->nb->wb; B wb->nb->wb->nb->wb            109.869   13.915    15
30    4370    near     30      -2140   152/159     -41/79      wb->nb; M nb->wb; wb->nb->wb->nb->wb; wb->nb->wb->nb            88.846    -         14
31    7245    uniform  -1435   735     -809/207    920/38      wb->nb->wb->nb->wb; wb->nb; nb->wb->nb->wb                      97.559    -         14
32    6556    near     -2124   46      917/152     1526/173    wb->nb->wb->nb->wb; wb->nb->wb; wb->nb->wb->nb->wb              71.844    -         13
====  ======  =======  ======  ======  ==========  ==========  ==============================================================  ========  ========  ======

The 16 even seeds drew their phase within 50 ps of a coincidence. In 12 of
them a clk_nb rising edge lies within 48 ps of a clk_wb edge, 7 after it and
5 before, and in the other 4 (seeds 4, 14, 16 and 32) a clk_nb falling edge
lies within 46 ps, 2 on each side. The odd seeds drew a uniform phase, and in
seed 7 a clk_nb falling edge lies 76 ps before a clk_wb edge.

The seeds made 248 changes in 106 bursts: 23, 21, 25 and 19 bursts of one,
two, three and four changes outside a run, 10 single changes during
START_MEASURE and 8 bursts below the minimum spacing. The 128 spacings of the
bursts outside a run lie from 71.659 to 798.597 ns, 48 of them under 140 ns and
9 under 86.8 ns, so the change before was still running. The 14 spacings of
the B bursts lie from 5.891 to 67.828 ns.

3. Results
==========

Of the 248 changes, 170 resumed on their own clock and were timed. The others
were followed within 140 ns by the next change of their burst, or belonged to a
B burst. The figures are listed below, against the limits of the specification,
section 6.2. A change from a valid stream is timed against the limit of a
settled mux, one that follows an unfinished change against the burst limit.

====================================  ======  ===============  ======================
Interval                              Count   Seen (ns)        Specified (ns)
====================================  ======  ===============  ======================
request to first new edge, wb to nb   68      59.719 - 78.266  at most 80.290
request to first new edge, nb to wb   60      62.299 - 82.395  at most 82.460
after an unfinished change, wb to nb  16      59.784 - 78.009  at most 128.030
after an unfinished change, nb to wb  26      61.616 - 80.002  at most 121.520
flush edge to first new edge, wb->nb  68      36.936 - 49.906  36.890 - 49.910
flush edge to first new edge, nb->wb  60      28.214 - 36.855  28.210 - 36.890
====================================  ======  ===============  ======================

Resume was 13 cycles 82 times, 14 cycles 46 times and 15 cycles 42 times, each
exactly the figure specified for the tau of its set. The worst, 15, is against
the limit of 16. The bench model compared 15,919 output words, every word from
each resume on. Every change during START_MEASURE ended in ABORTED and
RATE_ABORT with ahb_irq set, the stored sets unchanged and the RES registers and
RUN_COUNT at 0. Every B burst ended on the rate that rate_nb selected, with a
consecutive stream that the bench model matched. IRQ_STATUS stayed 0 over every
burst outside a run, and both stored sets read back unchanged at the end of
every seed.

4. Checks seen to fail
======================

Each check was run once against a changed copy of the RTL or the bench, outside
the repository, on seeds 1 to 8 (16 for the last row), with the simulator
command of make rate-seeds. The table below gives the change, the seeds that
failed and the checks that missed.

=============================================  =======  ================================================
Change                                         Failed   Checks that missed
=============================================  =======  ================================================
bench: no filter history rebuilt at a resume   6 of 8   bench model, on up to six words after a resume
clock mux: flush held at 0                     8 of 8   sample sequence, bench model, tx_valid drop,
                                                        gap, resume, samples on the wrong clock
rate in force held at wideband in the core     8 of 8   bench model, resume, gap
no abort of a run on the flush                 2 of 8   samples after the drop, resume, measurement
                                                        abort (seeds 3 and 6, the ones with a
                                                        measurement)
narrowband gate opens on rate_nb, no token     7 of 8   gap of the core clock
phase delay's valid bits kept by the flush     4 of 8   samples after the drop, bench model, resume,
                                                        sample sequence, gap
bench: settled limit 3 ns short                1 of 8   first new sample in time
narrowband side ignores rate_nb for eight      6 of 16  bench model, sample sequence, first new
cycles after taking the core                            sample in time, resume
=============================================  =======  ================================================

``scripts/rate_seeds.py`` printed FAIL for each failed seed of these runs, for
a seed folder without a log, and for a log cut before its SEED line.

5. Sign-off checks
==================

With seeds 1 to 8 in design.json, the sign-off command's bench and coverage
checks passed in Verilator::

    signoff run signoff/txcal.toml --only bench,coverage -j 3 --out /var/cache/txcal/bench/so

The eleven runs took 12.7 s together (rtl_simulation_s), rate_random 0.13 s of
them, against the bar of 40 s. Line and branch coverage stayed at 99.217% and
97.35%. The mutant check passed with 30 of 30 and 19 of 20 caught, the
survivor being mutant 111 of the testbench's open points, in 283 s::

    signoff run signoff/txcal.toml --only mutants -j 3 --out /var/cache/txcal/bench/so_mut

The mutant report names rate_random as the run that caught three mutants: the
first flop of the wideband control clock's reset synchronizer stuck at 0, the
test-mode select of the narrowband control clock's test mux stuck at 1, and the
abort on the flush stuck at 0.

6. Not checked
==============

The run was made on the RTL, in zero-delay simulation, where a sample at the
instant of a change resolves by event order and never goes metastable. The
routed netlist was not simulated here; the sign-off command's gate-level check
runs seeds 1 to 8 on it. The burst limits of 121.5 and 128.0 ns were not
approached, and the ports cannot show that each level of a burst under 140 ns
was taken, only that no level left samples of the wrong clock. The filter
history left by the flush was checked on the single changes alone.

7. Rerun with the rate-change schedule
======================================

The bench then kept the old clock's drive schedule up to the latest flush edge
after each change (the record "Timing simulation of the routed block", section
10), and logs only the followed clock under ``+port_timing`` (section 11 of
that record). The 32 seeds were run again at commit 8fb35a6 in the main build
folder, with ``make rate-seeds THREADS=4``, and ended ``rate-seeds: 32 passed,
0 failed`` in 3 s. The draws of section 2 are unchanged, since the phase, sets,
requests and spacings come from the seed alone. The intervals of section 3 were
not measured again from these logs. A run of the bench of commit 35645f3, in a
scratch build folder, gave 59.718 to 77.542 ns from request to first new edge
from wideband to narrowband, against 59.719 to 78.266 ns in section 3.
