Routing with the pairs at the quadrant's ends
=============================================

With the pairs near the ends of each quadrant, global routing finished and the flow
went on to detailed routing:

::

   M2              723807        213728           29.53%             3 /  0 / 342
   M4              860207        407076           47.32%             3 /  0 / 347
   M6              690832        347381           50.28%             3 /  0 / 2900
   Total          5108389       2213709           43.33%             9 /  2 / 3614
   [INFO GRT-9011] Tightest area (161.9, 0.0) (164.2, 2.3) um: 123% of what
   detailed routing can fill; 1.9% of the die is above 100%.

The router did not close:

::

   [WARNING DRT-9910] 205 violations are left after 6 rounds; this call does not
   close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks
   (most over g_engine\[0\].u_engine.u_col_window.u_macro)
   Violations left: 117 Short on M6, 20 Lef58EolKeepOut on M6, 16 Lef58EolKeepOut on M5, ...
     12 at ( 158.05 65.01 ) - ( 158.63 65.86 ): more nets than tracks

The shorts cluster on M6 along the west (pin) edge of engine 0's collocated window
(x 150 to 160 um). The east pair stood between the engine's main lane and the shared
column, so the window's write data from the fetch unit, the records and the other
shared traffic all crossed it on M6, and the pins of the window, which faced west,
were reached from over the macro. The south pins also sat over the east pair, where the
tightest global-route spot lay. Extraction refused the layout (``217 faults of the
layout; no parasitics are kept``), so no final timing was taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three even lanes
     - Pairs at the ends
   * - global-route overflow (tracks)
     - 23,709
     - 3,614
   * - setup WNS after the tree, slow (ps)
     - -57 (tree before the domain fix)
     - -12
   * - setup WNS at global route, slow (ps)
     -
     - -27.6
   * - hold WNS after repair, fast (ps)
     - 7.4
     - 9.9
   * - hold buffers
     - 9,364
     - 10,265
   * - router violations
     -
     - 205
   * - cell area, routed (um2)
     -
     - 32,190 (73%)

The fix puts both pairs at the west end of the quadrant, with the collocated window
facing the engine's main lane, and the south pins east of the lower engine's SRAMs.
