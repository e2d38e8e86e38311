Port delays read twice after the clock tree
===========================================

The review of release 1.0 found that the clock-tree step warned on 197 output
ports (``syn_ready``, ``rec_valid``, ``rec_data``, ``axi_ar*``,
``axi_rready``) that each carried two output delays:

::

   [WARNING STA-3438] set_output_delay: -min lies over -max; both count as
   given, which may flatter slacks, at rec_data[0] and 128 more.

Cause
-----

The port budgets count from the mean clock arrival of the block's registers,
which exists only once the tree is built. Before the tree the constraints give
each port delay on the ideal clock, without a reference pin. The post-tree hook
(``flow/post_cts.tcl``) sets the tree flag and reads the constraints again, and
each port delay then comes with a reference pin. A delay with another
reference pin does not replace the first one, so every budgeted port kept both
its pre-tree and its post-tree delays, and the repair after the tree timed the
ports against a mixture of the two. Sign-off reads the constraints once, on
the built tree.

The fault was shown on the placed database of the side-by-side floorplan
(commit 78e15d7 without the fix), in one session of the layout tool that read
the constraints before and after setting the tree flag:

.. list-table::
   :header-rows: 1

   * - Session
     - STA-3438 warnings
   * - constraints read once, tree flag set
     - 0
   * - read before and after the tree flag (the old hook)
     - 6 warnings over 246 ports (the flow mode also budgets ``ring_out``
       and ``scan_out``)
   * - port delays of each clock removed, then read after the flag (the fix)
     - 0

Fix
---

``flow/post_cts.tcl`` removes the input and output delays of every clock
(``unset_input_delay``, ``unset_output_delay``) before it reads the
constraints again. The clock-tree logs of the side-by-side layouts hold no
STA-3438 warning (``grep -c STA-3438 4_1_cts.log`` gives 0), and the
release 1.1 run repeats that.
