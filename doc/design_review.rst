Paisley-MVR design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets, the
clock and power plans, and the design's own hazards. Findings 1 to 11 come
from the review of the first plan. Findings 12 to 17 come from a second review
of the plan with the interface specification, and findings 18 to 20 from a
review of the layout of commit 626e3e3, which is not signed off, against the
plan. Findings 21 to 29 concern the side-by-side floorplan of release 1.1,
findings 30 to 33 come from the review of release 1.0, and findings 34 to 40
concern the smaller engine and the spare cells of release 1.2. Findings 41 to
44 concern release 1.3, which holds the clamps in scan while the rail may be
off. Each finding was worked again against the plan and the kit files before
its fix went in.

Tests named below are runs of the top-level testbench (``tb/paisley_mvr_tb.sv``,
``+test=NAME``). Most read the generated case of the same name in
``tests/cases/``. ``power`` reads ``power_before`` and ``power_after``, and
``ring`` and ``stalls`` drive the ring and the port stalls around other cases.
The bench check of the sign-off command passed the eleven runs of that time
on the RTL of commit 940e7d8, and all twelve (``hevc_edges`` added) in the
release 1.0 run on the frozen RTL of commit ab3dfd8 with the cases of commit
04456b2.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 16x16 merge PU at (0,0) of a 64x64 CTU whose bottom-right collocated
       block is intra must fall back to the centre block. Only one record was
       read, so Col dropped out of the list and the merge index picked the
       wrong motion. A long-term mismatch in one list fails the same way.
     - high
     - Both records are read (cycles 1 and 2) and the choice is made per list
       in cycle 3.
     - ``hevc_mix``, cases with intra and long-term bottom-right blocks in
       each list. Passed in the bench check.
   * - 2
     - Loading CTU k+1's above-row entries before CTU k's write-back destroyed
       the only copy of CTU k's bottom line. Writing first stalls about 9
       cycles a CTU (9.06 cycles per PU, 529 M PU/s). In pictures one or two
       CTUs wide, a row change read entries before they were written.
     - high
     - Corner register for the above-left block, two top-row banks, and
       write-back from the old bank. The full bits of finding 13 now hold a
       load until its write is done.
     - ``hevc_mix``, pictures of 1, 2 and 64 CTUs per row, and
       ``cycles_per_pu`` of ``workload`` (9.000). Passed in the bench check.
   * - 3
     - With Log2ParMrgLevel = 3, PU 1 of an 8x8 CU split 2NxN must use the
       CU's B1 and B2, which PU 0's write-back had replaced. AVC B_Direct_8x8
       after three other sub-macroblocks must use the macroblock's A, B, C
       and D.
     - high
     - A 5-entry CU snapshot taken at the first PU of each CU or macroblock.
     - ``hevc_mix``, shared merge lists, and ``avc``, direct
       sub-macroblocks. Passed in the bench check.
   * - 4
     - In row mode engine 1 read row 0's bottom line from its own SRAMs,
       which engine 0 never wrote, and nothing held row 1 behind row 0.
     - high
     - Hand-over link between neighbouring engines (0, 1, 0 with the two
       engines built) and the start rule of CTU (r, c) after (r-1, c+1).
     - ``row2``, row mode over both engines with engine 0 held back so that
       engine 1 waits for the hand-over. Passed in the bench check.
   * - 5
     - A single ``txcol`` per (list, index) of the current slice is wrong when
       the collocated picture has two slices with different lists. A
       collocated MV of 16 must scale to 4 in one and 8 in the other.
     - medium
     - The collocated record carries each list's POC distance and long-term
       flag, and the fetch unit turns the distance into ``txcol`` with a
       reciprocal table.
     - ``hevc_mix``, a two-slice collocated picture. Passed in the bench check.
   * - 6
     - VDD_SW chains leave through clamps whose enable is a scan flop, so a
       shifted 1 blocked every VDD_SW chain. The switchable clock gate's
       enable is shifted too.
     - high
     - Clamp enable is isolation AND NOT ``scan_en``. The switchable clock
       gate takes ``scan_en`` as its test enable.
     - scan shift simulation through each chain from a random start
       (``make scan_shift``). 16 of 16 chains of the final netlist passed
       (runs/route_channels.rst and the release 1.0 run).
   * - 7
     - An upper engine stopped mid-picture with a word held on its port meets
       reset slice state after wake and decodes the word wrongly.
     - high
     - The chip requests off only after END on the upper streams. After any
       reset an engine discards words until PIC and counts each as an error.
     - ``power``, ``resets`` (reset mid-picture) and the four-state
       power-down simulation. Passed (bench check, and the power-down run on
       the RTL, the synthesized netlist and the final netlist).
   * - 8
     - A read of an upper engine's counter started just before isolation waits out
       the off period and after wake returns a reset value without the error
       bit.
     - medium
     - Off waits for open ring accesses. Once the request is synchronized,
       accesses to upper engines return at once with the error bit, and
       isolation ends an open access with it.
     - ``ring`` and ``power``, ring accesses back to back through the off and
       on sequences. Passed in the bench check.
   * - 9
     - With synchronous reset behind a two-flop synchronizer, ``axi_arvalid``
       stayed high about 2.5 cycles after ``rst_n`` fell, which AXI forbids.
     - medium
     - First fixed by ANDing valid and ready outputs with the raw reset.
       That gate was removed by finding 17. ``axi_arvalid`` now falls by the
       fourth ``clk`` edge after ``rst_n`` falls, and the AXI slave, reset by
       the same ``rst_n``, ignores it.
     - ``resets`` and ``axi``, reset asserted with ``axi_arvalid``,
       ``syn_ready`` and ``rec_valid`` high. Passed in the bench check.
   * - 10
     - The shared section's 6,200 logic cells were counted at 0.031 um2 each,
       the engine's flops left 700 for all pipeline state, and scan was left
       out of the 62%.
     - medium
     - Area redone from kit cell areas with scan (87,000 cells, core
       318 x 199 um, now 89,300 cells and 320 x 200 um with the later
       stores). Shared column trimmed to 40 um and west strip to 4 um.
     - first synthesis cell and area count (104,753 cells with two engines,
       runs/first_synthesis.rst), and ``scripts/check_floorplan.tcl`` for
       utilization. The engine came out far above its estimate, so the block
       is built with two engines. Three attempts at a smaller engine left four
       engines at 168,804 cells (runs/engine_count.rst).
   * - 11
     - Sign-off adds the 2.5 mW count to the view's own power (1.345 pJ a
       clock edge, 3.4 mW for an ungated macro at 1.2 GHz), which gave about
       105 mW for 18 macros.
     - medium
     - Each wrapper gates the macro clock with its enable. The 2.5 mW count
       stays on top of the view's figure and is marked an estimate.
     - sign-off ``power`` and ``ir`` on the routed layout. The release 1.0
       run (runs/release_1_0.rst) gave 49.62 mW, 28.49 mW of it in the SRAMs,
       and passed ``ir`` at VDD 1.31%, VDD_SW 1.40% and VSS 1.43% against
       2.4%. These are estimates from typical-only SRAM views. The first whole
       run had failed ``ir`` on VDD_SW (3.26%) and VSS (2.71%)
       (runs/signoff_first.rst).
   * - 12
     - Intra blocks had no syntax word. An AMVP PU to the right of an intra
       CU found the earlier PU's motion still in the left store at A1 and
       used it, where the standard marks A1 unavailable.
     - high
     - INTRA word, which writes unavailable motion over its area and emits no
       record.
     - ``hevc_mix`` and ``avc``, intra CUs and macroblocks next to inter
       PUs. Passed in the bench check.
   * - 13
     - In row mode engine 0 finished picture n early, started row 0 of
       picture n+1 and handed its line to engine 1, overwriting above-row
       entries that engine 1 had not yet loaded for its last row of
       picture n.
     - high
     - A full bit per above-row entry. A write waits for empty, and the load
       by the owning CTU empties the entry.
     - ``row2``, back-to-back pictures whose first has dense last rows and
       whose second has a sparse row 0. Passed in the bench check.
   * - 14
     - ``rst_n`` asserted while VDD_SW is off had no defined outcome. A reset
       to the run state opens isolation on an unpowered domain, so unknowns
       reach the shared section, and drops the acknowledge although the rail
       stays off.
     - high
     - Power control resets to isolation on, switchable reset asserted and
       clock stopped, and decides three cycles after reset from the
       synchronized request.
     - ``resets`` and ``power``, core reset in each power state, and the
       four-state power-down simulation. Passed in the bench check.
   * - 15
     - The 8-bit POC distance clips at 127, so references 130 and 200
       pictures back both had ``tb`` = 127 and were taken as the same
       picture in AMVP and combined bi-predictive candidates.
     - medium
     - ``pic_id`` in each SCALE entry, used for every same-picture
       comparison. ``tb`` and ``tx`` serve scaling only.
     - ``hevc_mix``, references beyond the clipped distance and long-term
       references (34 records decided by ``pic_id`` alone). Passed in the bench check.
   * - 16
     - Row mode with two engines on a picture one CTU wide. Engine 0 held
       CTU (0,0)'s line until it started CTU (2,0), which waited for row 1,
       which waited for row 0's line. The engines deadlocked.
     - high
     - ``ctu_end`` marks a CTU's last word, and the bottom line is written
       back as soon as that word is resolved.
     - ``row2``, a picture four CTUs wide with three rows and narrow
       pictures, and ``hevc_mix``, stream-mode pictures one CTU wide. Passed in the bench check.
   * - 17
     - The raw-reset gates of finding 9 dropped ``syn_ready`` and
       ``ring_out_valid`` at an arbitrary point in a cycle, which sent an
       asynchronous edge into a running neighbour when one reset was asserted
       alone.
     - high
     - Gates removed. Port valid and ready registers are cleared from the
       synchronized reset one cycle before the logic and released one cycle
       after it, so no path runs from an input port to an output port.
     - ``resets``, each reset alone and together in mid-traffic, at its
       minimum length, with an access in the first cycle after it ends.
       Passed in the bench check.

   * - 18
     - The plan's sizes (19,600 cells an engine, 89,300 in all, a 320 x 200 um
       core) were still given after the first synthesis measured about
       47,000 cells an engine and 104,753 with two engines.
     - low
     - Sizes and budgets in the plan give the measured figures beside the
       planned ones and derive the outline from the measured netlist.
     - first synthesis (runs/first_synthesis.rst) and ``make
       check_floorplan`` (utilization and least core height).
   * - 19
     - Global routing of the final layout ended 2,535 tracks over capacity,
       mostly on M6 between the lower SRAMs' tops and the fence (y 86 to
       92 um) and at x 196 um beside the shared column. Clamps above the SRAM
       walls drove sideways into the lanes, and M6, the only horizontal
       layer over a wall, kept the platform's quarter in reserve.
     - medium
     - Rows cut and no clamp slots over the lower SRAMs up to the band, and a
       tenth reserve on M5 to M7. 91 tracks remain, one a gcell edge, at the
       walls of the west pair and the collocated window and at the record
       bank's pin edge, all with free tracks.
     - runs/route_channels.rst (2,535 to 152 tracks, 91 after the repairs,
       no router marker), and 91 tracks again in the release 1.0 run.
   * - 20
     - The outline is about 1.45:1 against about 1.6:1.
     - low
     - None in release 1.0: each half held an upright 84 um SRAM, so the core
       was at least 2 x (84 + 2 + 1.5) = 175 um tall. Release 1.1 puts the
       domains side by side with every engine macro in one row, and the die
       is 1.586:1 (findings 21 to 29).
     - ``make check_floorplan`` (the limits' outline window) and sign-off
       goals in the release 1.1 run.

The first two reviews also checked and found to hold, for the planned four
engines: the macro area of 22,775 um2 and the 1.6:1 outline, the store and
scale-table widths, the multiplier count per list, the 64-bit PU word, the
loop's write in cycle 8 against the next read in cycle 10, the pin counts on
each edge, the IR scaling 3% / 1.25 = 2.4%, and the 533 M PU/s figure. The
built design has two engines and ten macros (findings 18 and 20).

Side-by-side floorplan
----------------------

Release 1.0 split the domains north and south and came out at 1.45:1. The
plan's Floorplan section was rewritten with the domains side by side and every
engine macro in one row along the north edge. Findings 21 to 23 were found in
the plan before its floorplan was written. Findings 24 to 29 come from one
review of the rewritten plan by a reviewer who had no part in it and had only
the requirements and the plan. The floorplan scripts had been run once, up to
global placement, to see that they build, and the review came back before the
first layout was routed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - An always-on strip at the west edge, cut off by a full-height fence,
       would be fed VDD only through a corridor of rails and one M6 strap
       about 118 um long (about 156 ohm). At about 0.2 mW for the syntax skid
       flops and the ready clamp it drops about 39 mV, 5.6% against 2.4%.
     - high
     - No west strip. The syntax port registers, skid buffers and the upper
       ready clamp stand in engine 0's slab just east of the fence, and the
       132 syntax port nets cross the fence as plain wires.
     - Sign-off ir on the release 1.1 layout (VDD 1.40%, VDD_SW 1.92%, VSS
       1.75%) and ``syn_`` port timing in func (slack and clocks pass in the
       release 1.1 run); ``make check_floorplan``
       (skid cells east of the band).
   * - 22
     - The 1.0 grid joined the fence's VSS to the always-on VSS by extending
       M9 straps south. A fence that reaches the north and south core edges
       has no always-on VSS mesh to its south, so VSS would stay in two
       pieces and the grid check and LVS fail.
     - medium
     - VSS joined on M8 across the gap at the fence's east edge, 15 pieces
       over 168 um (``flow/post_pdn.tcl``).
     - Sign-off grid and lvs on the release 1.1 layout, and the grid
       connectivity check of ``flow/post_pdn.tcl`` at every floorplan.
   * - 23
     - About 170 nets run from the shared column across engine 0's slab into
       the fence. The 1.0 domain step put every added buffer whose loads are
       all in VDD_SW into the fence's group, so a repeater placed in engine
       0's slab, about 58 um from the fence, would be pulled into the fence,
       or the net would cross 113 um unrepeated.
     - medium
     - An added cell outside the fence stays on VDD, which the UPF allows
       because VDD is on whenever VDD_SW is. Only a cell placed inside the
       fence, or one on a net from VDD_SW to a clamp, joins VDD_SW
       (``flow/domain_buffers.tcl``).
     - Detailed placement of the side-by-side layouts
       (runs/side_by_side.rst); ``make check_clamps_final`` and ``make
       power_down_final`` on the release 1.1 final netlist.
   * - 24
     - Repair buffers take their supply from where they stand. The stock
       flow buffers every port, and the buffers of the 132 west pins land
       inside the fence. A repeater on a net with loads in both domains
       (``scan_en``, the clamp enable) can land inside the fence and drive
       always-on loads.
     - high
     - The domain step already moves every always-on cell that a step leaves
       inside the fence out east of the band, port buffers included, and
       takes added cells out of the fence's group when any load is always
       on. The final step now stops (FLW-992) if an always-on cell other
       than a tap, fill or decap stands inside the fence, instead of putting
       it on VDD_SW.
     - ``make check_floorplan`` (``fence:always_on``, 0 cells) on the
       placed layout, the final step of every layout, and ``make
       power_down_final``, which forces the cells of the layout's VDD_SW
       group unknown.
   * - 25
     - If the fence grid's M8 straps ended 0.7 um into the gap and the
       always-on straps at the band, their ends would be 0.8 um apart
       against the 1.0 um that the deck asks between wide M8 shapes.
     - medium
     - None needed. On the floorplan the VDD_SW M8 straps end at x 115.31 um
       and the always-on VDD straps start at x 120.56 um, 5.26 um apart. The
       VSS pieces join VSS straps only.
     - The floorplan DEF of commit 78e15d7, and sign-off drc on the release
       1.1 layout.
   * - 26
     - The plan's clock section still placed the switchable gate in a
       channel below the fence, which no longer exists, and the engine
       SRAMs in R0 and MY had their clock pins at the core's north edge,
       84 um above the logic, the farthest leaves of both trees.
     - medium
     - Clock section rewritten. The engine SRAMs stand upside down (MX
       facing west, R180 facing east), so clock, address and enable pins
       lie at the macro row's bottom edge, next to the logic. ``clk`` enters
       at the middle of the south edge. The port budgets need no insertion
       term, because the constraints count port delays from the mean clock
       arrival of the block's registers.
     - ``make check_floorplan`` (orientations), ``make clock_report`` (SRAM
       latency against flop latency per domain, runs/clock_tree.rst), and
       sign-off clocks and slack on the release 1.1 layout.
   * - 27
     - The single macro row does not scale to four engines: 16 macros take
       267.5 um of a core about 363 um wide and leave about 3 um for an
       outer lane. The hand-over links 1 to 2 and 3 to 0 would each span a
       slab.
     - low
     - The plan states that the side-by-side arrangement serves two
       engines and that four need a second macro row. The macro script
       stops when an outer lane falls below 5 um.
     - The plan's Floorplan section; FLW-913 in ``flow/macros.tcl``.
   * - 28
     - ``scan_en`` opens every clamp whatever the state of the rail, so
       shifting with VDD_SW off would pass the floating outputs of VDD_SW.
     - low
     - None in the frozen RTL. Scan shift needs VDD_SW on, and the chip's
       test sequence must turn it on before raising ``scan_en``. The plan
       and the integration notes say so. Release 1.3 holds the clamps
       whenever the rail may be off (findings 41 to 44).
     - The plan, Power domains and isolation; the integration notes.
   * - 29
     - The plan gave no keep-out around the macros. The platform's default
       halo of 10 um would take about 12,000 um2 of rows.
     - low
     - The rows keep 1 um from every macro edge (``MACRO_ROWS_HALO_X`` and
       ``_Y``), and the macros stand where the script puts them, so no
       wider halo applies. The plan says so.
     - ``make check_floorplan`` (utilization) and the placed layouts.

The review also checked and found to hold: the core of 269.0 x 167.9 um and
the die of 273.1 x 172.2 um (1.586:1, 47,033 um2), the slab and lane widths,
the pins on each edge against their layers' tracks, the clamp band's area,
the crossing counts against the tracks below the macro row, the unbuffered
syntax wires (about 30 to 40 ps), the engine 1 to shared column paths, and
the eight bump sites over the fence, four of them VDD_SW. It did not check the
drop itself, because the kit gives M8 and M9 no resistance.

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Global routing overflowed 91 tracks before detailed routing.
     - medium
     - Not met in full. Over a macro M6 is the only horizontal layer, so the
       M6 straps are cut back from every macro to their last via, and the
       collocated window faces the inner lane, where its read data go. The
       side-by-side layouts went from 70 to 10 tracks. The release 1.1 run
       starts detailed routing with 9 tracks over the adjusted capacity, one
       per edge, all with free tracks, in gcells over the macros that hold a
       stack's 54 nm wide M6 landing. The global router counts every M6
       track across it as blocked for the whole gcell, and the detailed
       router passes beside it and closes with no marker.
     - runs/side_by_side.rst (seven runs), and the release 1.1 run
       (runs/release_1_1.rst).
   * - 31
     - The post-tree pass read the constraints again over the pre-tree port
       delays, and 197 output ports carried both (STA-3438).
     - medium
     - The post-tree hook removes every clock's port delays before it reads
       the constraints again.
     - runs/post_tree_constraints.rst; no STA-3438 in the clock-tree logs
       of the release 1.1 run.
   * - 32
     - 437.4 ps of insertion delay at the slow corner and 78.3 ps of skew in
       a 260 um block.
     - medium
     - The tree builder had chosen 4,089 RVT buffers, half of them BUFx2 and
       BUFx3, and the RTL's 2,763 clock gates were ICGx1 in RVT. The tree now
       takes LVT buffers from BUFx4 up, the gates are taken to ICGx2 in LVT
       before the tree, and the clock enters at the middle of the south edge.
       The latest ``clk`` flop arrives 194 ps earlier on the flow's own
       extraction, and the spread over all flops fell from 80.8 to 49.2 ps.
     - runs/clock_tree.rst, with the latency and skew of each domain, and
       ``make clock_report`` and sign-off clocks in the release 1.1 run.
   * - 33
     - The floorplan check held the ratio to 1.4 to 1.6, not the
       specification's window.
     - low
     - ``scripts/check_floorplan.tcl`` reads the die_aspect window from the
       limits file and holds the die's width over height to it.
     - ``make check_floorplan`` (seen to fail on a window of 1.60 to 1.68,
       runs/side_by_side.rst).


Smaller engine and spare cells
------------------------------

Release 1.2 takes the smaller engine (stores loaded through per-entry clock
gates, inverted storage, pair compares walked over the loop's cycles) into
the side-by-side floorplan and adds spare cells. Findings 34 to 37 come from
a review of the plan's section on the change against the rest of the plan and
the budgets. Findings 38 and 39 come from a review of the RTL change itself by
a reviewer who had no part in it. It worked the write and read order of the
gated entries, the bank hand-over, each cycle of the walked compares, and
reset and wake-up in each cycle through the RTL, and compared each changed
unit with its earlier version in random simulation (about 1.46 million
resolver results, 300,000 cycles each of the stores and the above-row unit,
no difference, and every deliberate error in the new code found). It found no
fault that changes an output. Finding 40 came from the first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 34
     - Closure was claimed from the wrong floorplan. The smaller netlist had
       been laid out only in the north/south floorplan, whose outline fails
       the ratio, and its hold closed only after an ECO. In the side-by-side
       floorplan the slabs narrow from 112.8 to 109.4 um and the logic band
       from 83.9 to 79.6 um under the same crossing nets.
     - medium
     - The plan no longer claims closure from that run. The side-by-side
       layout of the smaller netlist is the one that counts, hold repair
       stays in the flow, and the ECO takes only the last misses.
     - runs/smaller_engine_layout.rst and the release 1.2 run
       (runs/release_1_2.rst)
   * - 35
     - Row mode with VDD_SW off at two engines. With two engines, row mode
       over all engines sends the odd rows to the unpowered engine 1, and
       the specification said only that ``row_half`` must be 0 with N = 2.
     - medium
     - The specification now says what ``row_half`` = 1 does with two
       engines: M = 1, engine 0 takes every row and hands each bottom line
       over to itself, engine 1 takes no row, and this runs with VDD_SW off.
       The RTL already did so.
     - second bench: ``+test=row1`` on the locked top, and the rail top with
       VDD_SW going off before and during the case (tb/README.rst)
   * - 36
     - The bench is locked, and the trial of the smaller engine had left new
       surviving mutants that only a new case catches.
     - low
     - Tests for survivors go into a second bench of the same top, which the
       mutant and coverage checks count. Of the seven survivors of the
       locked bench, the second bench catches two (the link-half branch of
       the hand-over multiplexer and the link route's update). The other
       five are answered in the testbench notes.
     - mutant check (93.3% and 85.0% with the second bench, 90.0% and 80.0%
       with the locked bench alone), tb/README.rst
   * - 37
     - The size table still planned four engines at 87,000 cells, while four
       engines measure about 169,754 cells after the area recovery, beyond
       the sign-off command's capacity here.
     - low
     - The plan's Sizes section gives the measured counts and keeps two
       engines.
     - synthesis count of the release 1.2 run, runs/engine_count.rst
   * - 38
     - A top-row bank now takes the write-back and the load over one shared
       write bus per block. A load into the bank that a PU writes back to
       would silently give the written columns the load's data (4,624 bad
       cycles in 20,000 with the rule lifted in the unit comparison). The
       rule holds, because a CTU starts only with no load in flight and loads
       go to the idle bank, but nothing checked it.
     - low
     - A rule bound to every store instance in the second bench ends the run
       on a load and a write-back in one bank.
     - second bench; seen to fire on an RTL copy with ``load_bank`` inverted
   * - 39
     - One scale-table lookup by ``ref_l0`` and ``ref_l1`` now serves merge
       PUs too, which relies on the decode loading reference index 0 into
       both lists of a merge PU.
     - low
     - A rule bound to every resolver in the second bench ends the run on a
       merge PU with another reference index.
     - second bench; seen to fire on an RTL copy whose decode keeps the
       syntax's index
   * - 40
     - The first layout of the smaller netlist with the floorplan of release
       1.1 started detailed routing 89 tracks over capacity. Engine 1's
       above-row pair stood at the fence's west end, so both hand-over buses
       (329 bits each way) crossed its whole slab below the macro row, and
       the stores' flops stood packed without their hold multiplexers.
     - medium
     - The fence's slab is mirrored, which puts both engines' above-row pairs
       next to the gap, and the placement density falls from 0.66 to 0.60.
     - runs/smaller_engine_layout.rst (89 to 10 tracks at the first global
       route) and the release 1.2 run

The reviewer could not settle by reading, and left to the layout and the
netlist checks: the timing of the new gate enables (``ctu_start`` drives 32 of
them), scan shift through the 172 added gates, and a wake-up from a random
state of the gate latches and store flops, which the power-down run covers
only in part because it forces engine 1's outputs and not its state. The
first two are covered by the layout's timing and ``make scan_shift`` on the
final netlist. The third rested on the argument that every store entry is
written before it is read in a picture. The lost-state runs now cover it
(``make lost_state lost_state_netlist lost_state_final``): every register,
gate latch and SRAM word of VDD_SW is set unknown, or random from four seeds,
at the rail's drop and return, with and without ``rst_n`` pulsed while the
rail is off, and the wake-up decodes exactly on the RTL, the synthesized
netlist and release 1.3's final netlist (runs/lost_state_release_1_3.rst).
The runs fail on a copy of the final netlist whose ``rec_valid`` of engine 1
the wake-up reset does not clear.

Isolation in test: a metal-only change
--------------------------------------

Release 1.2 opens every clamp while ``scan_en`` is high (finding 28), so a
scan with VDD_SW off passes the rail's floating outputs into the always-on
logic. Release 1.3 holds the clamps whenever the rail may be off, through an
unscanned ``rail_off`` register in power control, and is made in metal on
release 1.2's layout with its spare cells. One reviewer who had no part in
the change worked the plan's sections Power domains and isolation and
Release 1.3, a metal-only change against the RTL, the UPF, the constraints,
the scan and spare scripts and the project's own checks. The plan now
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 41
     - The project's own checks rejected the change by construction. The
       clamp check accepted an enable only if its cone was ``iso_on`` and
       ``scan_en`` with the function NOT (``iso_on`` AND NOT ``scan_en``), so
       a third leaf made it report every leaving net and the seven
       chain-end clamps as unclamped. The power-down runs take their forces
       from that check and would stop. The scan check counted the used spare
       flops as flops without scan and then lost the seven VDD_SW chain ends
       behind the clamps.
     - high
     - Both checks learn the rule in the same change. The clamp check takes
       ``rail_off`` as a third leaf and compares the exact function over all
       eight input combinations. The scan check accepts the three named
       unscanned flops with their reason, and any other spare flop in use
       still fails it. Each check is seen to fail once on a bad input.
     - own checks ``check_clamps_final`` and ``check_scan_chains`` on the
       final netlist, their bad inputs ``check_clamps_rail_bad`` and
       ``check_scan_chains_unscanned_bad``; ``power_down_final``
   * - 42
     - The enable path slows and cannot be repaired. In ``func`` at the slow
       corner the path from ``iso_on`` through the clamp-enable tree into
       engine 0's early-clocked above-row SRAMs has been critical before.
       The change adds spare stages of x1 drive and a detour to an island,
       and nothing may be sized. ``rail_off``'s own arcs would be timed at
       833 ps, although they never change a clamp in functional operation.
     - medium
     - The rebuilt base's slack through the clamp enable pins is read first
       (+59.0 ps in ``func`` at the slow corner). The OR2 beside ``iso_on``
       stays as the first stage, and a spare clamp next to it adds the
       ``rail_off`` term, so ``iso_on``'s path grows by one gate. A first
       version through an island's OAI22 and INV lost 78 ps and was dropped.
       ``rail_off``'s paths to the clamps are false in ``func`` and
       ``func_sw_off`` and stay timed in ``scan_shift``. The reason is a
       bound assertion that ``rail_off`` changes only while ``iso_on`` is 1
       with ``scan_en`` low.
     - slack through the clamp enable pins, base against change
       (runs/release_1_3.rst); the second bench's bound rule on
       ``rail_off`` (``tests/bench2/power_rules.sv``), seen to fire on two
       broken copies
   * - 43
     - No RTL test could kill a weakened ``rail_off``. Every RTL bench held
       ``scan_en`` at 0, where ``clamp_pass`` is NOT ``iso_on``, so the
       mutants ``rail_off <= 0`` and those without the hold or reset term
       changed no port and survived. Only the gate-level run sees them, and
       the mutant check does not count it.
     - medium
     - A second-bench case raises ``scan_en`` after a reset with the request
       high, forces power control's scanned registers as a shift could leave
       them, captures once and checks the clamps and the ports. It then
       drops the request and checks that ``clamp_pass`` returns to 1 within
       three cycles.
     - second bench run ``+test=row1 +off=scan``, which caught four broken
       copies of power control (tb/README.rst); the rail-off scan run
       ``scan_rail_off`` on the final netlist, failing on release 1.2's as
       ``scan_rail_off_base``. The mutant check cannot count this case: it
       simulates a flattened copy of the design, where the case's forces on
       power control's registers do not attach, so a mutant that shows only
       in scan survives there. None of the 50 mutants drawn fell on
       ``rail_off``, ``clamp_pass`` or the synchronizer.
   * - 44
     - A request raised again during a wake-up hung the block as reviewed.
       From OFF the request fell and ``rail_off`` cleared. Raised again
       before the acknowledge fell, the acknowledge set ``rail_off`` again,
       RELEASED cleared ``iso_on`` while ``rail_off`` stayed 1, and the next
       DRAIN never saw engine 1 idle through the closed clamps. A one-cycle
       low pulse seen by only one of two synchronizers did the same. The
       handshake forbids both, but release 1.2 completed them.
     - low
     - The acknowledge sets ``rail_off`` only while the switchable clock is
       stopped (``ack && !sw_clock_on``), and the sequencer takes its
       request from the same unscanned synchronizer, so both read one
       signal.
     - second bench run ``+test=row1 +off=again``

The review also checked and found to hold:

- The off and wake sequences, a reset in every sequencer state and a reset
  with the rail off keep ``rail_off`` at 1 only where ``iso_on`` is 1.
- With the request low, ``rail_off`` is 0 within three ``clk`` edges
  whatever the scanned flops hold, and with it high ``rail_off`` holds through every
  shift and capture.
- Scan with the rail on is unchanged.
- The always-on islands nearest power control offer the three spare flops
  and the gates that the change needs.
- Equivalence with ``scan_en`` at 0 and the case analysis of
  ``func_sw_off`` still hold.

Wake-up from lost state
-----------------------

The release 1.2 review left the wake-up from a random state of the gate
latches and store flops to an argument (above). The lost-state runs now
stand in for it. They found no fault, so nothing in the design changed and
no review of a change was needed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The power-down run kept engine 1's flip-flops and gate latches through
       the off period, so every wake-up it ran decoded from the state that
       engine 1 had left, and a wake-up from lost state rested on the
       argument that every store entry is written before it is read.
     - low
     - None needed. With every register, gate latch and SRAM word of VDD_SW
       unknown or random at the drop and the return, and with ``rst_n``
       pulsed while the rail is off, the wake-up reset clears every control
       register and engine 1 decodes exactly. Always-on registers that turn
       unknown are data registers of engine 0 used only under a known valid
       or availability bit, each listed with its reason.
     - ``make lost_state`` and ``lost_state_netlist`` (CI), ``lost_state_final``
       and ``lost_state_bad`` (``make all``), runs/lost_state_release_1_3.rst.
       Not covered: glitches at the rail's return (no timing in the runs),
       a rail that returns while the request is high, and scan with the rail
       off, which ``scan_rail_off`` covers.


A faster speed grade: 1.3 GHz
-----------------------------

Release 2.0 lays the design out again from the RTL at 0.769 ns in release
1.3's outline and pins. The review of the plan's section "A faster speed
grade: 1.3 GHz" numbered its findings 23 to 27; in this table they are 46 to
50. Figures name the run that made them; runs/release_2_0.rst holds the
release run's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The outline can't come from a new netlist sized at 62%: the floorplan
       sized the core from the synthesized area and placed pins by edge
       region, so a netlist synthesized at 0.769 ns would move the die and
       the pins.
     - high
     - The die, core, rows and all 570 pin places come from release 1.3's
       final DEF (``flow/outline_release_1_3.tcl``, generated by
       ``scripts/outline_from_def.py``). The floorplan check measures the
       starting utilization from the synthesized cells and the macros, at
       most 63%. Growth was held in synthesis (LVT only, no gating given up).
     - ``make check_floorplan`` (62.90% in trial 2, runs/trial_0769.rst);
       ``check_outline_lef`` on the hand-off LEF and
       ``check_outline_lef_bad``, which moves one pin by a track and must
       fail (both in ``make all`` and ``make signoff``).
   * - 47
     - The planned tree defeats gate balancing and the SRAMs' hold: an own
       tree through gated branches leaves more skew, and the SRAMs meet hold
       only because their clock leads the flops'.
     - high
     - The trunk (``flow/clock_trunk.tcl``) ends at one tap per region and
       the tree builder balances below it; gates stand at their sinks'
       centroid; each SRAM hangs on the branch net nearest a 65 ps lead
       (``flow/sram_lead.tcl``). The clock report gives the SRAMs' lead at
       SS and FF.
     - ``make clock_report`` on the trial trees and the release run
       (runs/clock_tree_release_2_0.rst); hold at FF and SS in sign-off's
       slack check, which covers the SRAM inputs. The latency and skew aims
       are not met (README, known weaknesses).
   * - 48
     - Synthesis at 0.769 ns gives up the clock gates that the constraint fix
       gives back, since enables arrive later.
     - medium
     - The constraint fix (a synthesis view without the exception on
       ``rail_off``) was judged at 0.833 ns: 886 gates for 6,721 bits, as in
       release 1.2. At 0.769 ns the period alone costs no group its gate,
       and no enable was moved; the copies of ``iso_on`` then moved one
       64-bit group to no gate (878 gates for 6,657 bits, 8 gates fewer).
       Release 2.1 gates the groups with late enables in the RTL (finding
       53).
     - runs/synth_gating_release_2_0.rst, with the gating of each run and
       the register records compared group by group.
   * - 49
     - The SLVT swap was dropped as the clock got faster; repair alone
       reached 25.5% at 1.2 GHz.
     - medium
     - Synthesis maps to LVT only. ``flow/vt_share.tcl`` closes every repair
       round (placement, tree, global route, ECO) and swaps below its margin
       if it must, so that the share is under 24% wherever timing is judged.
     - The share after each round in the flow's logs (FLW-0975), e.g. 28.5%
       to 23.0% after trial 2's global route; ``make check_vt_share_final``
       on the release run.
   * - 50
     - The clamps are RVT and out of repair's reach, 10 to 15 ps of the
       clamp-enable path at 0.769 ns.
     - low
     - The wrapper and the spare clamps use the LVT AND2. Each clamp group
       also takes its enable from its own copy of ``iso_on``, which the clamp
       check proves equal to ``iso_on`` and the second bench's bound rule
       covers.
     - ``make check_clamps_final`` and ``check_clamps_copy_bad``;
       ``make clamp_enable_timing`` in every mode and corner (setup +46.4 ps
       in func at SS in trial 1, runs/trial_0769.rst; +12.9 ps in the release
       run, on a path that continues through a hand-over clamp into engine
       0's logic, runs/release_2_0.rst).

Power recovery at 1.3 GHz
-------------------------

Release 2.1 takes power out of release 2.0's standard cells in the same period,
die and pins. The review of the plan's section "Power recovery at 1.3 GHz"
numbered its findings 28 to 32; in this table they are 51 to 55. The release
run's figures are in runs/release_2_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - A clock gate opened only by a valid never sees the synchronous reset.
       The above-row full bits are set by reset and by a stream-mode PIC;
       behind a gate opened only by writes and loads, engine 1's flags keep
       their power-up values through the wake-up reset, a flag that comes up
       0 reads as full, and in row mode engine 1 loads an entry that engine 0
       has not handed over. A count gated by cycle 8's valid misses a ring
       write while the engine idles.
     - high
     - Every gate added in the RTL opens for every condition that changes its
       registers. The full bits' 16 gates an engine open in reset (the
       engine's reset, which for engine 1 includes the switchable domain's),
       on a stream-mode PIC (``above_clear``), and for any write or load that
       may reach their entries. The record's gates open in reset, the ring
       read data's in reset and on every access. No enable is registered, so
       none has to be held open in reset. No count was gated.
     - ``make compare_ports`` (port comparison against release 2.0, both
       benches, including ``row1``, ``row2``, ``power`` and the four
       power-sequence cases), ``reset_x`` and ``reset_x_final``, the seven
       lost-state variants and the bad copy (``lost_state``,
       ``lost_state_netlist``, ``lost_state_final``, ``lost_state_bad``), on
       each RTL version of runs/power_recovery_release_2_1.rst and in the
       release run
   * - 52
     - Nothing compared the new ports with release 2.0's. The record checker
       checks content and order, not cycles, and throughput ignores a
       one-cycle shift. A registered enable on the packer's pair data sends
       ``rec_valid`` a cycle later and every check passes.
     - high
     - ``scripts/compare_ports.py`` builds release 2.0's RTL (from its commit)
       and the current RTL with a recorder bound to the top, runs every case
       of both benches, and compares every output bit at every ``clk`` and
       ``ring_clk`` edge.
     - ``make compare_ports`` on each RTL change and in the release run;
       ``make compare_ports_bad``, whose copy sends ``rec_valid`` and the
       record a cycle late, fails on all 18 cases
   * - 53
     - There is no area budget: release 2.0 starts at 62.90% against 63%. An
       enable on the above-row SRAM port registers is late, so synthesis
       keeps a multiplexer on each bit and the floorplan check fails.
     - medium
     - Each change was synthesized in turn and judged on the floorplan
       check's measure. The gates are instances of the clock-gate wrapper in
       the RTL, so no enable is left to synthesis as a multiplexer; where an
       exact enable is too late, the gate opens on an earlier superset and
       the registers keep their own condition behind it. The SRAM address
       register still loads every cycle.
     - runs/power_recovery_release_2_1.rst (62.905% to 62.868% over eight
       steps); ``make check_floorplan`` in the release run; ``make
       clamp_enable_timing`` in the release run
   * - 54
     - Two sizing facts were wrong: about 1,390 bits, not 1,861, have an
       enable and no gate, and release 2.0's hold buffers were never counted
       by the pin they drive. Bounding skew added about 1,400 hold buffers.
     - medium
     - ``scripts/power_breakdown.py`` counts ungated bits from the final
       netlist and hold buffers by the pin that their chain ends on. The
       tree's skew stays unbounded.
     - runs/power_breakdown_release_2_0.rst (1,927 bits on ``clk`` hold
       through logic, including engine 1's behind the switchable domain's
       gate; hold buffers 2,746 on scan inputs, 915 on flop data, 684 on
       other logic) and the same table of the release run
   * - 55
     - The power figure is a whole-run average. Savings made while the
       engines idle count toward the tenth but not toward the peak that the
       drop limit is about.
     - medium
     - The goal is on the standard cells (``power_mw`` less
       ``macro_power_mw``, at most 15.99 mW). The project's estimate
       (``make power_estimate``) reads the same run from its start and also
       gives the busy window from the first to the last accepted PU word.
     - sign-off's power check and the estimate's busy window in the release
       record (runs/release_2_1.rst)

Four engines in two levels
--------------------------

Release 3.0 builds four engines as two copies of the hardened engine pair
under the top. The review of the plan's section "Four engines in two levels"
numbered its findings 33 to 37; in this table they are 56 to 60. Row 61 was
found while the pair's RTL was written, by running release 2.1's route rule
at four engines.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - The loop-back followed the rail, but row mode over half the engines
       follows the picture. A PIC word with ``row_half`` set may come while
       VDD_SW is on, with engines 2 and 3 in their own streams. Engine 1's
       bottom line then went to engine 2 and wrote its above-row SRAM, and
       engine 0 waited for row 2 forever. A wake-up during a half-engine
       picture did the same with a freshly reset engine 2.
     - high
     - ``pair_alone`` is release 2.1's ``link_half`` register at the top,
       taken from the low pair's ``route_loop`` (the picture that engine 1
       runs) and switched only while the low pair's ``handover_busy`` is
       low. The loop-back returns
       engine 0's skid ready to engine 1, and the pair's output slice takes
       no line while it loops.
     - second bench ``+test=row1`` (engines 2 and 3 in stream mode); rail
       bench ``+test=row1 +off=wake``, which stalls with 352 and 335 words
       left on a copy whose route follows the rail
       (runs/bench_four_engines.rst)
   * - 57
     - The locked bench fixed two engines and 16 chains, so at four engines
       engines 2 and 3 never ran, the power case took engine 1 for the
       switchable one, and the throughput read 266.8 M PU/s.
     - high
     - The bench and its cases left the lock for this change. The bench
       changes only in the engine count, the chain count and what follows
       from them, and every case was made again by the reference model.
     - the diff of the bench against release 2.1 with the reason for each
       change (runs/bench_four_engines.rst); 533.5 M PU/s in the workload
       run; the lock check after relocking
   * - 58
     - The top's locked outline was still the two-engine die, and the goals
       of releases 2.0 and 2.1 (die, ``period_ns`` 0.769, standard-cell
       power) would fail every four-engine run.
     - medium
     - The top's limits hold the four-engine die (at most 84,000 um2, aspect
       1.52 to 1.68), the pair has limits of its own, and the release 2.x
       goals left the configuration. The period goal is 0.833 ns.
     - sign-off goals of the top
   * - 59
     - The drop split gave the pair 0.8% where most of the drop lies, in the
       M5 straps and the stacks below M8. At about 1.0 W/mm2 the pair could
       not pass its own drop check, and the top's ``levels`` check would fail
       with it.
     - medium
     - 1.2% in the pair and 1.2% at the top, both locked. The project's check
       adds the pair's worst drop and the top's worst at the pair's pins for
       each net.
     - sign-off ``ir`` at both levels; the project's drop sum per net
   * - 60
     - Mirroring the high pair about the x axis keeps x, so both links
       between the pairs ran diagonally, about 660 sideways tracks in a band
       that holds about 365.
     - medium
     - The pair puts its hand-over pins in one x range at the boundary
       between its engines, out bit k beside in bit k, so each out pin faces
       its in pin across the band. The floorplan check holds the pins to it.
     - floorplan check of the pins; global-route overflow in the band
   * - 61
     - Release 2.1's ``link_half`` rule alone misroutes at four engines.
       Engine 1's input skid takes the next PIC word before the current
       picture's last line has left, so after a picture over all engines a
       ``row_half`` picture switched the route early and engine 1's last line
       went to engine 0. Engine 2 waited for it forever.
     - high
     - A line leaves engine 1 only while the pair's registered
       ``pair_alone`` equals its own picture's route, and ``handover_busy``
       covers the whole open picture. ``link_half`` waits for the low pair's
       flag alone, since a line already in the high pair's skid reaches
       engine 2 on either route.
     - second bench ``+test=row_switch``, which fails on a copy with release
       2.1's rule alone, and ``+test=row_switch_late``, which hung on the
       first pair RTL until the receiving skid followed engine 0's own picture
       (runs/verification_pairs.rst)
   * - 62
     - The picture marks of the hand-over links treated both pairs as level
       at a power-off. The chip may turn VDD_SW off while engine 0 or 1 has
       not yet started a picture over all engines that engines 2 and 3 have
       started. Engine 0's lead was set to 0 in the switchable reset and
       engine 2's was lost in it, so after the wake-up both links were one
       picture apart and row mode over all engines stopped. A mark of the
       catch-up picture also waited in the low pair's output slice over the
       off period and held the route away from a ``row_half`` picture.
     - high
     - Engine 0 keeps its lead over the switchable reset. The low pair keeps
       a copy of engine 2's lead from engine 1's marks and the high pair's
       ``link_open`` pulses, empties its output slice in the reset's first
       cycle, and drops the marks, with their lines, of the pictures that
       engine 2 started before the off.
     - the eight second-bench ``handover_off`` runs (seeds 33 to 40), which
       stop on the RTL of 10ce0e5; ``handover_off_engine1_cut`` also stops
       on a copy that drops no line (runs/handover_poweroff_3_0.rst)
   * - 63
     - The copy of engine 2's lead was acted on only when negative. When
       engine 1 had started a picture over all engines that engines 2 and 3
       are sent only after the wake-up, engine 1's mark of it was lost, taken
       by engine 2 before its reset or by the output slice in the reset's
       first cycle, and engine 1's lines behind it were dropped. Row mode over
       all engines stopped after the wake-up. A mark that waited in the
       output slice over the off period held the route away from a
       ``row_half`` picture.
     - high
     - A positive copy becomes a count of mark-only entries that the low
       pair sends again after the reset, ahead of engine 1's later entries.
       Engine 1 offers nothing over all engines in the reset's first cycle,
       its lines are dropped only when the copy is zero or negative, and
       ``handover_busy`` leaves out the output slice while the upper pair is
       in reset.
     - the six second-bench runs ``handover_off_engine1_ahead_first`` and
       ``_ahead_marked``, ``_ahead_marked_three``, ``_ahead_request``,
       ``_ahead_reset`` and ``_ahead_rail_half`` (seeds 42 and 45 to 49),
       which stop on the RTL of 291b021 (runs/handover_poweroff_3_0.rst)
