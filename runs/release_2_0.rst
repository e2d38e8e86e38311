Release 2.0
===========

Release 2.0 is the 1.3 GHz speed grade: ``clk`` at 0.769 ns, laid out from
the RTL in release 1.3's die, core and pin places. Its figures come from one
``make all`` and one ``make signoff`` in a fresh clone of commit 5bd9cc9, with
``build/`` a link to an empty folder and the locked files beside the clone, on
this machine's 15 cores:

::

   make all THREADS=8      # synthesis, the layout, own checks on the final views,
                           # hand-off views, outline check, clock report, picture
   make signoff THREADS=8  # the final views' own checks again, release 1.2's base
                           # for the rail-off scan run, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

``make all`` ran from 04:19 to 04:37 (18 minutes) and ``make signoff`` from
04:37 to 05:50 (73 minutes). ``runs/signoff.csv`` is its record. A CI
run (``.ci/run`` in a fresh clone of 5bd9cc9, empty ``HOME``) ran beside it
and passed in 20 minutes.

Two earlier release runs of the same layout stopped in ``make all``: one at
the bad copy of the lost-state runs, whose script could cut the reset of
engine 1's ``rec_valid`` at one gate input only (fixed in 7da10a1), and one in
a lost-state variant that ran for 28 minutes with the simulator on every core
(its thread count is pinned at 4 since 5bd9cc9). Neither changes the layout:
all three built the same final netlist.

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

Verdict
-------

::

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
     - +12.7 / +112.8 / +164.6 ps
     - period 0.769 against 0.833 ns; the ECO repairs to a 10 ps margin
   * - hold, SS / TT / FF
     - +26.7 / +16.0 / +9.9 ps
     - +27.5 / +16.0 / +9.1 ps
     - the flow repairs hold to a 10 ps margin
   * - scan_shift setup / hold
     - +4,625.8 / +9.9 ps
     - +4,633.6 / +10.0 ps
     - 
   * - clamp enables, func, SS (own timing)
     - +14.5 ps
     - +32.1 ps
     - copies of ``iso_on`` beside their clamps, LVT clamps
   * - port registers from the mean arrival, SS
     - 17.6 ps (limit 41.65)
     - 26.5 ps (limit 38.45)
     - the tree's wider spread of latency
   * - clock arrival, skew, slew (sign-off)
     - 285.4 ps, 50.8 ps, 36.2 ps
     - 292.4 ps, 74.9 ps, 38.2 ps
     - the tree builder spends skew below the taps (runs/clock_tree_release_2_0.rst)
   * - SRAMs' lead over the registers, SS / FF
     - 55 to 75 ps at SS (release 1.2), FF not read
     - 57.2 and 50.3 / 30.2 and 26.4 ps (VDD and VDD_SW)
     - 
   * - synthesized / placed cells
     - 84,520 / 107,892 (release 1.2's netlist)
     - 87,910 / 109,872
     - LVT only at the faster clock
   * - starting / final utilization
     - 62% (setting) / 71.6%
     - 62.90% (measured) / 72.4%
     - 
   * - clock gates, bits gated
     - 886, 6,721 (release 1.2's netlist)
     - 878, 6,657
     - one 64-bit group moves to a late enable with the copies
   * - SLVT share, final netlist
     - 22.91%
     - 22.94%
     - 
   * - global-route overflow before detail
     - 17 tracks (release 1.2's base)
     - 43 tracks
     - SRAM channels and their mouths (runs/route_channels_release_2_0.rst)
   * - DRC / LVS / router markers
     - 0 / pass / 0
     - 0 / pass / 0
     - 66,634 stock markers in 15 unjudged rules (60,269)
   * - static drop, VDD / VDD_SW / VSS
     - 1.42 / 1.21 / 1.31%
     - 1.33 / 1.65 / 1.36%
     - VDD_SW's worst point is now a clock buffer below engine 1's tap
   * - power at the workload, SRAMs
     - 46.01 mW, 28.46 mW
     - 47.07 mW, 28.62 mW
     - the workload runs at 1.3 GHz
   * - wire length, vias
     - 1,298,830 um, 1,377,775
     - 1,313,135 um, 1,466,152
     - 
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
     - 20 minutes (5bd9cc9)
     - both beside a release run


Worst paths
-----------

Sign-off's worst setup paths at SS in func (``timing/func/SS/setup.rpt``):

::

   +12.7 ps  g_engine[1].u_engine.u_stores.nb_motion[297] -> g_engine[1].u_engine.u_resolver.c7_predicted[38]
   +13.6 ps  g_engine[1].u_engine.u_resolver.operand_factor[15] -> g_engine[1].u_engine.u_resolver.c5_spatial_shifted[58]
   +14.1 ps  g_engine[0].u_engine.u_resolver.c6_col_shifted[45] -> g_engine[0].u_engine.u_resolver.c7_predicted[50]

and hold at FF (``timing/func/FF/hold.rpt``):

::

   +9.1 ps   u_fetch.u_r_skid.spare_data[34] -> g_engine[0].u_engine.u_above.wref_n[58]
   +10.0 ps  g_engine[1].u_engine.u_input_skid.head_data[62] -> head_data[61]

The setup paths are the resolver's list completion (cycle 6) and scaling
(cycle 4), as in the placed trial.

Own checks in the same run
--------------------------

- Floorplan check: die (0 0) (266188 167868), core (2052 2160) (264168
  165780) and 606 rows equal to release 1.3's; 570 of 570 pins at release
  1.3's places; starting utilization 62.90% (87,910 cells, 14,035 um2, and
  12,944 um2 of macros; taps would add 188 um2); placed setup +19.6 ps in
  func and func_sw_off; 1,048 spare cells (468 in VDD_SW), none in use; 16
  chains, 23,431 of 23,431 scan flops, three power-control flops off them.
- Hand-off LEF against release 1.3: SIZE 266.188 BY 167.868 and 570 signal
  pins equal; the copy with ``syn_valid[0]`` one track up fails.
- Clamps: 518 of 518 leaving nets clamped (511 named in the UPF, 7 added in
  layout); 30 enable nets, each NOT((iso AND NOT scan_en) OR rail_off) with
  iso ``iso_on`` or a copy proved to have its next state; the copies close
  11, 126, 43, 305 and 33 clamps.
- Clamp enables (``make clamp_enable_timing``, own timing on the extracted
  layout): func setup +32.1 ps at SS, hold +81.4 ps at FF; scan_shift setup
  +5,322.6 ps, hold +90.6 ps; func_sw_off holds the enables by case
  analysis, so no path is timed there.
- SLVT share 22.94% of the final netlist (25,209 cells).
- Scan shift 16 of 16 chains; scan with VDD_SW off: 9 always-on chains
  shifted and captured, clamp outputs 0 in every sample; fails on release
  1.2's netlist.
- Four-state power-down on the final netlist passes; reset: 413 ``clk`` and
  66 ``ring_clk`` samples after the resets with no unknown control output.
- Lost state: 7 of 7 variants pass on the final netlist (10,457 elements of
  VDD_SW lost, 14,058 always-on elements watched); variant x gives 210
  records of engine 0 and 139 of engine 1, 0 unknown output samples, and
  engine 1's first word is taken 1 cycle after the acknowledge falls. The
  always-on registers that turn unknown are release 1.3's listed data
  registers of engine 0 (``wmv0_n``, ``wmv1_n`` and ``wref_n`` in the x
  variants; ``col_held_*``, ``snapshot_n`` and ``c3_br_*``); no copy of
  ``iso_on`` and no valid, state, count or control register is among them.
  The copy whose ``rec_valid`` the wake-up reset misses fails.
- Clock report (extracted, SS): mean latency 305.0 to 332.4 ps per group,
  skew 17.0 to 69.2 ps; the SRAMs lead the registers by 57.2 ps (VDD) and
  50.3 ps (VDD_SW) at SS, 30.2 and 26.4 ps at FF.

Not run or not counted
----------------------

- Global routing handed detailed routing 43 tracks over the adjusted
  capacity; the plan asks for none (runs/route_channels_release_2_0.rst).
- The clock tree's aims of less latency than release 1.2 and no more skew
  in any group are not met (runs/clock_tree_release_2_0.rst).
- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
- The second bench's power-sequence runs were not run in the four-state
  simulator for this release; sign-off runs them in its own simulator.
