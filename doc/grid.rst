Paisley-MVR power grid and bumps
================================

Paisley-MVR has two supplies over one ground. VDD feeds everything that stays
on: engine 0 and its four SRAMs, the west strip, the clamps, and the shared
column with the two record-buffer banks, the ring and power control. VDD_SW
feeds engine 1 and its four SRAMs inside the fence over the north engine row.
VSS is one net, joined in metal across both domains. The block has no power
switch, so VDD_SW arrives switched from the chip.

Each supply enters at bumps on a 50 um array, spreads over M9 and M8 straps
and reaches the cells through M6 and M5 straps and the M2 and M1 rails. M7
carries no power. The block's signals use two thirds of its tracks, and the
rest is reserved for the chip.

Positions are in um from the lower-left corner of the die. Unless a figure
names another run, it comes from the release 1.0 run, one ``make signoff`` from a
clean checkout of commit 04456b2 (run record "Release 1.0").

Outline and regions
-------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left
     - Upper right
     - Size (um)
   * - die
     - 0, 0
     - 259.931, 180.874
     - 259.9 x 180.9
   * - core
     - 2.052, 2.160
     - 257.904, 178.740
     - 255.9 x 176.6
   * - west strip (VDD)
     - 2.052, 2.160
     - 6.052, 178.740
     - 4.0 x 176.6
   * - VDD_SW fence
     - 7.560, 93.960
     - 214.380, 178.740
     - 206.8 x 84.8
   * - VDD_SW grid region
     - 7.560, 93.260
     - 214.380, 178.740
     - 206.8 x 85.5
   * - clamp band, south arm (VDD), in three parts
     - 6.052, 90.450
     - 217.890, 92.340
     - 211.8 x 1.9, less the channels' spans
   * - channels over the lower SRAMs (no rows)
     - 27.810, 86.160 and 179.476, 86.160
     - 61.250, 90.450 and 196.196, 90.450
     - 33.4 x 4.3 and 16.7 x 4.3
   * - clamp band, east arm (VDD)
     - 215.892, 90.450
     - 217.890, 178.740
     - 2.0 x 88.3
   * - shared column (VDD)
     - 217.904, 2.160
     - 257.904, 178.740
     - 40.0 x 176.6

The fence follows from the core and the floorplan's fixed widths:

- West edge: the 4 um west strip and the 1.5 um gap, 2.052 + 4 + 1.5 = 7.552,
  which snaps to the 0.054 um site grid at 7.560.
- South edge: the core's centre line at 90.45, the 2 um clamp band and the
  1.5 um gap, 90.45 + 3.5 = 93.95, which snaps to the 0.27 um row grid at
  93.96.
- East edge: the shared column's west edge at 257.904 - 40 = 217.904, less
  the clamp band and the gap, 217.904 - 3.5 = 214.404, snapped to 214.380.
- North edge: the core's north edge.

The gap of about 1.5 um on the fence's west, south and east sides holds no
rows and no rails, and the core's north edge closes the fence on the fourth
side. The channels above the lower SRAMs that reach the band (the west pair
and the collocated window) hold no rows either, and the band has no clamp
slots over them (run record "Channels at the fence and the SRAM walls").

Bump plan
---------

Bumps stand on a 50 um array centred on the core. The core is 255.9 um wide,
so floor(255.9 / 50) = 5 columns fit, at x = 129.98 + 50k for k = -2 to 2. The
rows stand half a pitch either side of the core's centre line at y = 90.45, so
that no row falls on the domain gap and each half holds whole rows. The half
height of 88.3 um takes two rows, at y = 15.45 and 65.45 below the centre line
and 115.45 and 165.45 above it.

Power and ground alternate as on a chessboard. Counting rows and columns
from 0 at the south-west site, a site is VSS where the two indices add up to
an odd number. A power site over the fence carries VDD_SW and every other
power site VDD. The east power site of the third row stands over the shared
column, east of the fence, and therefore carries VDD.

.. list-table::
   :header-rows: 1

   * - Row y
     - x 29.98
     - x 79.98
     - x 129.98
     - x 179.98
     - x 229.98
   * - 165.45
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 115.45
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD
   * - 65.45
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 15.45
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

A bump pad covers 16 x 16 um of the strap area below it and feeds every M9
strap of its net under the pad, at its centre height and 6 um above and
below. The M9 straps of one net repeat every 10.752 um, so a pad covers one or
two of them and a site has three or six feed points. The VSS sites of the
south row have fewer, because their M9 straps end above the site's lowest
feed point.
The feed points are what the sign-off command takes as the voltage sources of
each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Feed points
     - M9 strap x of the feed points
   * - VDD
     - 6
     - 27
     - 25.544, 36.296, 79.304, 122.312, 133.064, 176.072, 186.824, 229.832
   * - VDD_SW
     - 4
     - 21
     - 25.544, 36.296, 79.304, 122.312, 133.064, 176.072, 186.824
   * - VSS
     - 10
     - 45
     - 30.920, 73.928, 84.680, 127.688, 138.440, 181.448, 224.456, 235.208

The bump plan is written from the floorplan by ``make bump_plan``, which
stops when the result differs from the plan that sign-off reads. A new core
size therefore moves the bumps, and the drop must then be judged again.

Straps
------

Both domains use one strap pattern. In the always-on grid the power straps
are VDD, and in the fence's grid VDD_SW. Every layer pairs a power strap with
a VSS strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Power to VSS, centre to centre (um)
   * - M1, M2
     - horizontal, rails on the row edges
     - 0.018
     - 0.54
     - 0.27
   * - M5
     - vertical
     - 0.12
     - 5.376
     - 0.192
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.384
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 5.4
   * - M9
     - vertical
     - 2.0
     - 10.752
     - 5.376

The layers are joined M1 to M2, M2 to M5, M5 to M6, M5 to M8 and M8 to M9.
M3, M4 and M7 carry no strap. The main sizes follow from M7 and from the SRAM
walls:

- The M7 track pitch is 0.064 um, and 84 tracks make the M7 period of
  5.376 um. One M5 pair stands in each period, so every reserved M7 band lies
  between two M5 pairs.
- M9 has one strap of each net in every two M7 periods (10.752 um), placed
  between the M5 pairs. At 2.0 um it is the widest that the rules allow. It
  carries no signal.
- M8 repeats at twice the M6 pitch (10.8 um). Each M8 strap is centred in the
  4.728 um between two M6 pairs (5.4 - 0.288 - 0.096 - 0.288), so the M6
  landing of a via stack never meets a strap of the other net.
- Over an SRAM pair, M1 to M4 are blocked and M6 is the only horizontal
  signal layer. A stack from M8 to M5 puts a pad on M6, so the stacks keep to
  five rows of cuts on a 0.114 um pitch. The pads are then 0.51 um tall,
  within the 0.64 um that M6 allows across its direction, and the M6 tracks
  between them stay free.

M5 stays at 0.12 um although it carries most of the fence's drop. With
0.216 um straps the router left 149 markers at the SRAM pin edges of engine 1,
against 64 with the narrow straps (run records "Router markers at the SRAM
walls" and "Static drop with the bump plan as sources").

Fence grid and gap
------------------

The fence has its own grid with the same pattern, counted from the fence's
corner and shifted so that its straps continue the always-on pattern. The
M5 and M9 straps of both grids therefore share their x positions.

The VDD_SW grid's region reaches 0.7 um below the fence into the gap. With
the fence's own edge, the vias of the fence's bottom rail would straddle the
region's edge and the grid generator would drop them all. No rows and no
rails stand in the gap, so the two power nets never meet.

VSS would float in the fence, because the two grids are built apart. Each VSS
M9 strap of the fence's grid is therefore extended south across the gap and
the clamp band to the always-on VSS strap on the same track (19 joints in the
run record "Two-engine floorplan and power grid"). The layout flow checks the
connectivity of VDD, VDD_SW and VSS after the grid is built and stops if a
net is cut apart.

SRAM grids
----------

The SRAM supply pins are M4 straps. They join the M5 straps that cross the
macro, so the SRAMs need no ring.

.. list-table::
   :header-rows: 1

   * - Grid
     - Macros
     - Supply
   * - ``sram``
     - engine 0's four SRAMs and the two record-buffer banks
     - VDD, VSS
   * - ``sram_switched``
     - engine 1's four SRAMs, in the fence's group
     - VDD_SW, VSS

Both SRAM grids keep a halo of 0.8 um, which stays 0.2 um inside the rows'
own halo of 1 um. With a halo of 1 um a rail next to a record-buffer bank
fell into it and lost its vias (run record "Two-engine floorplan and power
grid").

Reserved M7 tracks
------------------

A third of the M7 tracks, 28 in every 84, is reserved for the chip's buses.
The layout carries an M7 blockage 28 x 0.064 = 1.792 um wide in every
5.376 um period, over the full height of the die, each centred between two M5
strap pairs. No via stack from M8 crosses a reserved band, and the block's own
signals route on M2 to M7 in what is left. The floorplan check holds the
reserved share within two points of a third and allows no supply shape on a
reserved track. The abstract handed to the chip leaves the reserved bands
open and blocks M7 only where the block's own wires are.

Static drop
-----------

The specification allows 3% static drop at 1.25 times the power of the peak
workload. Drop is linear in current, so each net is held to
3% / 1.25 = 2.4% at the workload's own power. In a chip the drop of the
package and the chip's own grid above the bumps adds to the block's share.

Sign-off analyses each net with the feed points above as its only sources, at
the activity of the testbench's sustained workload. Each SRAM draws its
view's power plus the 2.5 mW that is counted for every macro. The SRAM views
are typical only, so the SRAM power and the drop figures are estimates.

.. list-table::
   :header-rows: 1

   * - Net
     - Static drop
     - Limit
     - Run
   * - VDD
     - 1.31%
     - 2.4%
     - release 1.0 run, commit 04456b2
   * - VDD_SW
     - 1.40%
     - 2.4%
     - release 1.0 run, commit 04456b2
   * - VSS
     - 1.43%
     - 2.4%
     - release 1.0 run, commit 04456b2

The layout flow has a drop step of its own (``make ir_drop``) that takes the
same feed points but lets every net switch 0.15 times a cycle instead of
using the workload's activity. It serves to compare grid variants and gives
higher figures, for example 3.28% on VDD, 3.65% on VDD_SW and 4.40% on VSS in
the run record "Stacks of five cut rows, first clean route of the current
netlist". It does not judge the limit.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, whole block
     - 49.62 mW (estimate, contains the SRAM estimate)
     - release 1.0 run, commit 04456b2
   * - of it in the ten SRAMs
     - 28.49 mW (estimate, typical-only views)
     - release 1.0 run, commit 04456b2
   * - leakage
     - 1.64 mW
     - release 1.0 run, commit 04456b2

Of the SRAM figure, 10 x 2.5 = 25 mW is the count per macro and the rest,
about 3.5 mW, comes from the views at the workload's activity.
