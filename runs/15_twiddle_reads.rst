.. ---------------------------------------------------------------------------
.. 15_twiddle_reads.rst : power attempt 3, repeated twiddle reads skipped
.. ---------------------------------------------------------------------------

==============================================
Run 15: power attempt 3, twiddle reads skipped
==============================================

After attempt 2 the SRAMs were the largest class (14.32 mW). The two FFT
banks are read and written on every butterfly cycle and their data is used.
The twiddle memory was enabled in 94% of core cycles (2.72 mW), and its
stage-0 reads all fetch word 0, since the index is the butterfly number
shifted left by 8 - s: 255 of each FFT's 2,304 twiddle reads fetch the word
that the macro output already holds.

1. Change
=========

Commit d6cc435 skips a twiddle read of the address last accessed while no
twiddle write came since; reset and every write drop the held word. The design
review entry P2 gives the cases.

2. Checks
=========

The layout of commit d6cc435 was built with ``make finish THREADS=8``
(synthesis 30,504 cells in the sign-off command's count; global route with no
overflow; the ECO stage added 85 hold buffers, routed 162 nets again and ended
with no routing violation). The sign-off command was run in parts on it:

.. code-block:: text

   signoff run signoff/txcal.toml --only power --out build/so_power_all
   PASS  power        6 of 6 items passed
   figures: power_mw=40.935

   signoff run signoff/txcal.toml --only slack,clocks --out build/so_slack_all
   PASS  slack        60 of 60 items passed, 56 s
   PASS  clocks       24 of 24 items passed, 137 s
   figures: period_ns=8.68 setup_slack_ns=0.85954 hold_slack_ns=0.030679

   signoff run signoff/txcal.toml --only lock,design,bench,coverage,mutants --out build/so_fn
   PASS  lock, design, bench (16 of 16), coverage, mutants
   note: survivor 111 (control): rtl/fft_ctrl.v:227: '!mem_addr[8]' stuck at 1

   signoff run signoff/txcal.toml --only structure,equiv,crossings,gatesim,rtl,size --out build/so_logic
   PASS  size, structure, equiv, crossings, gatesim (20 of 20), rtl
   figures: synth_cells=30504

``make equiv`` (the equivalence tool on the placed netlist) ended EQUIVALENT,
exit 0. The project's checks on the routed database (``make -k checks`` with
7_eco.odb and its SPEF) passed: insertion 2.372 ns (wideband), 2.366 ns
(narrowband) and 2.498 ns (shift), skew 0.503 ns, the rate-mux checks clean in
all three modes, eight chains shifting (3,824 registers) and no unknown control
output after each reset on the RTL and the synthesized netlist.

The least hold slack, +0.031 ns at the fast corner, is in shift, from
ahb_hwdata[1] to the bridge's request word send_wdata[1], now behind the send
gate on hclk. The flow's constraints do not time the AHB inputs against
scan_clk, so the ECO stage's hold repair does not see that path. Wideband and
narrowband hold is +0.272 ns.

Two probes, on copies of the tree, ran the bench check with the held word kept
across a write: with the write's own term taken off the skip condition, runs
reset_core and ahb failed (a write under core reset, and the twiddle memory
test read back the old word); with the write no longer dropping the held flag,
the same two runs failed.

3. Result
=========

The twiddle memory's enable duty fell from 0.939 to 0.835 and its power from
2.72 to 2.19 mW. The workload's power is 40.94 mW (runs/power, attempt 3),
below the goal of 47.0 mW; the whole sign-off of this layout is run 16.
