.. ---------------------------------------------------------------------------
.. 13_clock_sizes.rst : power attempt 1, the clock tree sized for its loads
.. ---------------------------------------------------------------------------

==================================================
Run 13: power attempt 1, clock buffers sized
==================================================

Release 1.0 drew 51.98 mW on the sign-off workload at the typical corner
(runs/power, release 1.0). Its clock buffers drew 9.67 mW, of which 5.10 mW
in 299 sg13g2_buf_16 that drive at most 8 pins each, since the kit's fanout
limit of 8 binds the tree too.

1. Change
=========

Commit 07ac278 added the "Buffer sizes" step to the flow's clock script: after
the tree is built, every tree buffer, leaves first, takes the smallest of
sg13g2_buf_2, _4, _8 and _16 whose output slew at the slow corner stays within
0.15 ns and whose sinks are reached no later than before. The global route
after timing repair became a full route (50 congestion iterations), since the
incremental route left one track of overflow.

2. Result
=========

The layout of commit 07ac278 was built with ``make finish THREADS=8`` and the
sign-off command's power check was run alone::

    signoff run signoff/txcal.toml --only power --out build/so_power3

It passed, with 48.98 mW (runs/power, attempt 1). 355 of the 750 tree
buffers were resized (32 sg13g2_buf_16, 243 _8, 205 _4 and 270 _2 after it),
and the clock buffers fell from 9.67 to 7.16 mW. The project's clock script on
the routed database read an insertion of 2.601 ns in wideband and 2.569 ns in
narrowband, with 0.481 ns of skew.

3. Hold repair on the extraction
================================

Commit 2cd89ca added the ECO stage (7_eco): hold repair with a margin of
0.10 ns on the routed database and its own extraction, then placement of the
new cells with every other cell locked, a new route of the nets whose pins
changed, fill and the GDS. On this layout it added 79 hold buffers and routed
158 nets again, and detailed routing ended with no violation. The sign-off
checks slack, clocks, routing, antenna and electrical were run alone on it and
passed: hold +0.113 ns at the fast corner in wideband and narrowband, +0.054 ns
in shift, setup +1.196 ns, clock latency 2.362 ns.

The build folders of this run were lost when its machine was replaced; the
figures above are those read from them at the time, and the breakdown in
runs/power is the one committed then. The layout is rebuilt from commit
2cd89ca with ``make finish THREADS=8``.

The goal of 47.0 mW was still missed, so the register and SRAM power was taken
up next (runs 14 and 15).
