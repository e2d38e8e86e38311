Routing with the collocated window facing east
==============================================

The pairs stand at both ends of each quadrant again. The east pair now holds the 256x64
macro facing the main lane and the collocated window facing east, towards the fetch
unit, and the south pins start east of the lower engine's SRAMs. Global routing passed
with overflow only against the adjusted capacity:

::

   M6              692736        377557           54.50%             3 /  0 / 2667
   Total          5130773       2450664           47.76%            10 /  9 / 6346
   [INFO GRT-9010] 5309 gcell edges exceed the adjusted capacity by 6346 tracks; all
   have free tracks.
   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to
   131% near (189.2, 87.8) um. ... 0 gcell edges short of free tracks ... most such
   dies close.

The router's single call stopped at 73 markers, most of them at the east (pin) edge
of the collocated windows:

::

   [WARNING DRT-9910] 73 violations are left after 8 rounds; this call does not close
   the route.
   Violations left: 33 Short on M6, 11 Lef58EolKeepOut on M4, 6 Lef58EolKeepOut on M6, ...
     12 at ( 190.56 91.25 ) - ( 190.69 92.09 ): pins or wires hemmed in by obstructions
     or supply wires

A second call of the router on the same database, from those wires, took 2.7 minutes
and closed the route (``Number of violations = 0``). The flow now makes that call
whenever the first leaves a marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pairs at the ends
     - Window facing east
   * - global-route overflow, adjusted (tracks)
     - 3,614
     - 6,346
   * - gcell edges short of free tracks
     - 68
     - 0
   * - router violations, first call
     - 205
     - 73
   * - router violations, second call
     -
     - 0
   * - clock skew, clk (ps)
     - 69
     - 126
   * - setup WNS after the tree, slow (ps)
     - -12
     - -61
   * - setup WNS at global route, slow (ps)
     - -27.6
     - -124
   * - hold buffers
     - 10,265
     - 6,363
   * - cell area, routed (um2)
     - 32,190 (73%)
     - 31,811 (72%)

Setup got worse. The worst path at global route now runs from the syntax decode to the
clock-gate enable of engine 0's 256x64 macro, whose pins face the main lane while its
logic spreads across the engine. The final figures are in final_first.rst.
