First final layout
==================

The flow ran from the floorplan to the GDS in one pass (``make final``) on the
92,986-cell netlist, with the pairs at both ends of each quadrant, the collocated
window facing east and the second router call. The router's first call left 73 markers
and the second closed them:

::

   [INFO FLW-0985] 73 router violations left, routing again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0990] supplies: 100790 cells on VDD_SW, 142049 on VDD

The floorplan check passes on the final database, after fill and taps inside the fence
were exempted from ``fence:always_on`` (they are on VDD_SW and in no group).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, slow (ps)
     - -118.1 / -43,373
   * - setup WNS, fast (ps)
     - 170.1
   * - hold WNS / TNS, fast (ps)
     - -36.7 / -3,230
   * - hold WNS / TNS, slow (ps)
     - -8.0 / -52
   * - global-route overflow, adjusted (tracks)
     - 6,346, no gcell edge short of free tracks
   * - router violations
     - 0
   * - cells (without fill and taps)
     - 122,861, of which 10,426 hold and 3,965 clock buffers
   * - SLVT share
     - 18.1%
   * - cell and macro area
     - 31,811 um2 (72%)
   * - core
     - 251.4 x 176.6 um (1.42:1)

Timing comes from the flow's own extraction, read for each corner. Two faults remain:

- Setup. The worst path runs from the syntax decode (``u_decode.picture[69]``) to the
  clock-gate enable of engine 0's 256x64 macro. It was -124 ps at global route. The
  resolver's scaling paths follow at -116 ps.
- Hold at the fast corner. The worst paths are scan shifts between neighbour-store
  flops of engine 1, with 80 ps of skew between two leaves of the switchable tree. One
  stage of that tree (``clkbuf_3_0_0__03835_``) takes 86 ps, where the tree was built
  for about 30. The tree's root is the switchable clock gate at the fence's south-east
  corner, and its branches to the west of the fence cross engine 1's SRAM walls on M6.

After extraction 32 pins exceed the slew limit of 320 ps, the worst at
``u_fetch.held_addr[4]`` (528 ps). No repair runs after detailed routing yet.

The flow's drop analysis (a 50 um pattern of 16 um bumps for every net, default
activity) gave 32.6 mV on VDD (5.2%), 25.5 mV on VDD_SW (4.0%) and 27.7 mV on VSS,
above the limit of 2.4%. It is not the sign-off figure, which takes the workload's
activity and the bump plan's feed points, but it points to the grid as the next risk.
Not run: sign-off, the early sign-off run (no configuration yet), equivalence of the
final netlist, and any check of the GDS.
