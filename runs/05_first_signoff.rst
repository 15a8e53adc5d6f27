.. ---------------------------------------------------------------------------
.. 05_first_signoff.rst : first whole sign-off runs
.. ---------------------------------------------------------------------------

================================
Run 5: first whole sign-off runs
================================

The first whole sign-off run, on run 4's layout, passed 26 checks (slack in
every mode at every corner, DRC, LVS, IR drop, power, equivalence, gate-level
simulation from random starts, mutants and coverage among them) and failed
three:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 123 ports meet logic with no buffer or pad between
   FAIL  crossings    3 of 6 items passed
         fail unlisted/narrowband: ... u_ahb_slave.rdata_q[27] (hclk) to scan_out[3] (clk_nb)
   FAIL  sdc          28 of 32 items passed
         fail input_delay/wideband: scan_in[1] ...: no [[timing.port]] gives input_ns

Placement now buffers every port. The crossing into scan_out came from the
register that ended chain 3, so each scan output now leaves through an AND with
scan_mode, which holds it at 0 outside scan, as in the RTL. The crossings got
their schemes and reasons, and the scan ports a budget in the functional modes.

The second run, on the rebuilt layout, passed 27 checks and failed two. A zero
budget on the scan ports is refused (max above 0), and the static crossing entry
named the narrowband side's flags, which match no crossing because the wideband
mode's case analysis already removes them. The budget became 1.0 ns and the
entry names only the wideband side.
