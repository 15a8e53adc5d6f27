.. ---------------------------------------------------------------------------
.. 31_equiv_full.rst : equivalence with the root clock gates in place
.. ---------------------------------------------------------------------------

=======================================================
Run 31: equivalence with the root clock gates in place
=======================================================

The two root clock gates u_live_gate and u_cal_gate (block specification,
section 8.3) sit in front of the gates that synthesis infers in phase_delay and
in the four calibration units, so a register there has two gates between the
rate mux and its clock pin. Since release 1.3 ``make equiv`` wires both root
gates through in the reference and in the netlist, because with the gates in
place the equivalence check found no relation between the registers and gave
no answer. This run repeats that check (``make equiv-full``) on the placed
netlist of the base of release 1.4, and adds ``make equiv-parts``, which cuts
the gates out of both designs instead of wiring them through.

1. Inputs
=========

The base is commit 44575e7, unpacked with ``git archive`` into a folder of its
own, with the synthesis and placement that the main build made of that commit
(build/base). ``make equiv-full`` wrote 2_place.v from 2_place.odb, with the
SHA-256 prefixes c99ee2250c09 and 94f5e8f1c805. For the equiv-parts runs the
Makefile, tools/tools.mk and the two new scripts of this branch were copied
over the archive, while rtl/ and the build stayed those of 44575e7.

The change was checked in this branch's worktree with the head's RTL and the
change's synthesis. The placement in build/txcal, 2_place.odb, is the base's,
byte for byte, and so is the 2_place.v written from it (same SHA-256 prefixes
as above). The change is a metal-only change on the base, and its only layout
of its own is the routed 9_metal (run 26). Its netlist 9_metal.v was copied
from the main build (SHA-256 prefix f45136af47b7, from the 9_metal.def of
prefix 7d3390400073 that run 26 records).

Every run took 2 threads (``EQ_THREADS=2``) and the time budget of 1800 s.
The checker's own lines of each run are kept in tools/ (excerpts of run 31).

2. Results
==========

The table gives each run with the make command that made it. Proved points
are the outputs, SRAM pins and register inputs that the checker compared and
proved equal. A failed point is the first at which it found a difference, with
the number of clock steps in its trace. Time is the checker's wall time, from
its report. The make commands took 412, 182, 7, 6 and 126 s. Runs c to e and
i to k are the faults of section 5.

===  ==============  =======  ====================  ========  ======  =========  ==============  ====  ====
Run  Netlist         RTL      Command               Gates     Proved  Undecided  Failed          Exit  Time
                                                              points             (first)               (s)
===  ==============  =======  ====================  ========  ======  =========  ==============  ====  ====
a    base 2_place.v  44575e7  ``make equiv-full``   in place  0       2,750      none            2     410
b    base 2_place.v  44575e7  ``make equiv-parts``  cut       2,176   0          none            0     180
f    build/txcal     head     ``make equiv-full``   in place  n/a     n/a        ahb_hrdata[0],  1     5
     2_place.v                                                                   step 3
g    build/txcal     head     ``make equiv-parts``  cut       n/a     n/a        ahb_hrdata[0],  1     4
     2_place.v                                                                   step 3
h    9_metal.v       head     ``make equiv-parts``  cut       2,170   0          none            0     124
                              ``EQ_STAGE=9_metal``
===  ==============  =======  ====================  ========  ======  =========  ==============  ====  ====

``make equiv-full`` therefore still gives no answer on the base, and stays a
miss. Runs b and h prove the base and the change equal to their RTL with the
gates cut out. The first equiv-parts run and its faults, made with commit
5878380, where the target exported the netlist itself, ended the same way in
210 s and 142 s of make time.

3. With the gates in place
==========================

Run a ended after 410 s of its budget of 1800 s with exit 2 (no answer). The
checker found no relation between the registers of the two designs. 334
registers had no partner. Among those that its log names are 252 clock gates
of the netlist, the netlist's two scan lock-up latches and two registers of
the reference. It left 2,750 points with neither a proof nor a difference.
Those it named are ahb_hrdata[2] to [9], ahb_hrdata[25] to [31] and the data of
one register of the reference (_3189_[0]). The reference held 3,900 registers
and the netlist 4,196. The run of release 1.3 had left 367 points open on its
own netlist (the testbench README, open points).

4. With the gates cut out
=========================

scripts/cut_root_gates.py replaces each root gate by ports of the top, in the
reference and in the netlist alike. The gate's output net is driven by a new
input, which the job lists among the clocks. The nets on its CLK, GATE and SCE
pins drive new outputs, compared like the other 64. A register behind a unit
gate then has one gate between its clock pin and a clock input, as in ``make
equiv``, but that clock is free, so the proof holds for any pattern of edges,
the ones that the root gate lets through among them. The six new outputs bring
the gates' enables into the comparison: live_en with the drain counter, the
snapshot, beta and start terms, and the OR of the four calibration enables.
``make equiv`` leaves these without a load and so does not compare them.

The gate is the same cell (sg13g2_slgcp_1) in both designs, and its three
inputs are proved equal, so its output is equal too. This joins the parts into
the design with the gates in place. The join is the reasoning of the Makefile
comment, not a verdict of the checker. It assumes that the checker's proof for
a free clock also covers edges that fall at the same instant as the core
clock's, as the gated edges do in the design. The checker's manual pages are
not installed on this machine, so that was not confirmed from them.

Run b compared 2,176 points, 70 of them outputs, with 3,898 registers in the
reference and 4,194 in the netlist (the two gates' latches are gone from both),
and ended with exit 0.

5. Faults
=========

Each fault target swaps the nets on one pin of two cells in a copy of the
netlist with scripts/swap_pins.py, and passes only on exit 1 (a difference).
The table lists the three faults, runs c to e of ``make equiv-parts-faults`` on
the base (132 s of make time) and runs i to k of ``make equiv-parts-faults
EQ_STAGE=9_metal`` on the change's routed netlist (159 s). Every fault was
found, at the same point and step in both netlists, and the checker's wall
time of each run is given.

========  ==============================================  =========================  ========  =========
Fault     Pins swapped                                    Difference found           Base (s)  9_metal
                                                                                               (s)
========  ==============================================  =========================  ========  =========
enables   GATE of u_live_gate.u_icg and u_cal_gate.u_icg  u_cal_gate enable, step 1  4.1       3.7
envelope  D of u_farrow.env_out[0] and [1], behind the    tx_env[0], step 35         57.7      84.1
          live gate
ring      D of u_phase_delay.ring[0] and [1], behind a    tx_phase[0], step 54       63.7      66.3
          unit gate behind the live gate
========  ==============================================  =========================  ========  =========

The envelope and ring faults can only show once the cut clock has ticked, so
they show that the gated registers are compared on it rather than left at
their power-up state.

6. The change
=============

Runs f and g compared the head's RTL with build/txcal/2_place.v, as asked of
the change's placed netlist. That file is the base's placement, so both runs
found a difference at ahb_hrdata[0] within three steps. The change sets METAL
in REVISION to 1 and adds STATUS.CLIPPED, which the base's netlist lacks. Run
h read the change's routed netlist instead and proved it equal to the head's
RTL with the gates cut out. For that netlist the checker dropped 83,342 cells,
the count of the fill cells in it, and let off one cell that only loads a net.

7. What was not checked
=======================

- ``make equiv-full`` still gives no answer (run a) and stays a miss.
  ``make equiv-parts`` decides the same question only through the join of
  section 4, which the checker does not check.
- ``make equiv-full`` was not run on 9_metal.v, since the target reads the
  placed netlist alone.
- As in ``make equiv``, glitches and crossings are not checked, because the
  design has several clocks, and scan_en is held at 0.
- ``make check`` still runs ``make equiv``. The README and the testbench README
  still describe the gated check as undecided, and were not changed here.
