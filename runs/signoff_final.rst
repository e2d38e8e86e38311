Final whole sign-off run: SIGNOFF OPEN
======================================

``signoff run signoff/paisley_mvr.toml -D layout=<copy of the final views> -j 8
--record``, on the layout of commit 626e3e3, 16:47 to 17:51 on 8 cores, with the
configuration and pending list of that commit. This run wrote ``runs/signoff.csv``; its
figures are the README's.

What changed since the second run
---------------------------------

Two findings of ``signoff_second.rst`` and of the own checks called for layout changes
(the RTL is unchanged since commit ab3dfd8):

- **Scan outputs.** The four-state power-down run on the final netlist saw ``scan_out``
  unknown in functional operation, driven straight from flops that no reset reaches.
  ``flow/scan_stitch.tcl`` now ends every chain in an AND with ``scan_en``, kept from the
  repairs like the clamps, so the outputs are 0 outside shift. ``check_scan_chains.py``
  and the floorplan check pass through that gate; ``scan_bad`` gates chain 0 with
  ``rst_n`` instead, and the check reports it. The floorplan check failed in CI on all 16
  chains before its walk was taught the gate.
- **SLVT share.** With the gates, the final netlist came out at 25.53% SLVT against the
  limit of 25%. The resizer's power recovery gave nothing back at a margin of 10 ps, so
  ``flow/vt_share.tcl`` swaps the SLVT cells with most setup slack to their LVT twins in
  the ECO, in batches of 100 that must keep 10 ps of setup slack (4 batches were taken
  back): 25.53% to 22.96%, setup +10.2 ps in the flow.

Flow figures (8 threads):

::

   placed func setup wns slow 21.2 tns 0.0 ps
   clk: mean arrival 451.7 ps, worst port register -25.3 ps, 3 moved, 0 without a leaf   (ECO)
   SLVT share 25.53% before, 22.96% after 3100 swaps to LVT (target 23.0%, 4 batches taken back)
   after  setup slow 10.2  hold fast 10.7  hold tns fast 0.0  slew 0  capacitance 0  cells 238736
   router violations after the ECO: 0

Verdict
-------

::

   SIGNOFF OPEN paisley_mvr (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``goals``, whose one failing item is the pending throughput goal:
266.8 M PU/s against at least 533 with two engines (``signoff/pending``). Not applicable:
``frozen`` (nothing frozen), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
view listed), ``levels`` (no hardened block), ``faults`` (none listed), ``record``
(figures written, not compared, on a recording run).

Excerpt
-------

::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   OPEN  goals        1 of 2 items passed
           fail bench_mpu_per_s: 266.8 (at least 533)

Notes that the command printed, in short: the SRAM views are typical only, so paths
through them, their power and the drop are estimates; one set of RC rules serves the
slow and the fast corner; ASAP7 has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins; the DRC deck ran on 99 of the die's 494 windows, and 63,637 markers
in 13 rules that stock blocks break too were not judged; the RTL match rests on random
cycles for 388 of 73,098 compare points; the equivalence compares with ``scan_en`` = 0
and leaves the scan outputs out; mode ``scan_shift`` was not searched for crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +15.6 ps
   * - hold slack, worst of all modes and corners
     - +10.4 ps
   * - clock latency / skew / slew
     - 420.2 ps / 69.4 ps / 35.6 ps
   * - port registers from the mean arrival
     - 19.7 ps (limit 41.65)
   * - static drop, VDD / VDD_SW / VSS
     - 1.44% / 1.51% / 1.52% (limit 2.4%)
   * - power at the workload
     - 49.56 mW, 28.47 mW of it in the SRAMs (typical views), 1.71 mW leakage
   * - DRC markers in judged rules, router violations
     - 0, 0
   * - placed cells, utilization
     - 120,905, 71.17%
   * - cell and macro area
     - 19,016 + 12,944 um2
   * - die / core
     - 259.9 x 180.9 um / 255.9 x 176.6 um (45,178 um2)
   * - synthesized cells
     - 96,602
   * - line / branch coverage
     - 98.0% / 97.8%
   * - mutants caught (all / control)
     - 90.0% / 85.0% (survivors 10, 13, 26 and 105, 106, 111, answered in
       ``tb/README.rst``)
   * - wire length
     - 1,377,947 um

What was read
-------------

- **Worst paths.** Setup, func at SS: +15.6 ps from ``syn_valid[1]`` to
  ``g_engine[1].u_syntax_skid.spare_data[40]``, the syntax port budget (45% of the period
  outside) through the skid buffer's valid fanout; the next ends are the same port into
  other bits of the same skid. Hold at FF: +10.4 ps, a shift between the diagonal
  entries of engine 0's neighbor store; at SS the worst hold is +22.7 ps in the record
  packer's FIFOs. The path-delay groups (ring to core crossings, bounded by
  ``set_max_delay``) keep about 480 ps. In ``scan_shift`` the worst setup is 4.6 ns, at
  the shift period of 10 ns.
- **Congestion.** The global route's last pass overflowed 2,535 tracks on 2,391 gcell
  edges over the adjusted capacity, none short of physical tracks, 1,818 of the 2,178
  marked edges horizontal. They lie in the band between the SRAM walls' top edges
  (y 86 um) and the fence (y 92 um), where the engines' horizontal traffic to the
  shared column crosses, worst at x 196 um next to the column (usage 28 against 22),
  and along the west strip. Detailed routing closed with no violation.
- **Layout picture.** ``doc/layout.png``: engine 1 under the fence, engine 0 below, the
  SRAM pairs upright, the record banks east. The fence is filled almost evenly; below it,
  engine 0 leaves gaps between its cell groups, and the shared column is least dense.

Own checks on the same final views
----------------------------------

``check_clamps.py`` with the DEF: 518 of 518 nets leaving VDD_SW clamped, 0 violations.
``check_scan_chains.py``: 16 chains, 23,780 scan flops, 0 violations; scan shift run
from a random start: 16 of 16 chains. ``check_vt_share.py``: 22.92% SLVT. Four-state
power-down run on the final netlist with the DEF's VDD_SW group forced: POWER DOWN PASS
(210 records from engine 0, 139 from engine 1 after the wake-up, no unknown output).
Reset run on the final netlist: RESET X PASS. ``make equiv_final``: EQUIVALENT (scan_en
held at 0). ``make handoff``: every view written. ``make check_floorplan``: all passed.
