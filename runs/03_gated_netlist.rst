.. ---------------------------------------------------------------------------
.. 03_gated_netlist.rst : clock-gated netlist and the scan port budget
.. ---------------------------------------------------------------------------

========================================
Run 3: clock-gated netlist at seven taps
========================================

The netlist with 282 inferred clock gates (N = 7, 28,688 cells) and the retimed
rate select went to GDS. Wideband met timing (+0.449 ns after extraction) and
narrowband still failed, now on a constraint:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk_nb_core)
   Endpoint:   u_clock_mux.u_nb_rst_sync.rst_sync_q2 (clk_nb', falling edge)
     5.200    7.407 v input external delay
     0.000    8.248 v .../SCD (sg13g2_sdfrbpq_1)
     6.394          data required time
   slack (VIOLATED)  -1.854

The functional modes gave scan_in the modem's 5.2 ns budget, and the first
flop of chain 0 is a falling-edge rate-mux flop. Outside shift, scan_in reaches
only scan inputs that scan_en holds deselected, so the scan ports now carry a
zero budget in the functional modes and the shift mode's 10 ns in shift.

The same run showed that gate inference ties each inferred gate's test enable
low, which would freeze its registers during shift. The scan swap now connects
every sg13g2_slgcp_1 test enable to scan_en and removes the tie cells left
without a load.
