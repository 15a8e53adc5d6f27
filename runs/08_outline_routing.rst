.. ---------------------------------------------------------------------------
.. 08_outline_routing.rst : die at 1.5:1 and routing without overflow
.. ---------------------------------------------------------------------------

==================================================
Run 8: die at 1.5:1 and global routing at 0 tracks
==================================================

Runs 1, 4, 6 and 7 left 111 to 138 tracks of global-route overflow, and
detailed routing was started anyway. This run found the cause and changed the
floorplan, the grid and the router settings until the global route ended with
none. Every variant below went from the floorplan to global routing on the
frozen netlist (commit 980c148, 30,385 cells) with 4 threads.

1. Outline
==========

The 10 um margins of the earlier runs gave a die of 1,947.84 x 1,307.88 um,
1.489:1. The floorplan script now keeps three rows north and south (11.34 um)
and takes the whole sites east and west that bring the die nearest to 1.5:1
(36 sites, 17.28 um). The die is 1,962.24 x 1,307.88 um, 1.5003:1 and
0.42 um from exact, with 2,566,355 um2 against the goal of 2,567,000 um2. The
floorplan check now holds the die as well as the core and failed on the old
outline (die_aspect, -13.98 um from 1.5:1).

2. Cause of the overflow
========================

The congestion report of run 7 names 79 gcells, all of them short of vertical
capacity. Most lie in the 40 um channel between u_bank0 and u_bank1
(x 1,200 to 1,224 um, y 597 to 770 um), the rest along the pin edges of the
SRAMs (just above u_cap0 and u_cap1, just below the banks) and in the
TopMetal1 strap columns of the FFT street. The nets in the channel are the core
half of the bridge, the accumulator and the capture and FFT control registers,
which join the street to the live-path band: east of the west channel this
gap is their only way north.

Three settings took capacity from exactly those places:

- The router's macro extension of two gcells blocked 14.4 um around every SRAM.
  In the bank channel only the middle 11 um was left, and the gcells in front
  of every SRAM pin row were blocked. The 20 um halos already keep cells off
  the SRAMs' edges.
- The bank channel had the 40 um of every other macro channel, although it
  carries the street-to-band wiring of the east half.
- pdngen's via stacks from the Metal1 rails to each TopMetal1 strap were as
  wide as the 3.2 um strap. In each strap gcell they took 7 of the 15 Metal2
  tracks and as many on Metal4, so the dense street had a gcell column of half
  capacity every 60 um.

The Metal2 adjustment of 0.65 was not the cause. On run 7's placement, a
global route with 0.50 on Metal2 and the extension kept still left 81 tracks
(58 on Metal2), where the same route with the extension at 0 left 3.

3. Fix
======

The macro extension is 0, the bank channel is 80 um (the west channel narrows
from 481 to 442 um), and the rail-to-strap stacks have two columns of cuts,
about 1 um wide. That raised the Metal2 capacity from 144,291 to 159,334
tracks and the Metal4 capacity from 350,144 to 382,663. The global-route stage
now stops when either of its routes leaves a congestion report.

The table gives the overflow and the slack at global routing (placement and
global-route estimate, slow corner, flow constraints of each mode) as each
change was added. The run 7 row is that run's own global-route stage.

==========================================  ========  ==========  ==========  ==========  ========
Variant                                     Overflow  Wideband    Narrowband  Shift       Hold
                                            (tracks)  (ns)        (ns)        (ns)        (ns)
==========================================  ========  ==========  ==========  ==========  ========
run 7 (old die, extension 2, 40 um, wide)   138       +0.367      +3.207      +3.509      +0.083
die 1.5:1, macro extension 0                2         n/a         n/a         n/a         n/a
and bank channel 80 um                      1         n/a         n/a         n/a         n/a
and rail stacks of two cut columns          0         +0.377      +2.319      +3.510      +0.106
==========================================  ========  ==========  ==========  ==========  ========

The stage stopped on overflow for the two middle rows, so they have no slack.
The first trials of these changes ran in a working tree that also held
uncommitted constraint edits for the AHB reset, and gave 11 and 0 tracks for
the middle rows. The table is the clean repeat from commit 7eb7ce9's flow with
the settings edited for each row. The narrowband slack of run 7's row came from
the flow of that build, so the rows compare in overflow and in the wideband and
shift slack. The clock rule of run 9 is not in these rows.

4. Pictures
===========

Each picture shows the vertical demand per gcell on Metal2 and Metal4 from the
route guides, in shades from blue (none) to yellow (peak), the SRAMs in white
and every gcell of the congestion report in red. Both were drawn by
scripts/congestion_map.py.

.. figure:: pictures/congestion_before.png
   :width: 540

   Run 7, 138 tracks of overflow.

.. figure:: pictures/congestion_after.png
   :width: 540

   After the three changes, no overflow.

Not checked here: detailed routing and sign-off of this floorplan, which run
10 covers with the new netlist.
