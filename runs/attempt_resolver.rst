Resolver and decode: shared compares and merged registers
==========================================================

The resolver takes a PU in the cycle where ``in_valid`` is high and answers five cycles
later. Cycles below are numbered as in the resolver's RTL, where that first cycle is
cycle 2 and the MVD add is cycle 7. Four engines fit the sign-off command only with an
engine of about 24,500 cells, so we measured the resolver and the syntax decode part by
part and then removed logic that the nine-cycle loop does not need in parallel. The loop
bound, the throughput and the behaviour at the ports are unchanged. The starting point is
commit 16f740c, and every result below is from that commit with the change applied (its part of
``engine_small.patch``).

Measurement
-----------

Each unit was synthesized alone with the flow's synthesis script and settings (only the
kept engine hierarchy is dropped), with an 833 ps clock and 60 ps input delays. A second
run kept the resolver's submodules as separate modules to split its count. Registers are
counted from the netlist by name.

.. list-table:: Units before the change (commit 16f740c)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - engine (``mvr_engine``)
     - 42,227
     - 10,230
     - 11,494.1
   * - resolver (``mvr_resolver``)
     - 12,172
     - 890
     - 1,622.0
   * - syntax decode with the scale table
     - 3,806
     - 1,351
     - 592.0

.. list-table:: Resolver by part, submodules kept (cells)
   :header-rows: 1

   * - Part
     - Before
     - After
     - Used in cycle
   * - merge list completion and selection
     - 3,026
     - 2,272
     - 3 to 6
   * - resolver glue (scale table lookups, tx selection, pipeline registers, MVD add)
     - 3,807
     - 3,519
     - 2 to 7
   * - scaling multipliers, four of 16 x 13 bits
     - 1,785
     - 1,801
     - 4 (spatial), 5 (collocated)
   * - AMVP spatial search, two lists
     - 963
     - 978
     - 2
   * - AVC predictor, one for both lists
     - 774
     - 791
     - 2 (list 0), 3 (list 1)
   * - spatial merge pruning, five compares of 74 bits
     - 604
     - 604
     - 2
   * - distance factor units, two of 8 x 16 bits
     - 594
     - 641
     - 3 (spatial), 4 (collocated)
   * - collocated choice, two lists
     - 269
     - 270
     - 3
   * - AMVP list and selection, two lists
     - 205
     - 245
     - 6

Of the resolver's 12,172 cells, 6,069 were AND-OR cells, 1,829 inverters and buffers,
890 registers with 114 clock gates, 712 XOR cells and 519 adder cells. Most of the AND-OR
cells are the one-hot selections of motion words and table entries. In the decode, the
scale table holds 928 of the 1,351 registers, and the rest is picture, slice, CTU and PU
state and the output record. None of it is duplicated, so the decode changed little.

The arithmetic was already shared. Each factor unit serves the spatial candidate in
cycle 3 and the collocated candidate in cycle 4, each scaling multiplier the spatial
vector in cycle 4 and the collocated one in cycle 5, and the AVC predictor list 0 in
cycle 2 and list 1 in cycle 3. The loop leaves no further room for them:

- The spatial factor needs the AMVP search of cycle 2, the collocated factor the centre
  record that arrives late in cycle 3, and both products are read in cycle 6.
- Per list, cycle 4 thus needs one factor and two vector multiplies, which is the present
  count. One multiplier walking x and y, or one factor unit for both lists, would finish
  in cycle 6 or 7.
- The resolver is idle in the first three cycles of the next PU, but its operands do not
  exist yet then.

Changes
-------

- **Merge selection without the list-position words.** The merge list built five 74-bit
  list positions from the slots and the temporal candidate and then selected one by
  ``merge_idx``. Each list of the result is now one AND-OR of the four slots and the
  temporal candidate, with selects formed from ``merge_idx``, the counts and the combined
  pick. Only the flags and pictures of each position are still formed.
- **Impossible slot selects dropped.** A spatial candidate never moves to a list position
  beyond its own index, so six of the 20 select bits were always 0. They are no longer
  registered (``c3_slot_held``, 14 bits) and the slot multiplexers lose those inputs.
- **Pair compares walked over three cycles.** The twelve 32-bit compares of the combined
  bi-predictive pairs are now four comparators, one per list 0 position. In step k the
  comparator of position a compares with position (a + 1 + k) mod 4. Steps 0 and 1 are
  cycles 3 and 4 and are held in ``walked_differs`` (8 bits), and step 2 is the load in
  cycle 5. The slots are stable from cycle 3 on, because the neighbor words and the slot
  selects hold.
- **AMVP and AVC share one register per list.** A PU is either HEVC or AVC. The unscaled
  AMVP candidate and the AVC predictor of a list now share ``held_mv`` (64 bits instead of
  128). AVC list 1 is loaded in cycle 3.
- **Bottom-right record and collocated candidate share registers.** The bottom-right
  vectors, tx and distances are read only in cycle 3, and the chosen collocated candidate
  of each list only in cycle 4. ``col_held_mv``, ``col_held_tx`` and
  ``col_held_distance`` take the record at the end of cycle 2 and the chosen candidate at
  the end of cycle 3 (112 bits instead of 224).
- **Duplicated logic removed.** The collocated bit of the tx one-hot equalled
  ``c4_valid``. The merge target lookup by index 0 gave the same entry as the lookup by
  the PU's reference index, because the decode register holds index 0 in both lists of a
  merge PU.
- **Record held inverted.** The decode's output record (125 bits) is held as
  ``record_n``, so the QN-only flops drive the record port directly. In the two-engine
  netlist the record registers with an inverter on their output went from 125 to 20 per
  engine.

Results
-------

Full synthesis with ``make synth THREADS=3``, ``BUILD=build/base_n2`` and
``build/base_n4`` for commit 16f740c and ``build/s8_n2`` and ``build/s8_n4`` for the final
working state. The worst slack is that of the synthesis report (ideal clocks, before any
repair). The unit slacks come from a timing report of the same netlists by endpoint
group, and the margin is the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - RTL
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
     - Resolver / decode worst slack (ps)
     - Estimated margin (ps)
   * - 2
     - before
     - 96,612
     - 23,780
     - 27,788.8
     - -266.6
     - -266.6 / -39.8
     - 0
   * - 2
     - after
     - 94,109
     - 23,428
     - 27,408.0
     - -177.0
     - -122.6 / -37.9
     - 11
   * - 4
     - before
     - 188,584
     - 45,461
     - 51,747.4
     - -395.2
     - -395.2 / -98.3
     - 16
   * - 4
     - after
     - 184,587
     - 44,757
     - 51,136.7
     - -230.3
     - -230.3 / -75.0
     - 19

This is about 1,000 to 1,250 cells and 176 registers less per engine. The resolver's
registers went from 890 to 714 per engine, and the decode's stayed at 1,349. The worst
path of the two-engine design now lies in the neighbor positions (``u_neighbors.nb_avail``
from the input skid buffer) and not in the resolver.

.. list-table:: Units after the change (build/unit/final)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - engine
     - 40,434
     - 10,054
     - 11,259.9
   * - resolver
     - 11,076
     - 714
     - 1,431.0
   * - merge list alone
     - 2,229 (was 2,967)
     - 32 (was 24)
     - 288.3 (was 394.2)
   * - syntax decode with the scale table
     - 3,754
     - 1,351
     - 590.3

An engine of about 40,400 cells stays far above the 24,500 that four engines need. The
neighbor stores (about 24,700 cells) remain the larger part.

.. list-table:: Steps, two engines
   :header-rows: 1

   * - Step (build/...)
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
   * - merge selection, slot selects, tx one-hot (s1_n2)
     - 94,597
     - 23,764
     - 27,583.4
     - -182.9
   * - record held inverted, operands too (s2_n2)
     - 94,430
     - 23,764
     - 27,548.1
     - -212.8
   * - pair compares walked (s4_n2)
     - 94,579
     - 23,780
     - 27,529.8
     - -144.6
   * - AMVP and AVC share ``held_mv`` (s5_n2)
     - 94,154
     - 23,652
     - 27,501.5
     - -176.6
   * - one target lookup (s7_n2)
     - 93,890
     - 23,652
     - 27,478.9
     - -170.4
   * - collocated registers shared (s8_n2, final)
     - 94,109
     - 23,428
     - 27,408.0
     - -177.0

The cell count moves by a few hundred between small RTL edits, so we judged the last step
at four engines as well. Without the shared collocated registers (``build/s7_n4``) four
engines gave 184,614 cells, 45,205 registers and 51,240.7 um2, against 184,587, 44,757
and 51,136.7 with them, so the step was kept.

Verification
------------

- Bench: ``signoff run signoff/paisley_mvr.toml --only lock,design,bench -j 3 --out
  build/so_bench_s8`` gave PASS on the final state, with 16 of 16 runs passed and
  ``bench_cycles_per_pu=9`` (266.8 MPU/s). The same figures came from commit 16f740c
  (``build/so_bench_base``) and from the intermediate states s1, s4 and s5.
- Mutants: ``signoff run signoff/paisley_mvr.toml --only lock,design,bench,mutants -j 3
  --out build/so_mut`` on the final state gave PASS, with 27 of 30 caught (90%, at least
  85) and 17 of 20 control mutants caught (85%, at least 70). One survivor lies in the
  resolver: ``earlier[9]`` of the merge list stuck at 1, in the ranking of combined
  candidates, which this change did not touch. The other survivors are in the ring
  bridge, the top level and the above-row logic. No mutant run was made on commit
  16f740c, so we cannot tell whether that survivor is new.

What did not work
-----------------

- Multiplier operands held inverted (``operand_mv``, ``operand_factor``). Every operand
  bit kept its inverter, because the multipliers read both polarities. Reverted.
- The product ``c6_col_shifted``, the bottom-right tx and the scale table's picture
  numbers and long-term flags held inverted. Two engines went from 94,430 to 95,222
  cells (``build/s3_n2``). Reverted.
- The merge pictures read without their register (``c4_slot_pic_id``, 32 bits). The
  lookups of held inputs were good for cycle 5, but two engines went to 95,273 cells
  (``build/s6_n2``). Reverted.
- The shared collocated registers held inverted. This gave 94,221 cells against 94,109
  (``build/s9_n2``). Reverted.

Not tried: walking the five pruning compares over cycles 2 and 3. The slot selects would
then be ready only in cycle 4, and the pair walk would need six comparators over two
steps, for an estimated gain of about 100 cells. We did not check equivalence, gate-level
simulation or layout on the changed RTL. The unit figures are from runs with our own
constraints, so they serve only to compare before with after.
