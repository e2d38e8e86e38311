First global route: three even lanes
====================================

The netlist after the RTL's timing fixes has 92,986 cells (27,257 um2 with the
macros). Placement gave setup WNS -233 ps at the slow corner and hold WNS -7.9 ps at
the fast one, and the tree and repair brought setup to -57 ps. Global routing then
stopped:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              727875        239181           32.86%             5 /  0 / 2652
   M4              861680        444663           51.60%             4 /  0 / 2320
   M6              690832        413453           59.85%             4 /  0 / 17907
   Total          5113609       2562344           50.11%            13 /  8 / 23709
   [WARNING GRT-1285] 2510 nets must cross the edge of the area from (0.0, 0.0) to
   (136.8, 180.9) um, but at these settings the router counts 1430 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Each engine's SRAM pairs split its half into three even lanes. A pair blocks M1 to M4
over 33 um and stands 84 um tall in a half 88 um tall, so nearly all traffic between
lanes, and between the engine and the shared column, crosses the pairs on M6 alone.
The tightest spot (159%) lay over engine 0's east pair.

The fix put the pairs near the ends of the quadrant, with outer lanes of 15% of the
free width, so that most of the engine's logic shares one lane. The result is in
route_end_pairs.rst.
