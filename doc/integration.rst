.. ---------------------------------------------------------------------------
.. integration.rst : notes for the radio's top-level integration
.. ---------------------------------------------------------------------------

========================
Integration notes
========================

1. Hand-off views
=================

``make views`` builds every view that the top level needs from the routed block,
into build/txcal/views, and checks each one before the stage ends. The views
and what each was checked against are listed below.

===========================  ===========================================  ============================================
View                         Content                                      Checked against
===========================  ===========================================  ============================================
txcal.gds                    layout, with the kit's cells and SRAMs       none, a copy of the finished layout
                             merged
txcal.lef                    abstract: outline, pins, obstructions        pins.csv, read by OpenROAD
txcal_<mode>_<corner>.lib    timing model, wideband, narrowband or        pins.csv, read by OpenROAD, and the block's
                             shift mode, slow or fast corner              own timing at the ports (section 5)
txcal.v                      routed netlist                               none, a copy of the routed netlist
txcal.v.sha256               SHA-256 of txcal.v                           none, taken from the copy
txcal_slow.spef              parasitics, slow-corner session              none, read by every timing check
txcal_fast.spef              parasitics, fast-corner session              none, read by every timing check
constraints/                 the block's own constraints, one file per    reference for the flat constraints
                             mode, with the common file
txcal_<mode>.sdc             flat constraints of the wideband,            the block's own files, at the slow and fast
                             narrowband and shift modes                   corners (below)
pins.csv                     pin order: name, side, layer, offset         the routed DEF
                             along the side
scan_chains.csv              scan chain definition (section 6)            traced from each scan_in to its scan_out
txcal.gds.sha256             SHA-256 of txcal.gds                         none, taken from the copy
===========================  ===========================================  ============================================

Each timing model is written in a session with one corner loaded, from
constraints without the port driving cells, so that the model does not count the
block's own view of its drivers twice. The session times the inputs of a gate
one at a time, as OpenSTA does (section 5). The model leaves out exceptions
with -through or -to, so it can be tighter than the block's own timing. The kit's
extraction rules hold one nominal model, so the two SPEF files carry the same
extraction. The block's sign-off scales its capacitance by 1.12 for maximum and
0.88 for minimum RC, and the top level should do the same.

The block's own constraint files take their port budgets from a procedure of the
sign-off installation and choose the mode with Tcl, so a top-level timer cannot
read them alone. The flat files hold the same constraints as OpenROAD reads them
on the routed database with propagated clocks, written by its write_sdc. Each
port budget counts from the clock pin of one register (-reference_pin), the
register nearest the mean clock arrival at the slow corner on the views'
parasitics. The pin names are relative to txcal and the reference pins lie
inside the block, so the flat files serve a top level that times the block flat
(txcal.v with its SPEF).

Each flat file is read in a fresh OpenROAD session whose environment has no
sign-off paths and which reads nothing but the kit's views, the routed DEF, a
SPEF and the file itself. It must read without a warning and must not define the
sign-off procedures. Its worst setup and hold slack, and the setup and hold slack
of every port, must equal those of the block's own files on the same database and
parasitics, within 0.5 ps. At the fast corner the block's own files choose their
reference registers afresh, while the flat file keeps those of the slow corner.
There the slacks may differ by the gap between the arrivals of the two sets of
reference registers, which the check measures, and by nothing more. On the
layout of run 17 (release 1.1) the gap was 1.0 ps (late) and 1.0 ps (early) in
the functional modes and 1.5 and 1.3 ps in shift.

1.1 Committed views
-------------------

The views of the released layout are also committed, in views/ at the root of
the project. ``make views-commit`` runs ``make views`` and copies the files
below into views/. Each file begins with comment lines that give its name and
the script and make target that generated it, and holds no date and no path,
so a rebuild from the same layout gives the same files. The GDS and the
netlist are not committed, and views/txcal.gds.sha256 and views/txcal.v.sha256
hold their checksums. The entries of signoff/txcal.views.toml have the sign-off
command compare every committed view with the one just built, the netlist by
its checksum. The files and the commands that read them are listed below.

=========================  ===========================  ====================  ======================================
File                       Content                      Mode and corner       Read with
=========================  ===========================  ====================  ======================================
txcal.lef                  abstract: outline, pins,     every mode            read_lef, after the kit's technology
                           obstructions                                       LEF
txcal_<mode>_<corner>.lib  timing model, six files      wideband, narrowband  read_liberty, one corner in a session
                                                        or shift; slow        (section 5)
                                                        (1.08 V, 125 C) or
                                                        fast (1.32 V, -40 C)
txcal_<mode>.sdc           flat constraints, three      wideband, narrowband  read_sdc, after read_verilog and
                           files                        or shift              link_design of txcal.v (section 1)
scan_chains.csv            scan chain definition        shift                 a CSV reader that skips the two
                                                                              comment lines, columns as in section 6
txcal.gds.sha256           SHA-256 of the final GDS,    none                  scripts/gds_digest.py on txcal.gds
                           dates cleared
txcal.v.sha256             SHA-256 of the final         none                  sha256sum -c, beside txcal.v of
                           netlist                                            make views
=========================  ===========================  ====================  ======================================

The flat constraints name leaf pins of txcal.v as reference pins, so they
serve a top level that times the block flat with its parasitics. The netlist
and the SPEF files are built by ``make views`` and are not committed. The
netlist is the router's own write of the final layout, without a header, so
the same layout gives the same file.

2. Clocks and resets
====================

clk_wb and clk_nb must come from the synthesizer dividers at the southwest
corner and must both run whenever rate_nb changes. clk_wb must also run through
a core reset, and both clocks until the mux has settled after it (the block
specification, section 6.3). Their edges need no fixed relation. hclk is asynchronous to both. rate_nb and core_rst_n are asynchronous
inputs, each synchronized inside the block. hresetn must be released
synchronously to hclk, at most 9.0 ns after a rising edge (the budget of the
other AHB inputs), because the slave and the register bank take it without a
synchronizer. Its assertion may come at any time. Each reset must be held for
at least 100 ns.

Changes of rate_nb must be at least 70 ns apart. Closer changes are safe, and
the mux ends on the rate that rate_nb selects, but no input timing is given
while they last. After a change the block still takes the modem's samples on
the old clock up to its flush edge, so the modem must keep the old clock's
schedule and budget up to the latest flush edge that the block specification,
section 6.2, allows. The routed netlist was
simulated so, with SDF at the slow and fast corners, over 32 seeds that draw
the clocks' phase, among them edges within 50 ps of each other (run record
"Timing simulation of the routed block").

The block's clock insertion from either sample-clock pin to every register and
SRAM clock pin is at most 2.7 ns at the slow corner, with the port driven by an
sg13g2_buf_8. The project's clock script measured 2.519 ns in wideband and
2.501 ns in narrowband on the layout of run 17 (release 1.1), with 0.481 ns of
skew, and sign-off's own clock figures (registers only) give 2.283 ns of
latency. The
timing models give the insertion as a function of the input slew and from
nominal tables (section 5), so the top level must drive the sample clocks with
a sharp edge and balance its own registers against the models' figure scaled as
section 5 gives.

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

The block is signed off with a chip strap every 60 um, which gives 705 feed
points on the layout of release 1.3 (run 21, attempt L6). The drop was also
analysed with sparser chip grids, at the sign-off workload's power of 41.3 mW
(typical corner, 1.2 V). The worst static drop of each rail at each chip strap
pitch is listed below.

==================  ===========  ========  ========  ========  ========
Chip strap pitch    Feed points  VDD (%)   VDD (mV)  VSS (%)   VSS (mV)
==================  ===========  ========  ========  ========  ========
60 um (sign-off)    352 + 353    0.120     1.44      0.112     1.34
120 um              192 + 161    0.128     1.54      0.114     1.37
240 um              96 + 97      0.138     1.65      0.140     1.68
==================  ===========  ========  ========  ========  ========

Most of the drop lies in the block's own rail-to-strap via stacks, so a pitch
of 240 um raises it by about a sixth on VDD and a quarter on VSS. At every pitch
analysed it stays below 0.15%, under a tenth of the 2% limit, and the chip grid
may take the rest of the chip's budget. A pitch above 240 um was not analysed.
The figures were measured with ``make ir-sweep`` on release 1.3's layout, as the
run record "IR drop at sparser chip grids", section 6, gives; release 1.1's
layout gave 0.106%, 0.112% and 0.131% at 40.9 mW, and release 1.0's 0.155%,
0.159% and 0.188% at 52.0 mW.

4. Scan
=======

Eight chains run from scan_in[k] to scan_out[k]. scan_mode must be 1 for the
whole test, so that the resets are held released and every register runs on
scan_clk. scan_en selects shift. The chain definition and the test protocol are
given in section 6.

5. Timing models against the block
==================================

Each timing model is compared at the ports with the block's own timing in the
same mode and at the same corner. The block is timed in OpenROAD on the routed
database (its DEF) with its SPEF and its own constraint file. The model is read
by OpenSTA in a wrapper with the block's ports, the same drivers (sg13g2_buf_4,
and sg13g2_buf_8 on the clocks), 10 fF on every output, propagated clocks and the
5% derates that the top level sets. Every figure counts from the clock's edge at
the input of its driver. The figures compared are listed below.

========================  =============================  ==========================================  ==============================
Figure                    Ports                          Block                                       Model
========================  =============================  ==========================================  ==============================
setup                     mod_*, fb_*, the AHB inputs    data delay + setup time - capture latency   setup arc at the wrapper's
                          that the slave reads           (early), worst over the registers           slews
hold                      as for setup                   capture latency (late) + hold time - data   hold arc at the wrapper's
                                                         delay, worst over the registers             slews
clock to output           tx_*, every AHB output         latest and earliest arrival at the port     arrival through the model
                                                         from a register
insertion                 clk_wb, clk_nb, hclk           latest and earliest arrival at the          clock-tree tables at the
                                                         registers, lockup latches and SRAM clock    pin's slew, after the driver
                                                         pins, by the edge that reaches the sink
========================  =============================  ==========================================  ==============================

The models are written with the inputs of a gate timed one at a time. Timed as
switching together, the router's default, the hold arcs of ahb_hready, ahb_hsel
and ahb_htrans[1], which meet at one gate of the AHB slave, came out 31.8 to
37.8 ps above the timer of the writing session at the slow corner and 14.0 to
16.1 ps at the fast corner, and 47 ps and 23 ps above the block's figure in
the functional modes. With the inputs one at a time the writer equals that
timer there, and ``make views`` at commit 92e0a70 gives the three inputs 9 ps
(slow) and 7 ps (fast) above the block's figure in the functional modes. These
figures are from the base's layout of release 1.5 (routed DEF 7_eco.def,
SHA-256 prefix 2d0784a47ef3). Release 1.5's committed models carried the same
figures through a shift of their hold tables, which is no longer made.

A figure passes within the larger of 20 ps and 2% of the block's figure. A
figure that the block has and the model lacks, or the reverse, and a figure or
table that cannot be read fail the stage. The inputs that the slave ignores
(ahb_hburst, ahb_hprot and ahb_htrans[0]) have no arc in the models and no path
in the block. The check writes every figure to
build/txcal/reports/8_views.models.csv and the table below to 8_views.models.rst.

The models' clock-tree tables and delay arcs are nominal, while their setup and
hold arcs already carry the block's derates. The clock-to-output therefore
matches once the top level's cell derates apply, as in the wrapper. The
insertion that the tables give is about 5% below the block's maximum and above
its minimum, so it is judged after a factor of 1.05 on the maximum and 0.95 on
the minimum. The top level must apply the same factors when it balances its tree
against the models.

Each clock to output of a fast model must also lie nearer the block's figure at
the fast corner than at the slow one, so that a fast model that carries the slow
corner's delays fails (for example tx_valid's latest clock to output in
wideband on the layout of run 17: 1.381 ns in the model, 1.379 ns at the fast
corner and 3.286 ns at the slow corner).

The largest difference in each group, model minus block in ps, on the layout of
run 17, is given below. Where a cell holds two figures they are the latest and
the earliest clock to output, or the largest and the smallest insertion. A
falling sink is one that a rising edge at the port reaches inverted (the
rate-mux flops and the lockup latches).

===============================  ==============  ==============  ==============  ==============
Figure                           wideband, slow  wideband, fast  narrowband,     narrowband,
                                                                 slow            fast
===============================  ==============  ==============  ==============  ==============
setup mod_*                      -2              -2              -1              -1
setup fb_*                       -2              -1              -1              -1
setup AHB inputs                 -10             -8              -10             -8
hold mod_*                       +2              +1              +1              0
hold fb_*                        +10             +4              +9              +3
hold AHB inputs                  +17             +9              +17             +9
clock to output tx_*             +3 / +2         +2 / +1         +2 / +1         +1 / +1
clock to output AHB outputs      +17 / +9        +9 / +7         +17 / +9        +9 / +7
insertion clk_wb, rising sinks   -118 / +98      -50 / +42       n/a             n/a
insertion clk_wb, falling sinks  -26 / +30       -11 / +12       -26 / +30       -11 / +12
insertion clk_nb, rising sinks   n/a             n/a             -118 / +97      -50 / +42
insertion clk_nb, falling sinks  -32 / +38       -14 / +15       -32 / +38       -14 / +15
insertion hclk, rising sinks     -72 / +85       -27 / +39       -72 / +85       -27 / +39
===============================  ==============  ==============  ==============  ==============

Only the insertion rows are above the tolerance, all because of the nominal
tables, and after the factors the largest residual is 12.0 ps. Of the other
figures, the models' setup is up to 10 ps smaller than the block's, which is
optimistic by that much. Their hold and clock to output are up to 17 ps larger,
which is pessimistic for the top level. ``make views`` writes this table to
build/txcal/reports/8_views.models.rst for the layout it runs on.

6. Scan hand-off
================

``make views`` traces the scan chains through the routed database, from each
scan_in[k] port through the scan data inputs (SCD) of the registers and the
lockup latches to its scan_out[k] port. On the way it passes only buffers, delay
cells, inverters and the AND gate with scan_mode in front of the port. The stage
fails if a chain does not reach its own scan_out or branches, or if a scan
register or a clock gate takes its test enable from anything but scan_en.

The chain definition, scan_chains.csv, holds one row for each element of a chain
in shift order, with the columns below.

==========  ========================================================================
Column      Content
==========  ========================================================================
chain       chain number k
scan_in     input port of the chain, scan_in[k]
scan_out    output port of the chain, scan_out[k]
length      registers in the chain, which is its number of shift cycles
position    place of the element counted from scan_in, from 1
instance    register or latch, named as the timer names it
cell        its cell
kind        register or lockup
inverted    1 where an odd number of inverters lies between scan_in and the element
==========  ========================================================================

The test pins are held as listed below.

===================  ========================  ========================
Pin                  Shift                     Capture
===================  ========================  ========================
scan_mode            1                         1
scan_en              1                         0
scan_clk             40 ns period              one rising edge
clk_wb, clk_nb       0                         0
core_rst_n, hresetn  1                         1
scan_in[7:0]         shift data                any
===================  ========================  ========================

scan_mode must be 1 for the whole test. It hands every clock tree to scan_clk
through the test muxes, holds the synchronized resets released and opens the AND
gate in front of each scan_out, which reads 0 otherwise. With clk_wb and clk_nb
held low the rate mux's own gates (sg13g2_lgcp_1, which have no test enable) pass
nothing.

A load or unload takes as many scan_clk cycles as the longest chain has
registers. The chains hold the same number of registers, give or take one. The shift mode's constraints count from the mean arrival of scan_clk
at the registers. Every input, scan_in and scan_en included, may change from a
rising edge until 10 ns after it, and every output, scan_out included, is valid
from 10 ns before the next rising edge until that edge. scan_en is timed on
scan_clk like the other inputs, so one capture cycle at the shift period follows
with scan_en at 0, and the shift resumes with scan_en at 1. The shift simulation
applies new bits after each falling edge and reads scan_out before the next
one, which checks the order but not this timing.

Chain 0 begins with the rate-mux flops of clk_nb and then those of clk_wb, each
group on a clock tree of its own behind its test mux. The hclk registers fill
one chain, which starts with the core registers nearest to them. A lockup latch
(sg13g2_dllrq_1, RESET_B tied high) follows each group that another clock tree
takes over from. It is transparent while the clock of the register in front of
it is low, so its output changes half a cycle after that register's edge and the
next tree takes the bit whatever the skew between the trees. The latches add no
shift cycle and appear in the view with kind lockup.

Every sg13g2_slgcp_1 clock gate takes its test enable (SCE) from scan_en through
the buffers and inverter pairs of scan_en's tree, so every gated clock runs
during shift. In the capture cycle the gates follow their functional enables.
The shift through all eight chains is simulated on the routed netlist by the
project's checks in ``make signoff``, and ``make views`` checks the order and
the test enables.

The capture cycle is simulated on the routed netlist by the same checks. Each
of 64 random patterns loads all eight chains at the 40 ns shift period in the
order of the chain definition, holds random values on the functional inputs
and rate_nb, gives one scan_clk edge with scan_en at 0, and unloads while the
next pattern loads. Inputs change 10 ns and scan_out is read 30 ns after each
scan_clk edge plus the mean clock arrival at the registers, as the shift
mode's constraints give. Every captured bit of 3,504 registers is compared
with the synthesized netlist before scan insertion, set to the same state by
register name and clocked once. The run is made at zero delay and with the
SDF of the sign-off extraction at the slow and fast corners, and no bit
differed (run record "Scan capture simulation of the routed netlist"). The
320 registers that take SRAM read data are not compared, because the chains
do not set the SRAMs' contents. No fault coverage is given, because no
pattern generator or fault simulator is available to the project.

7. Port budgets, drive and load
===============================

The block is timed with the port budgets, drivers and loads below, and the top
level must meet them. Each budget counts from the mean clock arrival at the
block's registers of the clock named (the port budget follows the tree), so it
is the share of the period that belongs to the logic outside the block. Every
input is driven by an sg13g2_buf_4 and every clock port by an sg13g2_buf_8, and
every output carries 10 fF.

==================  ==========  ===========================  ==========================
Ports               Clock       Wideband (8.680 ns)          Narrowband (13.020 ns)
==================  ==========  ===========================  ==========================
mod_* in            core        3.5 ns max, 0 min            5.2 ns max, 0 min
fb_* in             core        4.7 ns max, 0 min            7.1 ns max, 0 min
tx_* out            core        4.3 ns max, 0 min            6.5 ns max, 0 min
ahb_* in, hresetn   hclk        9.0 ns max, 0 min            9.0 ns max, 0 min
ahb_* out           hclk        8.0 ns max, 0 min            8.0 ns max, 0 min
scan_* in and out   core        1.0 ns (no function)         1.0 ns (no function)
rate_nb             none        asynchronous, 4.0 ns bound   asynchronous, 4.0 ns bound
core_rst_n          none        asynchronous, 8.68 ns bound  asynchronous, 8.68 ns bound
==================  ==========  ===========================  ==========================

In shift every input and output has 10 ns of the 40 ns scan_clk period
(section 6). The flat constraints of section 1 hold these budgets with the
reference registers written out.

8. Power by use case
====================

The block's power at the typical corner (typ_1p20V_25C, 1.2 V) in each use case
is listed below. Each total is measured by ``make power-cases`` on the routed
layout of release 1.6 (routed DEF 7_eco.def, SHA-256 prefix 3bda59dedd00, the
layout of run 50), with its extracted parasitics, the mode's port drivers and
loads, and the activity of a simulation of the routed netlist in that case.
The run record "Power by use case" gives the method. Release 1.4's figures
(run 27) and release 1.1's (run 17) are given beside them, and the last column
compares release 1.6 with release 1.1.

===========  ==============================================  ===========  ===============  ===========  ===========  =========
Case         Activity                                        Total (mW)   Clock network    Release 1.4  Release 1.1  Change
                                                                          (mW, share)      (mW)         (mW)         from 1.1
===========  ==============================================  ===========  ===============  ===========  ===========  =========
calibration  START_MEASURE at AVG_LOG2 = 6 with the          41.314       14.887 (36.0%)   41.142       40.88        +1.1%
             loopback feedback, random modem samples and
             AHB polling, wideband (the sign-off workload)
live, wb     a random sample at every clk_wb edge, no        12.068       5.711 (47.3%)    11.800       13.60        -11.3%
             calibration
live, nb     a random sample at every clk_nb edge, no        8.668        3.975 (45.9%)    8.464        9.65         -10.2%
             calibration
idle, wb     all clocks running, wideband, no samples, no    2.179        2.171 (99.6%)    1.548        7.57         -71.2%
             calibration, no AHB transfer
idle, nb     the same in narrowband                          1.625        1.616 (99.5%)    1.189        5.21         -68.8%
leakage      static power in the idle state                  0.0090       none             0.0086       0.0085
===========  ==============================================  ===========  ===============  ===========  ===========  =========

Release 1.6 draws 0.63 and 0.44 mW more than release 1.4 when idle, and about
0.2 mW more live, because the 28 spare flip-flops are
scan registers on the free core clock all over the core. When idle, the free
tree above the gates draws 1.11 mW and the top level's registers, the spares
among them, 0.24 mW (``make idle-breakdown``). Both idle figures stay below the 2.5 mW target.

Between bursts the live path stops 18 core edges after its last sample and
the calibration units stop while none of them is enabled (block
specification, section 8.3), so idle is the rate mux, the reset
synchronizers, the input register, the bridge's core half, the search unit's
always-running registers and the tree to them, and the hclk side (0.31 mW).
The first sample of a burst costs no cycle and no latency. An integrator who
counts on idle power should keep mod_valid low between bursts: a valid sample
every 18 edges or more often keeps the live path clocked throughout.

The clock network counts the cells whose outputs are all clocks (tree buffers
and inverters, clock gates, the rate mux and the test muxes) with the wires that
they drive, and the internal power that the kit's Liberty gives the clock pins
of the registers and lockup latches. The SRAMs' clock pins count as memory
access. The live cases drive full-scale random samples, so a modulated signal
will draw less. scan_clk is held low outside the calibration case, whose
scan_clk tree took 0.06 mW on release 1.0's layout. The SRAMs draw only leakage
outside calibration, because their clocks sit behind the calibration units'
clock gates.

The calibration case equals the sign-off command's 41.318 mW on the same
layout within 0.01% (run 50). Release 1.0 drew 51.98 mW in calibration, 18.75
and 13.47 mW live and 12.62 mW idle (run 11).

9. Firmware notes
=================

Firmware can tell the layout it runs on from REVISION (local offset 0x54).
BASE in bits [15:8] counts the base layers with spare cells and METAL in bits
[7:0] the metal-only changes on that base. The first base reads 0x00000100,
release 1.4 reads 0x00000101, release 1.5 reads 0x00000102 and release 1.6,
the second base, reads 0x00000200.

STATUS.CLIPPED (bit 4) is 1 once a valid word on tx_env has been clamped to 0
or 4095, which means that the filtered envelope has left its 12-bit range.
CMD.CLEAR_CLIP (bit 5) clears it, alone or with COMMIT. Alone it is also
accepted during a run, while with COMMIT during a run the CMD is answered
ERROR and CLIPPED stays set. Both bits exist where REVISION reads BASE >= 2,
or BASE = 1 and METAL >= 1, so firmware must test both fields before it relies
on them. On
the base STATUS[4] reads 0 and CMD[5] is ignored. CLIPPED survives rate
changes and hresetn. Apart from CLEAR_CLIP only core_rst_n clears it (the
interface specification, core registers, and the block specification, section
2.7).

10. Spare cells
===============

The base layers hold 28 groups of spare cells and eight METAL tie pairs, so
that later changes of the logic can be made in metal alone (the block
specification, sections 8.4 and 8.5). Such a change routes on Metal2 to Metal4
and keeps the outline, the pins, the supply grid, the clock trunks and every
cell in place, so the top level takes the new views of section 1 and its own
floorplan stays as it is.

A metal revision comes as the base's sources with the change as patches in
eco/. make builds the base from the sources and make metal the change. The
views of section 1 are built from the base's final layout (7_eco). The
change's sign-off compares its layout with the base's and holds it to no cell
moved or resized, so the base's floorplan, pins and grid still hold for it.

From REVISION.BASE = 2 on, the 28 spare flip-flops are scan registers in the
chains, clocked from the free core clock, which the RTL gives them. A change
that takes one keeps it on its chain, so scan_chains.csv keeps the base's
lengths, and shift loads and unloads the register that the change adds. On the
base of release 1.5 the spare flip-flops had tied clocks and stayed out of the
chains, and the scan test did not load or unload CLIPPED or the register that
holds the clamp condition of the word on tx_env.

The spares of the base, and those left after the metal-only change of release
1.5, are listed below by kind.

=====================  ==========  ====================
Cell                   Base        Left after 1.5
=====================  ==========  ====================
sg13g2_nand2_1         56          54
sg13g2_nor2_1          56          55
sg13g2_inv_1           56          49
sg13g2_nand3_1         28          27
sg13g2_and2_1          28          26
sg13g2_or2_1           28          26
sg13g2_a21oi_1         28          25
sg13g2_o21ai_1         28          28
sg13g2_xor2_1          28          28
sg13g2_mux2_1          28          28
sg13g2_buf_4           28          28
sg13g2_dlygate4sd3_1   28          27
sg13g2_dfrbp_1         28          26
total                  448         427
=====================  ==========  ====================

The change of release 1.5 takes 21 spares, listed in the block
specification, section 8.5, so 427 of the 448 logic cells and flip-flops are
left. The 140 tie cells of the groups (112 sg13g2_tielo and 28 sg13g2_tiehi)
all still tie spare inputs. Release 1.5 replaces release 1.4's change, which
was made on the same base, so the spares that release 1.4 took are free in
it.

The METAL tie pairs are not used up, since every change re-ties the bits that
its new count needs.
