Release 1.1
===========

Release 1.1 is one ``make all`` and one ``make signoff`` from a fresh clone of
commit 084a977, with ``build/`` a link to an empty folder, on this machine's
15 cores:

::

   make all THREADS=8      # synthesis, layout, ECO, own checks, hand-off views, picture
   make signoff THREADS=8  # the final views' own checks again, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

It started at 04:29 and ended at 05:40, 71 minutes. ``runs/signoff.csv`` is its
record. The RTL is the frozen one of commit ab3dfd8, and the netlist is the
same 96,602-cell synthesis as in release 1.0. Only the floorplan, grid, clock
and repair scripts changed (runs/side_by_side.rst, runs/clock_tree.rst,
runs/post_tree_constraints.rst).

An earlier release run at commit 6066ba7 stopped in ``make all`` at ``make
check_clamps_final``:

::

   nets leaving 517
   clamped 513 (clamp cells: 509 named in the UPF, 4 added in layout)
   violations 4
     g_engine[1].u_engine._16379_ from g_engine[1].u_engine._47745_: read by
     rebuffer25360 (INVx3_ASAP7_75t_SL), which is no clamp

Timing repair had built chains of inverters between VDD_SW registers and
their clamps. The domain step of that commit let an added cell join VDD_SW
only when its own driver was in VDD_SW or it stood in the fence, so the later
links of each chain stayed on VDD, and the step then moved them out of the
fence. Commit 084a977 traces the chain of added cells back to its source
instead, and the check passed with 518 of 518 nets in this run. The run
before that, at commit 9a972dc, stopped at ``make check_flow`` on 828 router
markers (runs/side_by_side.rst, run 3).

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         9 of 9 items passed, 91 s
   PASS  crossings    10 of 10 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 836 s
   PASS  bench        16 of 16 items passed, 1046 s
   PASS  coverage     3 of 3 items passed, 1095 s
   PASS  macros       15 of 15 items passed, 1337 s
   PASS  power        4 of 4 items passed, 1489 s
   PASS  electrical   19 of 19 items passed, 1592 s
   PASS  parasitics   3 of 3 items passed, 1594 s
   PASS  slack        54 of 54 items passed, 1603 s
   PASS  corners      14 of 14 items passed, 1604 s
   PASS  gatesim      24 of 24 items passed, 2015 s
   PASS  ir           3 of 3 items passed, 2200 s
   PASS  routing      6 of 6 items passed, 2216 s
   PASS  drc          3 of 3 items passed, 2336 s
   PASS  rtl          7 of 7 items passed, 2396 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  exceptions   3 of 3 items passed, 3330 s
   PASS  constrained  26 of 26 items passed, 3332 s
   PASS  clocks       24 of 24 items passed, 3332 s
   PASS  sdc          30 of 30 items passed, 3332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_mpu_per_s: 266.8 (at least 533) [open: 266.8 M PU/s against 533 with two engines: ...
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the throughput goal, listed in ``signoff/pending``: two
engines give 266.8 M PU/s against at least 533 (runs/engine_count.rst). The
goals die_area_um2 (47,032.8 against at most 47,100) and die_aspect (1.586
against 1.52 to 1.68) pass.

Before and after
----------------

Release 1.0's figures are those of runs/release_1_0.rst. Latency, skew and
slew are sign-off's: the mean ``clk`` arrival at the slow corner, the skew at
the port registers' clock and the worst clock slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - die width over height
     - 1.437
     - 1.586
   * - die, core (um)
     - 259.9 x 180.9 (47,015 um2), 255.9 x 176.6
     - 273.1 x 172.2 (47,033 um2), 269.0 x 167.9
   * - setup slack, SS
     - +23.7 ps
     - +20.4 ps, engine 1's ``operand_factor`` to ``c5_spatial_shifted``
   * - hold slack, FF and SS
     - +6.8 ps, +18.7 ps
     - +9.7 ps (engine 1's ``c7_predicted``), +25.1 ps
   * - global-route overflow before detailed routing
     - 91 tracks
     - 9 tracks, all on M6, one per edge, all with free tracks
   * - static drop VDD, VDD_SW, VSS (estimate)
     - 1.31%, 1.40%, 1.43%
     - 1.40%, 1.92%, 1.75% (limit 2.4%)
   * - clock latency, skew, slew
     - 437.4 ps, 78.3 ps, 45.0 ps
     - 272.3 ps, 40.8 ps, 31.5 ps
   * - port registers from the mean arrival
     - 19.2 ps
     - 17.8 ps (limit 41.65)
   * - power at the workload (estimate), SRAMs, leakage
     - 49.62 mW, 28.49 mW, 1.64 mW
     - 51.16 mW, 28.50 mW, 1.70 mW
   * - wire length, vias
     - 1,345,955 um, 1,496,688
     - 1,329,646 um, 1,448,010
   * - placed cells, cell area, utilization
     - 120,327, 18,756 um2, 70.59%
     - 117,858, 18,741 um2, 70.56%
   * - DRC
     - 0 judged markers in 99 of 494 windows
     - 0 judged markers in 101 of 504 windows
   * - bench, gate simulation, coverage, mutants
     - 16/16, 24/24, 98.0% / 97.8%, 90.0% / 85.0%
     - 16/16, 24/24, 98.0% / 97.8%, 90.0% / 85.0%

The drop on VDD_SW rose from 1.40% to 1.92%. The fence's four VDD_SW bumps
feed engine 1 and its SRAMs over the west end, where release 1.0 had four
sites over a wider fence, and the M6 straps over the macros are gone. The
limit is 2.4%.

The clock tree's latency per domain, from ``make clock_report`` in the same
run (SS, the flow's own extraction):

::

   group                      sinks   min_ps  mean_ps   max_ps  skew_ps       buffers       gates
   clk VDD flop               13086    280.0    296.3    318.5     38.6      6 to 8       0 to 1
   clk VDD sram                   6    227.6    234.0    239.5     11.9      5 to 5       1 to 1
   clk VDD_SW flop            10230    274.4    290.9    316.2     41.8      5 to 6       1 to 2
   clk VDD_SW sram                4    231.2    240.8    249.4     18.2      4 to 4       2 to 2
   ring_clk VDD flop            464    104.7    107.0    111.5      6.8      2 to 3       0 to 1

Own checks
----------

The same run's own checks on the final views all passed: the floorplan check
(die 1.586:1 in the limits' window, 550 clamps in the band, 262 skid cells
east of it, no always-on cell in the fence, 16 chains), the flow check (setup
+20.1 ps and hold +9.8 ps in the flow's own timing, 0 router markers), 518 of
518 leaving nets clamped, SLVT 21.17%, 16 of 16 scan chains shifted, the
four-state power-down and reset runs on the final netlist, ``equiv_final``
(EQUIVALENT), placed timing +15.7 ps in func and func_sw_off, the clock report
and the hand-off views. The clock-tree log holds no STA-3438 warning.

Grid and bump plan
------------------

The grid of this release stood on the side-by-side floorplan: the VDD_SW
fence with engine 1 at the west end, the gap and the clamp band on its east
edge, engine 0's slab and the shared column. Positions are in um from the
die's lower-left corner, and the figures come from this floorplan's layout
and its flow log.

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

Five bump columns stood at x = 36.57, 86.57, 136.57, 186.57 and 236.57 and
four rows at y = 11.13, 61.13, 111.13 and 161.13, about the core's centre
line at y = 86.13. The two west columns lay over the fence, and four of their
sites carried VDD_SW. The nearest pad edge was at x = 94.57, 20.2 um west of
the fence's edge.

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

The VSS M9 straps stopped at the outermost VSS M8 straps (y = 9.5 and
162.3), so the VSS sites of the south row lost their lowest feed point and
those of the north row their highest, and the north-east VSS site, over a
single strap, kept two.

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

At the domain gap the fence's last M5 pair fell inside the gap (VDD_SW at
x = 115.248, VSS at 115.440), east of the rails, and joined only the M6 and
M8 straps. The fence's VDD_SW M8 straps ended at x = 115.308 and the
always-on VDD M8 straps started at 120.564, 5.26 um apart. The fence's VSS
was joined to the always-on VSS by M8 pieces from x = 115.500 to 120.756
(log line ``VSS joined across the domain gap by 15 M8 pieces``). The VSS M9
strap that the pattern would have put at x = 116.936 belonged to neither
grid, so the VSS M9 straps on either side stood 21.5 um apart. The layout
carried 50 M7 blockages across the die.

The M6 cut over the macros removed 658 straps and 840 vias (log line ``M6
straps cut back from the macros: 658 straps, 840 vias``). The engine SRAMs
stood upside down (MX facing west, R180 facing east) in one row along the
north edge of each slab, and the record banks at the shared column's east
edge:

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

The 256x64 macro in each engine's east pair spanned only y = 128.088 to
170.088.

Of the 28.50 mW in the ten SRAMs, 10 x 2.5 = 25 mW is the count per macro and
3.50 mW came from the views at the workload's activity (3.49 mW in release
1.0). The layout flow's drop step (``make ir_drop``, every net switching 0.15
times a cycle) gave 3.82% on VDD, 3.73% on VDD_SW and 5.59% on VSS on run 3
of the side-by-side floorplan (run record "Side-by-side floorplan"). It
compares grid variants and does not judge the limit.

What the run did not cover
--------------------------

These are the command's own notes, and they stand as written:

- The DRC deck ran on 101 of the die's 504 windows, and 59,196 markers lie in
  14 rules that stock blocks break too and are not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and the SRAMs are black boxes with their LEF pins only.
- The RTL match is not a full proof: 388 of 73,098 compare points rest on
  20,000 random cycles. The RTL match and the equivalence hold ``scan_en`` at
  0 and leave the scan outputs out.
- One set of RC rules serves the slow and the fast corner.
- The mutant survivors are the same six as in release 1.0 (10, 13, 26, 105,
  106 and 111).
- Power activity comes from a run without cell delays, so glitch power is left
  out. SRAM power and timing come from typical-only views and the 2.5 mW
  counted per macro, so power, IR drop and the SRAM paths are estimates.
- Mutant survivors were not tried for equivalence. Each is answered by
  reasoning in the testbench notes.

Global routing still starts detailed routing 9 tracks over the adjusted
capacity (design review finding 30).
