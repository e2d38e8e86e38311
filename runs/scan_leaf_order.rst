Scan chains stitched by clock leaf
==================================

The first final layout carried 10,426 hold buffers among its 122,861 cells. We traced
every hold buffer forward to the pins that it finally drives, on the final database:

.. list-table::
   :header-rows: 1

   * - Load pin behind the buffers
     - Buffer and pin pairs
   * - scan input (``SDFHx1/SI``)
     - 7,827
   * - flop data input (``SDFHx1/D``)
     - 1,714
   * - logic gate inputs
     - about 880
   * - clock gate enables (``ICGx1/ENA``)
     - 3
   * - SRAM inputs
     - 2

The SRAM inputs and the inferred clock gates need almost nothing, because the macros
are clocked early. Scan shift needs three quarters of the buffers. Every chain hop then
went from one flop's QN to the next flop's SI, with the chain ordered by place alone
before the tree was built:

::

   hops same leaf 6719 buffers 264; different leaf 14904 buffers 8214; other 1087

Two flops on the same leaf buffer hardly need a hold buffer, but two flops on different
leaves carry the skew between them, up to 80 ps between a gated and a free branch at the
fast corner.

Fix
---

After the tree is built, ``flow/scan_reorder.tcl`` walks each chain from its scan input,
through the buffers and inverter pairs that repair added, and stitches it again leaf by
leaf. Each chain keeps its flops, so the domains and the chain lengths stay as they were,
and it keeps its last flop, so no chain ends on a synchronizer's first stage. The leaves
follow a serpentine over their centres, and the flops of a leaf a serpentine of their
own. Buffers left without a load are removed. Hold repair runs afterwards, in the same
post-tree step as before.

::

   [INFO FLW-0957] 16 chains stitched by clock leaf: 16521 leaf changes before, 3834 after, 19 idle buffers removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - leaf changes along the chains
     - 16,521
     - 3,834
   * - hold buffers after the tree
     - not kept
     - 4,011
   * - hold buffers at global route
     - not kept
     - 2,610

The netlist of both runs differs (the RTL changed in between), so the counts compare the
flow, not the design. The setup paths of the new netlist and the layout that followed
are in ``route_wall_markers.rst``.

Not checked here: the scan shift simulation on the final netlist, which the own checks
run separately.
