.. ---------------------------------------------------------------------------
.. synthesis.rst : trial synthesis and the FIR tap count
.. ---------------------------------------------------------------------------

=====================================
Trial synthesis and the FIR tap count
=====================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) at 8.680 ns
for each accepted tap count. The first synthesis read the top in one pass and
inferred no clock gate, because gate inference takes no enable from a register
whose clock passes the rate mux's OR gate. It gave 32,286 cells (3,713
registers) at N = 7. The flow now synthesizes each gated unit alone with its
clock on a port and reads those netlists into the top, which inferred 282 clock
gates and removed the enable multiplexers. The cell counts of that synthesis are
listed below (make synth TAPS=N).

====  ======  =========  ==============  ==========================================
N     Cells   Registers  Area (um2)      Synthesis estimate at 8.680 ns
====  ======  =========  ==============  ==========================================
5     27,050  3,622      1,192,688       missed by 0.55 ns (accumulator sum)
7     28,688  3,715      1,211,207       missed by 0.45 ns (butterfly twiddle)
9     30,385  3,808      1,230,606       missed by 0.54 ns (accumulator sum)
====  ======  =========  ==============  ==========================================

Areas include the 787,153 um2 of the seven SRAMs. N = 9 comes nearest the
planned 32,000 cells and is the synthesized value. The estimate's misses were
recovered by placement repair (run 4: +0.152 ns at placement, +0.665 ns after
routing).

The cells of the N = 7 gated netlist are listed by unit below.

================  ======  =========  ===========
Unit              Cells   Registers  Clock gates
================  ======  =========  ===========
u_fft_ctrl        6,373   515        68
u_bw_fir          5,500   258        0
u_farrow          4,242   204        0
u_chirp_gen       3,284   689        87
u_spectrum_acc    2,675   337        47
u_cdc_bridge      1,772   451        0
u_gss_search      1,748   395        56
u_reg_bank        1,049   304        0
u_capture         835     217        31
top-level glue    545     2          0
u_phase_delay     320     238        0
u_ahb_slave       190     48         0
u_live_input      102     29         0
u_clock_mux       44      20         2
================  ======  =========  ===========

Against the plan's estimates the FIR is larger (5,500 against 3,600) and the
chirp generator smaller (3,284 against 6,000), since the CORDIC stages are
narrowed to the widths that the 12-bit amplitude needs.
