Release 2.0
===========

Release 2.0 is the 1.3 GHz speed grade: ``clk`` at 0.769 ns, laid out from
the RTL in release 1.3's die, core and pin places. Its figures come from one
``make all`` and one ``make signoff`` in a fresh clone of commit 75955da, with
``build/`` a link to an empty folder and the locked files beside the clone, on
this machine's 15 cores:

::

   make all THREADS=8      # synthesis, the layout, own checks on the final views,
                           # hand-off views, outline check, clock report, picture
   make signoff THREADS=8  # the final views' own checks again, release 1.2's base
                           # for the rail-off scan run, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

``make all`` ran from 07:05 to 07:20 (15 minutes) and ``make signoff`` from
07:20 to 08:20 (60 minutes). ``runs/signoff.csv`` is its record. A CI run
(``.ci/run`` in a fresh clone of 8116aaa, empty ``HOME``) ran beside it and
passed in 18 minutes. The commits after 75955da change documents, the
second bench and the test cases, not the layout.

An earlier release run at 5bd9cc9 ended ``SIGNOFF OPEN`` in the same way,
with 43 tracks of global-route overflow. Its CI run stopped when the machine's
disk filled during the base layout, and the release was laid out again after
the overflow's cause was found: the power grid narrowed the horizontal layers
at every M5 strap column (runs/route_channels_release_2_0.rst). The columns
below give this run; the first run's figures differ by a few ps and are in
the history of this file.

Changes from release 1.3
------------------------

- Constraints: ``clk`` at 769 ps; a ``synthesis`` view without the exception
  on ``rail_off`` (runs/synth_gating_release_2_0.rst).
- Synthesis maps to LVT only; the SLVT share step closes every repair round.
- RTL: a copy of ``iso_on`` for each of five clamp groups; LVT clamps and
  spare clamps. No other RTL change: the trials met the placed bound
  (runs/trial_0769.rst).
- Floorplan: die, core, rows and pin places from release 1.3's DEF; the
  floorplan check measures the starting utilization; the hand-off LEF is
  compared with release 1.3's outline and pins.
- Clock tree: a placed trunk to one tap per region, gates at their sinks, the
  SRAMs on the branch net that keeps their lead
  (runs/clock_tree_release_2_0.rst).
- Configuration: no frozen layers, no retimed registers, the request's
  crossing on its RTL synchronizer; a goal ``period_ns`` at most 0.769; the
  synthesized-cell goal at 89,000.
- Power grid: the stacks from the rails to M5 land on the M3 and M4 tracks,
  and the M6 straps are 0.160 um wide (0.288 before). Global routing's
  overflow fell from 43 tracks to 13 (runs/route_channels_release_2_0.rst).
- ECO: a round that leaves less than 6 ps of setup slack repeats. On this
  layout the first round ended at +1.6 ps and the second at +9.0 ps, with 38
  cells more.
- Hand-off: the timing views' corners are checked against each other
  (``make check_handoff_corners``).

Verdict
-------

::

   PASS  slack        54 of 54 items passed, 1324 s
   PASS  ir           3 of 3 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  clocks       24 of 24 items passed, 2565 s
   OPEN  goals        7 of 8 items passed, 0 s
   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is ``bench_mpu_per_s``: 289.0 against at least 533, on the
pending list. The new goal ``period_ns`` (0.769, at most 0.769) passes, as do
``synth_cells`` (87,910, at most 89,000) and ``die_area_um2``. ``frozen``
has nothing to judge now that the configuration freezes no layers.

Against release 1.3
-------------------

Release 1.3's figures are those of runs/release_1_3.rst (a change in metal
on release 1.2's layout at 0.833 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
     - Cause of a change
   * - setup, func and func_sw_off, SS / TT / FF
     - +15.2 / +146.8 / +202.4 ps
     - +10.8 / +119.2 / +164.7 ps
     - period 0.769 against 0.833 ns; the ECO repairs to a 10 ps margin
   * - hold, SS / TT / FF
     - +26.7 / +16.0 / +9.9 ps
     - +27.9 / +16.6 / +10.7 ps
     - the flow repairs hold to a 10 ps margin
   * - scan_shift setup / hold
     - +4,625.8 / +9.9 ps
     - +4,626.9 / +10.7 ps
     -
   * - clamp enables, func, SS (own timing)
     - +14.5 ps
     - +12.9 ps
     - the worst path runs from a copy of ``iso_on`` through a hand-over
       clamp into engine 0's above-row address, an ordinary path of the
       cycle that the ECO repairs to its 10 ps margin like any other
   * - port registers from the mean arrival, SS
     - 17.6 ps (limit 41.65)
     - 27.3 ps (limit 38.45)
     - the tree's wider spread of latency
   * - clock arrival, skew, slew (sign-off)
     - 285.4 ps, 50.8 ps, 36.2 ps
     - 292.0 ps, 84.2 ps, 32.2 ps
     - the tree builder spends skew below the taps (runs/clock_tree_release_2_0.rst)
   * - SRAMs' lead over the registers, SS / FF
     - 55 to 75 ps at SS (release 1.2), FF not read
     - 70.2 and 50.5 / 37.2 and 29.2 ps (VDD and VDD_SW)
     -
   * - synthesized / placed cells
     - 84,520 / 107,892 (release 1.2's netlist)
     - 87,910 / 111,101
     - LVT only at the faster clock; the second ECO round and the hold
       repair at the faster clock
   * - starting / final utilization
     - 62% (setting) / 71.6%
     - 62.90% (measured) / 72.6%
     -
   * - clock gates, bits gated
     - 886, 6,721 (release 1.2's netlist)
     - 878, 6,657
     - one 64-bit group moves to a late enable with the copies
   * - SLVT share, final netlist
     - 22.91%
     - 22.83%
     -
   * - global-route overflow before detail
     - 17 tracks (release 1.2's base)
     - 13 tracks
     - strap columns over the macros and in the logic band
       (runs/route_channels_release_2_0.rst)
   * - DRC / LVS / router markers
     - 0 / pass / 0
     - 0 / pass / 0
     - 68,452 stock markers in 13 unjudged rules (60,269)
   * - static drop, VDD / VDD_SW / VSS
     - 1.42 / 1.21 / 1.31%
     - 1.36 / 1.62 / 1.66%
     - VDD_SW's worst point is a clock buffer below engine 1's tap; VSS
       lost M6 width with the narrower straps
   * - power at the workload, SRAMs
     - 46.01 mW, 28.46 mW
     - 46.39 mW, 28.62 mW
     - the workload runs at 1.3 GHz
   * - wire length, vias
     - 1,298,830 um, 1,377,775
     - 1,301,610 um, 1,445,172
     - the new placement and the hold repair at the faster clock
   * - bench, gate simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     -
   * - throughput
     - 266.8 M PU/s
     - 289.0 M PU/s
     - 9.000 cycles per PU in both
   * - coverage, lines / branches
     - 98.7 / 98.6%
     - 98.7 / 98.6%
     -
   * - mutants, all / control
     - 93.3 / 95.0%
     - 93.3 / 95.0%
     - the same three survivors
   * - lost-state variants on the final netlist
     - 7 of 7, bad copy fails
     - 7 of 7, bad copy fails
     - bad copy cut at two gate inputs
   * - CI time
     - 28 minutes (091305f)
     - 18 minutes (8116aaa)
     - both beside a release run


Worst paths
-----------

Sign-off's worst setup paths at SS in func (``timing/func/SS/setup.rpt``):

::

   +10.8 ps  syn_data[58] -> g_engine[0].u_syntax_skid.head_data[58]
   +11.3 ps  g_engine[0].u_engine.u_resolver.c6_col_shifted[46] -> g_engine[0].u_engine.u_resolver.c7_predicted[69]
   +11.4 ps  axi_rdata[8] -> u_fetch.u_r_skid.head_data[8]

and hold at FF (``timing/func/FF/hold.rpt``):

::

   +10.7 ps  g_engine[0].u_syntax_skid.spare_data[54] -> head_data[53]
   +10.9 ps  g_engine[1].u_engine.u_input_skid.head_data[51] -> head_data[52]

The first and third setup paths are input ports into their skid buffers
under the syntax and AXI budgets; the second is the resolver's list
completion (cycle 6), as in the placed trial. The packer's output skid,
whose path carried a hold buffer and ended the ECO's first round at
+1.6 ps, is above +10 ps after the second.

Own checks in the same run
--------------------------

- Floorplan check: die (0 0) (266188 167868), core (2052 2160) (264168
  165780) and 606 rows equal to release 1.3's; 570 of 570 pins at release
  1.3's places; starting utilization 62.90% (87,910 cells, 14,035 um2, and
  12,944 um2 of macros; taps would add 188 um2); placed setup +22.7 ps in
  func and func_sw_off; 1,048 spare cells (468 in VDD_SW), none in use; 16
  chains, 23,431 of 23,431 scan flops, three power-control flops off them.
- Hand-off LEF against release 1.3: SIZE 266.188 BY 167.868 and 570 signal
  pins equal; the copy with ``syn_valid[0]`` one track up fails.
- Hand-off timing views: 924 clock-to-output tables, each faster in the fast
  view (fast/slow 0.461 to 0.677); the slow view given as the fast one and an
  empty view both fail.
- Clamps: 518 of 518 leaving nets clamped (511 named in the UPF, 7 added in
  layout); 30 enable nets, each NOT((iso AND NOT scan_en) OR rail_off) with
  iso ``iso_on`` or a copy proved to have its next state; the copies close
  11, 126, 43, 305 and 33 clamps.
- Clamp enables (``make clamp_enable_timing``, own timing on the extracted
  layout): func setup +12.9 ps at SS, hold +59.8 ps at FF; scan_shift setup
  +5,315.7 ps, hold +70.5 ps; func_sw_off holds the enables by case
  analysis, so no path is timed there.
- SLVT share 22.83% of the final netlist.
- Scan shift 16 of 16 chains; scan with VDD_SW off: 9 always-on chains
  shifted and captured, clamp outputs 0 in every sample; fails on release
  1.2's netlist.
- Four-state power-down on the final netlist passes; reset: 413 ``clk`` and
  66 ``ring_clk`` samples after the resets with no unknown control output.
- Lost state: 7 of 7 variants pass on the final netlist (10,457 elements of
  VDD_SW lost, 14,058 always-on elements watched, 112 to 487 of them turning
  unknown after the rail's return by variant); variant x gives 210 records of
  engine 0 and 139 of engine 1, 0 unknown output samples, and engine 1's
  first word is taken 1 cycle after the acknowledge falls. The always-on
  registers that turn unknown are those of the list that the run allows,
  release 1.3's data registers of engine 0 (``wmv0_n``, ``wmv1_n``,
  ``wref_n``, ``col_held_*``, ``snapshot_n`` and ``c3_br_*``); no copy of
  ``iso_on`` and no valid, state, count or control register is among them.
  The copy whose ``rec_valid`` the wake-up reset misses fails.
- Clock report (extracted, SS): mean latency 303.3 to 332.2 ps per register
  group, skew 17.0 to 73.7 ps; the SRAMs lead the registers by 70.2 ps (VDD)
  and 50.5 ps (VDD_SW) at SS, 37.2 and 29.2 ps at FF.

Not run or not counted
----------------------

- Global routing handed detailed routing 13 tracks over the adjusted
  capacity; the plan asks for none (runs/route_channels_release_2_0.rst).
- The clock tree's aims of less latency than release 1.2 and no more skew
  in any group are not met (runs/clock_tree_release_2_0.rst).
- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The second bench's power-sequence runs were not run in the four-state
  simulator for this release; sign-off runs them in its own simulator.
- The release run's sign-off ran the second bench without ``merge_pairs``,
  which was added at c88fe39. Coverage at 8116aaa with it (``signoff run
  --only lock,design,bench,coverage``) and the mutant check of the CI run at
  8116aaa gave the same figures: 98.7% and 98.6%, 93.3% and 95.0%.
