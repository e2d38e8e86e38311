Paisley-MVR design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets, the
clock and power plans, and the design's own hazards. Findings 1 to 11 come
from the review of the first plan. Findings 12 to 17 come from a second review
of the plan with the interface specification, and findings 18 to 20 from a
review of the layout of commit 626e3e3, which is not signed off, against the
plan. Each finding was worked again
against the plan and the kit files before its fix went in.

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
     - None with two engines. Each half must hold an upright 84 um SRAM, and
       the north half also the clamp band and the gap, so the core is at
       least 2 x (84 + 2 + 1.5) = 175 um tall, and 62% of the measured area
       then gives about 256 um of width. A four-engine core would have the
       height for 1.6:1, but four engines do not fit the sign-off capacity.
     - ``make check_floorplan`` (least core height) and the plan's Sizes and
       budgets.

The first two reviews also checked and found to hold, for the planned four
engines: the macro area of 22,775 um2 and the 1.6:1 outline, the store and
scale-table widths, the multiplier count per list, the 64-bit PU word, the
loop's write in cycle 8 against the next read in cycle 10, the pin counts on
each edge, the IR scaling 3% / 1.25 = 2.4%, and the 533 M PU/s figure. The
built design has two engines and ten macros (findings 18 and 20).
