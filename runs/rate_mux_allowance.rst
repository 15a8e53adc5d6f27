.. ---------------------------------------------------------------------------
.. rate_mux_allowance.rst : rate mux allowance derived with the derates
.. ---------------------------------------------------------------------------

===============================
Rate mux allowance with derates
===============================

The bounds of a rate change in the block specification, section 6.2, count
ideal clock edges at the pins. The mux's own delays are covered by an
allowance for each handover, which release 1.2 stated as 1.0 ns, derived from
the routed layout of release 1.1 at the slow corner without the 5% derates of
the constraints. With the derates the same crossings sum to 1.073 ns, so the
stated figure did not cover them. The allowance is now derived with the
derates, raised to 1.2 ns, and checked on every layout by ``make
check-allowance``, one of the own checks that ``make signoff`` runs.

The layout is that of release 1.1, a copy of the main build folder
(``<build>`` below). Its files are identified by these SHA-256 prefixes.

================  ==============
File              SHA-256
================  ==============
7_eco.def         4281b08991c7
7_eco.v           3f9462e09332
sdf/slow.spef     b07753d568d0
sdf/fast.spef     2988047ca254
================  ==============

The parasitics are sign-off's extraction as ``make sdf`` writes it, run once
at commit 14a87dc (82 s).

1. Method
=========

A change of rate_nb reaches the flush edge through one rate_nb crossing, into
the first synchronizer stage of the owning side, and the first new edge
through one token crossing more, into the first stage of the other side. For
each crossing the report takes the time by which the signal reaches the first
stage later than the ideal edge at the pins (the excess), and adds the setup
time of that stage. The allowance must cover the worst rate_nb crossing and the
worst token crossing together.

The crossings are timed in OpenROAD on the routed DEF and the corner's SPEF,
with the wideband constraints and propagated clocks. The constraints' derates
stay in force, and each term takes the one that makes it worse:

==========  ========================================  ==========
Term        Timer figure                              Derate
==========  ========================================  ==========
launch      late arrival at the launching flop's      1.05
            clock pin, less the falling edge
path        late arrival at the first stage's D pin,  1.05
            less the launch
capture     early arrival at the first stage's clock  0.95
            pin, less the falling edge
setup       library setup time from the path report   none
==========  ========================================  ==========

The constraints set no derate on checks, so the setup time is the library's.
The same session then takes the derates off and times the crossings again,
which gives the figures of release 1.2 (within 0.2 ps, since the capture now
takes the early arrival, which without derates differs only by slew). It also
gives the early excess of each crossing (early launch and path, late capture)
for the lower bounds. The timer keeps no early arrival behind the false hold
path of rate_nb, so that exception is taken off first, which does not change
the late figures.

2. Crossings
============

The check ran at commit 2632437 in a clean tree::

    make check-allowance

Both corners took 33 s together, with 2 threads each. The slow corner's
crossings are given below, with and without the derates.

==================  =========  =========  =========  =========  =========  =========  ==========
Crossing            Launch     Path       Capture    Excess     Setup      Total      Total, no
                    (ns)       (ns)       (ns)       (ns)       (ns)       (ns)       derate (ns)
==================  =========  =========  =========  =========  =========  =========  ==========
token wb to nb      0.5170     0.4003     0.6153     0.3020     0.3660     0.6680     0.5920
token nb to wb      0.6803     0.3878     0.4675     0.6006     0.3591     0.9597     0.8843
rate_nb to wb       0          0.2502     0.4721     -0.2218    0.3354     0.1135     0.0768
rate_nb to nb       0          0.1391     0.6154     -0.4763    0.3377     -0.1386    -0.1776
==================  =========  =========  =========  =========  =========  =========  ==========

The fast corner's crossings are given below in the same way.

==================  =========  =========  =========  =========  =========  =========  ==========
Crossing            Launch     Path       Capture    Excess     Setup      Total      Total, no
                    (ns)       (ns)       (ns)       (ns)       (ns)       (ns)       derate (ns)
==================  =========  =========  =========  =========  =========  =========  ==========
token wb to nb      0.2171     0.1659     0.2548     0.1282     0.1379     0.2661     0.2345
token nb to wb      0.2825     0.1624     0.1957     0.2491     0.1363     0.3854     0.3540
rate_nb to wb       0          0.1041     0.1975     -0.0934    0.1302     0.0368     0.0214
rate_nb to nb       0          0.0583     0.2549     -0.1966    0.1313     -0.0653    -0.0815
==================  =========  =========  =========  =========  =========  =========  ==========

The sums of the worst crossings are listed below. At both corners the worst are
rate_nb to wb and token nb to wb.

===========  ===============  ===============  ==============
Corner       No derate (ns)   Derated (ns)     Increase
===========  ===============  ===============  ==============
slow         0.961            1.073            11.7%
fast         0.375            0.422            12.5%
===========  ===============  ===============  ==============

The early excess with derates, which the lower bounds of the specification
rely on, is given below.

==================  ==========  ==========
Crossing            Slow (ns)   Fast (ns)
==================  ==========  ==========
token wb to nb      0.148       0.063
token nb to wb      0.448       0.184
rate_nb to wb       -0.296      -0.125
rate_nb to nb       -0.555      -0.230
==================  ==========  ==========

Both token crossings still reach the first stage after the ideal edge, so the
lower bounds need no allowance. The rate_nb figures shorten the earliest flush
edge, as before.

3. Allowance
============

The slow corner decides. An allowance of 1.2 ns covers its 1.073 ns with
0.127 ns, 12% of the sum, and 1.1 ns would leave 2.5%. The figure is set once,
as ``MUX_ALLOWANCE_NS`` in the Makefile, which the check compares with and the
timing simulation passes to the bench as ``+mux_allowance_ns``. The figures of
section 6.2 that depend on it were derived again, as listed below.

================================================  ===========  ===========
Figure of the specification, section 6.2          Release 1.2  Now
================================================  ===========  ===========
allowance a handover                              1.0 ns       1.2 ns
rate_nb reaching the old side early, nb / wb      0.516 ns     0.555 /
                                                               0.296 ns
first new edge after the latest flush edge,       13.6 ns      13.4 ns
nb to wb
the same, wb to nb                                26.9 ns      26.7 ns
window of an unseen level                         65.1 ns      66.3 ns
left of the 70 ns spacing for resolution          4.9 ns       3.7 ns
allowance on the burst bounds                     2.0 ns       2.4 ns
================================================  ===========  ===========

The interval table counts ideal edges and does not change. The window of an
unseen level was counted at the pins in release 1.2. The rate_nb crossings of
the two sides can lengthen it, by less than one allowance, so it now holds the
allowance and the 70 ns spacing keeps 3.7 ns for resolution. The token's delay
is far below one new period, so it only moves the token's take to the later
edge that the window already counts. The window of the input explanation after a burst
of close changes (``tests/timing/explained.txt``) widens from 130 to 130.4 ns,
the 128.0 ns burst bound and two allowances.

4. The check and its failure
============================

``check-allowance`` runs ``scripts/rate_mux_delays.tcl`` at the slow and fast
corners on the routed DEF that the SDF was made from, after ``sdf-current``
has extracted a changed layout again. A corner passes only with its own PASS
line. The script fails with a FAIL line when the derated sum exceeds the
allowance, and ends with an error when a file, pin, arrival or setup time is
missing. On the current layout at commit 2632437 it ended:

.. code-block:: text

   rate mux allowance: slow PASS, derated crossings 1.073 ns (rate_nb to wb 0.114 + token nb to wb 0.960) within the allowance of 1.200 ns, margin 12%
   rate mux allowance: fast PASS, derated crossings 0.422 ns (rate_nb to wb 0.037 + token nb to wb 0.385) within the allowance of 1.200 ns, margin 184%
   check-allowance: PASS at 2 corners, allowance 1.2 ns

``make allowance-fault`` runs the check with ``MUX_ALLOWANCE_NS=0.9`` and
passes only when the check fails by its own FAIL line. At the same commit it
took 35 s and ended:

.. code-block:: text

   rate mux allowance: slow FAIL, derated crossings 1.073 ns (rate_nb to wb 0.114 + token nb to wb 0.960) exceed the allowance of 0.900 ns
   check-allowance: FAIL at slow, allowance 0.9 ns
   allowance-fault: an allowance of 0.9 ns seen to fail

The results of each run at that commit are given below. The second row is the
figure of release 1.2, and the last a corner that the script does not know,
which gives no verdict. These two ran with an ``ALLOWANCE_DIR`` of their own.

====================================================  ========================================
Command                                               Result
====================================================  ========================================
``make check-allowance``                              PASS at both corners, 1.2 ns
``make check-allowance MUX_ALLOWANCE_NS=1.0``         FAIL at slow, 1.073 ns exceed 1.000 ns
``make allowance-fault`` (0.9 ns)                     FAIL at slow as expected, target passes
``make check-allowance ALLOWANCE_CORNERS=typ``        FAIL, no such corner (slow or fast)
====================================================  ========================================

5. Timing simulation
====================

The timing simulation ran at commit b628c65 in a clean tree, on the SDF of
``make sdf`` above::

    make check-timing-sim THREADS=4

Every rate seed noted ``allowance for the mux's own delays 1.200 ns``. The 66
simulations took 68 s and ended ``timing-sim: 66 passed, 0 failed``, as with
1.0 ns in the timing simulation record ("Timing simulation of the routed
block", section 11). The intervals seen are listed below against the limits
that the bench applied with 1.2 ns.

====================================  ================  ================  ==============
Interval                              Slow (ns)         Fast (ns)         Limit (ns)
====================================  ================  ================  ==============
flush edge to first new edge, wb->nb  38.184 - 50.267   37.195 - 49.956   36.890 - 51.110
flush edge to first new edge, nb->wb  29.468 - 36.902   28.672 - 36.902   28.210 - 38.091
request to first new edge, wb->nb     at most 78.004    at most 78.559    81.490
request to first new edge, nb->wb     at most 79.558    at most 81.442    83.660
after a burst, wb->nb                 at most 76.797    at most 79.316    130.430
after a burst, nb->wb                 at most 79.616    at most 81.500    123.920
====================================  ================  ================  ==============

The largest gap, 50.267 ns wb to nb at the slow corner, lies 0.357 ns above the
bound at the pins and within the allowance of either figure.

6. Open points
==============

The points below were not changed or not checked:

- The bench keeps its schedule of the modem inputs up to 3.5 old periods and
  1.0 ns after a change of rate_nb (``latest_flush`` takes the bench's own
  constant, not the plusarg), 0.2 ns before the latest flush edge that the
  specification now allows. The bench is locked. On this layout the rate_nb
  crossing delays the flush edge by at most 0.114 ns, well inside the bench's
  1.0 ns.
- The README, the testbench README, the integration notes (section 2) and the
  tools README still give 1.0 ns or do not list the new targets, and the table
  of runs does not list this record.
- The typical corner is not timed, since ``make sdf`` writes slow and fast
  parasitics only. The hold time of the first stage is not read for the
  lower bounds.
- The layout will be built again from a new netlist. The figures above belong
  to the layout of release 1.1, and the check will judge the new one.
