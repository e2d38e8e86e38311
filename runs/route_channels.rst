Channels at the fence and the SRAM walls
========================================

The final layout of commit 626e3e3 routed without a marker, but its global
route ended 2,535 tracks over the adjusted capacity, most of them on M6 in
the band between the lower SRAMs' top edges and the fence (y 86 to 92 um)
and along x 190 to 196 um beside the shared column. Detailed routing closed
them, yet the cause stayed, and with more engines the fence boundary is the
expected limit. This run finds the cause from the data flow and removes it
before detailed routing.

``make final BUILD=build/flow_x THREADS=8`` at commit 93b1772 (RTL of
ab3dfd8, same netlist), from the floorplan on, with the project's own checks of
the final views after it.

Cause
-----

- **Clamp slots over the walls.** The clamp band ran the whole width of the
  engines, and the placer put 160 of the 332 hand-over clamps, whose inputs
  come down from engine 1 and whose loads are engine 0's stores, above the
  west SRAM pair (x 28 to 61 um). A lower SRAM is a wall on M1 to M4 up to
  y 86 um, so each of those clamps drove sideways through the 4 um strip
  above the wall to reach a lane.
- **Cells above the walls.** Rows between a lower SRAM's top and the band
  (y 86 to 90.4 um) held 10 to 20 cells per 10 um of engine 0's logic, whose
  pins took the same strip's M2 and M4 tracks.
- **Reserve on the upper layers.** Over the SRAM walls M6 is the only
  horizontal layer, and the platform keeps a quarter of every layer in
  reserve for pin access. The router reported every edge above that reduced
  capacity with free tracks left (``all have free tracks``).

Fix
---

- ``flow/regions.tcl`` cuts the rows over every lower SRAM that reaches up to
  the band, from its top edge to the band, and leaves the band without clamp
  slots over those x spans (two channels, four clamp boxes). Clamps now stand
  over the lanes whose logic they drive.
- ``flow/pre_global_route.tcl`` keeps the platform's quarter on M2 to M4, which
  carry the pin access, and a tenth on M5 to M7, which hold no pins.

Results
-------

::

   before  Total  5262536  2373107  45.09%   7 /  4 / 2535   (M6 1785)
   after   Total  5784421  2315057  40.02%   3 /  3 /  152   (M6 83)
   after repair in global route: 91 gcell edges exceed the adjusted capacity by 91 tracks

.. list-table::
   :header-rows: 1

   * - Figure
     - 626e3e3 (signoff_final)
     - 93b1772 (route_channels)
   * - global-route overflow, first pass (tracks)
     - 2,535
     - 152
   * - global-route overflow after the repairs (tracks)
     - 2,318
     - 91
   * - placed setup, func and func_sw_off, SS (ps)
     - +21.2
     - +23.3
   * - setup after the ECO, slow (ps)
     - +10.2
     - +15.6
   * - hold after the ECO, fast (ps)
     - +10.7
     - +10.3
   * - router markers after the ECO
     - 0
     - 0
   * - SLVT share, final netlist
     - 22.92%
     - 22.17%
   * - cell and macro area (um2)
     - 31,960
     - 31,893

Slacks in the table are the flow's own figures. On the layout of 626e3e3 the
sign-off command measured +15.6 ps setup and +10.4 ps hold. The release 1.0
run, which rebuilt this layout from a clean checkout of commit 04456b2, again
left 91 tracks of global-route overflow.

The project's own checks on the final views of this run: ``check_floorplan`` passed (814
clamps and skid cells placed, 16 chains), ``check_clamps_final`` 518 of 518
leaving nets clamped, ``check_vt_share_final`` 22.17%, ``scan_shift`` 16 of
16 chains, ``power_down_final`` and ``reset_x_final`` passed.

What is left
------------

The 91 remaining tracks are one track each, on M6 at the east edges of the
west pair (x 56 um) and of the collocated window (x 196 um), and on the
vertical layers beside the upper record bank's pin edge (x 196 to 223 um,
y 121 to 132 um), where 512 data pins of the 64x256 bank sit on a 47 um edge.
Over a wall M6 gives nine tracks a gcell, and the adjusted capacity rounds
that to eight. The engines' traffic to the shared column must cross the
collocated window on M6 whichever way the pair faces, because the window's
write side is the fetch unit and its read side is the resolver. Detailed
routing therefore still starts with 91 tracks over the adjusted capacity, all
with free tracks, and ended without a marker. A floorplan with the window
outside the pair (its own column between the main lane and the shared
section) is the next step if the overflow grows. It was not tried.
