Stacks of five cut rows, first clean route of the current netlist
=================================================================

The stacks from the M8 straps down to the M5 straps filled the whole crossing with cuts,
14 rows at a pitch of 0.114 um under a 1.6 um strap. Their pads on M6 and M7 were as tall
as the strap. That broke the sign-off rule M6.W.2 (at most 0.64 um of M6 across its
direction) 346 times, and over the SRAM walls, where M6 is the only horizontal signal
layer, each pad closed about 25 M6 tracks next to every M5 strap. Most markers of
``route_wall_markers.rst`` were M6 shorts over those walls.

Fix
---

The connection from M5 to M8 in ``flow/pdn.tcl`` now takes at most five rows of cuts.
The M8 straps keep their 1.6 um, so the mesh is unchanged, and each stack is centred on
its crossing as before, beside the reserved M7 tracks. Its pads on M6 and M7 are now
0.51 um tall. A query of the supply nets on the final database finds no M6 shape taller
than 0.51 um, and no M7 shape in the 48 blockages of the reserved tracks.

The ECO (``flow/eco.tcl``) ran for the first time past extraction. Its first pass ended
with one setup miss of 4.3 ps (a port path from ``rec_ready`` through hold buffers of the
global route's repair) and one slew of 335 ps behind a hold buffer that it had added
itself. Setup repair now runs before the hold repair, and the slew repair once more
after it.

Results
-------

The flow ran from the floorplan to the GDS in one pass (``make final``) on the netlist
of 96,612 cells. The router's first call closed the route, so neither the second call
nor the rerouting of marked nets ran:

::

   Completing 100% with 229 violations.
   Completing 100% with 0 violations.
   before setup slow -4.3  hold fast 6.7  hold tns fast 0.0  slew 0  capacitance 0  cells 242430
   router violations after the ECO: 0
   after  setup slow 0.9  hold fast 10.7  hold tns fast 0.0  slew 0  capacitance 0  cells 242651

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 of route_wall_markers
     - This run
   * - height of a stack's M6 pad (um)
     - 1.6
     - 0.51
   * - router markers
     - 74, then 39
     - 0
   * - ECO
     - stopped at extraction
     - 503 nets routed again, 0 markers
   * - setup WNS / TNS, slow (ps)
     - not reached
     - 0.9 / 0
   * - setup WNS, fast (ps)
     - not reached
     - 184.2
   * - hold WNS / TNS, fast (ps)
     - not reached
     - 10.7 / 0
   * - hold WNS, slow (ps)
     - not reached
     - 25.0
   * - slew and capacitance violations
     - not reached
     - 0 and 0
   * - hold buffers (tree, global route, ECO)
     - 4,345 and 1,521
     - 4,154, 2,341 and 160
   * - global-route overflow (tracks)
     - not kept
     - 1,387 on 1,343 gcell edges, none short of free tracks
   * - cells without fill and taps
     - not reached
     - 122,821, of which 3,750 clock buffers
   * - SLVT share
     - not reached
     - 19.8%
   * - cell and macro area
     - 32,193 um2 (71%)
     - 32,296 um2 (71.5%)

The floorplan check passes on the placed and on the final database. The picture was
drawn.

Drop
----

``make ir_drop`` on this layout, with the bump plan written again by ``make bump_plan``
(the lowest VSS feed points of three sites fell off the M9 straps, which now end 0.06 um
higher):

::

   Net              : VDD
   Percentage drop  : 3.28 %
   Net              : VDD_SW
   Percentage drop  : 3.65 %
   Net              : VSS
   Percentage drop  : 4.40 %

The fewer cuts cost some drop. With the grid of this layout built again and the same
analysis run, 14 rows gave 3.08% on VDD and 3.40% on VDD_SW against 3.28% and 3.65%
with five. VSS could not be compared there, because the grid built again on the final
database leaves the fence's VSS apart from the rest. Every net stays above the limit of
2.4%, as in ``grid_drop.rst``.

``make equiv_final`` proves the final netlist equal to the RTL, with ``scan_en`` held
at 0. Not run: sign-off and its DRC deck, the hand-off views and the scan shift
simulation on the final netlist.
