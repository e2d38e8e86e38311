Trial layouts at 0.769 ns
=========================

Release 2.0 runs ``clk`` at 0.769 ns. Before any change to the RTL or the
clock tree, the release 1.3 RTL was laid out at the new period with the flow as
it stood, and read at placement, after the tree, at global route and at
sign-off. A second trial added the copies of ``iso_on`` and release 1.3's fixed
outline and pin places.

Runs
----

- Trial 1: commit 0b592a9 in /work/main, ``make LAYOUT=scratch final
  THREADS=8``. Synthesis at 0.769 ns, LVT only, with the constraints'
  synthesis view; floorplan still sized at 62% (266.2 x 167.9 um is what it
  gave); stock clock tree; the SLVT share step after every repair round.
  Then ``signoff run signoff/paisley_mvr.toml --only slack,electrical -j 4``
  on its final views.
- Trial 2: commit 577de55, ``make final THREADS=8`` and ``make
  check_floorplan``: the copies of ``iso_on``, release 1.3's die, core and
  pins, everything else as trial 1.

Placed timing is the slow corner with ideal clocks, the scan flops, clock
gates, derates and uncertainty, on wires estimated from the placement
(``flow/placed_endpoints.tcl`` and ``flow/placed_modes.tcl``). The endpoint
tables come from ``scripts/placed_endpoints.py``.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - synthesized cells (with the SRAMs)
     - 88,096
     - 87,920
   * - starting utilization (floorplan check)
     - not measured (core sized at 62%)
     - 62.90%, limit 63%
   * - clock gates, bits gated, bits ungated for a late enable
     - 886, 6,721, 468
     - 878, 6,657, 532
   * - placed cells, SLVT share
     - 102,763, 19.5%
     - 102,392, 21.2%
   * - placed worst / total setup slack, func, SS
     - +6.1 / 0 ps
     - +19.6 / 0 ps
   * - placed worst / total setup slack, func_sw_off, SS
     - +6.1 / 0 ps
     - +19.6 / 0 ps

No register group loses its clock gate at the faster clock
(runs/synth_gating_release_2_0.rst). The placed slack is inside the plan's
bound of -38 ps (5% of the period) in both trials, so no RTL change was asked
by the placed paths.

The 200 worst endpoints of trial 1 (func, SS), from +6.1 to +19.2 ps:

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Endpoints
     - Worst (ps)
   * - engine 1 resolver
     - 69
     - +6.1
   * - engine 0 resolver
     - 117
     - +8.8
   * - engine 0 neighbors
     - 5
     - +11.3
   * - engine 0 decode
     - 5
     - +14.6
   * - engine 1 neighbors
     - 1
     - +15.1
   * - engine 0 above-row store
     - 2
     - +17.5
   * - engine 1 stores
     - 1
     - +18.7

By loop cycle (the resolver's ``cN_`` registers are loaded at the end of cycle
N-1): cycle 6 (``c7_predicted``, list completion and selection) 85 endpoints
from +6.1 ps; cycle 5 (``c6_col_shifted``, second scaling cycle) 47 from
+8.8 ps; cycle 4 (``c5_spatial_shifted``, first scaling cycle) 46 from +9.9 ps;
22 endpoints carry no cycle in their name (neighbor availability, decode limits,
the above-row store's load state at +17.5 ps). The startpoints are the scaling
operands (``operand_mv``, ``operand_factor``) and ``c6_col_shifted``. Release
1.2's worst path, engine 1's ``picture`` register into the above-row store's
load state, is not among the 200.

After the tree, at global route and at sign-off
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - mean ``clk`` arrival after the stock tree, SS
     - 317.7 ps
     - 313.6 ps
   * - setup before / after the post-tree repair
     - -101.7 / -3.0 ps
     - -185.0 (the output ``axi_arlen[7]``) / +2.3 ps
   * - SLVT share after the global route's repair, before / after the share step
     - 27.9% / 23.0% (5,457 cells swapped below the margin, -19.3 ps)
     - 28.5% / 23.0% (6,021 below the margin, -21.1 ps)
   * - global-route overflow before detailed routing
     - 32 tracks
     - 31 tracks
   * - ECO setup / hold (flow's own timing), SLVT share
     - +7.2 ps, 23.0%
     - +9.1 / +10.4 ps, 22.9%
   * - router markers after the ECO
     - 0
     - 0
   * - clamp enables, func, SS (``make clamp_enable_timing``)
     - setup +46.4 ps, hold +75.8 ps (FF)
     - not run
   * - sign-off slack and electrical (``--only slack,electrical``)
     - PASS, 54 of 54 items: setup +10.3 ps, hold +9.8 ps
     - not run

The post-tree repair costs most: the stock tree's skew under 5% OCV takes about
100 ps from the placed slack, and the global route's repair then reaches for
SLVT on 19,000 cells, which the share step takes back. The overflow of about 30
tracks lies in the channels between the SRAMs whose pin edges face each other,
and at their mouths below the macro row, where the placer put 61% and 72% of
the area in cells (runs/route_channels_release_2_0.rst).
