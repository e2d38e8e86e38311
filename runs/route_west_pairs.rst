Global route with both pairs at the west end
============================================

To take every wall out of the way between the engine's main lane and the shared
column, both pairs were moved to the west end of each quadrant (outer lanes of 15 and
22 um), with the collocated window facing the main lane. Global routing got worse:

::

   M2              726000        234274           32.27%             5 /  0 / 2202
   M4              861907        428084           49.67%             4 /  0 / 1465
   M6              692736        380162           54.88%             4 /  0 / 7473
   [WARNING GRT-1285] 2037 nets must cross the edge of the area from (0.0, 0.0) to
   (93.5, 180.9) um, but at these settings the router counts 1711 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The SRAMs of the two west lanes exchange about 1,000 nets per half with the main lane,
more than the shared column does, and all of them now crossed the inner pair. The tree
was also worse (skew 148 ps against 69 ps, setup WNS -84 ps after repair against
-12 ps).

The run went back to a pair at each end. To cut what crosses the east pair, the
collocated window now faces east, towards the fetch unit that writes it, and the
256x64 macro faces the main lane. The south pins start east of the lower engine's
SRAMs.
