Second whole sign-off run: SIGNOFF OPEN
=======================================

``signoff run signoff/paisley_mvr.toml -D layout=<copy of the final views> -j 8
--record``, on the layout of ``placed_repair.rst`` (commit 08e7658, configuration and
pending list of that commit), 15:29 to 16:35 on 8 cores. The layout's final views were
copied aside first, so that later flow runs could not change them under the run.

Verdict
-------

::

   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``goals``, whose one failing item is the pending throughput goal
(266.8 M PU/s against 533 with two engines). ``record`` wrote its 15 figures to
``runs/signoff.csv`` (not compared on a recording run).

Excerpt
-------

::

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   OPEN  goals        1 of 2 items passed
           fail bench_mpu_per_s: 266.8 (at least 533)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +15.1 ps
   * - hold slack, worst of all modes and corners
     - +6.4 ps
   * - clock latency / skew / slew
     - 437.9 ps / 77.5 ps / 34.4 ps
   * - port registers from the mean arrival
     - 37.6 ps (limit 41.65)
   * - static drop, worst net
     - 1.58% (limit 2.4%)
   * - power at the workload
     - 49.35 mW, 28.48 mW of it in the SRAMs (typical views), 1.74 mW leakage
   * - DRC markers in judged rules
     - 0 (99 of 494 windows, drawn by the command)
   * - placed cells, utilization
     - 119,571, 71.05%
   * - die / core
     - 259.9 x 180.9 um / 255.9 x 176.6 um (45,178 um2)
   * - synthesized cells
     - 96,602
   * - line / branch coverage
     - 98.0% / 97.8%
   * - mutants caught (all / control)
     - 90.0% / 85.0%
   * - wire length
     - 1,316,280 um

The mutant draw of this run left survivors 10, 13 and 26 (all) and 105, 106 and 111
(control). All but survivor 10 were known and are answered in ``tb/README.rst``;
survivor 10 (``earlier[9]`` of the merge list) is answered there too.

What was read besides
---------------------

- On the same layout's final netlist and DEF: ``check_clamps.py`` passed (518 of 518
  leaving nets clamped), ``check_scan_chains.py`` and the scan shift run passed (16
  chains, from a random start), ``make equiv_final`` proved the netlist equal to the RTL,
  and ``make handoff`` wrote every hand-off view.
- The SLVT share of the final netlist was 24.82% against 25%.
- The four-state power-down run on the final netlist, with the DEF's VDD_SW group
  forced (``make power_down_netlist POWER_NETLIST=... POWER_DEF=...``), failed with 3,708
  unknown output samples. Every one printed was ``scan_out``: the chains' last flops
  have no reset, and the stitched netlist drove the port straight from them. A copy of
  the bench without the ``scan_out`` line (kept out of the repository, as a diagnosis
  only) passed with no unknown sample on any other output, 210 records from engine 0
  and 139 from engine 1 after the wake-up. This called for the scan-out gate of
  ``signoff_final.rst``.
