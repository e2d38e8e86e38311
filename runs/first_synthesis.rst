First synthesis and the engine count
====================================

The complete RTL was synthesized at the slow corner with LVT, RVT and SLVT
cells, registers kept and clock gating inferred (``make synth``, the
synthesis script in tools/), once with four engines and once with two.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack before repair (ps)
   * - 4
     - 204,540
     - 45,581
     - 53,414
     - -400
   * - 2
     - 104,753
     - 23,842
     - 28,720
     - -424

One engine with its resolver is about 47,000 cells and 10,300 registers,
against the plan's 19,000 and 8,200. The neighbor stores alone take 24,700
cells (6,956 registers and their read and write multiplexers), the resolver
17,900 and the syntax decode with the scale table 4,000. Every register has
only an inverted output in this kit, which adds an inverter to most of them.

We set NUM_ENGINES to 2, the count nearest the planned 78,000 cells. Four
engines would also be beyond the size that the sign-off command can run on
this machine (about 110,000 cells). Two engines resolve one PU every 9 cycles
each, or 267 million PUs per second, which covers the block's worst case of
250 million but misses the 533 million target. The miss is listed in
signoff/pending until the engine is made small enough for four.

The worst path runs from the collocated window SRAM's read data into the
resolver's distance-factor multiplier in the same cycle. It is the first
timing fix.
