Release 1.0
===========

Release 1.0 is one ``make signoff`` from a fresh clone of commit 04456b2, with
``build/`` a link to an empty folder, on this machine's 15 cores:

::

   make all THREADS=8      # synthesis, layout, ECO, own checks, hand-off views, picture
   make signoff THREADS=8  # the final views' own checks again, then
                           # signoff run signoff/paisley_mvr.toml -j 8 --record

It started at 21:49 and ended at 23:12, 82 minutes. ``runs/signoff.csv`` is its
record. The same two commands at commit 68ea187 (the first release run, 20:26
to 21:49, 82 minutes) gave the same layout and the same verdict. Between the
two runs the bench gained the three-row 4096-wide picture in ``hevc_edges``
(the testbench notes, Surviving mutants) and the pending row was reworded. The flow, the constraints
and the RTL did not change.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  grid         9 of 9 items passed, 74 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    10 of 10 items passed, 389 s
   PASS  bench        16 of 16 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  power        4 of 4 items passed, 1232 s
   PASS  rtl          7 of 7 items passed, 1626 s
   PASS  macros       15 of 15 items passed, 1645 s
   PASS  ir           3 of 3 items passed, 1711 s
   PASS  parasitics   3 of 3 items passed, 1848 s
   PASS  electrical   19 of 19 items passed, 1848 s
   PASS  slack        54 of 54 items passed, 1859 s
   PASS  corners      14 of 14 items passed, 1860 s
   PASS  gatesim      24 of 24 items passed, 2056 s
   PASS  routing      6 of 6 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 2311 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  exceptions   3 of 3 items passed, 4159 s
   PASS  constrained  26 of 26 items passed, 4161 s
   PASS  clocks       24 of 24 items passed, 4161 s
   PASS  sdc          30 of 30 items passed, 4162 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_mpu_per_s: 266.8 (at least 533) [open: 266.8 M PU/s against 533 with two engines: four need an engine of about 24,500 cells to fit the sign-off command's capacity of about 110,000 ...
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the throughput goal, listed in ``signoff/pending``: two
engines give 266.8 M PU/s against at least 533 (runs/engine_count.rst).
Not applicable: ``frozen`` (nothing frozen), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no view listed), ``levels`` (no hardened block),
``faults`` (none listed), ``record`` (figures written, not compared).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func, func_sw_off)
     - +23.7 ps, ``u_resolver.operand_factor`` to ``c5_spatial_shifted`` in engine 0
   * - hold slack, FF
     - +6.8 ps, ``syn_data[75]`` to engine 1's syntax skid buffer
   * - hold slack, SS
     - +18.7 ps, ``syn_valid[1]`` to engine 1's syntax skid buffer
   * - port registers from the mean arrival, SS
     - 19.2 ps of 41.65 (``clk``), 2.3 ps of 250 (``ring_clk``)
   * - clock latency, skew, slew
     - 437.4 ps at SS, 78.3 ps, 45.0 ps at TT (limit 60)
   * - worst slew, capacitance, SS
     - 266.7 ps of 320, 14.5 fF of 23.0
   * - static IR drop (estimate)
     - VDD 1.31%, VDD_SW 1.40%, VSS 1.43% (limit 2.4%), 10.0 mV at most
   * - power at the workload, TT (estimate)
     - 49.62 mW, 28.49 mW in the SRAMs, 1.64 mW leakage
   * - synthesized cells, placed cells
     - 96,602, 120,327
   * - die, core, utilization
     - 259.9 x 180.9 um (47,015 um2), 255.9 x 176.6 um, 70.59%
   * - wire length, vias
     - 1,345,955 um, 1,496,688
   * - bench, gate simulation
     - 16 of 16, 24 of 24
   * - coverage, mutants
     - 98.0% lines, 97.8% branches, 90.0% and 85.0% (control)
   * - DRC, routing
     - 0 judged markers, 0 opens, 0 shorts

Own checks of the same run, on the final views: flow check passed (setup
+15.6 ps and hold +10.3 ps in the flow's own timing, 0 router markers), 518
of 518 leaving nets clamped, SLVT 22.17%, 16 of 16 scan chains shifted, the
four-state power-down run and the reset run on the final netlist passed,
``equiv_final`` proved the final netlist equal to the RTL, and the hand-off
views were written.

What the run did not cover
--------------------------

These are the command's own notes, and they stand as written:

- The DRC deck ran on 99 of the die's 494 windows, and 62,995 markers lie in 13
  rules that stock blocks break too and are not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and the SRAMs are black boxes with their LEF pins only.
- The RTL match is not a full proof: 388 of 73,098 compare points rest on
  20,000 random cycles. Both comparisons hold ``scan_en`` at 0 and leave the
  scan outputs out.
- Power activity comes from a run without cell delays, so glitch power is
  left out. SRAM power and timing come from typical-only views and the
  2.5 mW counted per macro, so power, IR drop and the SRAM paths are
  estimates.
- One set of RC rules serves the slow and the fast corner.
- Mutant survivors were not tried for equivalence, because the prover cannot
  model the design. Each is answered by reasoning in the testbench notes.
