Smaller engine in the side-by-side floorplan
============================================

The smaller engine (stores on per-entry clock gates, inverted storage, walked
pair compares) synthesizes to 85,107 cells against 96,602 of release 1.1. It
had been laid out only in the north/south floorplan of release 1.0, so these
are the first layouts of it in the side-by-side floorplan. Every run used
``THREADS`` of 8 for the full layout and 4 for the trials, which ran from the
floorplan up to the first global route and were stopped there.

First layout, release 1.1's rules
---------------------------------

``make final THREADS=8`` and ``make all`` with the floorplan scripts of
release 1.1 unchanged. The scripts sized everything from the smaller netlist:
core 262.2 x 163.6 um, die 266.3 x 167.9 um (44,709 um2, 1.586:1), engine
slabs of 109.4 um, 79.6 um of rows below the macro row, and four VDD_SW bump
sites in the fence (``make bump_plan``).

Timing and the own checks passed at once: placed setup +26.3 ps, final setup
+12.0 ps (slow) and hold +10.0 ps (fast) on the flow's extraction, 0 router
markers, clamps, scan shift (16 chains), SLVT 21.63%, power-down and reset
runs. The global route did not:

.. code-block:: text

   M2   684819  223707  32.67%  2 / 0 / 13
   M4   823634  426594  51.79%  1 / 0 / 29
   M6   955561  374350  39.18%  1 / 0 / 46
   Total                        4 / 1 / 89

Release 1.1 started detailed routing with 9 tracks. Two clusters held the
edges. One lay over engine 0's neighbor stores, where the flops of the
left column, top-row banks and diagonal store now stand packed without their
hold multiplexers. The other lay in the fence, at the foot of the collocated
window's pin edge. The nets through the second were mostly repair buffers
(``rebuffer*``) on the hand-over buses: engine 0's line going into engine 1's
above-row SRAMs at the fence's west end, and engine 1's line coming back east
to its clamps. Both engines had the same macro order from west to east, so
engine 1's above-row pair stood a whole slab away from the gap that the
hand-over crosses, and 329 bits each way ran below its macro row.

Trials at the first global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Placed setup (ps)
     - Taken
   * - release 1.1 rules, placement density 0.66
     - 89
     - +26.3
     -
   * - density 0.60
     - 29
     - +25.6
     -
   * - routability target 0.8 of capacity, density 0.66
     - 66
     -
     - no
   * - fence slab mirrored, density 0.66
     - 23
     -
     -
   * - fence slab mirrored, density 0.60
     - 10 (M3 1, M6 9)
     - +31.6
     - yes
   * - fence slab mirrored, density 0.58
     - 23
     - +30.1
     - no

The fence's slab is now mirrored (``flow/macros.tcl``): its above-row pair
stands next to the gap, facing engine 0's pair across the gap and the clamp
band, and its collocated window and reference SRAM at the west end. The
placement density falls from 0.66 to 0.60, which spreads the stores
(``flow/config.mk``). At 0.58 the overflow rose again, so the density stays at
0.60. Nine of the last ten edges lie on M6 over the macro rows and at the
corner of engine 0's above-row pair, the kind that release 1.1 also kept.

Two clock-tree settings were tried on the mirrored placement, judged by
``make clock_report`` at the tree's stage (``CLOCK_STAGE=4_cts``). Letting the
tree builder copy clock gates (``-clone_clock_gates``) changed nothing. A
skew limit of 25 ps cut the spread of flop latencies from 31.9 to 22.6 ps but
made every flop 35 ps later, so neither was taken. At the tree's stage the
flops behind the stores' entry gates arrive with the other flops (286.5 to
318.4 ps against 286.5 to 318.2 ps on VDD).

Full layout with spares
-----------------------

The layout of commit 2895592 (``make all THREADS=8``) carries the mirrored
fence slab, the density of 0.60, the spare islands (runs/spare_cells.rst),
the placed repair with the flow's dont-use list, and the stores as packed
arrays (84,530 synthesized cells). Its timing and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - This layout
   * - placed setup, func and func_sw_off (ps)
     - +26.3
     - +21.3
   * - final setup, slow / hold, fast, flow's extraction (ps)
     - +12.0 / +10.0
     - +12.3 / +10.3
   * - global-route overflow (tracks)
     - 89
     - 17 (M2 2, M4 2, M6 13)
   * - router markers
     - 0
     - 0
   * - SLVT share of the final netlist
     - 21.63%
     - 22.91%
   * - clock latency of ``clk`` flops at SS, flow's extraction (ps)
     - 289.7 to 355.3
     - 284.1 to 338.4
   * - spare cells
     -
     - 1,048, 1.08% of 97,342 placed cells

The overflow rose from 10 in the trial to 17 once the spare islands stood in
the logic band. The 17 edges are single tracks spread over the fence's logic
band and the feet of the above-row pairs, each with free tracks, and no
structure stands out among their nets: collocated window writes from the
fetch unit, which now run to the fence's west end, hand-over logic beside the
clamp band and short local nets. The trials above moved the figure by up to 13
tracks for a small change of density, so we took no further trial, and the
figure stays above release 1.1's 9 (not met). Detailed routing closed with
no marker.

The flops behind the stores' 172 entry gates arrive with the other flops
(``make clock_report``):

.. code-block:: text

   group                      sinks   min_ps  mean_ps   max_ps  skew_ps
   clk VDD entry               6808    292.2    315.9    338.4     46.1
   clk VDD flop                6102    287.7    303.8    332.8     45.2
   clk VDD_SW entry            6808    289.4    311.7    330.8     41.3
   clk VDD_SW flop             3246    284.1    305.8    327.5     43.4
   clock gates VDD entry 86
   clock gates VDD_SW entry 86
