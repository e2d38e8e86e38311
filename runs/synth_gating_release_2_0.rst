Synthesis constraints and clock gating for release 2.0
======================================================

Release 1.3's RTL under its constraints synthesized 1,992 cells larger than
release 1.2, with 1,227 registers off their clock gates
(runs/synth_cells_release_1_3.rst). This record finds the cause, gives the fix,
judges it at 0.833 ns against release 1.2's gating, and then reads the gating at
0.769 ns.

Cause
-----

Synthesis keeps the enable multiplexer of every register whose enable lies on a
path that the constraints make an exception for, and it does not gate it. The
paths from ``rail_off`` through the clamp enables are such an exception, and the
records and status words of engine 1 reach the shared section's registers
through the clamps: that is the 64 registers on the exception's own paths. The
rest follows from a second rule: where the clock is missed and late enables
show, synthesis builds again without the gates of late enables and keeps the
better of the builds. Release 1.3's estimate was far worse than release 1.2's
(worst -221.5 ps, total -256,707 ps against -171.7 and -33,864), and the build
that stood had given up 222 gates across the design. The synthesis tool's
reference manual states both rules (tools/README.rst names the tool and its
version).

Fix
---

The constraints have a view ``synthesis`` (``SDC_MODE=synthesis``, set by the
synthesis rule in tools/): the layout flow's view without the exception on
``rail_off``. Every timing mode and the layout flow keep the exception. The path
from ``rail_off`` to the clamps is a register, one gate and the clamp, and is
timed and met in synthesis. Synthesis now also maps to LVT only (plan, step 6):
SLVT is left to the layout's repairs and its share step.

Runs
----

Each run is ``make synth THREADS=4`` or the same script by hand with one
setting changed, in /work/main at the commit named; cells include the ten SRAM
macros. Gating and the estimate (ideal clocks, before any repair) are those that
synthesis reports. Area is the Liberty area of the standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Period
     - Cells
     - Area (um2)
     - Clock gates
     - Bits gated
     - Bits with a late or untimed enable
     - Worst / total slack (ps)
   * - release 1.2 (2895592)
     - 0.833
     - 84,530
     - 26,360.7
     - 886
     - 6,721
     - 468
     - -171.7 / -33,864
   * - release 1.3 (d25e7c0)
     - 0.833
     - 86,522
     - 26,534.7
     - 664
     - 5,033
     - 1,036
     - -221.5 / -256,707
   * - synthesis view, LVT and SLVT (fc4d268, SLVT allowed by hand)
     - 0.833
     - 84,650
     - 26,390.3
     - 886
     - 6,721
     - 468
     - -216.9 / -56,079
   * - synthesis view, LVT only (fc4d268)
     - 0.833
     - 86,722
     - 26,641.9
     - 886
     - 6,721
     - 468
     - -206.6 / -90,482
   * - the same at the new period (fc4d268)
     - 0.769
     - 88,096
     - 26,772.6
     - 886
     - 6,721
     - 468
     - -250.5 / -310,409
   * - with the copies of ``iso_on`` (492d8df)
     - 0.769
     - 87,920
     - 26,701.0
     - 878
     - 6,657
     - 532
     - -237.6 / -498,068
   * - 492d8df, effort high
     - 0.769
     - 87,026
     - 26,885.0
     - 878
     - 6,657
     - 532
     - -208.8 / -126,085
   * - 492d8df, gates from 4 bits up
     - 0.769
     - 88,253
     - 26,870.9
     - 1,184
     - 6,797
     - 468
     - -235.6 / -389,252

Judged at 0.833 ns, the synthesis view gives back release 1.2's gating exactly:
886 gates for 6,721 bits, and 84,650 cells with SLVT allowed, 120 over release
1.2 and 514 over release 1.3's RTL under release 1.2's constraints (84,136).
Mapping to LVT only costs 2,072 cells and 1% of area at 0.833 ns.

At 0.769 ns alone no register group loses its gate, but the copies of
``iso_on`` cost one group of 64 bits its gate (below). The registers with an enable and
no gate are the same 89 groups (1,329 bits, small sets included) at 0.833 and
0.769 ns and in release 1.2, by the register records of the three runs. The
five copies of ``iso_on`` move one group of 64 bits from a gate that keeps its
multiplexer to no gate (8 gates fewer). The groups with a late or untimed
enable are release 1.2's, led by the record FIFO's pair data (256 bits), the
above-row store's empty flags (256), the decode record (125) and the fetch
channel skid (244); their enables were not moved in this release.

Effort high gives fewer cells but more area, and gating from 4 bits up more
gates but more area, so neither was taken. The synthesized area of the copies'
run is 2.5% over release 1.2's standard cells (14,035 against 13,694 um2 of
Liberty area), which the floorplan check reads as the starting utilization.
