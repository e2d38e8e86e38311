Synthesized cells of release 1.3
================================

Release 1.3's RTL synthesizes to 86,512 cells, 1,992 more than release 1.2's
84,520 (``synth_cells`` of the two release runs, runs/release_1_2.rst and
runs/release_1_3.rst). Its RTL adds only the ``rail_off`` register and a few
gates to power control, since the request synchronizer was already there.
The synthesis script, its settings in the Makefile and in tools/, and the
synthesis tool's version are the same at 2895592 and d25e7c0. ``git diff
2895592 d25e7c0`` shows no change to ``tools/synth.tcl``, ``tools/tools.mk``
or the Makefile's synthesis rule, and both netlists carry the same version
line. The one other input of synthesis that changed is the constraints file.
Commit 1b655c3 made the paths from ``rail_off`` through the clamp enables
false outside scan_shift, and synthesis reads the constraints with
``SDC_MODE`` unset, where that exception applies.

Runs
----

We synthesized three times in a clone at 776418b, whose RTL, scripts and
constraints are those of d25e7c0:

- release 1.3: ``make synth THREADS=4``, in ``build/flow/synth``
- release 1.3's RTL with release 1.2's constraints: ``git show
  2895592:constraints/paisley_mvr.sdc > build/sdc12/paisley_mvr.sdc``, then
  ``make synth THREADS=4 BUILD=build/flow_sdc12
  SDC=build/sdc12/paisley_mvr.sdc``
- release 1.2: ``git archive 2895592`` unpacked in ``build/r12src``, and
  ``make synth THREADS=4`` there

The first and the last gave the release runs' netlists byte for byte (sha256
``2ceeba99...c466d`` and ``f406a1b3...78ddf``). Cells include the ten SRAM
macros, which ``synth_cells`` leaves out. Slacks are the synthesis estimate by
ideal clocks before repair (``results.rpt``), and the clock gates and bits are
those that synthesis inferred, from its log.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Clock gates
     - Bits gated
     - Bits left ungated for a late or untimed enable
     - Worst slack (ps)
     - Total negative slack (ps)
   * - release 1.2
     - 84,530
     - 23,428
     - 886
     - 6,721
     - 468
     - -171.7
     - -33,864
   * - release 1.3
     - 86,522
     - 23,429
     - 664
     - 5,033
     - 1,036
     - -221.5
     - -256,707
   * - release 1.3's RTL, release 1.2's constraints
     - 84,136
     - 23,429
     - 886
     - 6,721
     - 468
     - -223.5
     - -44,978

Cause
-----

The exception on ``rail_off`` accounts for the whole growth. Without it the
new RTL gives 394 cells fewer than release 1.2, with the same clock gating on
every register. With it, 1,227 registers that release 1.2 puts behind a clock
gate lose their gate, and none gains one. Each of them now holds its value
through a multiplexer in front of D, fed back from its own output. A trace of
the netlist finds 2,413 cells on those loops (975 of them inverters on the
register outputs, some of which release 1.2 already had, and 796 AO32), while
synthesis removed 222 clock gates.

Only 64 of the 1,227 registers lie on the paths that the exception names, from
``rail_off`` through a clamp to a register in one cycle (1,369 registers in
all). The others, such as the syntax skid of engine 0, lie off them, so the
exception changes how synthesis gates enables across the design and not only
on its own paths. We did not find the rule behind that. The stores and the
resolver of engine 0 also grew, by 640 and 297 cells, without losing a gate.
They hold the worst paths, and the estimate before repair is far worse with
the exception, but we did not trace that growth further.

The table gives the modules (instance prefixes) that grew by 90 cells or more.
Registers and macros carry their module's name. Every other cell, clock gates
included, was counted to the module of most of the registers that it drives,
or else of the register that drives it, by a short script that is not kept in
the project. The split is a guide only, since between release 1.2 and the new
RTL under release 1.2's constraints a module moves by up to 264 cells. By name
alone, engine 0 (``g_engine[0].u_engine``) grew from 36,610 to 38,034 cells,
engine 1 shrank from 37,301 to 37,231, and the rest (shared logic, skids and
clamps) grew from 10,619 to 11,257 (``scripts/cell_breakdown.py`` on each
netlist for the engines).

.. list-table::
   :header-rows: 1

   * - Module
     - Release 1.2
     - Release 1.3
     - Release 1.3's RTL, release 1.2's constraints
     - Registers that lost their clock gate
   * - ``g_engine[0].u_engine.u_stores``
     - 15,915
     - 16,555
     - 15,818
     - 0
   * - ``u_packer``
     - 3,798
     - 4,151
     - 3,795
     - 256 (``u_fifo_lower.pair_data``)
   * - ``g_engine[0].u_engine.u_resolver``
     - 11,750
     - 12,047
     - 11,709
     - 0
   * - ``g_engine[0].u_engine.u_registers``
     - 456
     - 669
     - 389
     - 48
   * - ``g_engine[1].u_engine.u_input_skid``
     - 356
     - 486
     - 359
     - 0
   * - ``g_engine[0].u_engine.u_decode``
     - 2,501
     - 2,625
     - 2,571
     - 173
   * - ``g_engine[0].u_engine.u_input_skid``
     - 356
     - 480
     - 352
     - 128
   * - ``u_fetch``
     - 3,200
     - 3,321
     - 3,178
     - 286
   * - ``g_engine[1].u_engine.u_collocated``
     - 870
     - 991
     - 869
     - 0
   * - ``g_engine[1].u_engine.u_registers``
     - 384
     - 482
     - 543
     - 0
   * - ``g_engine[0].u_syntax_skid``
     - 287
     - 379
     - 287
     - 128
   * - all other modules
     - 44,657
     - 44,336
     - 44,266
     - 208
   * - total
     - 84,530
     - 86,522
     - 84,136
     - 1,227

The release's layout keeps release 1.2's netlist, so the larger netlist
serves only as the reference for equivalence and for the ``synth_cells``
goal (86,512 against at most 87,000). A layout of the RTL from the start
(``make LAYOUT=scratch``) would place it.

Not run
-------

We tried no fix, such as keeping the exception out of the constraints that
synthesis reads. The larger netlist was not laid out, timed after repair or
run for power, so what the lost clock gates cost in power is not known. The
synthesis of release 1.2's RTL with release 1.3's constraints was not run,
because those constraints name ``rail_off``, which that RTL lacks.
