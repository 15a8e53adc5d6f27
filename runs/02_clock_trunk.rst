.. ---------------------------------------------------------------------------
.. 02_clock_trunk.rst : placed clock trunk against the tree builder
.. ---------------------------------------------------------------------------

====================================
Run 2: placed clock trunk (rejected)
====================================

The plan's clock structure was tried on run 1's placement: seven sg13g2_buf_16
cells placed from the macro positions, from the rate mux up the west channel
(x about 70 um) into the live-path band and east along it, with a branch along
the FFT street, six tap buffers at the centres of their sinks, a double-width,
double-spacing rule on Metal5 and TopMetal1, and the tree builder below the
taps with clusters of 8. A second version added buffers ahead of the early
taps to balance them.

Both versions missed the 2.7 ns insertion limit, which the tree builder alone
met (project clock script, slow corner, placement estimate):

=====================  ====================  ===================  ===================
Domain                 Tree builder only     Trunk, first         Trunk, balanced
=====================  ====================  ===================  ===================
clk_wb_core            2.429 / 0.288         2.761 / 1.043        3.004 / 0.503
clk_nb_core            2.426 / 0.288         2.755 / 1.043        2.998 / 0.503
scan_clk (core)        2.356 / 0.288         2.781 / 1.043        3.024 / 0.503
=====================  ====================  ===================  ===================

Figures are insertion / skew in ns. Each trunk stage cost 0.17 to 0.32 ns, the
far band tap was five stages deep (1.85 ns at its output), and its tree added
about 0.65 ns. The taps sat 2 to 5 stages from the root, so their leaves spread
from 1.72 to 2.53 ns, and balancing made the latest tap later. Setup was worse
too (wideband +0.271 against +0.725 at global route), and the global router put
the trunk's vertical run on Metal4 despite the layer setting.

The tree builder alone stays. A shallower trunk with every tap at the same depth
was not tried. The trunk of the specification, section 8.1, is therefore not
built, and the clock targets are met without it.
