.. ---------------------------------------------------------------------------
.. 14_register_gating.rst : power attempt 2, registers clocked only to load
.. ---------------------------------------------------------------------------

=================================================
Run 14: power attempt 2, register gating
=================================================

The power breakdown of release 1.0 (runs/power) lists each unit's registers
with their clock rate and gating efficiency, the share of clocked cycles that
change the output. Five units clocked words that rarely change:

====================  =========  =======  ============  ========================
Unit                  Registers  mW       Efficiency %  Cause
====================  =========  =======  ============  ========================
u_cdc_bridge          475        2.17     0.2           no clock gate
u_phase_delay         238        1.21     2.8           13-entry shift line
u_spectrum_acc        337        1.13     11.2          gate = unit enable
u_capture             217        0.91     5.7           gate = unit enable
u_reg_bank            328        0.71     0.0           no clock gate
====================  =========  =======  ============  ========================

1. Change
=========

Commits 19e60da, a4f533d and a1cccc6, each naming its reason: gates on the
bridge's request, access, answer, command and shadow words and on the register
bank's written registers; the phase delay line kept as a ring written one entry
a cycle; and the registers behind the capture, accumulator and bin outputs
loaded only in the cycles that use them. The design review entry P1 gives the
cases worked through for the new gates.

2. Checks
=========

The layout of the tree of commit a1cccc6 (a worktree with those RTL files and
the flow of commit 06598a7) was built with ``make finish THREADS=8`` and the
power check was run alone::

    signoff run signoff/txcal.toml --only power --out build/so_power_regs

It passed with 41.43 mW (runs/power, attempt 2). Synthesis gave 30,486 cells,
3,815 of them registers. The global route ended with no overflow and detailed
routing with no violation; the flow's own timing after the ECO stage read
setup +1.234 ns (wideband) and hold +0.079 ns (shift). The other sign-off
checks were run on attempt 3, which changes only the twiddle reads (run 15).

Two probes, each on a copy of the tree with one gate's enable cut back, ran the
sign-off command's bench check:

- the end of an access taken off the bridge's core-side gate: runs ahb, fft,
  search and chirp failed (an AHB access answered with an error);
- the reset term taken off the register bank's gate: run ahb failed (SETTLE
  read 0 after the power-up reset, since a simulator applies an asynchronous
  reset only on an event).

3. Result
=========

======================  ==============  ==============
Class                   Attempt 1 (mW)  Attempt 2 (mW)
======================  ==============  ==============
registers               18.90           13.86
clock buffers           7.16            5.18
clock gates             1.03            1.00
SRAMs                   14.34           14.32
logic                   7.55            7.07
total                   48.98           41.43
======================  ==============  ==============

The five units' registers now draw 0.22 (bridge), 0.30 (phase delay), 0.33
(accumulator), 0.41 (capture) and 0.01 mW (register bank). Clock buffers fell
further, since gated branches carry the clock only when open.
