Global-route overflow of release 2.0
====================================

The plan asks that global routing hand detailed routing no overflow; release
1.2 handed it 17 tracks over the adjusted capacity. The 0.769 ns trials hand it
about 30 to 45.

Where
-----

Trial 2 (runs/trial_0769.rst, commit 577de55) ended its global route with 31
gcell edges one track over the adjusted capacity, every one with free tracks
left (the router's report ``congestion_post_recover_power.rpt``). By place:

- 8 vertical edges in the channels between SRAMs whose pin edges face each
  other: engine 0's ``u_above_mv1`` and ``u_col_window`` (x 158.9 to 180.1 um),
  engine 1's ``u_col_window`` and ``u_above_mv1`` (x 46.1 to 67.3 um) and the
  pair of ``u_above_mv0`` macros on both sides of the fence (x 100.7 to
  125.4 um), each at 84 to 133 um, just above the macro row's lower edge.
- 13 horizontal edges at the channels' mouths, 63 to 77 um, under the
  macro row, where each macro's data nets turn sideways to the logic.
- 10 horizontal edges elsewhere in the engines' logic band.

Trial 3 (commit 7eb9866, with the designed clock tree) started its global
route with 46 edges over: 28 on M6, 13 on M4, 3 on M2 and 2 on M3, and ended
with 43. M6 is the only horizontal layer that crosses over a macro, and it
keeps a tenth of its tracks in reserve (``flow/pre_global_route.tcl``).

The placer fills the channels with the logic that serves the SRAMs: in trial
2, cells took 61% of the area of engine 0's channel and 72% of its mouth (a
20 um strip under the macro row), against 60% as the placement density.

Attempt: partial placement blockages over the channels
-------------------------------------------------------

A script (not kept) placed a soft blockage over each of the three channels,
from 20 um under the macro row to the core's top, holding cells to a share of
its area. It was run from the floorplan through global routing in a clone of
577de55, with the trial's netlist.

.. list-table::
   :header-rows: 1

   * - Cells allowed in a channel
     - Cells in engine 0's channel / mouth
     - Placed setup, SS
     - Overflow after global routing
   * - no blockage (trial 2)
     - 61% / 72%
     - +19.6 ps
     - 31 tracks
   * - 30%
     - 20% / 27%
     - -19.6 ps
     - 104 tracks, now in the logic band under the macros (y 10 to 60 um)
   * - 50%
     - not measured
     - +3.9 ps
     - 122 tracks, not located

Emptying the channels moved the congestion into the logic band below the
macros and cost placed slack. The milder limit gave more overflow still, which
was not traced. The blockages were dropped.

Cause: the power grid at the M5 strap columns
---------------------------------------------

The congestion report of the release run at 5bd9cc9 (``congestion.rpt`` of
the global route, 45 edges listed) was read again against the power grid.
Every one of the 45 edges lies across an M5 strap pair: the global-routing
cell on one side of it holds the pair (0.312 um every 5.376 um). Only 6 of
them lie in a row of M6 straps, and 9 lie over the macro row. Two things
narrow the horizontal layers at those columns:

- The stacks from the M1/M2 rails to M5 stand at every rail under the strap of
  its net, with landings on M3 and M4. The rails are 0.27 um apart and the M4
  tracks 0.048 um, starting 12 nm above the core's edge, so most landings sat
  between two M4 tracks and took both: about two of every five and a half M4
  tracks along each strap.
- The M6 straps were 0.288 um wide, a pair 0.672 um every 5.4 um, more than a
  whole routing cell row (0.57 um); and the stacks from M8 down land on M6
  with pads 0.51 um tall.

Trials, each from the floorplan through global routing with the netlist of
e24e1fa, at 7 threads, in clones (``flow/pdn.tcl`` changed only):

.. list-table::
   :header-rows: 1

   * - Grid
     - First report, tracks over (M2 / M3 / M4 / M6)
     - After the global route's repair
     - Global-route setup estimate, SS
   * - release run at 5bd9cc9
     - 46 (3 / 2 / 13 / 28)
     - 43
     - -43.8 ps
   * - A: rail stacks on the M3 and M4 tracks (``-ongrid {M3 M4}``)
     - 19 (0 / 0 / 1 / 18)
     - 16
     - -33.2 ps
   * - B: A, and the M8 stacks at 3 rows of cuts in place of 5
     - 25 (0 / 0 / 1 / 24)
     - 24
     - -29.1 ps
   * - C: A, and M6 straps of 0.160 um
     - 14 (0 / 0 / 1 / 13)
     - 13
     - -45.8 ps
   * - D: C, and the M8 stacks at 3 rows of cuts
     - 17 (0 / 1 / 0 / 16)
     - 15
     - -27.3 ps

The stacks on track took M4's overflow from 13 tracks to 1 and M2's and M3's
to none. The narrower M6 straps took M6's from 18 to 13. Smaller M8 stack pads
gained nothing in B or D, so the stacks keep five rows of cuts, which the drop
rests on. The global route's setup estimate spans 19 ps over these runs,
whose placements differ, and is not read as an effect of the grid.

Grid C is built (commit 875b37c). M6 at 0.160 um is the narrowest width
above the minimum that the rules allow (0.144 um was refused by the grid
generator). The grid variants of runs/grid_drop.rst had found M6 at twice the
width worth under 0.1 point of drop. The same run at 8 threads in the main
build gave the same figures: 13 tracks after repair, 0 router markers after
detailed routing, and +1.6 ps of setup after the ECO's round, which led to the
ECO's second round (runs/release_2_0.rst).

Of the 14 edges left in C's first report, 8 lie over the macro row, where M6
is the only horizontal layer and the edges hold 1 to 5 tracks, at the pin
edges of engine 0's ``u_col_window`` and over engine 1's ``u_above_mv0`` and
``u_above_mv1``; the other 6 lie across strap columns in the logic band under
the macros. Each has free tracks. The overflow is cut from 43 to 13 tracks and
is not met: the plan asks for none. This stays open and is listed among the
README's known weaknesses.
