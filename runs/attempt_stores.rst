Neighbor stores, second attempt: gated entries on shared write buses
======================================================================

The neighbor stores held half of an engine (22,112 of 42,805 cells at NUM_ENGINES=2,
``engine_breakdown.rst``), and only 29% of their cells were stored bits. Per bit there
was about one write or hold multiplexer cell and one read multiplexer cell, and 30% of
the bits had an inverter on their output. Synthesis gated the entries only in part
(914 inferred clock gates for 6,808 registers), because the top-row columns and
diagonal entries each had two write sources whose data was selected again at every
entry. The stored bits stay as they are: left column, both top-row banks, diagonal
store, corner and CU snapshot are all in flops, and the register count is unchanged.

Every figure below comes from ``make synth THREADS=3 NUM_ENGINES=N BUILD=build/...``
on commit 16f740c, before the change (``build/base_n2``, ``build/base_n4``) and with
the change applied (its part of ``engine_small.patch``, in ``build/final_n2`` and
``build/final_n4``). Per-unit
figures are engine 0 of each netlist, split by ``scripts/cell_breakdown.py`` as
described in ``engine_breakdown.rst``. Worst slack is by ideal clocks before repair,
from ``results.rpt``.

Changes
-------

- ``rtl/mvr_engine_stores.sv``. Every entry is loaded through its own clock gate
  (``mvr_clock_gate``, 86 in all) straight from a write bus, so no entry has a hold
  multiplexer. The left column takes one bus, the inverted PU motion. Each top-row bank
  takes four buses, one per block position of an above-row entry, which carry either
  the load or the PU motion. A bank never takes both in one cycle, because a CTU
  starts only with no load in flight and loads go to the idle bank. Only the diagonal
  store keeps a multiplexer per bit, since each of its entries copies its own source at
  a CTU start.
- The left column, the top-row banks and the snapshot hold their motion inverted, so
  the only (inverted) output of the kit's flops gives the true value for the read
  multiplexers. The diagonal store and the corner hold it true, because they copy the
  left column and the top row and take those flop outputs as they are.
- ``rtl/mvr_engine_above.sv``. The own bottom-line write and the hand-over write are
  never open together (a hand-over is taken only while no own line waits), so they now
  share one full-bit read and one set at a common address. The full bits are held as
  empty flags, which removes the inverter behind each of the 256 flops.
- ``rtl/mvr_engine.sv``. The stores take ``scan_en`` for the test enable of their clock
  gates.

Read ports and write sources were counted against the cycle table. The left column has
one read port (A0 and A1, the snapshot reads and the held record), the top-row banks
two (B0 and B1, and the bottom line of the write-back), the diagonal store one (B2).
Each is used by a cycle of the table, so none was removed. The diagonal store's copy
from the idle bank and the corner's copy are the only other reads.

Results
-------

.. list-table:: Whole design
   :header-rows: 1

   * - NUM_ENGINES
     - Run
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
   * - 2
     - before
     - 96,612
     - 23,780
     - 27,788.8
     - -266.6
   * - 2
     - after
     - 86,020
     - 23,780
     - 26,696.2
     - -174.3
   * - 4
     - before
     - 188,584
     - 45,461
     - 51,747.4
     - -395.2
   * - 4
     - after
     - 168,804
     - 45,461
     - 49,627.7
     - -261.1

The synthesis log's layout estimate meets the clock in all four runs (0, 9, 16 and
19 ps to spare). The worst path still runs from ``u_stores.nb_motion`` into the
resolver's ``c7_predicted``.

.. list-table:: Engine 0 at NUM_ENGINES=2 (cell area in um2, without macros)
   :header-rows: 1

   * - Unit
     - Registers
     - Cells before
     - Cells after
     - Area before
     - Area after
   * - Decode with scale table
     - 1,349
     - 2,979
     - 2,917
     - 571.0
     - 566.1
   * - Neighbor positions
     - 74
     - 576
     - 545
     - 76.0
     - 73.4
   * - Neighbor stores
     - 6,808
     - 22,112
     - 17,172
     - 3,778.4
     - 3,253.7
   * - Above-row unit
     - 641
     - 3,067
     - 2,376
     - 439.3
     - 377.0
   * - Collocated unit
     - 252
     - 885
     - 897
     - 132.3
     - 133.0
   * - Resolver
     - 890
     - 12,358
     - 12,818
     - 1,618.4
     - 1,659.4
   * - Registers and other
     - 216
     - 828
     - 855
     - 117.9
     - 120.0
   * - Engine
     - 10,230
     - 42,805
     - 37,580
     - 6,733.4
     - 6,182.5

.. list-table:: Engine 0 at NUM_ENGINES=4 (cell area in um2, without macros)
   :header-rows: 1

   * - Unit
     - Registers
     - Cells before
     - Cells after
     - Area before
     - Area after
   * - Decode with scale table
     - 1,349
     - 2,960
     - 2,968
     - 569.2
     - 569.9
   * - Neighbor positions
     - 74
     - 556
     - 587
     - 74.3
     - 77.0
   * - Neighbor stores
     - 6,808
     - 21,974
     - 16,826
     - 3,766.8
     - 3,234.4
   * - Above-row unit
     - 641
     - 3,418
     - 2,632
     - 467.7
     - 399.5
   * - Collocated unit
     - 252
     - 894
     - 895
     - 132.5
     - 132.5
   * - Resolver
     - 890
     - 12,650
     - 14,339
     - 1,651.0
     - 1,801.8
   * - Registers and other
     - 216
     - 858
     - 835
     - 120.4
     - 118.0
   * - Engine
     - 10,230
     - 43,310
     - 39,082
     - 6,782.0
     - 6,333.1

In the stores at NUM_ENGINES=2, clock gates fell from 914 to 86, inverters on register
outputs from 1,906 to 292 and write and hold multiplexers from 6,778 to 4,309 (of
which about 2,300 are the diagonal store's copy). The read multiplexers stayed near
5,500. The stores now take 2.5 cells per stored bit, against 3.2 before.

The resolver was not changed, yet it moved between 12,358 and 14,339 cells over these
runs. Synthesis works the resolver harder as the slack at its inputs improves, so a
unit's count outside the stores moves by several hundred cells from run to run, and
the NUM_ENGINES=4 engine gained less than the two-engine one for that reason.

Four engines remain far above the 110,000 cells that the sign-off command fits,
because an engine is now about 37,600 to 39,100 cells against the 24,500 needed.

Checks
------

- Bench on the final RTL: ``signoff run signoff/paisley_mvr.toml --only
  lock,design,bench -j 3 --out build/so_bench_final`` gave ``PASS bench 16 of 16 items
  passed`` with ``bench_cycles_per_pu=9`` and ``bench_mpu_per_s=266.8``, the same
  figures as before the change.
- Mutants on the final RTL: ``--only lock,design,bench,mutants --out
  build/so_mut_final`` passed, 27 of 30 caught over all modules (bar 26) and 15 of 20
  in control logic (bar 14). Two control survivors lie in the changed above-row unit:
  101, ``write_addr[6]`` stuck at 1 in the full-bit read, and 108, ``capture`` stuck
  at 0 in ``quiet``. With 101 the read finds an entry that the tests never write, so a
  write-back never waits, and the tests do not appear to reach a write-back that meets
  a full entry. Both reads existed before the change, and the tests were not changed.

What did not work
-----------------

Each variant was synthesized at NUM_ENGINES=2 only (``build/a1_n2`` to
``build/a6_n2``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Design cells
     - Worst slack (ps)
     - Stores cells
   * - Every store and ``nb_motion`` held inverted (a1)
     - 91,622
     - -197.0
     - 18,415
   * - Diagonal store and corner held true (a2)
     - 88,908
     - -131.8
     - 17,072
   * - Also ``nb_motion`` held true (a3)
     - 87,492
     - -173.7
     - 16,903
   * - Above-row unit with one write port on the full bits (a4)
     - 87,327
     - -201.7
     - 17,475
   * - Full bits held as empty flags (a5, kept)
     - 86,020
     - -174.3
     - 17,172
   * - Reads written as an OR of index matches (a6)
     - 86,956
     - -277.1
     - 17,717

- Holding the diagonal store and the corner inverted (a1) put an inverter on 1,414
  left-column and top-row outputs, which feed the diagonal copy in true form.
- Holding ``nb_motion`` inverted removed its 370 output inverters, but the resolver
  grew by about 1,400 cells in the same run (a2 against a3), so it stays true.
- Reads written as an OR of the entries whose index matches (a6) gave more cells and a
  worse slack than plain indexing, and were dropped.

Three further ideas were rejected without a run:

- Reading all five neighbors straight from the stores instead of ``nb_motion`` would
  need two more read ports (about 3,500 two-input multiplexer equivalents) to save 370
  registers.
- Sharing the entry selection of the top-row banks between the neighbor read and the
  bottom-line read needs the two reads to hit different banks. As far as the decode's
  conditions show, a stray PU word between a CTU's last PU and the next CTU start can
  read the bank whose line is being written back, so the sharing could change results
  for such a stream.
- Dropping the diagonal copy and reading B2 from the top row until a diagonal is
  written fails because PUs overwrite a top-row column before B2 reads it. Block (3, 3)
  precedes block (4, 0) in z-order and overwrites column 3, whose above-row block is
  B2 of a PU at (4, 0).

Not checked: equivalence, the four-state and gate-level simulations, scan shift through
the added clock gates, and any layout of the changed design.
