Paisley-MVR power grid and bumps
================================

Paisley-MVR has two supplies over one ground. VDD feeds everything that stays
on: engine 0 and its four SRAMs, the syntax port registers and skid buffers of
both engines, the clamps, and the shared column with the two record-buffer
banks, the ring and power control. VDD_SW feeds engine 1 and its four SRAMs
inside the fence at the west end of the block. VSS is one net, joined in metal
across the gap between the domains. The block has no power switch, so VDD_SW
arrives switched from the chip.

Each supply enters at bumps on a 50 um array, spreads over M9 and M8 straps
and reaches the cells through M6 and M5 straps and the M2 and M1 rails. M7
carries no power. The block's signals use two thirds of its tracks, and the
rest is reserved for the chip.

Positions are in um from the lower-left corner of the die and belong to
release 1.1, in which the two domains stand side by side. Figures of release
1.0, which split the domains north and south, appear only where they are
marked as such.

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
     - 273.124, 172.203
     - 273.1 x 172.2
   * - core
     - 2.052, 2.160
     - 271.080, 170.100
     - 269.0 x 167.9
   * - VDD_SW fence, engine 1
     - 2.052, 2.160
     - 114.804, 170.100
     - 112.8 x 167.9
   * - VDD_SW grid region
     - 2.052, 2.160
     - 115.504, 170.100
     - 113.5 x 167.9
   * - domain gap (no rows)
     - 114.804, 2.160
     - 116.316, 170.100
     - 1.5 x 167.9
   * - clamp band (VDD)
     - 116.316, 2.160
     - 118.314, 170.100
     - 2.0 x 167.9
   * - engine 0 slab (VDD)
     - 118.316, 2.160
     - 231.080, 170.100
     - 112.8 x 167.9
   * - shared column (VDD)
     - 231.080, 2.160
     - 271.080, 170.100
     - 40.0 x 167.9

The regions follow from the core and the floorplan's fixed widths:

- The shared column takes the 40 um along the core's east edge and starts at
  271.080 - 40 = 231.080.
- Each engine slab is half of what the column, the 1.5 um gap and the 2 um
  clamp band leave of the core's width, (231.080 - 2.052 - 1.5 - 2.0) / 2 =
  112.764.
- The fence covers engine 1's slab from the core's west edge. Its east edge
  at 2.052 + 112.764 = 114.816 snaps to the 0.054 um site grid at 114.804.
  Its north and south edges are the core's.
- The gap ends at 114.804 + 1.5 = 116.304, which snaps to 116.316, and the
  band at 116.316 + 2.0 = 118.316, which snaps to 118.314.
- Engine 0's slab starts at 2.052 + 112.764 + 3.5 = 118.316 and ends at the
  shared column.

The gap holds no rows and no rails. The rows are cut at the fence's east edge
and start again at the band, whose rows run on east through engine 0's slab
and the shared column. The fence reaches the north and south edges of the
core, so the always-on region is one piece and the two domains meet only
across the gap.

Bump plan
---------

Bumps stand on a 50 um array centred on the core in x. The core is 269.0 um
wide, so floor(269.0 / 50) = 5 columns fit, at x = 136.57 + 50k for k = -2
to 2. The rows stand half a pitch either side of the core's centre line at
y = 86.13. Each half of the core is 84.0 um tall and takes two rows, at
y = 11.13 and 61.13 below the centre line and 111.13 and 161.13 above it.

The domain gap falls between the columns at x = 86.57 and 136.57. The nearest
pad edge is at x = 94.57, 20.2 um west of the fence's edge, and the bump
script fails if a pad reaches over the gap.

Power and ground alternate as on a chessboard. Counting rows and columns
from 0 at the south-west site, a site is VSS where the two indices add up to
an odd number. A power site over the fence carries VDD_SW and every other
power site VDD. The two west columns (eight sites) lie over the fence, and
four of their sites carry VDD_SW.

.. list-table::
   :header-rows: 1

   * - Row y
     - x 36.57
     - x 86.57
     - x 136.57
     - x 186.57
     - x 236.57
   * - 161.13
     - VSS
     - VDD_SW
     - VSS
     - VDD
     - VSS
   * - 111.13
     - VDD_SW
     - VSS
     - VDD
     - VSS
     - VDD
   * - 61.13
     - VSS
     - VDD_SW
     - VSS
     - VDD
     - VSS
   * - 11.13
     - VDD_SW
     - VSS
     - VDD
     - VSS
     - VDD

A bump pad covers 16 x 16 um of the strap area below it and feeds every M9
strap of its net under the pad, at its centre height and 6 um above and
below. The M9 straps of one net repeat every 10.752 um, so a pad covers one
or two of them and a site has three or six feed points. The VSS M9 straps
stop at the outermost VSS M8 straps (y = 9.5 and 162.3), so the VSS sites of
the south row lose their lowest feed point and those of the north row their
highest. The north-east VSS site covers a single strap and keeps two. The
feed points are what the sign-off command takes as the voltage sources of
each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Feed points
     - M9 strap x of the feed points
   * - VDD
     - 6
     - 30
     - 133.064, 143.816, 186.824, 229.832, 240.584
   * - VDD_SW
     - 4
     - 18
     - 36.296, 79.304, 90.056
   * - VSS
     - 10
     - 45
     - 30.920, 41.672, 84.680, 95.432, 127.688, 138.440, 181.448, 192.200,
       235.208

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
     - 0.160
     - 5.4
     - 0.256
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
M3, M4 and M7 carry no strap. The main sizes follow from M7 and from the
macros:

- The M7 track pitch is 0.064 um, and 84 tracks make the M7 period of
  5.376 um. One M5 pair stands in each period, so every reserved M7 band lies
  between two M5 pairs.
- M9 has one strap of each net in every two M7 periods (10.752 um), placed
  between the M5 pairs. At 2.0 um it is the widest that the rules allow. It
  carries no signal.
- M8 repeats at twice the M6 pitch (10.8 um). Each M8 strap stands in the
  gap between two M6 pairs, where the 0.288 um straps of release 2.0's first
  layouts left 4.728 um, so the M6 landing of a via stack never meets a strap
  of the other net. The M6 straps are 0.160 um since, and M8 kept its place:
  its straps now stand 1.82 um above one pair and 1.56 um below the next.
- M6 at 0.160 um is the narrowest width above the minimum that the grid
  generator takes. A pair of 0.288 um straps was 0.672 um tall, more than a
  global-routing cell row of 0.57 um, and global routing overflowed where
  those rows crossed the M5 strap columns. M6 at twice the width had gained
  under 0.1 point of drop (runs/grid_drop.rst).
- The stacks from the rails to M5 land on M3 and M4 on the routing tracks.
  The rails stand 0.27 um apart and the M4 tracks start 12 nm off the core's
  edge, so an M4 landing at the rail's height mostly fell between two tracks
  and blocked both. On track it blocks one, and the global route's overflow on
  M4 fell from 13 tracks to 1 (runs/route_channels_release_2_0.rst).
- Over a macro, M1 to M4 are blocked and M6 is the only horizontal signal
  layer. A stack from M8 to M5 puts a pad on M6, so the stacks keep to five
  rows of cuts on a 0.114 um pitch. The pads are then 0.51 um tall, within
  the 0.64 um that M6 allows across its direction, and the M6 tracks between
  them stay free.

M5 stays at 0.12 um, although on the release 1.0 floorplan it carried most of
the fence's drop. There, 0.216 um straps left 149 router markers at the SRAM
pin edges of engine 1, against 64 with the narrow straps
(runs/route_wall_markers.rst and runs/grid_drop.rst).

M6 over the macros
------------------

We cut the M6 straps back from every macro, the engine SRAMs and the
record-buffer banks alike, once the grid is built. Over a macro M6 is the only
horizontal signal layer, and the first side-by-side layouts ran it over
capacity there. The supply path loses nothing. The macros take their supply
on M4 straps joined to the M5 straps, and the stacks from M8 reach M5 without
an M6 strap. Only the vias from M5 to an M6 strap go with the straps, and the
M6 landings of the stacks stay.

On the release 1.1 floorplan the cut removes 658 straps and 840 vias (log
line ``M6 straps cut back from the macros: 658 straps, 840 vias``). It
raised the global router's M6 capacity from 943,265 to 991,370 and lowered
the global-route overflow (runs/side_by_side.rst).

Fence grid and gap
------------------

The fence has its own grid with the same pattern. Both grids count their
offsets from the core's lower-left corner, which is also the fence's, so the
straps of both stand on one set of tracks. The M5 and M9 straps share their
x positions, and the M6 and M8 straps their heights.

The VDD_SW grid's region reaches 0.7 um east of the fence into the gap, to
x = 115.504, so that an M5 strap at the fence's edge keeps its vias to the
rails that end there. On the release 1.1 floorplan the fence's last M5 pair
falls inside the gap (VDD_SW at x = 115.248, VSS at 115.440), east of the
rails, and joins only the M6 and M8 straps. The fence's VDD_SW M8 straps end
at x = 115.308 and the always-on VDD M8 straps start at x = 120.564, 5.26 um
apart. No rows and no rails stand in the gap, so the two power nets never
meet.

The two grids are built apart, and the fence's VSS would float without a
joint. The fence reaches the north and south core edges, so the two VSS grids
meet only across the gap. Each VSS M8 strap of the fence ends across the gap
from an always-on VSS M8 strap at the same height, and an M8 piece from
x = 115.500 to 120.756 joins the two (Paisley-MVR design review, finding 22).
Fifteen pieces span the core's height (log line ``VSS joined across the
domain gap by 15 M8 pieces``). The VSS M9 strap that the pattern would put at
x = 116.936, over the gap and the band, belongs to neither grid, so the VSS
M9 straps on either side stand 21.5 um apart.

After the joint and the M6 cut, the layout flow checks the connectivity of
VDD, VDD_SW and VSS and stops if a net is cut apart. On the release 1.1
floorplan all three pass.

SRAM grids
----------

The SRAM supply pins are M4 straps. They join the M5 straps that cross the
macro, so the SRAMs need no ring. The engine SRAMs stand upside down (MX
facing west, R180 facing east) in one row along the north edge of each slab,
as two back-to-back pairs. The 256x64 macro in each engine's east pair spans
only y = 128.088 to 170.088. The record-buffer banks stand at the shared
column's east edge, one above the other at the centre line.

.. list-table::
   :header-rows: 1

   * - Grid
     - Macros
     - Lower left
     - Upper right
     - Supply
   * - ``sram_switched``
     - engine 1, west pair
     - 13.500, 86.088
     - 46.940, 170.088
     - VDD_SW, VSS
   * - ``sram_switched``
     - engine 1, east pair
     - 69.876, 86.088
     - 103.316, 170.088
     - VDD_SW, VSS
   * - ``sram``
     - engine 0, west pair
     - 129.762, 86.088
     - 163.202, 170.088
     - VDD, VSS
   * - ``sram``
     - engine 0, east pair
     - 186.138, 86.088
     - 219.578, 170.088
     - VDD, VSS
   * - ``sram``
     - lower record-buffer bank
     - 237.816, 38.880
     - 271.066, 85.680
     - VDD, VSS
   * - ``sram``
     - upper record-buffer bank
     - 237.816, 86.112
     - 271.066, 132.912
     - VDD, VSS

Engine 1's SRAMs belong to the fence's group, and ``sram_switched`` takes
them by that group. Both SRAM grids keep a halo of 0.8 um, which stays 0.2 um
inside the rows' own halo of 1 um. With a halo of 1 um a rail next to a
record-buffer bank fell into it and lost its vias (runs/place_two_engines.rst).

Reserved M7 tracks
------------------

A third of the M7 tracks, 28 in every 84, is reserved for the chip's buses.
The layout carries an M7 blockage 28 x 0.064 = 1.792 um wide in every
5.376 um period, over the full height of the die, each centred between two M5
strap pairs (50 blockages across the die). No via stack from M8 crosses a
reserved band, and the block's own signals route on M2 to M7 in what is
left. The floorplan check holds the reserved share within two points of a
third and allows no supply shape on a reserved track. The abstract handed to
the chip leaves the reserved bands open and blocks M7 only where the block's
own wires are.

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
     - Static drop, release 2.0 (runs/release_2_0.rst)
     - Release 1.1 (runs/release_1_1.rst)
     - Release 1.0 (runs/release_1_0.rst)
     - Limit
   * - VDD
     - 1.36%
     - 1.40%
     - 1.31%
     - 2.4%
   * - VDD_SW
     - 1.62%
     - 1.92%
     - 1.40%
     - 2.4%
   * - VSS
     - 1.66%
     - 1.75%
     - 1.43%
     - 2.4%

The layout flow has a drop step of its own (``make ir_drop``) that takes the
same feed points but lets every net switch 0.15 times a cycle instead of
using the workload's activity. It serves to compare grid variants and gives
higher figures. On the release 1.0 floorplan, for example, it gave 3.28% on
VDD, 3.65% on VDD_SW and 4.40% on VSS (runs/route_stack_rows.rst), and on
side-by-side run 3 3.82%, 3.73% and 5.59%. It does not judge the limit.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0 (runs/release_1_0.rst)
   * - power at the workload, whole block (estimate, contains the SRAM
       estimate)
     - 51.16 mW
     - 49.62 mW
   * - of it in the ten SRAMs (estimate, typical-only views)
     - 28.50 mW
     - 28.49 mW
   * - leakage
     - 1.70 mW
     - 1.64 mW

Of the SRAM figure, 10 x 2.5 = 25 mW is the count per macro and the rest
comes from the views at the workload's activity (3.50 mW in release 1.1,
3.49 mW in release 1.0).
