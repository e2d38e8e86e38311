Threshold, size and hold-cell recovery in the layout flow
=========================================================

Release 2.0 leaves power on the table in three places of the layout flow. The
share step returns SLVT cells to LVT only until the share is under its target,
so 22.83% of the final cells stay SLVT whatever their slack. The repair sizes
cells up for the worst paths and seldom back down where the slack has grown.
Hold is repaired with BUFx2 and BUFx4 cells, because the platform's dont-use
list bars the kit's delay cells (HB1xp67 to HB4xp67) along with the other xp
cells. This record measures each change on release 2.0's own databases and
then lays the design out with all of them. Release 2.1 keeps only the
threshold step after the ECO's last round (the last section); the size step
and the delay cells for hold were tried and left out, and the size script was
not kept.

Changes
-------

- ``flow/vt_share.tcl``: below the share target, every other SLVT cell goes to
  its LVT twin if its outputs keep 10 ps of setup slack, the outputs of its
  drivers keep 10 ps or what they had, and the worst setup and hold slack, the
  total negative slack and the slew and capacitance counts do not get worse.
  The batches are run by ``flow/recovery_batches.tcl``.
- A size script (not kept): each logic cell with slack goes to the next
  smaller drive of its function and threshold under the same checks, in up to
  three passes. Registers, clock gates, clock cells, ties, spares and kept
  cells keep their size.
- Both close the placement, tree and global-route rounds, size recovery first,
  and keep 10 ps of setup slack there. The ECO resizes nothing and returns
  cells to LVT once, after its last round, on the extracted parasitics.
- After the tree and in the global route's repair, setup is repaired first and
  hold then with ``HOLD_DELAY_CELLS`` freed from the dont-use list.
- The ECO keeps the wires of a cell that changed only to its twin of another
  threshold: the twins' LEF views differ only in the implant layer.

``repair_timing -recover_power`` was tried first. On release 2.0's tree and
final databases it resized no cell, at setup margins of 10, 0 and -20 ps, with
``set_opt_config -spend_slack 1`` and with a vectorless power test, and on the
routed database it removed the wires of 150 to 550 nets all the same.
``-spend_slack`` with ``repair_timing -setup`` resized 5 cells.

Release 2.0's databases
-----------------------

Each step was run on a copy of release 2.0's database: ``4_cts.odb`` with its
saved constraints, propagated clocks and placement parasitics for the round
after the tree, and ``6_final.odb`` with the flow's own extraction
(``6_final.spef``) read for both corners as a stand-in for the ECO round
without its routing. Setup is at the slow corner and hold at the fast one.
Power is ``report_power`` at TT with the default activity and the same
parasitics before and after, less the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Database, steps
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - SLVT
     - Cells changed
     - Power / leakage (mW)
     - Time
   * - 4_cts, release 2.0's share step
     - -11.7 / -374.3
     - 10.0
     - 23.00%
     - 0
     - 100.69 / 0.348
     - 5 s
   * - 4_cts, size then threshold recovery
     - -11.7 / -369.0
     - 10.0
     - 16.79%
     - 7,533 sized down, 6,683 to LVT
     - 99.79 / 0.272
     - 271 s + 166 s
   * - 6_final, as released
     - +9.0 / 0
     - 11.1
     - 22.83%
     - 0
     - 104.84 / 0.368
     -
   * - 6_final, threshold recovery (ECO margins 10 and 5 ps)
     - +9.1 / 0
     - 11.1
     - 11.03%
     - 13,106 to LVT
     - 103.54 / 0.236
     - 108 s

On ``6_final`` the size step took 14,736 cells down (6,318 of the 16,331
rebuffer cells, mostly BUFx3 to BUFx2, BUFx6f to BUFx5 and INVx2 to INVx1, and
796 hold cells) and freed 270 um2. Setup stayed at +9.1 ps and hold fell to
10.2 ps, and the rebuffers' power fell from 17.91 to 17.14 mW.

Hold cells were compared on ``4_cts`` with its 1,457 hold buffers removed and
hold repaired again to 10 ps:

.. list-table::
   :header-rows: 1

   * - Cells allowed
     - Hold cells
     - Area (um2)
     - Their power (mW)
     - Setup WNS (ps)
   * - dont-use list as before
     - 1,388 (1,217 BUFx2, 171 BUFx4)
     - 106.2
     - 0.525
     - -11.7
   * - HB1xp67 to HB4xp67 freed
     - 1,153 (1,012 HB1, 112 HB2, 22 HB3, 7 HB4)
     - 69.8
     - 0.323
     - -11.7
   * - HB3xp67 and HB4xp67 only
     - 1,154 (852 BUFx2, 291 HB3)
     - 88.7
     -
     - -11.7

With all four freed the repair chose HB1xp67 for most ends, and its cells
cost about 40% less power for the same hold.

Hold buffers by the pin they drive
----------------------------------

Each hold cell is followed through the buffers behind it to the pins that it
finally drives, in release 2.0's final netlist and in that of the full layout
below, where 3,218 of the hold cells are delay cells.

.. list-table::
   :header-rows: 1

   * - Final pin
     - Release 2.0
     - Layout below
   * - scan input (SI)
     - 2,745
     - 2,120
   * - flop data (D)
     - 914
     - 782
   * - SRAM input
     - 411
     - 265
   * - other logic or a port
     - 249
     - 177
   * - more than one kind
     - 26
     - 12
   * - all
     - 4,345
     - 3,356

Release 2.0's tree round used only BUFx2 and BUFx4 (1,457 cells); the 624
delay cells of its final netlist came from the ECO, which sets no dont-use
list.

Full layout
-----------

``make final THREADS=4`` in a clean clone, against the same command in a clone
without the changes, run side by side on the same machine. The unchanged
clone's final netlist is identical to release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the changes
     - With the changes
   * - setup after the ECO, slow
     - +9.0 ps
     - +10.0 ps
   * - hold after the ECO, fast
     - +11.1 ps
     - +10.2 ps
   * - ECO rounds (setup after each)
     - +1.6, +9.0 ps
     - +3.9, +10.0 ps, and +10.0 ps after the threshold step
   * - endpoints under 10 ps at the ECO
     - 284
     - 435
   * - SLVT share, final netlist
     - 22.83%
     - 11.84%
   * - placed cells (without fill and taps)
     - 111,101
     - 109,216
   * - hold cells, area
     - 4,345, 338 um2
     - 3,356, 203 um2
   * - rebuffer cells, area
     - 16,331, 1,282 um2
     - 14,713, 1,034 um2
   * - clock buffers
     - 2,803
     - 2,235
   * - design area, utilization
     - 31,123 um2, 73%
     - 30,692 um2, 72%
   * - global-route overflow before detail (last pass)
     - 14 tracks
     - 24 tracks
   * - run time from placement (4 threads)
     - 12 min
     - 19 min

The flow's check passes on the result (setup +10.02 ps, hold +10.24 ps, no
slew, capacitance, fanout or router violation), as do the clamp check and the
SLVT share check. The last threshold step returned 3,567 cells to LVT. The
standard cells' leakage at TT reads 0.223 mW against 0.368 mW in release 2.0.

The margin and the ECO's order were settled by four earlier layouts:

.. list-table::
   :header-rows: 1

   * - Recovery
     - ECO start
     - ECO rounds
   * - to 0 ps before routing, size and threshold in each ECO round
     - -29.6 ps, 526 endpoints under 10 ps
     - -6.8, -2.1 ps
   * - to 0 ps before routing, threshold in each ECO round
     - -29.6 ps, 526
     - +4.4, -3.9 ps
   * - to 10 ps, threshold in each ECO round
     - -29.1 ps, 435
     - +4.3, +8.1 ps
   * - the same, with the ECO's net selection mended
     - -29.1 ps, 435
     - +5.8, +5.2 ps

Recovery to the rounds' own margin of 0 ps left a wall of paths just over 0 ps
that routing pushed under, so both steps keep 10 ps, the margin that the ECO
repairs to. Size recovery in the ECO took 3,394 cells down, which then had to
be routed again, and the first round ended 11 ps worse than without it.
Threshold recovery within the ECO rounds returned cells with 10 ps on the old
wires, which lost up to 4 ps when their neighbours were routed again, so it
now runs once after the last round, where no wire changes. The first three
layouts also routed the SRAMs' nets again in every ECO round, because the new
test that keeps a threshold twin's wires missed cells with no threshold in
their name; that is mended.

Not measured
------------

- Sign-off was not run on the new layout, its power run at the workload
  included. ``report_power`` with the default activity reads the new layout's
  standard cells 4.5 mW higher than release 2.0's, with the registers
  (+2.7 mW) and the clock (+1.1 mW) up and the SRAMs 2.0 mW down, none of
  which the steps change directly. The netlists differ after the repairs, so the default activity
  does not compare them; only the workload's figure decides.
- The tree differs from release 2.0's, since the placement round's sizes
  change the placement: 2,235 clock buffers against 2,803, register skew
  48.4 ps against 73.7 (VDD, slow), but the SRAMs' least lead at SS fell from
  54.8 to 24.4 ps (VDD) while the hold repair still met 10 ps at FF.
- The global route's overflow rose from 14 to 24 tracks, and the ECO started
  with 14 slew violations (none in release 2.0), which it repaired.
- The recovery steps add 7 to 11 minutes to a layout run on a busy machine.
  Most of it is the retry of cells taken back, in batches a tenth the size.

What release 2.1 takes
----------------------

The steps were then tried on release 2.1's RTL (the gated registers of
runs/power_recovery_release_2_1.rst), each as ``make final THREADS=5`` in its
own clone, side by side. Both keep the share step of every round as before
and return cells to LVT after the ECO's last round. T2 also repairs hold with
the delay cells after the tree and in the global route's round. Power is the
project's estimate on the final layout (``make power_estimate``, whole run).

.. list-table::
   :header-rows: 1

   * - Figure
     - L3, without the steps
     - T1, threshold after the ECO
     - T2, T1 and delay cells for hold
   * - overflow before detail
     - 6
     - 7
     - 11
   * - ECO rounds, setup (ps)
     - -7.0, +9.6
     - -0.6, +10.4, +10.0 after the threshold step
     - +0.4, +10.1, +10.0 after the threshold step
   * - hold after the ECO (ps)
     - +10.7
     - +10.5
     - +9.7
   * - SLVT share, final
     - 22.54%
     - 10.79% (12,511 cells returned)
     - not read
   * - standard cells, estimate (mW)
     - 13.01
     - 12.78 (leakage 0.371 to 0.235)
     - not run

T1 is release 2.1's flow. The delay cells cost T2 its hold margin and more
overflow, and size recovery in every round had taken the overflow from 14 to
24 tracks, the SRAMs' least lead at SS from 54.8 to 24.4 ps and 7 to 11
minutes of run time in the full layout above, where release 2.1 needed
neither: the gates in the RTL took the standard cells under their goal.
