.. ---------------------------------------------------------------------------
.. 04_nine_taps.rst : nine-tap netlist to GDS
.. ---------------------------------------------------------------------------

===========================
Run 4: nine taps, all modes
===========================

With N = 9 (30,385 cells), the scan budget fix, the shift mode timed with
scan_en free and each stage checking every mode's constraints, the flow reached
GDS with every mode met after extraction:

==========  ==========  ==========  ==========  ========  ========
Stage       Wideband    Narrowband  Shift       Hold      Util
==========  ==========  ==========  ==========  ========  ========
2_place     +0.152      +2.988      +3.613      -0.629    53.2%
3_cts       +0.391      +3.004      +3.629      +0.077    54.1%
4_groute    +0.303      +3.034      +3.629      +0.078    54.3%
6_finish    +0.665      +3.249      +3.641      +0.004    54.3%
==========  ==========  ==========  ==========  ========  ========

Hold before the tree is the ideal-clock figure and is repaired after it. The
shift mode's hold of +0.004 ns comes from the capture paths between the fabric
and core trees, which the shift mode now times (review case S6).

Global routing ended with 116 tracks of overflow (113 on Metal2, 3 on Metal4),
the tightest area at (950, 403) um in the FFT street at 91%, and none of the die
above 100%. Detailed routing ended with no violation, no antenna fault and
nothing on TopMetal2.
