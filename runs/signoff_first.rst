First whole sign-off run
========================

The sign-off command ran every check on the layout of the final_first run
(a copy of its DEF, GDS and netlists), with the sign-off configuration of
commit 47082fd, in 81 minutes on 4 cores (``signoff run
signoff/paisley_mvr.toml -D layout=build/snap1 -j 4``). The verdict was
SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - lines 97.9%, branches 97.8%, mutants 93.3% and 85% (control)
   * - size, placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - 93,446 synthesized cells, 122,851 placed, 71.7% utilization, no router
       violation
   * - equiv, rtl, power, constrained
     - pass
     - 47.8 mW at the workload, 28.5 mW of it in the macros (an estimate)
   * - structure
     - fail
     - 40 unread inputs: the reserved bits 127 to 88 of ``axi_rdata``
   * - crossings
     - fail
     - 180 crossings without an entry (the resets, the off request, the
       ring handshake and its held data)
   * - sdc
     - fail
     - the scan ports had no budget in the functional modes
   * - exceptions
     - fail
     - 3 of 21 exceptions without a reason, 9 that match no path
   * - slack
     - fail
     - setup -112.7 ps (func, SS), hold -40.0 ps (FF), on scan-in pins of
       engine 1's stores
   * - clocks
     - fail
     - port skew 42.0 ps against 41.7 ps; clock slew 134.7 ps at 4 pins (TT)
   * - electrical
     - fail
     - 20 slew violations at SS, worst 481 ps at ``u_fetch.held_addr[4]``
   * - ir
     - fail
     - VDD passes, VDD_SW 3.26% (22.8 mV), VSS 2.71% against 2.4%
   * - drc
     - fail
     - 346 markers of M6.W.2 (maximum vertical M6 width 640 nm) on the grid
   * - goals
     - open
     - 266.8 M PU/s against 533 (two engines)
   * - record
     - error
     - no runs/signoff.csv yet

The configuration since then lists the reserved bits as unread, names every
crossing and gives the scan ports their budgets in the functional modes, so
structure, crossings and sdc are expected to pass on the next run. The RTL
since then drives every SRAM input from a flop (the worst setup path ended at
an SRAM clock-gate enable) and evens out the resolver's stages (most other
setup misses). Hold, slew, the grid's drop and the M6 width are for the
layout flow. The next whole run has not been made.
