Release 2.1
===========

Release 2.1 is the 1.3 GHz grade with clock gates in the RTL and the
threshold step after the ECO, in release 2.0's period, die, core and pins. Its
figures come from one ``make all`` and one ``make signoff`` in a fresh clone of
commit 07e4721, with ``build/`` a link to an empty folder and the locked files
beside the clone, on this machine's 15 cores:

::

   make all THREADS=8      # synthesis, the layout, own checks on the final views,
                           # hand-off views, outline check, clock report, picture
   make compare_ports compare_ports_bad power_estimate
   make signoff THREADS=8  # the final views' own checks again, release 1.2's base
                           # for the rail-off scan run, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

``make all`` ran from 11:43 to 12:03 (20 minutes) beside the end of an earlier
release run, the three targets in the second line took 2 minutes, and
``make signoff`` ran from 12:17 to 13:25 (68 minutes).
``runs/signoff.csv`` is its record. From 49bb1b0 on, ``make all`` runs the
second line itself. A CI run (``.ci/run`` in a fresh clone of 49bb1b0, empty
``HOME``) ran beside the release run and passed in 22 minutes (1,312 s).

An earlier release run at 981433f, without the threshold step (layout L3 of
runs/power_recovery_release_2_1.rst), also ended ``SIGNOFF OPEN`` with only the
throughput goal open: setup +14.2 ps, hold +10.4 ps, standard cells 12.85 mW.

Changes from release 2.0
------------------------

- RTL: clock gates on the register groups that took every clock edge, with
  the breakdown line that asked for each (runs/power_recovery_release_2_1.rst);
  a wrapper ``mvr_gated_register`` for wide data registers, a gate every 32
  bits; ``GATE_DATA`` skids; ``scan_en`` to the units that gained gates.
- Port comparison with release 2.0's RTL on every case of both benches
  (``make compare_ports``, with a bad copy that must fail).
- Flow: the threshold step after the ECO's last round (12,511 cells returned
  to LVT on this layout), and a third ECO round where setup stays under 6 ps.
- Sign-off configuration: a goal ``standard_cell_power_mw`` (``power_mw`` less
  ``macro_power_mw``) at most 15.99 mW.
- The project's power breakdown and workload estimate (``make
  power_estimate``), with the busy window.

Verdict
-------

::

   PASS  slack        54 of 54 items passed, 1388 s
   PASS  power        4 of 4 items passed, 1909 s
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  ir           3 of 3 items passed, 2139 s
   PASS  mutants      2 of 2 items passed, 2354 s
   PASS  clocks       24 of 24 items passed, 2860 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is ``bench_mpu_per_s``: 289.0 against at least 533, on the
pending list. The new goal ``standard_cell_power_mw`` passes at 12.62 mW,
as do ``period_ns`` (0.769), ``synth_cells`` (87,019, at most 89,000) and
``die_area_um2``.

Against release 2.0
-------------------

Release 2.0's figures are those of runs/release_2_0.rst and of its breakdown
(runs/power_breakdown_release_2_0.rst). Power classes come from
``scripts/power_breakdown.py`` on sign-off's instance table of each release
run; the busy window comes from the project's estimate (``make
power_estimate``) on each final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Cause of a change
   * - standard cells, whole run (sign-off)
     - 17.77 mW
     - 12.62 mW
     - the RTL gates, then the threshold step after the ECO
   * - standard cells, busy window (estimate)
     - 20.52 mW
     - 15.27 mW
     - as above; the whole run sits 16% below the busy window in the estimate
   * - clock / sequential / combinational (sign-off)
     - 7.18 / 6.33 / 4.27 mW
     - 5.99 / 2.71 / 3.92 mW
     - registers behind gates take no clock edge while idle, nor do the tree leaves that fed them
   * - internal / switching (sign-off)
     - 12.96 / 6.74 mW
     - 9.03 / 5.68 mW
     -
   * - leakage, SRAMs included / standard cells
     - 1.69 / 0.402 mW
     - 1.52 / 0.236 mW
     - the threshold step returned 12,511 SLVT cells to LVT
   * - power at the workload, SRAMs
     - 46.39 mW, 28.62 mW
     - 41.24 mW, 28.62 mW
     -
   * - clock trunk buffers: cells, whole run / busy window
     - 6, 0.143 / 0.145 mW
     - 6, 0.128 / 0.126 mW
     -
   * - clock tree buffers above the gates: cells, whole run / busy window
     - 316, 3.566 / 3.638 mW
     - 360, 2.851 / 2.884 mW
     - fewer ungated leaves; more buffers for the deeper tap trees
   * - clock tree buffers below the domain gate only: cells, whole run / busy window
     - 188, 2.302 / 2.349 mW
     - 159, 1.818 / 1.843 mW
     -
   * - clock tree buffers below unit gates: cells, whole run / busy window
     - 2,293, 0.358 / 0.508 mW
     - 1,980, 0.382 / 0.540 mW
     - the trees behind the new gates
   * - clock gates: cells, whole run / busy window
     - 1,061, 0.807 / 0.901 mW
     - 1,091, 0.806 / 0.900 mW
     -
   * - gated registers: cells, whole run / busy window
     - 20,273, 1.652 / 2.285 mW
     - 22,689, 1.763 / 2.441 mW
     - the registers that the RTL gates took off the ungated clock
   * - ungated registers on clk: cells, whole run / busy window
     - 1,957, 3.072 / 3.097 mW
     - 402, 0.662 / 0.674 mW
     - the RTL gates (runs/power_recovery_release_2_1.rst)
   * - ungated registers behind the domain gate only: cells, whole run / busy window
     - 973, 1.513 / 1.538 mW
     - 112, 0.194 / 0.201 mW
     - as above, in engine 1
   * - ungated registers on ring_clk: cells, whole run / busy window
     - 231, 0.058 / 0.057 mW
     - 231, 0.058 / 0.058 mW
     -
   * - hold buffers to scan inputs: cells, whole run / busy window
     - 2,746, 0.011 / 0.014 mW
     - 2,012, 0.009 / 0.012 mW
     - another placement and chain order
   * - hold buffers to flop data: cells, whole run / busy window
     - 915, 0.021 / 0.036 mW
     - 647, 0.013 / 0.026 mW
     -
   * - hold buffers to other logic: cells, whole run / busy window
     - 684, 0.010 / 0.014 mW
     - 1,052, 0.010 / 0.014 mW
     - 781 of them end on SRAM inputs (545 in release 2.0), whose clock leads the registers by less at FF (31.8 and 25.6 ps against 37.2 and 29.2)
   * - other logic: cells, whole run / busy window
     - 78,280, 4.228 / 5.905 mW
     - 74,516, 3.889 / 5.519 mW
     - hold multiplexers gone from the gated skids; fewer repair buffers
   * - spares: cells, whole run / busy window
     - 1,048, 0.032 / 0.032 mW
     - 1,048, 0.032 / 0.032 mW
     -
   * - ties: cells, whole run / busy window
     - 130, 0.000 / 0.000 mW
     - 131, 0.000 / 0.000 mW
     -
   * - setup, func and func_sw_off, SS / TT / FF
     - +10.8 / +119.2 / +164.7 ps
     - +8.4 / +119.0 / +160.6 ps
     - the ECO repairs to a 10 ps margin and the threshold step keeps 10 ps on
       the flow's extraction (+10.0 ps); sign-off reads the worst path, from a
       copy of ``iso_on`` through the hand-over into engine 1's above-row
       address, 1.6 ps lower (+14.2 ps in the run without the threshold step)
   * - hold, SS / TT / FF
     - +27.9 / +16.6 / +10.7 ps
     - +26.2 / +16.2 / +10.4 ps
     - the flow repairs hold to a 10 ps margin
   * - scan_shift setup / hold
     - +4626.9 / +10.7 ps
     - +4637.8 / +10.4 ps
     -
   * - port registers from the mean arrival, SS
     - 27.3 ps
     - 22.2 ps
     -
   * - clock arrival, skew, slew (sign-off)
     - 292.0, 84.2, 32.2 ps
     - 315.8, 76.4, 44.9 ps
     - each engine tap feeds more gates and fewer registers, and its tree came
       out one level deeper (runs/power_recovery_release_2_1.rst); the largest
       slew is at a BUFx4 leaf of the shared column that drives 21 of the
       packer's registers (limit 60 ps)
   * - synthesized / placed cells
     - 87,910 / 111,101
     - 87,019 / 106,436
     - hold multiplexers left the gated skids; fewer repair and hold buffers
   * - final utilization
     - 72.6%
     - 71.6%
     -
   * - wire length, vias
     - 1,301,610 um, 1,445,172
     - 1,306,480 um, 1,365,017
     - the new placement
   * - static drop, VDD / VDD_SW / VSS
     - 1.36 / 1.62 / 1.66%
     - 1.33 / 1.08 / 1.31%
     - less current in the standard cells
   * - DRC / LVS / router markers
     - 0 / pass / 0 (68,452 stock markers)
     - 0 / pass / 0 (61,828 stock markers)
     - stock markers lie in 13 unjudged rules
   * - coverage, lines / branches
     - 98.7 / 98.6%
     - 98.7 / 98.6%
     -
   * - mutants, all / control
     - 93.3 / 95.0%
     - 93.3 / 95.0%
     -
   * - mean clock latency per group, SS (clock report)
     - 303.3 to 332.2 ps
     - 324.1 to 357.2 ps
     - as the arrival above
   * - skew per group, SS (clock report)
     - up to 73.7 ps
     - up to 76.5 ps (engine 0 registers)
     - as the arrival above
   * - SRAMs lead over the registers, SS / FF
     - 70.2 and 50.5 / 37.2 and 29.2 ps (VDD and VDD_SW)
     - 58.9 and 46.7 / 31.8 and 25.6 ps
     - the deeper register trees; hold at the SRAM inputs is repaired and met at FF, with more hold buffers on SRAM inputs
   * - clock gates in synthesis, registers on the ungated clock
     - 1,061 gates, 1,957 registers (973 more behind the domain gate alone)
     - 1,091 gates, 402 registers (112)
     - the RTL gates (runs/power_recovery_release_2_1.rst)
   * - starting utilization (floorplan check)
     - 62.90%
     - 62.87%
     - the gated skids lost their hold multiplexers
   * - placed setup, func / func_sw_off, SS
     - +22.7 / +22.7 ps
     - +15.7 / +21.1 ps
     - another placement; within the plan's bound of -38.5 ps
   * - clamp enables, func, SS (own timing)
     - +12.9 ps
     - +10.2 ps
     - the path continues into engine 0 logic, which the ECO repairs and the threshold step recovers to the 10 ps margin
   * - SLVT share, final netlist
     - 22.83%
     - 10.79%
     - the threshold step after the ECO
   * - global-route overflow before detail
     - 13 tracks
     - 7 tracks
     - the new placement; single tracks with free tracks beside them
   * - bench, gate simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     -
   * - lost-state variants on the final netlist
     - 7 of 7, bad copy fails
     - 7 of 7, bad copy fails
     -
   * - port comparison with release 2.0
     - (none)
     - 18 of 18 cases equal; bad copy fails
     -
   * - throughput
     - 289.0 M PU/s, 9.000 cycles per PU
     - 289.0 M PU/s, 9.000 cycles per PU
     -
   * - CI time
     - 18 minutes (8116aaa)
     - 22 minutes (49bb1b0)
     - own checks of the power breakdown; both beside a release run

Power by unit
-------------

Whole run (sign-off's table) and busy window (the estimate), standard cells in
mW, for the units that draw the most.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0, whole run
     - Release 2.1, whole run
     - Release 2.0, busy window
     - Release 2.1, busy window
   * - g_engine[0].u_engine.u_resolver
     - 1.891
     - 1.819
     - 2.468
     - 2.354
   * - g_engine[1].u_engine.u_resolver
     - 1.709
     - 1.685
     - 2.239
     - 2.208
   * - g_engine[1].u_engine.u_stores
     - 1.515
     - 1.451
     - 1.990
     - 1.910
   * - g_engine[0].u_engine.u_stores
     - 1.609
     - 1.440
     - 2.079
     - 1.897
   * - g_engine[1].u_engine.u_decode
     - 1.211
     - 1.102
     - 1.289
     - 1.216
   * - u_packer
     - 1.821
     - 1.060
     - 2.095
     - 1.341
   * - g_engine[0].u_engine.u_decode
     - 1.067
     - 0.862
     - 1.126
     - 0.940
   * - u_fetch
     - 1.212
     - 0.667
     - 1.244
     - 0.693
   * - g_engine[1].u_engine.u_above
     - 1.676
     - 0.421
     - 1.713
     - 0.425
   * - g_engine[0].u_engine.u_above
     - 1.507
     - 0.373
     - 1.532
     - 0.375
   * - u_ring
     - 0.268
     - 0.364
     - 0.268
     - 0.365
   * - g_engine[0].u_engine.u_collocated
     - 0.501
     - 0.251
     - 0.520
     - 0.263
   * - g_engine[1].u_engine.u_collocated
     - 0.512
     - 0.140
     - 0.531
     - 0.153
   * - clock trunk
     - 0.143
     - 0.128
     - 0.145
     - 0.126

Worst paths
-----------

Sign-off's worst setup paths at SS in func (``timing/func/SS/setup.rpt``):

::

   +8.4 ps  u_power.iso_on_copy[3] -> g_engine[1].u_engine.u_above.line_addr[1]
   +9.5 ps  u_power.iso_on_copy[3] -> g_engine[1].u_engine.u_above.line_addr[5]
   +11.2 ps  g_engine[0].u_engine.u_resolver.operand_factor[2] -> g_engine[0].u_engine.u_resolver.c6_col_shifted[14]

and hold at FF (``timing/func/FF/hold.rpt``):

::

   +10.4 ps  g_engine[0].u_engine.u_decode.pending_pos[12] -> g_engine[0].u_engine.u_decode.current_x[4]
   +10.4 ps  g_engine[1].u_engine.u_resolver.c5_spatial_shifted[57] -> g_engine[1].u_engine.u_resolver.c5_spatial_shifted[63]
   +10.5 ps  g_engine[0].u_engine.u_decode.pu_ctx[92] -> g_engine[0].u_engine.u_decode.pu_ctx[96]

The first two setup paths run from a clamp enable's copy of ``iso_on``
through engine 1's clamped hand-over valid into engine 0's hand-over ready and
back into engine 1's above-row line address; the own clamp-enable timing reads
the same path at +10.2 ps on the flow's extraction. The third is the
resolver's collocated scaling (cycle 6). The hold paths are register to
register in the engines, repaired to the 10 ps margin.

Own checks in the same run
--------------------------

- Floorplan check: die, core and 606 rows equal to release 1.3's; 570 of 570
  pins at release 1.3's places; starting utilization 62.87% (87,019 cells,
  14,019 um2, and 12,944 um2 of macros); placed setup +15.7 ps in func and
  +21.1 ps in func_sw_off; 1,048 spare cells (468 in VDD_SW), none in use;
  16 chains, 23,431 of 23,431 scan flops, three power-control flops off them.
- Hand-off LEF against release 1.3 equal, and the copy with a moved pin fails.
  Hand-off timing views: 924 clock-to-output tables, each faster in the fast
  view (fast/slow 0.467 to 0.671); the slow view given as the fast one and an
  empty view both fail.
- Clamps: 516 of 516 leaving nets clamped (511 named in the UPF, 7 added in
  layout), each enable from ``iso_on`` or a proved copy.
- Clamp enables (own timing on the extracted layout): func setup +10.2 ps at
  SS, hold +83.0 ps at FF; scan_shift setup +5,351.7 ps, hold +84.3 ps.
- SLVT share 10.79% of the final netlist.
- Scan shift 16 of 16 chains; scan with VDD_SW off: 9 always-on chains shifted
  and captured with the clamps held; fails on release 1.2's netlist.
- Four-state power-down and reset runs on the final netlist pass.
- Lost state: 7 of 7 variants pass on the final netlist (10,492 elements of
  VDD_SW lost, 14,053 always-on elements watched, 112 to 191 turning unknown
  after the rail's return by variant, each a listed data register); the copy
  whose ``rec_valid`` the wake-up reset misses fails.
- Port comparison: 18 of 18 cases equal, 601,089 ``clk`` and 92,443
  ``ring_clk`` edges; the copy with ``rec_valid`` and the record a cycle late
  fails on every case.
- Power estimate of the final layout: whole run 12.778 mW, busy window
  (634.8 to 4,210.7 ns, 1,024 PU words) 15.269 mW of standard cells.
- Clock report (extracted, SS): mean latency 324.1 to 357.2 ps per register
  group, skew 11.9 to 76.5 ps; the SRAMs lead the registers by 58.9 ps (VDD)
  and 46.7 ps (VDD_SW) at SS, 31.8 and 25.6 ps at FF.

Not met, not run or not counted
-------------------------------

- Mean clock latency per group is 21 to 25 ps over release 2.0's, and
  engine 0's register skew is 76.5 ps against 73.7 (runs/power_recovery_release_2_1.rst).
- Global routing handed detailed routing 7 tracks over the adjusted capacity;
  none is asked for.
- The busy-window figure is the project's estimate, which read release 2.0's
  whole run 1.2% above sign-off; sign-off gives no busy-window figure.
- The size recovery and the delay cells for hold were tried and are not in
  the flow (runs/power_recovery_flow.rst).
- The SRAM views are typical only, so SRAM paths, power and drop are
  estimates.
