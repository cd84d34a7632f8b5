Power grid: widths, pitches and static drop
===========================================

This note derives the grid of ``flow/pdn.tcl`` and is meant for the power-grid section of the plan.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Reaches
   * - Metal1
     - east-west
     - 0.44 um
     - 7.56 um (the rails)
     - every row
   * - Metal5, core
     - east-west
     - 2.0 um
     - 60.48 um, VDD 30.24 um from VSS
     - whole core, keep-out included
   * - Metal5, over each macro
     - east-west
     - 2.0 um
     - 30.24 um
     - the macro's VDD!, VDDARRAY! and VSS! on Metal4
   * - TopMetal1 (block pins)
     - north-south
     - 4.0 um
     - 100.32 um, VDD 30.24 um from VSS
     - whole core; the rails by via stacks, Metal5 by TopVia1

There is no ring and nothing on TopMetal2. Over the keep-out there are no rows, so only Metal5 and
TopMetal1 cross it.

Budget
------

The static drop limit is 3% per rail for the whole supply path. We hold the block to 2%
(21.6 mV at 1.08 V) and leave 1% for the top level's TopMetal2 and bumps.

The placed design (current RTL, before the clock tree) reads 82 mW at the typical corner with 10%
activity and 109 mW with 20%; 40 mW of that is the nine macros. We size for 150 mW, which allows for
the clock tree, and take it at 1.08 V: 139 mA per rail. Over the 2,626 x 1,629 um core that is
33 mA/mm2 on average. The logic sits in the band between the macro rows, about half the core, so we
use 66 mA/mm2 (6.6e-8 A/um2) for the cells.

Resistances are the technology LEF's: Metal1 0.135 ohm/sq, Metal5 0.103 ohm/sq, TopMetal1
0.021 ohm/sq, 20 ohm a cut for Via1 to Via4 and 4 ohm a cut for TopVia1.

Drop on the worst path
----------------------

The feed points are where the top level's TopMetal2 straps cross the TopMetal1 pins, every 100 um
along each pin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Derivation
     - Drop
   * - Metal1 rail between two TopMetal1 straps of its net (100.32 um, fed at both ends)
     - i = 6.6e-8 A/um2 x 7.56 um = 5.0e-7 A/um, r = 0.135 / 0.44 = 0.31 ohm/um, i r L^2 / 8
     - 0.19 mV
   * - Via stack, Metal1 to TopMetal1 (10 cuts on each of Via1 to Via4, 4 TopVia1 cuts: 9 ohm)
     - 5.0e-7 A/um x 100.32 um = 50 uA
     - 0.45 mV
   * - TopMetal1 strap between feed points (100 um)
     - 6.6e-8 A/um2 x 100.32 um = 6.6e-6 A/um, r = 0.021 / 4 = 0.0053 ohm/um, i r L^2 / 8
     - 0.04 mV
   * - Macro: Metal5 strap between TopMetal1 straps, 3.7 mA a macro over six VDD straps
     - 7.7e-7 A/um on the strap, r = 0.052 ohm/um, L = 100.32 um
     - 0.05 mV
   * - Macro: TopVia1 at one crossing (4 cuts, 1 ohm)
     - 77 uA
     - 0.08 mV
   * - Total, cells
     -
     - about 0.7 mV (0.06%)

The drop is about thirty times below the block's share, so the pitches are not set by the drop.
They are set by what the grid takes from signal routing and by the rows it must reach:

- Metal5 is a signal layer. Two 2 um straps in 60.48 um take 7% of its tracks in the core.
  Over the macros, where no signal needs Metal5 tracks near the pins, the pitch is halved.
- Each via stack blocks a 4 um column of Metal2 to Metal4 for 0.44 um on every rail of its net.
  A TopMetal1 pitch of 100.32 um keeps that to 8% of the vertical tracks, and 4 um is the narrowest
  strap that takes a 1 x 10 Via1 array.
- The AXI channel (about 200 um wide) needs one strap of each net inside it, so one pair is centred
  there.
- Electromigration: the largest current in a rail is 25 uA next to a stack (limit 0.44 mA for
  0.44 um of Metal1), and 5 uA a cut in Via1 (limit 0.4 mA).

The power figure is an estimate with assumed activity and ideal clocks. Sign-off measures the drop
from the workload's activity with the feed points given as power sources; that run is still to come.
