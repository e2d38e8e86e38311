Side-by-side floorplan
======================

Release 1.0 split the domains north and south and came out at 1.45:1. Release
1.1 puts the VDD_SW fence with engine 1 at the west end, the gap and the clamp
band along its east edge, engine 0's slab and the shared column, with every
engine macro in one row along the north edge (the plan, section Floorplan).
The RTL is the frozen one of commit ab3dfd8 and the netlist is the same
96,612-cell synthesis throughout. Each run below is ``make final
THREADS=8`` (seven threads for runs 6 and 7) from the floorplan on, in a build
folder of its own, and was judged at global route before its detailed route
was looked at.

All runs give a core of 269.0 x 167.9 um and a die of 273.1 x 172.2 um
(47,033 um2, 1.586:1), which the floorplan check holds to the limits' window
of 1.52 to 1.68.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route over the adjusted capacity, first / after repairs (M6)
     - Router markers
     - Final setup / hold (ps)
   * - 1 (commit 78e15d7)
     - side-by-side floorplan, macros flipped (MX, R180), port delays
       removed before the post-tree constraints
     - 44 / 70 (27 on M6)
     - 0
     - +13.7 / +9.8
   * - 2
     - run 1 with soft 40% blockages under the macro row and in front of the
       banks, LVT tree buffers
     - 129 / 76 (102 on M6)
     - 0, but 2 slew faults after the ECO
     - +16.0 / +10.2
   * - 3 (commit 9a972dc)
     - run 1 with LVT tree buffers, M6 straps cut at every macro edge, ECO
       in up to two rounds
     - 40 / 37 (32 on M6)
     - 828
     - +19.8 / +10.3
   * - 4
     - run 3 with the collocated window facing the inner lane
     - 21 / 32 (21 on M6)
     - not read
     -
   * - 5
     - run 4 with the M6 straps ended at their last via and a patch on
       every stack over a macro
     - 11 / 12
     - 0
     - +15.6 / +10.3
   * - 6 (commit 72cce6e)
     - run 5 with the clock gates taken to ICGx2 in LVT
     - 4 / 10 (3 on M6)
     - 0
     - +20.1 / +10.1
   * - 7
     - run 6 with three rows of cuts in the M5 to M8 stacks
     - 9 / 13
     - 0
     - +23.7 / +9.9

Timing is the flow's own, on its extracted parasitics after the ECO, setup at
SS and hold at FF. The global-route counts are the router's
``gcell edges exceed the adjusted capacity`` lines, and every edge in every
run had free tracks left (``all have free tracks``).

First layout
------------

The first layout routed with no marker and met timing, but its global route
ended 70 tracks over the adjusted capacity, one or two on each edge. The
congestion report placed them at the macros' pin edges near the bottom of
the macro row, at engine 0's east edge beside the shared column, and in
rows over the macros whose M6 capacity was 1 track in a gcell:

::

   H  87.8   91.2 cap  1 use  2 net11442 net23423
   H 130.5   91.2 cap  1 use  2 net12141 net36202
   H 238.3   96.9 cap  5 use  6 _03524_ _03537_ _03544_ _03547_
   [INFO GRT-9011] Tightest area (216.6, 108.3) (218.9, 110.6) um: 120% of
   what detailed routing can fill; 4.1% of the die is above 100%.

Over a macro, M1 to M4 are blocked and M6 is the only horizontal signal
layer. The power grid's M6 straps ran over the macros and took about 14% of
those tracks.

Runs 2 and 3
------------

Soft blockages that held the cells to 40% under the macro row and in front
of the banks moved the demand onto M6 over the macros (102 of 129 tracks),
and were dropped. The same run built the clock tree from LVT buffers, which
stayed (runs/clock_tree.rst).

Run 3 cut the M6 straps back from every macro. The global router's M6
capacity rose from 943,265 to 991,370, and the overflow fell to 40 and 37.
But the detailed router then ended with 828 markers, each ``Rect Only`` on
M6 at a stack from M8 to M5 over a macro:

::

   violation type: Rect Only
           srcs: net:VDD_SW
           bbox = (18.4530, 91.0540) - (18.5070, 91.0970) on Layer M6

The M6 landings of the stack's two vias are 46 and 54 nm wide and 510 and
488 nm tall, and their union is not a rectangle once no strap covers it. The
release run started on that commit stopped at ``make check_flow`` (``FAIL
router violations: 828``) and was abandoned.

Runs 4 to 7
-----------

With the cut, the remaining overflow lay along the collocated windows' pin
edges. The window faced east, towards the fetch unit, but its read data go
to the engine's logic, which lies below the macro row and in the inner lane,
so they crossed the macro on M6. Facing the inner lane (run 4), the window's
writes from the fetch unit reach it from below the macro row, and the
overflow halved.

The rest sat in the gcell column at each pin edge, where a cut strap ended
exactly on the macro's edge and pinched the tracks that leave the pins:

::

   H 129.4  94.6 cap 1 use 2 _09476_ g_engine\[0\].u_engine._10542_
   VDD M6 120564 94329 129762 94617      (strap ending on the macro's edge)

Run 5 ends each strap at its last via before the macro and puts an M6 patch
over the two landings of every stack over a macro. Detailed routing closed
with no marker, and the overflow fell to 11 and 12. Run 6 took the clock
gates to ICGx2 in LVT (runs/clock_tree.rst), which also changed the
placement, and ended at 4 and 10. Run 7 thinned the stacks to three rows of
cuts, to free more M6 in the strap rows over the macros, and gave 9 and 13,
so it was not taken.

Outcome
-------

Run 6's flow (commit 72cce6e) is the flow of release 1.1, with one later fix
to the domain step of added cells (runs/release_1_1.rst). Run 6 ended its
global route 4 tracks over the adjusted capacity before the repairs of the
global-route step and 10 after them, and the release run at eight threads 9
and 9, against 91 in release 1.0. Detailed routing therefore still starts a
few tracks over the adjusted capacity, one per edge, all with free tracks,
so the review's request to start it with none is not met.

The remaining edges lie in gcells that hold the M6 landing of a stack over a
macro. A landing is 54 nm wide and 510 nm tall, and the global router counts
every M6 track that crosses it as blocked over the whole 0.57 um gcell, which
leaves one or two tracks there (``cap 1 use 2`` at x 71.8, 77.0, 130.5 and
131.1 um, y 91.2 um, each holding a landing at an M5 strap). The detailed
router blocks only the landing itself and passes beside it, which is why it
closes these edges every time. Removing the stacks over the macros would feed
the SRAMs' M5 straps only from below the macro row, 84 um away, and was not
tried. The last edges lie in the M8 strap rows over the macros, where the
stacks' M6 landings leave one or two tracks in a gcell, and at the engine 0
west pair's pin edge. The detailed router closes them every time.

The floorplan check's outline window was seen to fail once, on the placed
layout of run 1 with the limits' lower bound changed to 1.60 for the test
and restored after it:

::

   FAIL outline:ratio: die 273.1 x 172.2 um, 1.586:1, window 1.60 to 1.68
   check_floorplan: 1 failed

A partial sign-off run (placement, macros, grid, power, ir, slack,
electrical) on the layout of run 1 passed every check it finished, with
static drops of 1.22% on VDD, 1.37% on VDD_SW and 1.36% on VSS (estimates,
limit 2.4%). It was stopped before its clocks check, when the run's build
folder was rebuilt under it.
