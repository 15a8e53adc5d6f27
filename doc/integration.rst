.. ---------------------------------------------------------------------------
.. integration.rst : notes for the radio's top-level integration
.. ---------------------------------------------------------------------------

========================
Integration notes
========================

1. Hand-off views
=================

``make views`` builds every view that the top level needs from the routed block,
into build/txcal/views. They are listed below.

==========================  =================================================
View                        Use
==========================  =================================================
txcal.gds                   layout, with the kit's cells and SRAMs merged
txcal.lef                   abstract: outline, pins, obstructions
txcal_wideband_slow.lib     timing model, wideband mode, slow corner
txcal_wideband_fast.lib     timing model, wideband mode, fast corner
txcal_narrowband_slow.lib   timing model, narrowband mode, slow corner
txcal_narrowband_fast.lib   timing model, narrowband mode, fast corner
txcal.v                     routed netlist
txcal_slow.spef             parasitics, slow-corner session
txcal_fast.spef             parasitics, fast-corner session
constraints/                the block's constraints, one file per mode
pins.csv                    pin order: name, side, layer, offset along the side
==========================  =================================================

Each timing model is written in a session with one corner loaded, from
constraints without the port driving cells, so that the model does not count the
block's own view of its drivers twice. The model leaves out exceptions with
-through or -to, so it can be tighter than the block's own timing. The kit's
extraction rules hold one nominal model, so the two SPEF files carry the same
extraction. The block's sign-off scales its capacitance by 1.12 for maximum and
0.88 for minimum RC, and the top level should do the same.

2. Clocks and resets
====================

clk_wb and clk_nb must come from the synthesizer dividers at the southwest
corner and must both run whenever rate_nb changes. Their edges need no fixed
relation. hclk is asynchronous to both. rate_nb, core_rst_n and hresetn are
asynchronous inputs, each synchronized inside the block. Each reset must be held
for at least 100 ns.

The block's clock insertion from either sample-clock pin to every register and
SRAM clock pin is at most 2.7 ns at the slow corner, with the port driven by an
sg13g2_buf_8 (2.56 ns measured by the project's clock script on the routed
layout). The timing models give the insertion as a function of the input slew
(2.18 ns at zero slew and 2.73 ns at the table's largest slew of 2.49 ns for the
rising-edge registers), so the top level must drive the sample clocks with a
sharp edge, and balances its own registers against the models' figure.

3. Power
========

The block's supply pins are its TopMetal1 straps, 3.2 um wide at a 60 um pitch
for each net, which run north-south. The chip's TopMetal2 straps are expected to
run east-west across the block, alternating VDD and VSS with the first VDD strap
30 um above the die's south edge, and to connect at every crossing with a block
strap of the same net. The IR analysis of the block feeds it at those crossings.
The static-drop limit of 2% covers the block's own grid from the TopMetal2
crossings down. The chip grid above TopMetal2 has its own share of the chip's
budget, because the two drops add.

The block is signed off with a chip strap every 60 um, which gives 704 feed
points. The drop was also analysed with sparser chip grids, at the sign-off
workload's power of 52.1 mW (typical corner, 1.2 V). The worst static drop of
each rail at each chip strap pitch is listed below.

==================  ===========  ========  ========  ========  ========
Chip strap pitch    Feed points  VDD (%)   VDD (mV)  VSS (%)   VSS (mV)
==================  ===========  ========  ========  ========  ========
60 um (sign-off)    352 + 352    0.058     0.69      0.052     0.63
120 um              192 + 160    0.058     0.70      0.059     0.71
240 um              96 + 96      0.086     1.03      0.072     0.87
==================  ===========  ========  ========  ========  ========

A pitch of 120 um leaves the drop almost unchanged, and 240 um raises it by about
half. At every pitch analysed the drop stays below 0.09%, under a twentieth of
the 2% limit. A pitch above 240 um was not analysed. The figures were measured
with ``make ir-sweep`` on the signed-off routed layout (DEF SHA-256
8af29f2f5674), as the run record "IR drop at sparser chip grids" gives, and must
be measured again on the final layout.

4. Scan
=======

Eight chains run from scan_in[k] to scan_out[k]. scan_mode must be 1 for the
whole test, so that the resets are held released and every register runs on
scan_clk. scan_en selects shift. The chain lengths and orders are written by the
layout flow to build/txcal/reports/scan_chains.txt.
