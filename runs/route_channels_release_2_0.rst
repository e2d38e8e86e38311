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
was not traced. The blockages were dropped. The overflow is
not met: detailed routing starts with 30 to 45 tracks over the adjusted
capacity, each with free tracks, and ends with no markers. This stays open
and is listed among the README's known weaknesses.
