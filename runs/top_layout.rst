Top level with two engine pairs
===============================

The top (``paisley_mvr``) was laid out at 0.833 ns with both engine pairs as hardened
blocks, first against an abstract of our own (outline 312 x 108 um), then against the
pair's routed views. This record covers the floorplan decisions and the runs that
settled them. Figures are the flow's own, at the slow corner for setup and the fast one
for hold, with wires estimated up to global routing and extracted after it.

Floorplan
---------

The die follows from the pair's outline (312.12 x 112.59 um) and the locked area of
84,000 um2:

- Height: two pairs, the clamp band (2.70 um) and the domain gap (1.62 um), inside a
  margin of two rows (0.54 um), 230.58 um.
- Width: the west strip (3.78 um) and the domain gap up to the pair's x, which is
  rounded up to three M7 pitches (5.952 um), the pair, the domain gap and the shared
  column. The column takes what the area leaves: 44.01 um, for a die of
  364.24 x 230.58 um (83,987 um2, 1.580:1).
- Starting utilization over the whole design, as the floorplan check counts it: the
  top's 13,223 synthesized cells (2,070 um2), the pair's 80,710 (13,308 um2) twice and
  the 18 macros (22,775 um2), over the top's core of 83,343 um2, is 61.74%.

The pairs' x lies on three M7 pitches, which keeps their M5 pins on the top's tracks.
The top's M5 straps and reserved M7 bands take the pairs' phase (the pair's core
margin plus 0.3 um), so the bands continue those inside the pairs.

Runs
----

**Column logic in the band.** The first global route with the real band ran 905 nets
over 535 tracks along the band between the pairs. The placer had left about 200 cells
over the low pair at its default 10% overflow, and legalizing moved them into the free
rows of the band, up to 120 um west of the column, together with the repairs' buffers on
their nets. The fix: a stopping overflow of 3% (``GLOBAL_PLACEMENT_ARGS``), a soft
blockage over the band west of the clamps, and no rows in the band east of them.
Regions for the south clamps were dropped, since the legalizer keeps every other cell
out of a region, the tree's buffers to the west strip too, which left a 310 um wire of
293 ps on the way. The clamps find the band by their pins. The east clamps keep their
region, since the placer pulled the scan-out clamps toward the south pins.

**Column width.** With a 39.96 um column and 7.4 um beside the record banks, the global
route ran over capacity on the vertical layers beside the banks (2,474 tracks). At
44.82 um (12.2 um beside the banks) it routed with 7. The pair's real outline is 4.6 um
taller than planned, which left a 38 um column inside the area limit at the first
margins. The margin went from 1.08 to 0.54 um and the band from 3.24 to 2.70 um to keep
44.01 um.

**West strip clock.** The tree builder's default skew limit (10% of the period) put
the west strip's port registers 50 to 95 ps after the column's. With ``-max_skew 30``
they stand within 10 ps of the mean, and the pairs' clk pins lead by the pairs' own
insertion delay.

**Chains.** Stitched after the first placement without pins, the chain held an AXI
port register in the west strip, 310 um from its pin (-21.7 ps). The chains are now
stitched after the placement with pins.

**Mirrored pair pins.** The high pair is mirrored about the x axis, so its pins move
by its height. M4 tracks start 12 nm and M6 tracks 16 nm above a multiple of their
pitches, and no y puts both layers' mirrored pins on track. At the best compromise
(4 nm off on both) the router found no access point for 915 of the high pair's pins;
with M4 on track, for its 338 M6 pins. The pair must keep its east and west pins on one
layer (M4 has a free track for each). The floorplan now places each pair on the tracks of
the layers its pins use and stops if a mirrored copy has pins on both. The runs below
used a copy of the pair's abstract with its M6 pins moved to free M4 tracks, which no
committed file names.

**Record bank pins.** The banks have a data pin on every M4 track of their west edge,
512 on 47 um. With M6 straps over the banks, most of the 194 router violations sat
within 10 um of their pin edges, mostly end-of-line keep-outs on M4 and cut spacing on V4
where neighbouring pins turn up to M5. The M6 straps are cut back from the banks as in
release 2.1, which left 156, and extraction refused the layout for its 11 shorts.
Cutting the rows over 2.16 um in front of each pin edge made the global route fail
(13,996 tracks over, at the lower bank). A soft blockage over the same 2.16 um keeps the
placer out and leaves the rows to the repairs: the router then finished without a
violation.

Runs in order (the last row is the layout of this record):

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
   * - own abstract, regions on both bands
     - global route
     - 66 (placed)
     - -17 (placed)
     - 44,362
     -
   * - own abstract, band fixed, 44.82 um column
     - detailed route
     - 62 (placed)
     - -17 (placed)
     - 7
     - 0
   * - pair views, 40.39 um column
     - global route
     -
     -
     - 1,491
     -
   * - pair views, 44.01 um column
     - detailed route
     - 0.7 (global route)
     -
     - 21
     - 194
   * - M6 cut back over the banks
     - detailed route
     -
     -
     - 20
     - 156
   * - rows cut in front of the banks
     - global route
     -
     -
     - 13,996
     -
   * - soft blockage in front of the banks
     - final, extracted
     - 12.7
     - 7.2
     - 5
     - 0

The last layout, by stage and corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - placed (ideal clocks)
     - 12.6
     -
     -
     - -16.7
   * - routed (extracted)
     - 20.1
     - 19.2
     - 181.7
     - 6.8
   * - final, after the ECO (extracted)
     - 12.7
     - 24.6
     - 177.9
     - 7.2

On the routed layout the worst setup path was a ring crossing under its one-period
bound (20.1 ps), and the worst on ``clk`` ran from the low pair to a copy of ``iso_on``
(28.3 ps); the worst hold path ran from ``scan_in[19]`` to the high pair. The ECO took
one round (994 cells, no router violation), and its threshold recovery then gave back
setup slack down to its 10 ps margin. The tree builder balanced the shared column's
registers (mean arrival 590 ps at SS) to the pairs' insertion delay, and the hold repair
at the tree added 3,868 buffers, mostly on the crossings from the pairs' outputs.
``make final`` took 6 min 54 s from synthesis to the merged GDS on 4 threads, 4 min 53 s
of it in detailed routing.

On the pair's own views
-----------------------

The runs above used a copy of the pair's first abstract in which the M6 east
pins had been moved to free M4 tracks by hand. At a092116 the top ran on the
pair's own views of its run 12, whose east pins all stand on M4 from its own
pin script, about three M4 tracks (0.136 um) apart. The floorplan check passed
(62.35% starting utilization, die 364.24 x 230.58 um), placement met at +1.3
ps (func) and +28.0 ps (func_sw_off), and the global route passed with 9
tracks of overflow at -37.0 ps. Detailed routing then ended with 257 markers,
all at the pairs' east edge (x 320 to 340 um):

::

   Lef58EolKeepOut M4   98    Lef58SpacingEndOfLine M4   46
   Metal Spacing M4     45    Short M6                   17
   Short M4             12    Cut Spacing V4             10

The ECO's extraction refuses a layout with shorts, so the final step was not
reached. The markers were not at the pairs' pins (x 318.07 um) but all within
0.05 um of x 330.28 um, the west edge of both record banks, where every M4
track carries a bank pin. The soft blockage in front of the banks held 569
and 528 placed cells, mostly the packer's inverters that drive the bank pins,
so the router had no room to take the pins' wires up to M5 at staggered
places. The pair's east pins were not the cause.

The strip in front of each bank is now a hard placement blockage, ending
short of the rows' end cells, which the tap step places after the macros.
Rerun on the same netlist and the same pair views, the router left 1 marker
(a short on M4 at the lower bank). A strip of 3.24 um, tried with the pair's
new views and a top netlist synthesized at eight threads, made the repair
after the global route insert 9,852 buffers in the column, and the global
route stopped with 114,619 tracks over; with 2.16 um and the netlist of four
threads it inserted 2,570 and passed.

On the pair's release views
---------------------------

The release layout of the top runs on the pair's run 18 views (runs/pair_layout.rst)
with the top synthesized at four threads (13,229 cells) and laid out at six. Its
first run met timing, but the floorplan check found the clamp of engine 3's
``syn_ready`` in the band between the pairs, 35 um below its pin, drawn there
by the buffers of its pass enable. Both west-edge clamps are now set beside
their pins after global placement, and the layout was built again:

.. list-table::
   :header-rows: 1

   * - Stage
     - First run, setup / hold
     - Release layout, setup / hold
   * - placed
     - -0.3
     - +6.9
   * - after the tree
     - +5.9
     - +3.2
   * - after the global route
     - +4.0 / +10.3
     - +0.7 / +8.9
   * - routed, extracted
     - -21.4 / +8.8
     - -4.3 / -0.4
   * - final, after the ECO and the threshold recovery
     - +11.9 / +5.9
     - +9.4 / +5.4

Setup is at SS and hold at FF. In both the router closed with no marker
after rerouting its marked nets, and the ECO's routing left none (one round
in the release layout). Slew and capacitance are met.

Layout on the picture marks
---------------------------

With the hand-over's picture marks (runs/handover_marks_3_0.rst) the top was
built again, with no change of its own flow. On the pair's run 20 views
(commit 9a0b7d5, 13,205 cells at the top) it placed at -14.1 ps and ended at
+11.3 ps with +10.3 ps of hold. The release layout takes the pair's run 23
views (commit 181a305, 13,214 cells at the top):

.. list-table::
   :header-rows: 1

   * - Stage
     - On run 20's views, setup / hold
     - On run 23's views, setup / hold
   * - placed
     - -14.1
     - +17.4
   * - after the tree
     - +6.0
     - -0.8
   * - after the global route
     - +33.2 (6 tracks of overflow)
     - +33.3 (4 tracks of overflow)
   * - routed, extracted
     - +14.8 / +10.1
     - +17.3 / +9.2
   * - final, after the ECO and the threshold recovery
     - +11.3 / +10.3
     - +15.8 / +11.2

In both the router closed with no marker, and the ECO's routing left none.

Layout over a power-off mend
----------------------------

The links between the pairs keep their count over a power-off
(runs/handover_poweroff_3_0.rst). The top gained one clamp, on the high
pair's ``link_open``, and has 13,218 cells. It was built on the pair's run 24
views (commit 5db5f3b) with no change of its own flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
   * - placed
     - -15.0
   * - after the tree
     - +2.1
   * - after the global route
     - +9.4 (1 track of overflow)
   * - routed, extracted
     - -99.5
   * - final, after the ECO and the threshold recovery
     - +12.4 / +9.4

The router closed with no marker, and the ECO's routing left none. On the
pair's run 25 views the top's global route stopped with GRT-0232 (overflow
17,178), after about 3,900 hold buffers at the tree and 4,300 repair buffers
at the global route, in the channel between the low pair and the packer's
lower bank (runs/pair_layout.rst, runs 24 and 25).

Layouts on the pair's runs 26 to 29
-----------------------------------

The lower pair now sends engine 1's unmatched marks again after a reset of the
upper pair (runs/handover_poweroff_3_0.rst, Lower pair ahead). The top's RTL is
unchanged, and synthesis gave 13,227 cells. The top ran with no change of its
own flow but the scan restitching, which now keeps each chain's first flop
(commit 3497eb1). Its layout depends on the pair's views, whose input hold
times and output delays move the top's hold repair, and runs 26 to 29 of the
pair gave four sets of views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26's views
     - Run 28's views (ECO in one session)
     - Run 28's views (ECO in rounds)
     - Run 29's views
   * - placed
     - not read
     - not read
     - +9.3
     - +19.2
   * - after the tree
     - -0.2
     - -29.2
     - -44.3
     - +21.0 (3,050 hold buffers)
   * - after the global route
     - +18.8 (9 tracks of overflow)
     - +16.6 (8 tracks)
     - -24.0 (9 tracks)
     - +0.2 (13 tracks)
   * - routed
     - 0 markers
     - 0 markers
     - 0 markers
     - 3,982 markers
   * - final, after the ECO and the threshold recovery
     - stopped
     - +11.2 / +8.0
     - +9.7 / +6.9
     - none

On run 26's views the ECO's detailed route kept two M4 spacing markers for
over 15 minutes and was stopped, since run 28 had replaced run 26. On run
28's views the top finished twice, and a run of the sign-off's slack and
clock checks on the first of them passed both (+9.5 ps setup, +1.8 ps hold,
port skew within the limit).

On run 29's views the router's first call ended near 1,500 markers and the
reroute of the marked nets at 3,982, all at the lower record bank's west pin
edge (x 325 to 335 um, y 60 to 100 um) on M3 to M7. The ECO's extraction
refused the shorts, so the layout does not finish. The placer had filled 68%
of the column between the low pair and the bank there, against 62% on run
28's views, whose router closed. Run 29's views ask the top for about 8 ps
more hold at the hand-over inputs (``handover_in_mv`` 203.6 ps on average at
FF, against 195.8 ps), and its output ports no longer carry the hold buffers
that made run 28 miss, so the hold repair at the top moves cells into that
column. Three changes were tried, each judged at the stage it reached:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - hard keep-out in front of the bank pins 3.24 um wide instead of 2.16
     - the global route stopped (GRT-0232, 3,680 tracks of overflow)
   * - the column beside each bank held to 60% of its area
     - placed at -283.9 ps (``u_power.iso_on_copy[0]`` to the scan-out clamps
       of ``scan_out[22]``); stopped
   * - a strip of 3.24 um in front of the keep-out held to 50%
     - the global route's repair could not legalize (DPL-0038)
   * - the HB delay cells freed for hold repair at the tree, the global route
       and the ECO
     - 1,477 hold buffers at the tree instead of 3,050, 65% of the column
       filled, -45.8 ps after the global route; the router's first call still
       swung between 69 and 232 markers after 46 iterations and was stopped

None was taken, and the top's flow of this commit is the one that ends with
3,982 markers (``flow_drc`` in ``signoff/pending``). The last finished layout
of the top is that of commit 291b021, on the pair's run 24 views (above).

Not checked
-----------

- Earlier runs of this record used a copy of the pair's abstract with its M6 pins moved
  to M4; the release layout uses the pair's own views.
- The top places no spare cells.
