Clock tree latency and skew
===========================

The review of release 1.0 asked what sets the ``clk`` tree's 437.4 ps of
insertion delay at the slow corner and its 78.3 ps of skew, sign-off's
figures for a block 260 um wide. ``make clock_report`` (``flow/clock_report.tcl``)
gives each clock sink's latency on the extracted final layout at SS, grouped
by clock, supply domain and kind of sink, with the buffers and clock gates on
its path from the port.

Cause
-----

Release 1.0's layout was built again from its commit (``make final
THREADS=4`` in a clone of 04456b2) and read with the same script. Its tree
holds:

- 4,089 buffers chosen by the tree builder, all RVT, 2,422 of them BUFx2
  and BUFx3, because no list was given.
- The RTL's 2,763 clock gates, which synthesis maps to ICGx1 in RVT. Each
  heads a gated branch, so its delay is in the latency of every register
  behind it. Engine 1's registers pass two gates in series (the switchable
  gate and their own).
- A root at the south edge east of engine 0's SRAMs, far from the fence's
  north-west corner.

The first side-by-side layout (run 1 of runs/side_by_side.rst) kept the
tree builder's own choice and shows the same picture: 3,907 RVT buffers
(1,378 BUFx2, 1,010 BUFx3) and a latency of 371 to 418 ps.

Fix
---

- ``CTS_BUF_LIST`` names LVT buffers (BUFx4, BUFx8, BUFx12f, BUFx16f), the
  flops' flavour (run 3).
- The clock gates are taken to ICGx2 in LVT before the tree is built, in
  ``flow/pre_cts.tcl`` (run 6).
- The clock port stands at the middle of the south edge, so the fence's
  west corners and the shared column's north-east corner are at about equal
  reach (side-by-side floorplan).

The SRAMs are clocked early on purpose: their inputs need 50 ps of hold, and
the macros' clock pins, now at the bottom of the macro row, sit one gate
deep on short branches.

Per domain
----------

Latency at SS on the extracted final layout, in ps. Skew is the spread within
the group. Release 1.0 is the rebuilt layout of commit 04456b2, run 1 the
first side-by-side layout with the tree builder's own buffers, and run 6 the
flow of release 1.1 (commit 72cce6e, seven threads).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Release 1.0
     - Run 1
     - Run 6
   * - ``clk``, VDD flops
     - 13,086
     - 445.3 to 526.1 (80.8)
     - 371.3 to 416.2 (44.9)
     - 284.1 to 328.7 (44.6)
   * - ``clk``, VDD_SW flops
     - 10,230
     - 453.5 to 502.3 (48.8)
     - 371.8 to 418.5 (46.6)
     - 283.1 to 332.3 (49.3)
   * - ``clk``, VDD SRAMs
     - 6
     - 403.5 to 433.1
     - 381.5 to 392.3
     - 237.1 to 250.9
   * - ``clk``, VDD_SW SRAMs
     - 4
     - 402.7 to 433.4
     - 385.3 to 394.7
     - 244.4 to 250.1
   * - ``clk``, all flops
     - 23,316
     - 445.3 to 526.1 (80.8)
     - 371.3 to 418.5 (47.2)
     - 283.1 to 332.3 (49.2)
   * - ``ring_clk``, flops
     - 464
     - 170.2 to 173.9
     - 157.1 to 161.1
     - 94.4 to 102.5

The ``clk`` tree of run 6 has 2,037 buffers (1,120 BUFx4, 413 BUFx8, 456
BUFx12f, 48 BUFx16f, all LVT) behind the 2,763 gates. The latest sink comes in
86 ps earlier than in run 1 and 194 ps earlier than in the rebuilt release
1.0, and the spread over all ``clk`` flops fell from 80.8 to 49.2 ps. The skew within a group stays at 45 to 50 ps: a
register sits behind zero, one or two gates and five to nine buffers, and the
tree builder balances gated against free branches only coarsely. The release
run's own figures are in runs/release_1_1.rst.
