Paisley-MVR power grid and bumps
================================

Paisley-MVR has two supplies over one ground. VDD feeds the low engine pair
``u_pair_low`` (engines 0 and 1 with their eight SRAMs) and every cell of the
top: the syntax port registers and skids in the west strip, the clamps, and the
shared column with the two record banks, the ring and power control. VDD_SW
feeds the high engine pair ``u_pair_high`` (engines 2 and 3 with their eight
SRAMs), which is the only instance of the switchable domain PD_SW and fills its
fence along the north edge. VSS is one net over both domains. The block has no
power switch, so VDD_SW arrives switched from the chip and must never be on
while VDD is off.

The grid is built in two levels. Each pair builds its grid from the rails up to
M8, and its M8 straps are its supply pins. The top lays an M9 mesh over the
whole die, which crosses the pairs' M8 straps and joins them, and builds rails
and M5, M6 and M8 straps only under its own cells. Each supply enters at bumps
on a 50 um array, fed onto the M9 straps under each pad. M7 carries no power,
and a third of its tracks is left to the chip.

Positions are in um from the die's lower-left corner. Figures marked as
derived are computed from the layout flow's floorplan and grid settings, not
read from a layout.

Outline and regions
-------------------

The die follows from the pair's outline of 312.12 x 112.59 um and the top's
fixed widths (Paisley-MVR plan, Floorplan). The boxes below are derived from
the same settings.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left
     - Upper right
     - Supply
   * - die
     - 0, 0
     - 364.242, 230.580
     -
   * - core
     - 0.540, 0.540
     - 363.702, 230.040
     -
   * - low pair, R0
     - 5.952, 0.540
     - 318.072, 113.130
     - VDD
   * - clamp band
     - 5.952, 113.130
     - 318.072, 115.830
     - VDD
   * - VDD_SW fence and grid region, high pair, MX
     - 5.952, 117.450
     - 318.072, 230.040
     - VDD_SW
   * - domain gap, 1.62 um on the fence's west, south and east sides
     - 4.332, 115.830
     - 319.692, 230.040
     - none (no rows, no rails)
   * - shared column
     - 319.680, 0.540
     - 363.702, 230.040
     - VDD
   * - east clamp band, inside the column
     - 319.680, 117.450
     - 322.920, 230.040
     - VDD

The west strip takes the rest of the core west of the pairs, up to x = 5.952
beside the low pair and up to the gap at 4.332 beside the fence. The main
sizes follow from the settings:

- The pairs' x is the core margin, the 3.78 um west strip and the gap,
  0.54 + 3.78 + 1.62 = 5.94, rounded up to three M7 pitches,
  31 x 0.192 = 5.952.
- The fence is the high pair's outline. It hangs 112.59 um from the core's
  north edge to y = 117.45, one gap above the band.
- The column starts one gap east of the pairs, 5.952 + 312.12 + 1.62 =
  319.692, snapped to the 0.054 um site grid at 319.680, and runs to the
  core's east edge, about the 44.01 um of the settings.
- The core's centre line, y = 115.29, lies in the clamp band.

The macro step then moves each pair in y to put its M4 pins on track. The low
pair stands at y = 0.576, and the high pair's origin stays at 117.45
(derived).

Engine pair grid
----------------

The pair has one domain, and both copies carry the same grid. Each engine's
SRAMs stand along the pair's south edge, which is the die's north edge in the
mirrored high copy. Their supply pins are M4 straps, joined to the M5 straps
that cross them, so they need no ring. The pair's layers are those of the
strap table below, from M1 to M8. M8 is the top layer of the pair's grid and
carries its VDD and VSS pins, 5.4 um apart. The pair has no M9.

We cut the pair's M6 straps back from every SRAM once the grid is built, up to
the last via before the macro. Over a macro M6 is the only horizontal signal
layer, and the straps there ran the pair's first global route over capacity
(run record "Engine pair layout", Congestion at the SRAM walls). The supply
path loses nothing, because the stacks from M8 reach M5 without an M6 strap.
Each stack keeps an M6 patch over its two via landings.

Top grid
--------

The top has three kinds of grid:

- The always-on grid lies under the top's own cells in the west strip, the
  clamp band and the shared column, with rails and M5, M6 and M8 straps, and
  carries the VDD and VSS M9 mesh over the die outside the fence.
- The switched grid has only the M9 mesh over the fence, VDD_SW and VSS, on
  the same pattern as the always-on mesh. Its offset is counted from the
  fence's corner and shifted, so both meshes stand on one set of tracks.
- Macro grids join each pair's M8 straps to the M9 straps that cross them,
  with no halo, and the record banks' M4 supply pins to the M5 straps with a
  halo of 0.8 um. The low pair joins VDD and VSS. The high pair's VDD pin is
  connected to VDD_SW, so it joins VDD_SW and VSS.

Both levels use one strap pattern, and the top takes its M5 phase from the
pairs' origin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Power to VSS gap (um)
     - Pitch of one net (um)
     - Offset in the grid scripts (um)
     - Level
   * - M1, M2
     - rails on the row edges
     - 0.018
     -
     - 0.54
     - follows the rows
     - both
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.376
     - 0.3 from the pair's core edge, 1.416 from the top's (derived)
     - both
   * - M6
     - horizontal
     - 0.160
     - 0.096
     - 5.4
     - 0.513
     - both
   * - M8
     - horizontal
     - 1.6
     - 3.8
     - 10.8
     - 2.749 (derived)
     - both, the pair's supply pins
   * - M9
     - vertical
     - 2.0
     - 3.376
     - 10.752
     - 3.104 from the core's edge, 8.444 from the fence's (derived)
     - top, whole die

The layers are joined M1 to M2, M2 to M5, M5 to M6, M5 to M8 and, at the top,
M8 to M9. M3, M4 and M7 carry no strap. From the feed points of the bump plan,
the VDD and VDD_SW M9 straps are centred at x = 3.644 + 10.752k and the VSS
straps 5.376 um east of them. The sizes follow from M7 and from the macros:

- M7 has 84 tracks of 0.064 um in 5.376 um. One M5 pair stands in each period,
  so every reserved M7 band lies between two M5 pairs and no stack from M8
  crosses it.
- M6 at 0.160 um is the narrowest width above the minimum that the grid
  generator takes. Narrowing it from 0.288 um took M6's global-route overflow
  from 18 to 13 tracks (run record "Global-route overflow of release 2.0"),
  and straps of twice 0.288 um had gained under 0.1 point of drop (run record
  "Static drop with the bump plan as sources").
- M8 repeats at twice the M6 pitch and lies between the M6 pairs, so the M6
  landing of a stack never meets a strap of the other net.
- The stacks from the rails to M5 land on M3 and M4 on the routing tracks, so
  each M4 landing blocks one track and not two (run record "Global-route
  overflow of release 2.0").
- The stacks from M8 to M5 keep to five rows of cuts on a 0.114 um pitch. Their
  M6 pads then stay within the 0.64 um that M6 allows across its direction, and
  the M6 tracks between them stay free over the macros.

Over the record banks the top's M6 straps are cut back in the same way. Over a
bank M6 is the only horizontal signal layer, and with the straps in place most
router violations of the first routed top sat within 10 um of the banks' pin
edges (run record "Top level with two engine pairs", Runs).

The two VSS meshes are built apart, and the fence's VSS M9 straps, which stop
5 to 10 um inside the fence, touch no always-on VSS shape. Each is joined by an
M9 piece to the always-on VSS strap below it in the same column, across the gap
and the band. The layout flow stops if no such joint is found. The always-on
VDD mesh and the VDD_SW mesh never meet, because the gap has no rows and no
rails and each M9 strap belongs to one grid. After the joint and the M6 cut
the flow checks the connectivity of VDD, VDD_SW and VSS, and stops if a net is
cut apart. The sign-off grid and LVS checks passed at both levels in the
release 3.0 runs.

Reserved M7 tracks
------------------

The top lays an M7 blockage of 28 tracks (1.792 um) in every 5.376 um over the
full height of the die, pairs included. The blockages are centred at
x = 4.800 + 5.376k, between two M5 pairs. Counted from the die's west edge
(track 0 at x = 0.016), the first covers tracks 61 to 88 and each next one
the 28 tracks 84 further on. These are tracks 52 to 79 in the pair's frame,
because the pairs' origin lies 93 tracks east of the die's edge. The die holds
67 blockages, and tracks 0 to 4, in the core margin at the west edge, lie in
none (all derived). The floorplan check holds the reserved share within two
points of a third and allows no supply shape on a reserved track.

Bump plan
---------

Bumps stand on a 50 um array centred on the core in x. The core is 363.16 um
wide, so 7 columns fit, at x = 182.12 + 50k for k = -3 to 3. The rows stand
half a pitch either side of the centre line at y = 115.29, and each half of the
core takes two, at y = 40.29, 90.29, 140.29 and 190.29. Power and ground
alternate as on a chessboard. A power site over the fence carries VDD_SW and
every other power site VDD, so the east power site of row 140.29, over the
shared column, carries VDD.

.. list-table::
   :header-rows: 1

   * - Row y
     - x 32.12
     - x 82.12
     - x 132.12
     - x 182.12
     - x 232.12
     - x 282.12
     - x 332.12
   * - 190.29
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 140.29
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD
   * - 90.29
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 40.29
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

No pad reaches over the domain gap, and the bump script fails if one does. The
pads of row 140.29 start 14.84 um above the fence's south edge, and the pad at
x = 332.12 starts 4.43 um east of the gap (derived).

A pad covers 16 x 16 um and feeds every M9 strap of its net under it, at the
pad's centre height and 6 um above and below. A site over one strap of its net
has three feed points and a site over two has six. The power sites at
x = 132.12 and 282.12 and the VSS sites at x = 32.12, 182.12 and 332.12 cover
one strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Feed points
     - x of the M9 straps that carry them
   * - VDD
     - 8
     - 42
     - 25.148, 35.900, 78.908, 89.660, 132.668, 175.676, 186.428, 229.436,
       240.188, 283.196, 326.204, 336.956
   * - VDD_SW
     - 6
     - 30
     - 25.148, 35.900, 78.908, 89.660, 132.668, 175.676, 186.428, 229.436,
       240.188, 283.196
   * - VSS
     - 14
     - 66
     - 30.524, 73.532, 84.284, 127.292, 138.044, 181.052, 224.060, 234.812,
       277.820, 288.572, 331.580

``make bump_plan`` writes the feed points from the floorplan into
``signoff/paisley_mvr.bumps.toml``, which is generated and committed with its
script. The top's sign-off configuration includes it, the layout flow's drop
step reads it, and the hand-off carries it as the bump plan. The target stops
when the plan it writes differs from the committed one, so a new core size
moves the bumps and the drop must then be judged again.

Static drop
-----------

The specification allows 3% static drop at 1.25 times the power of the peak
workload. Drop is linear in current, so each net is held to 2.4% at the
workload's power. The drops of the two levels add, and the locked limits
give 1.2% to the pair and 1.2% to the top. Sign-off takes the activity of the
testbench's sustained workload and adds the 2.5 mW counted for each SRAM to
what its view gives. The pair's run feeds each net at the pair's M8 supply
pins, and the top's run at the feed points of the bump plan. The SRAM views
are typical only, so the power and every drop figure below are estimates. At
the workload the pair's run gave 32.6 mW and the top's 75.5 mW, with each
pair at its own run's power.

.. list-table::
   :header-rows: 1

   * - Net
     - Pair, its second sign-off run
     - Top, its power and drop checks after the pair's run
     - Limit per level
   * - VDD
     - 0.66%
     - **2.68%** (18.7 mV), at the low pair's supply pins
     - 1.2%
   * - VDD_SW
     - 0.66% (the pair's VDD, in the high copy)
     - **2.55%** (17.8 mV), at the high pair's supply pins
     - 1.2%
   * - VSS
     - 0.53%
     - **2.87%** (20.1 mV), at the low pair's supply pins
     - 1.2%

``scripts/drop_sum.py`` adds the pair's worst drop to the top's drop at each
copy's supply pins, on the reports of the same two runs:

.. list-table::
   :header-rows: 1

   * - Copy
     - Net
     - Pair
     - Top at the copy's pins
     - Sum
     - Limit
   * - ``u_pair_low``
     - VDD
     - 0.661%
     - 2.678%
     - **3.338%**
     - 2.4%
   * - ``u_pair_low``
     - VSS
     - 0.527%
     - 2.868%
     - **3.395%**
     - 2.4%
   * - ``u_pair_high``
     - VDD_SW
     - 0.661%
     - 2.545%
     - **3.206%**
     - 2.4%
   * - ``u_pair_high``
     - VSS
     - 0.527%
     - 2.646%
     - **3.173%**
     - 2.4%

All figures come from the second release 3.0 runs (run record "Release 3.0
sign-off runs", Second runs). The pair meets its share. The top is over its
share on all three nets, and the sum is over 2.4% at both copies, so this
grid and bump plan do not meet the specification. The top's ir check and
the drop sum stand in ``signoff/pending``. In the first runs the top's worst
VDD point was a clock buffer in the clamp band at 5.34%; in the second the
worst points of every net are the pairs' supply pins.

The cause has not been analysed. The drop at the pairs' pins is the current
of a 32.6 mW block fed from the M9 mesh through its M8 straps, with the bump
sites 50 um apart; no run record splits it between the mesh, the vias and
the straps.

The layout flow has a drop step of its own (``make ir_drop``). It takes the
same feed points but lets every net switch 0.15 times a cycle, and serves to
compare grid variants. It does not judge the limit, and no run record holds a
figure of it for the four-engine die.
