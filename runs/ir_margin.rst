.. ---------------------------------------------------------------------------
.. ir_margin.rst : static drop at sparser chip grids
.. ---------------------------------------------------------------------------

=============================
IR drop at sparser chip grids
=============================

The signed-off static drop of 0.057% assumes a chip TopMetal2 strap every
60 um, which feeds the block at 704 points. To give the top level its margin,
the feed points were generated again at 60, 120 and 240 um pitch, with the first
VDD strap still 30 um above the die's south edge, and the sign-off command's IR
check was run alone at each pitch, one run at a time::

    make ir-sweep BUILD=<build> THREADS=3

Each run reads a copy of the sign-off configuration in the build folder that
includes the feed points of its pitch, so the committed configuration and its
60 um feed points stay the sign-off ones. The 60 um feed points equal the
committed ones byte for byte, and their drop equals the sign-off run's.

The layout is the main build's 6_finish (DEF SHA-256 8af29f2f5674), the
database that the passing whole sign-off report lists, copied into a scratch
build folder (``<build>``). The power of the workload was 52.1 mW at every
pitch, as in sign-off.

1. First sweep
==============

The first sweep ran in the working tree at commit 63bacec. It measured 60 and
120 um, but the 240 um run could not start its IR analysis:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 110 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: FAIL ahb protocol: hreadyout 0 during reset (at 17.300 ns); see ...

The testbench in the working tree had been changed for the AHB reset between the
runs, and the changed bench does not pass on the signed-off netlist. The sweep
found no figure at 240 um and failed. It was repeated in a clean export of
63bacec (``git archive``), with only the sweep's own scripts and Makefile
targets laid over it, and every pitch passed. The 60 and 120 um figures of the
two sweeps are equal.

2. Result on the layout of run 6
================================

The summary, ``<build>/ir_sweep/summary.txt``, reads:

.. code-block:: text

   pitch (um)  net   feed points  power (mW)   drop (%)  drop (mV)  limit (%)  check  worst at
   60          VDD           352        52.1     0.0575      0.690          2  pass   clkbuf_0_u_capture__1451_
   60          VSS           352        52.1     0.0521      0.625          2  pass   clkbuf_leaf_128__0864_
   120         VDD           192        52.1     0.0579      0.695          2  pass   input5473
   120         VSS           160        52.1     0.0587      0.705          2  pass   clkbuf_leaf_128__0864_
   240         VDD            96        52.1     0.0858      1.030          2  pass   input5473
   240         VSS            96        52.1     0.0722      0.866          2  pass   clkbuf_0_u_fft_ctrl__12187_

The worst drop of either rail at each pitch is compared below with the
sign-off grid.

================  ===========  ===================  ==============
Chip strap pitch  Feed points  Worst drop (%)       Against 60 um
================  ===========  ===================  ==============
60 um             704          0.0575 (VDD)         1.00
120 um            352          0.0587 (VSS)         1.02
240 um            192          0.0858 (VDD)         1.49
================  ===========  ===================  ==============

Halving the chip grid's density hardly moves the drop, and a quarter of it
raises the drop by half. At 240 um the drop is still under a twentieth of the
2% limit. The integration notes, section 3, give these figures to the top level.

3. Sweep on the layout of run 11
================================

The sweep was made again with ``make ir-sweep THREADS=4`` on build/txcal after
sign-off run 11 (layout of commit 26d87c5, DEF SHA-256 7d610074e5b8), at
commit 2ef966a. Its summary, ``build/txcal/ir_sweep/summary.txt``, reads:

.. code-block:: text

   pitch (um)  net   feed points  power (mW)   drop (%)  drop (mV)  limit (%)  check  worst at
   60          VDD           352        52.0     0.1467      1.760          2  pass   clkbuf_0_u_spectrum_acc__04776_
   60          VSS           353        52.0     0.1550      1.860          2  pass   clkbuf_0_u_chirp_gen__05602_
   120         VDD           192        52.0     0.1479      1.770          2  pass   clkbuf_0_u_spectrum_acc__04776_
   120         VSS           161        52.0     0.1590      1.910          2  pass   clkbuf_leaf_24__0863_
   240         VDD            96        52.0     0.1678      2.010          2  pass   clkbuf_0_u_spectrum_acc__04776_
   240         VSS            97        52.0     0.1878      2.250          2  pass   clkbuf_0_u_chirp_gen__05602_

The drop at 60 um equals sign-off run 11's 0.155%. It is about 2.7 times that
of run 6, because run 8 narrowed the via stacks between the Metal1 rails and
the TopMetal1 straps to two cut columns, and most of the drop now lies in
those stacks. For the same reason the chip grid's pitch matters less: the
worst drop rises by a fifth from 60 to 240 um, against a half on run 6's layout.

================  ===========  ===================  ==============
Chip strap pitch  Feed points  Worst drop (%)       Against 60 um
================  ===========  ===================  ==============
60 um             705          0.1550 (VSS)         1.00
120 um            353          0.1590 (VSS)         1.03
240 um            193          0.1878 (VSS)         1.21
================  ===========  ===================  ==============

4. Not checked
==============

No pitch above 240 um and no other strap offset was analysed. The feed points
are ideal sources, so the chip grid's own resistance above TopMetal2 is not in
these figures. The analysis is static, and current density is not judged. A
later netlist or outline needs the sweep again on its own layout.

5. Release 1.1
==============

The sweep was run again on release 1.1's layout, the 7_eco DEF of sign-off
run 17 (SHA-256 4281b08991c7), in the main build folder at commit f47c053,
beside the release run of run 18::

    make ir-sweep THREADS=8

Each pitch's IR check passed (194 s at 60 um, 208 s at 120 um). The summary
read:

.. code-block:: text

   pitch (um)  net   feed points  power (mW)   drop (%)  drop (mV)  limit (%)  check  worst at
   60          VDD           352        40.9     0.1059      1.270          2  pass   rebuffer5387
   60          VSS           353        40.9     0.1027      1.230          2  pass   clkbuf_8_1__f__1074_
   120         VDD           192        40.9     0.1118      1.340          2  pass   clkbuf_leaf_12__1074_
   120         VSS           161        40.9     0.1100      1.320          2  pass   clkbuf_8_1__f__1074_
   240         VDD            96        40.9     0.1233      1.480          2  pass   clkbuf_leaf_12__1074_
   240         VSS            97        40.9     0.1309      1.570          2  pass   clkbuf_8_1__f__1074_

The drop at 60 um equals sign-off run 17's (0.106% on VDD, 0.103% on VSS). It
fell by a third from release 1.0 with the power (40.9 against 52.0 mW), and
rises by about a quarter from 60 to 240 um. A sweep that was started on run
16's layout was stopped at 240 um when that layout was replaced, and its
figures are not used.

6. Release 1.3
==============

The sweep was run again on release 1.3's layout, the 7_eco DEF of run 21's
attempt L6 (SHA-256 b5955acdddc2, built from commit 20e79cc), in the main
build folder at commit dd6d674 with two documents edited and not yet
committed (the specification and the integration notes; no layout input)::

    make ir-sweep THREADS=4

Each pitch's IR check passed. The summary read:

.. code-block:: text

   pitch (um)  net   feed points  power (mW)   drop (%)  drop (mV)  limit (%)  check  worst at
   60          VDD           352        41.3     0.1199      1.440          2  pass   clkleaf_407808
   60          VSS           353        41.3     0.1118      1.340          2  pass   u_chirp_gen.clockgate$_62
   120         VDD           192        41.3     0.1281      1.540          2  pass   clkleaf_407808
   120         VSS           161        41.3     0.1143      1.370          2  pass   u_chirp_gen.clockgate$_62
   240         VDD            96        41.3     0.1378      1.650          2  pass   clkleaf_407808
   240         VSS            97        41.3     0.1398      1.680          2  pass   u_chirp_gen.clockgate$_62

The drop at 60 um rose from 0.106% to 0.120% on VDD and from 0.103% to 0.112%
on VSS at nearly the same power (41.3 against 40.9 mW). The worst points are
now a unit gate's buffer and a unit gate, which section 8.1 of the
specification places at the centre of their registers, where the current of
eight clock pins meets that of the registers' logic on the same rails. It
stays under a tenth of the 2% limit at every pitch.
