Cells of one engine by unit and by kind
=======================================

Four engines fit the sign-off command only with an engine of about 24,500 cells, so we
took one engine of the current RTL apart to see where its cells go. The whole design was
synthesized with the flow's settings at NUM_ENGINES=2 (``make synth THREADS=3
NUM_ENGINES=2 BUILD=build/base_n2``, the synthesis script in tools/, commit 16f740c with
no local changes), and engine 0 of that netlist was classified with
``scripts/cell_breakdown.py build/base_n2/synth/paisley_mvr.v
build/base_n2/synth/cells.rpt``.

The run gave 96,612 cells, 23,780 registers and 27,789 um2 for the design, with a worst
slack of -266.6 ps by ideal clocks before repair (``results.rpt``). The synthesis log's
estimate of the layout, with wires, clock tree and port buffers, meets the 833 ps clock
with 0 ps to spare.

The same run at NUM_ENGINES=4 (``build/base_n4``) gave 188,584 cells, 45,461 registers,
51,747 um2 and -395.2 ps, with 43,310 cells in engine 0.

How cells are counted
---------------------

The engine is kept as one module and written flat, so only registers, clock gates and
macros keep their unit's name. The script gives each logic cell a unit and a kind from
its connections:

- A cell reached from an output of a neighbor store entry (left column, top-row banks,
  diagonal store, corner, CU snapshot) is a store read multiplexer. A cell whose loads
  are only the data inputs of store entries, or the enables of their clock gates, is a
  store write or hold multiplexer. Both count to the stores.
- Any other logic cell goes to the unit of the registers, clock gates, macros or ports
  that it drives. Where these lie in several units, the unit that also drives the cell
  is taken (168 of 42,805 cells stayed ambiguous and went to the first unit in the
  table's order).
- Multipliers are the cells whose loads are only the resolver's ``operand_factor``,
  ``c5_spatial_shifted`` and ``c6_col_shifted`` registers, that is the two factor and
  four scaling multipliers with their rounding and clipping.
- Compares are XOR and XNOR cells outside those cones, and the cells fed only by compare
  cells (the reduction trees).
- Pipeline registers carry a PU through the loop: ``u_stores.nb_motion``, the neighbor
  position registers, ``u_decode.pu_ctx`` and every resolver register.
- An inverter on a register output is an inverter whose input is a register's QN.

Area is standard-cell area. The engine's four SRAM macros are counted as cells but not
in the area.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - Decode with scale table
     - 2,979
     - 1,349
     - 571.0
   * - Neighbor positions
     - 576
     - 74
     - 76.0
   * - Neighbor stores
     - 22,112
     - 6,808
     - 3,778.4
   * - Above-row unit (3 macros)
     - 3,067
     - 641
     - 439.3
   * - Collocated unit (1 macro)
     - 885
     - 252
     - 132.3
   * - Resolver
     - 12,358
     - 890
     - 1,618.4
   * - Registers and other
     - 828
     - 216
     - 117.9
   * - Engine
     - 42,805
     - 10,230
     - 6,733.4

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Engine
     - Neighbor stores
     - Resolver
   * - Store registers
     - 6,438
     - 6,438
     - 0
   * - Pipeline registers
     - 1,432
     - 370
     - 890
   * - Other registers
     - 2,360
     - 0
     - 0
   * - Clock gates
     - 1,245
     - 914
     - 114
   * - Inverters on register outputs
     - 3,528
     - 1,906
     - 848
   * - Store write and hold multiplexers
     - 6,778
     - 6,778
     - 0
   * - Store read multiplexers
     - 5,568
     - 5,568
     - 0
   * - Multipliers
     - 2,557
     - 0
     - 2,557
   * - Compares
     - 618
     - 0
     - 525
   * - Macros
     - 4
     - 0
     - 0
   * - Other logic
     - 12,277
     - 138
     - 7,424

Resolver submodules
-------------------

The flat engine does not keep the resolver's submodules apart, so each was synthesized
alone as the top, with the synthesis script's settings and a plain 833 ps clock (a copy
of the script without its engine hierarchy line, which names a module that such a run
lacks, in ``build/units``). Figures are for one instance. The resolver alone gave 12,503
cells and 890 registers, close to its 12,358 in the engine.

.. list-table::
   :header-rows: 1

   * - Submodule
     - Instances
     - Cells each
     - Cell area each (um2)
   * - mvr_resolve_merge_list
     - 1
     - 3,014
     - 388.1
   * - mvr_resolve_scale (MV by factor)
     - 4
     - 374
     - 48.9
   * - mvr_resolve_avc
     - 1
     - 703
     - 73.8
   * - mvr_resolve_merge (pruning)
     - 1
     - 607
     - 75.2
   * - mvr_resolve_amvp (list 0, list 1)
     - 2
     - 491, 488
     - 62.8, 62.6
   * - mvr_resolve_factor (tb by tx)
     - 2
     - 249
     - 30.3
   * - mvr_resolve_amvp_list
     - 2
     - 145
     - 19.8
   * - mvr_resolve_col
     - 2
     - 134
     - 16.6

The submodules come to about 7,900 cells, and the resolver's own registers, operand
selection, MVD add and clipping to about 4,600.

What the numbers show
---------------------

The neighbor stores hold half of the engine, and only 29% of their cells are the
6,438 stored bits. Each stored bit carries about one write or hold multiplexer cell and
one read multiplexer cell, and 30% of the bits an inverter on their output. The hold
multiplexers are gated away by synthesis only in part. Synthesis inferred 914 clock
gates for the stores (about seven registers each), because every top-row column and
diagonal entry has two write sources, and the data of each source is selected again at every entry.

The resolver is the second block at 12,358 cells, of which 2,557 are the six multipliers
and about 7,400 are other logic (list building, selection, MVD add and clipping). The
decode with its scale table (1,251 registers of 32 scale entries and picture state) and
the above-row unit (256 full bits and the SRAM port registers) come to about 3,000
cells each.

The stores' write, hold and output-inverter cells come to 8,684. Only the diagonal
store's copy at a CTU start (about 2,300 cells, one per bit of its 31 entries) needs a
multiplexer per bit, because each entry takes its own source then. The rest can go with
entries loaded through clock gates from shared write buses and held inverted, which is
the largest saving open in the engine. It leaves the engine near 36,000 cells, so an
engine of 24,500 also needs the resolver to shrink.
