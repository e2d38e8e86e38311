Runs
====

Each run that decided something has a record in this folder. Slacks are in ps, setup
at the slow corner and hold at the fast one, from the last stage that the run reached.
Overflow is the global router's, in tracks over the adjusted capacity. Area is the
cell and macro area at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - first_synthesis
     - synthesis
     - -424
     - -260,543
     -
     -
     -
     - 28,720
   * - place_two_engines
     - placement
     - -816
     - -3,656,756
     - -0.2
     -
     -
     - 31,691
   * - cts_scan_enable
     - clock tree
     - -451
     - -442,317
     - 1.9
     -
     -
     - not taken
   * - route_even_lanes
     - global route, failed
     - -57
     - not taken
     - 7.4
     - 23,709
     -
     - not taken
   * - route_end_pairs
     - detailed route
     - -27.6
     - -1,362
     - 9.9
     - 3,614
     - 205
     - 32,190
   * - route_west_pairs
     - global route, failed
     - -84.5
     - -25,848
     - 5.1
     - 11,394
     -
     - not taken
   * - route_east_window
     - detailed route
     - -124
     - -53,046
     - 2.6
     - 6,346
     - 73, then 0
     - 31,811
   * - final_first
     - final (GDS)
     - -118.1
     - -43,373
     - -36.7
     - 6,346
     - 0
     - 31,811
   * - signoff_early
     - early sign-off, failed on sdc
     -
     -
     -
     -
     -
     -
   * - scan_leaf_order
     - clock tree
     -
     -
     -
     -
     -
     -
   * - grid_drop
     - drop analysis on the first final layout
     -
     -
     -
     -
     -
     -
   * - route_wall_markers
     - detailed route, 39 markers, ECO failed
     -
     -
     -
     -
     -
     -
   * - signoff_first
     - whole sign-off of the final_first layout
     - -112.7
     - -33,450
     - -40.0
     -
     - 346 (DRC deck), 0 (router)
     - 31,618
   * - route_stack_rows
     - final (GDS), ECO passed
     - 0.9
     - 0
     - 10.7
     - 1,387
     - 0
     - 32,296
