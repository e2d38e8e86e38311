Engine count after the area attempts
====================================

The throughput goal of 533 M PU/s needs four engines, and the sign-off command
fits about 110,000 synthesized cells on this machine. Four engines and the
shared section fit only with an engine of about 24,500 cells. Three attempts
were made at it, each measured by synthesis at NUM_ENGINES = 2 and 4 with the
flow's settings (``make synth``, the synthesis script in tools/).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Record
     - Cells, 2 engines
     - Cells, 4 engines
     - Worst slack, 2 / 4 engines (ps)
   * - 1, the engine as built (RTL of ab3dfd8, commit 16f740c)
     - ``first_synthesis.rst``, ``engine_breakdown.rst``
     - 96,612
     - 188,584
     - -266.6 / -395.2
   * - 2, stores on gated entries from shared write buses
     - ``attempt_stores.rst``
     - 86,020
     - 168,804
     - -174.3 / -261.1
   * - 3, resolver compares walked over cycles, registers merged
     - ``attempt_resolver.rst``
     - 94,109
     - 184,587
     - -177.0 / -230.3
   * - 2 and 3 together
     - ``engine_small.patch``
     - 85,107
     - 169,754
     - -175.1 / -192.4

Slacks are by ideal clocks before any repair. The first synthesis of the
complete RTL gave 104,753 and 204,540 cells. The figures of attempt 1 are the
same RTL after the timing fixes that preceded RTL freeze. The build folders
named in the attempt records were working folders and are not kept. The
combined change is ``engine_small.patch`` (``git diff 16f740c 068bf6a --
rtl/`` of the working branch), and the cell split is made by
``scripts/cell_breakdown.py``.

What limits the engine
----------------------

One engine of the combined change is still about 38,000 cells
(``engine_breakdown.rst``, ``attempt_stores.rst``):

- The neighbor stores hold 6,438 bits in flops, as the specification requires
  for the left and in-CTU motion, and read them through five read ports whose
  multiplexers take about 5,600 cells. Attempt 2 takes their write and hold
  multiplexers from 6,778 to 4,309 cells and removes most output inverters.
- The resolver is about 11,000 cells, of which the four scaling multipliers
  and two factor units are about 2,400. They are already shared across the
  loop's cycles, and per list one cycle still needs a factor and two vector
  multiplies at once.
- Registers alone are 44,757 at four engines, 41% of the capacity.

Four engines therefore come to about 169,000 synthesized cells, about 1.5
times what the sign-off command fits. NUM_ENGINES stays 2, and the throughput
goal stays open in ``signoff/pending`` with these attempts.

The smaller engine at two engines
---------------------------------

The combined change was also taken through the layout at two engines
(``make all THREADS=7``, then ``make final``, working branch at 068bf6a):
85,107 synthesized cells, bench 16 of 16 and mutants 90.0% and 85.0%, a core
of 242.9 x 176.6 um, setup +19.5 ps and hold +9.9 ps after the ECO, 0 router
markers, 518 of 518 leaving nets clamped and 22.83% SLVT. Its floorplan
check failed on the outline. The core is 1.376:1 against the window of 1.4
to 1.6:1, because the two SRAM rows fix the height at 176.6 um and 62% of the
smaller area narrows the core. Its mutant draw left three new survivors. A
three-row picture 4,096 pixels wide, since added to ``hevc_edges``, caught 101
(the above-row full-bit read with bit 6 of its address stuck at 1), and 90 and
94 (ring reset value of the last node's valid, and the engine 1 bridge loading
its access fields in every cycle) were answered by reasoning on the working
branch. With its floorplan check failed, it was not taken to a whole sign-off
run, and the frozen RTL of commit ab3dfd8 stays in the design.
