.. ---------------------------------------------------------------------------
.. 46_metal_trial_16.rst : a trial metal-only change on release 1.6's spares
.. ---------------------------------------------------------------------------

=====================================================================
Run 46: a trial metal-only change on the scan spares of release 1.6
=====================================================================

From release 1.6 the spare flip-flops are scan flip-flops (sg13g2_sdfrbp_1)
in the chains, on the free core clock. scripts/eco_patch.py still took
sg13g2_dfrbp_1 spares, of which the new base has none, and gave each new
register's output a new net, which would have cut the spare's chain. The
script now takes the base's own spare flip-flop kind and fails on more than
one. A taken spare keeps the output net that the base already joins, and the
new loads join that net. A spare that already sits on a leaf of the new
register's clock keeps its clock pin.

The trial ran in a scratch worktree of commit 090a96b, with the changed
script, on a copy of the working build of 247a20f (base 7_eco.def
5f2d06582786, the layout of run 45). eco/ held one patch, which is not a
product change and was not committed. It adds a register that holds clip_set
for one more cycle and ORs it into CLIPPED's next state, and sets bit 19 of
SPARE_FLOPS_TAKEN, which the mapping had asked for in its first pass::

    reg clip_late;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) clip_late <= 1'b0; else clip_late <= clip_set;
    ...
        clipped <= clip_set | clip_late | (clipped & ~clear_clip);

The commands were::

    make eco-synth THREADS=4 SYNTH_THREADS=4
    make metal THREADS=4 SYNTH_THREADS=4
    make check-scan-netlist SCAN_NETLIST=build/txcal/9_metal.v CHECK_THREADS=2

and tests/scan/chain_view.tcl, run in the router on build/txcal/9_metal.odb,
wrote the chain view of the changed database.

Results:

- The mapping took three spares: the flip-flop of group 19 for clip_late, an
  OR2 of group 19 for CLIPPED's next state and an AND2 of group 20, with at
  most 274.9 um between joined pins. clip_late's output joined the spare's
  chain net (g_spare[19].u_group._01_), and its clock stayed on its leaf
  (clknet_leaf_37_clknet_core_free8057). Two new nets were made.
- The metal stage routed with 0 DRC violations and 0 antenna violations. Its
  hold check found 2 changed endpoints, none below 0.13 ns at the fast corner
  (0.353 and 0.210 ns). The router's setup was +0.876, +2.950 and +3.393 ns
  in wideband, narrowband and shift.
- Scan shift at zero delay through the changed netlist passed 8 of 8 chains
  (longest 485). The chain view of the changed database lists the same 3,874
  registers in the same order as views/scan_chains.csv. The only difference is
  that position 358 of chain 6 is now named u_cdc_bridge.clip_late.

The first pass of the mapping stopped, as designed, with "the changed RTL still
holds the spare flip-flops g_spare[19].u_group.g_ff.u_ff that the patch takes;
set bits [19] of SPARE_FLOPS_TAKEN". No sign-off of the change, equivalence
check or timing simulation was run on it. A real change also needs the
configuration and targets that eco/README.rst lists.
