Router markers at the SRAM walls
================================

Four runs on the netlist of 96,612 cells (area 27,789 um2) took the flow to the new ECO
stage, and none reached it with a clean route. Extraction refuses a layout with shorts,
so the ECO stopped each time before any repair:

::

   [ERROR RCX-0577] 72 faults of the layout; no parasitics are kept.
   Error: eco.tcl, 30 RCX-0577

Most markers are M6 shorts at the pin edges of engine 1's west pair (x 20 to 70 um,
y 100 to 150 um), at the east edge of engine 0's collocated window and at the record
buffer banks. They sit on ordinary signal nets (161 of 206 named nets in one run, 25 on
SRAM pins and 20 on scan hops). Over a wall, M6 is the only horizontal layer, and each
stack from M8 to M5 puts a pad of 0.12 x 1.6 um on M6 (``via6_7_120_1600``), so the M8
strap width decides how many M6 tracks cross a wall.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Markers after the first call
     - After the last call
   * - 1
     - M5 0.12, M8 2.0, M9 2.0 um
     - 64
     - 64 (second call only)
   * - 2
     - M5 0.216, M8 2.0, M9 2.0 um
     - 227
     - 149
   * - 3
     - M5 0.12, M8 2.0, M9 2.0 um
     - 103
     - stopped in the second call
   * - 4
     - M5 0.12, M8 1.6, M9 2.0 um
     - 74
     - 39

From run 2 on, nets that markers name lose their wires and are routed again from their
guides, up to three rounds (``flow/route_markers.tcl``). That took run 4 from 64 to 39
markers and no further.

In run 4 hold repair added 4,345 buffers after the tree and 1,521 at global route, 5,866
against 10,426 in the first final layout on the earlier netlist.

Not reached in any run: the ECO's repair, the final step, the GDS, the hand-off views,
the picture and the floorplan check on a final database. The first final layout in
``build/flow/final`` has been overwritten by none of these runs, but its stamps no longer
match the sources.
