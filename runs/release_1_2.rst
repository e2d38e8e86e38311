Release 1.2
===========

Release 1.2 is one ``make all`` and one ``make signoff`` from a fresh clone of
commit 2895592, with ``build/`` a link to an empty folder, on this machine's
15 cores:

::

   make all THREADS=8      # synthesis, layout, ECO, own checks, hand-off views, picture
   make signoff THREADS=8  # the final views' own checks again, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

It started at 09:25 and ended at 11:19, ``make all`` taking 22 minutes. ``runs/signoff.csv`` is its record. A CI run
(``.ci/run`` in another fresh clone of the same commit, empty ``HOME``) ran at
the same time and passed in 16 minutes.

The RTL is that of the smaller engine (runs/engine_count.rst), with the
stores' entries as packed arrays. Unpacked, each store read as one memory
written on many clocks, and sign-off's RTL match stopped before comparing
anything (``read_slang: these cells are in no Liberty file and no
[[macro]]: $mem_v2``). The layout is that of runs/smaller_engine_layout.rst:
the fence's slab mirrored, a placement density of 0.60, and 1,048 spare cells
(runs/spare_cells.rst).

Verdict
-------

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  grid         9 of 9 items passed, 149 s
   PASS  crossings    10 of 10 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  bench        16 of 16 items passed, 1059 s
   PASS  coverage     3 of 3 items passed, 1074 s
   PASS  electrical   19 of 19 items passed, 1177 s
   PASS  parasitics   3 of 3 items passed, 1177 s
   PASS  slack        54 of 54 items passed, 1185 s
   PASS  corners      14 of 14 items passed, 1185 s
   PASS  macros       15 of 15 items passed, 1298 s
   PASS  power        4 of 4 items passed, 1350 s
   PASS  rtl          7 of 7 items passed, 1440 s
   PASS  ir           3 of 3 items passed, 1657 s
   PASS  routing      6 of 6 items passed, 1988 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2390 s
   PASS  exceptions   3 of 3 items passed, 2942 s
   PASS  clocks       24 of 24 items passed, 2943 s
   PASS  constrained  26 of 26 items passed, 2943 s
   PASS  sdc          30 of 30 items passed, 2944 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN paisley_mvr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record


The one open item is the throughput goal, listed in ``signoff/pending``. The
goals of this release pass: synth_cells 84,520 against at most 87,000,
die_area_um2 44,684 against at most 45,000 (and the specification's 47,100),
die_aspect 1.586. The lock was not compared in this run, because the clone
had no lock beside it. ``signoff run --only lock`` in the same clone, with the
lock then beside it, passed 3 of 3, as did the lock check of the CI run.

Before and after
----------------

Release 1.1's figures are those of runs/release_1_1.rst. Latency, skew and
slew are sign-off's: the mean ``clk`` arrival at the slow corner, the skew at
the port registers' clock and the worst clock slew. Drop, power and the SRAM
paths rest on typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells, registers
     - 96,602, 23,780 scan flops
     - 84,520, 23,428
   * - clock gates, of them stores' entry gates
     - 2,763 (RTL)
     - 1,069 in the layout (VDD 675, VDD_SW 394), 172 entry gates (86 per
       domain)
   * - placed cells, cell area, utilization
     - 117,858, 18,741 um2, 70.56%
     - 107,892, 17,572 um2, 71.59%
   * - die, core (um)
     - 273.1 x 172.2 (47,033 um2), 269.0 x 167.9
     - 266.2 x 167.9 (44,684 um2), 262.1 x 163.6
   * - die width over height
     - 1.586
     - 1.586
   * - setup slack, SS
     - +20.4 ps
     - +20.0 ps, engine 1's ``picture`` to ``u_above.load_state``
   * - hold slack, FF and SS
     - +9.7 ps, +25.1 ps
     - +9.9 ps, +26.7 ps
   * - port registers from the mean arrival
     - 17.8 ps
     - 17.6 ps (limit 41.65)
   * - global-route overflow before detailed routing
     - 9 tracks
     - 17 tracks (M2 2, M4 2, M6 13), one per edge, all with free tracks
   * - static drop VDD, VDD_SW, VSS
     - 1.40%, 1.92%, 1.75%
     - 1.42%, 1.21%, 1.31% (limit 2.4%)
   * - clock latency, skew, slew
     - 272.3 ps, 40.8 ps, 31.5 ps
     - 285.4 ps, 50.8 ps, 36.2 ps
   * - power at the workload, SRAMs, leakage
     - 51.16 mW, 28.50 mW, 1.70 mW
     - 46.00 mW, 28.46 mW, 1.69 mW
   * - wire length, vias
     - 1,329,646 um, 1,448,010
     - 1,298,576 um, 1,377,580
   * - SLVT share of the final netlist
     - 21.17%
     - 22.91%
   * - DRC
     - 0 judged markers in 101 of 504 windows
     - 0 judged markers in 92 of 459 windows
   * - bench, gate simulation
     - 16/16, 24/24
     - 16/16, 24/24
   * - coverage, lines and branches
     - 98.0%, 97.8%
     - 98.6%, 98.3% (98.1%, 97.8% by the locked bench alone)
   * - mutants, all and control
     - 90.0%, 85.0%, six survivors
     - 93.3%, 95.0% (90.0%, 90.0% by the locked bench alone), three
       survivors of this draw
   * - spare cells
     -
     - 1,048: 468 in 9 islands on VDD_SW, 572 in 11 islands on VDD, 8 in the
       clamp band (4 clamps and their ties)

Three figures are worse than in release 1.1:

- Clock latency rose by 13.1 ps and skew by 10.0 ps. The 172 entry gates of
  the stores put a second gate level in front of 13,616 flops, and each
  gate's 74 flops spread over its store. At the tree's stage those flops
  arrived with the others, and the rest comes with the routed wires in the
  stores' area. A skew limit of 25 ps on the tree builder cut the spread by
  9 ps at the tree's stage but made every flop 35 ps later
  (runs/smaller_engine_layout.rst), so it was not taken. Port skew and every
  slack still pass.
- Global-route overflow rose from 9 to 17 tracks (design review finding 40).
  The trials reached 10 before the spare islands went in, and detailed
  routing closed with no marker.
- The SLVT share rose from 21.17% to 22.91%. The placed repair now keeps to
  the flow's dont-use list, which bars the smallest cells, and the swap step
  in the ECO holds the share under its target of 23%.

The mutant draw of this run caught 19 of 20 control mutants, two more being
proved equivalent. Its survivors and those of the draw on the unchanged
bench are answered in tb/README.rst.

The clock tree by domain, from ``make clock_report`` in the same run (SS, the
flow's own extraction). The group ``entry`` holds the flops behind the
stores' per-entry gates:

::

   group                      sinks   min_ps  mean_ps   max_ps  skew_ps       buffers       gates
   clk VDD entry               6808    292.2    315.9    338.4     46.1      7 to 7       1 to 1   
   clk VDD flop                6102    287.7    303.8    332.8     45.2      7 to 9       0 to 1   
   clk VDD sram                   6    232.6    248.9    296.9     64.2      5 to 7       1 to 1   
   clk VDD_SW entry            6808    289.4    311.7    330.8     41.3      5 to 7       2 to 2   
   clk VDD_SW flop             3246    284.1    305.8    327.5     43.4      5 to 7       1 to 2   
   clk VDD_SW sram                4    235.3    241.0    251.1     15.7      4 to 4       2 to 2   
   ring_clk VDD flop            464    114.7    117.2    122.0      7.3      3 to 4       0 to 1   
   clock gates VDD entry 86
   clock gates VDD other 589
   clock gates VDD_SW entry 86
   clock gates VDD_SW other 308

Own checks in the same run
--------------------------

``make all``: floorplan check (outline 1.586:1, 79.6 um below the macro row,
spares in their domains, scan swap with 20 idle spare flops), placed setup
+21.3 ps in func and func_sw_off, flow check +12.3 ps setup and +10.3 ps hold
with 0 router markers, clamps on 517 of 517 leaving nets of the final netlist,
SLVT 22.91%, scan shift through 16 chains (23,428 flops), power-down and
reset runs on the final netlist, clock report and every hand-off view with
the spare table. ``make signoff`` ran them again with ``equiv_final``
(EQUIVALENT) before the sign-off command.

Not run
-------

DRC judged 92 of the die's 459 windows, as the command draws them. The SRAMs
are black boxes to DRC and LVS, and ASAP7 has no LVS deck, so LVS traced the
GDS's metal to the cells' pins. 386 of 72,042 compare points of the RTL match
rest on random cycles (the resolver's shifted vectors), as the command notes.
