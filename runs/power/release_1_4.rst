.. ---------------------------------------------------------------------------
.. release_1_4.rst : power of release 1.4 by use case, with the spares
.. ---------------------------------------------------------------------------

Power of release 1.4
====================

Release 1.4 is a metal-only change on the spare-cell base, so its power was
measured on both layouts. The base is the layout of commit 44575e7 (routed DEF
7_eco.def, SHA-256 2d0784a47ef3), which run 25 rebuilt from a clean clone. The
change is the layout of commit 187658c (9_metal.def, 7d3390400073) on that
base, from run 27's clean clone.

1. By use case
==============

``make power-cases`` ran in each clone after its sign-off. On the base, with
a wire capacitance of 279.50 pF, every case passed in its bench and the
summary read (mW, typical corner):

.. code-block:: text

   case             total  internal switching  leakage clock net  share    tree reg clk  window (ns) sim (s) power (s)
   calibration     41.117    32.219     8.890  0.00866    14.469  35.2%   6.492   7.977    1365609.3     163        32
   live_wb         11.757     7.681     4.067  0.00865     5.242  44.6%   2.442   2.800     200000.0      24        39
   live_nb          8.434     5.423     3.002  0.00865     3.648  43.3%   1.703   1.945     200000.0      12        39
   idle             1.538     1.105     0.424  0.00861     1.530  99.5%   0.933   0.597     200000.0      20        34
   idle_nb          1.182     0.859     0.314  0.00861     1.174  99.3%   0.696   0.478     200000.0       2        34
   leakage        0.00861                      0.00861   (idle state)

The table sets the totals of both layouts against release 1.3 (its power
record) and the limit that the project's targets give for each case. The change
column is release 1.4 against release 1.3.

===========  ===========  ===========  ===========  ==========  ===================================
Case         Release 1.3  Base         Release 1.4  Change      Limit
===========  ===========  ===========  ===========  ==========  ===================================
calibration  41.253       41.117       41.142       -0.3%       within 1% of release 1.1 (41.29)
live_wb      11.976       11.757       11.800       -1.5%       within 1% of release 1.1 (13.74)
live_nb      8.575        8.434        8.464        -1.3%       within 1% of release 1.1 (9.75)
idle         1.582        1.538        1.548        -2.1%       at most 2.5
idle_nb      1.219        1.182        1.189        -2.5%       reported
===========  ===========  ===========  ===========  ==========  ===================================

Every case of both layouts lies below release 1.3's, by 0.3% to 3.0% on the
base. The base moved the tree and placement (run 24), and the fall was not
broken down further. The change adds 0.025 mW to the calibration case, 0.043
and 0.030 mW to the live cases and 0.010 and 0.007 mW to the idle cases
(0.06% to 0.65%). It clocks two new registers and joins 18 logic spares, and
this difference was not broken down either.

On the sign-off workload the sign-off command read 41.121 mW on the base and
41.145 mW on the change, against 41.257 mW in release 1.3 and the goal of
42.0 mW. The base's calibration case lies 0.009% below its sign-off figure.
The leakage in the idle state is 0.00861 mW on the base, against 0.00854 mW in
release 1.3.

2. Spares
=========

In the sign-off command's power of the base at the typical corner (its table
per instance), the 588 spare cells draw 0.081 uW, all of it leakage, and the
eight METAL tie pairs 0.001 uW. The 20 spares that the change joins were not
broken out of the change's sign-off power.

3. Not in this record
=====================

This record has no breakdown of release 1.4's power by class, unit, clock
gate or tree part, and the change's cases have their totals only.
