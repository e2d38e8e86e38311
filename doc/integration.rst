Paisley-MVR integration notes
=============================

Paisley-MVR is one flat hard block, ``paisley_mvr``, in ASAP7. It takes PU
syntax from the entropy decoders on the west edge, sends resolved motion
records and reads collocated motion on the east edge, and has the register
ring, power control, clocks, resets and scan on the south edge. The upper half
of the engines runs on the switchable rail VDD_SW, and the rest of the block
on VDD. The fields, registers and sequences behind these ports are stated in
the Paisley-MVR interface specification. These notes cover what the chip must
provide and what it receives.

Ports and budgets
-----------------

Every port except the clocks, resets and ``pwr_sw_off_req`` is registered at
the block boundary, and no path runs from an input port to an output port. The
block's constraints leave the chip the share of the period below, for inputs
and outputs alike.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Chip's share
     - Chip's share (ps)
   * - syntax, one port per engine
     - west
     - ``clk``
     - 45%
     - 375
   * - records
     - east
     - ``clk``
     - 40%
     - 333
   * - AXI4 read
     - east
     - ``clk``
     - 50%
     - 417
   * - register ring
     - south
     - ``ring_clk``
     - 50% of 5 ns
     - 2,500
   * - scan
     - south
     - shift clock, 10 ns
     - 40%
     - 4,000
   * - ``pwr_sw_off_req``, ``pwr_sw_off_ack``
     - south
     - asynchronous
     -
     -
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - south
     -
     -
     -

Each input is assumed to be driven by a BUFx4_ASAP7_75t_L, and each output to
see a load of 10 fF. A longer route on the chip side must come out of the
chip's share.

``clk`` is 1.2 GHz and ``ring_clk`` 200 MHz, asynchronous to each other. In
scan shift both run at 100 MHz. The acknowledge ``pwr_sw_off_ack`` is a
``clk`` register output that the chip's power controller must synchronize.

Connected units
---------------

- Entropy decoders. A word is taken on a rising ``clk`` edge with
  ``syn_valid`` and ``syn_ready`` both high. An upper engine's ``syn_ready``
  stays low from the synchronized off request until the domain is back on.
- Record writer. Records of one engine leave in the order of its PU words.
  The order between engines is free.
- AXI slave. Requests carry ``arid`` = engine number, ``arsize`` = 4, INCR
  bursts and ``arlen`` = CTU size / 16 less one (at most 3). Responses of one
  ID must return in request order, and beats of different IDs may interleave.
- Register ring. The block adds one ``ring_clk`` cycle of delay per node
  (``NUM_ENGINES`` + 1 nodes). Core-side registers answer with retry until
  the access is finished, so the ring master must repeat the request.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outputs cleared
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``syn_ready``, ``rec_valid``, ``axi_arvalid``, ``axi_rready`` by the
       third rising ``clk`` edge after ``rst_n`` falls
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` by the third rising ``ring_clk`` edge after
       ``ring_rst_n`` falls

Both resets are synchronized inside the block and can be asserted in any
order. The block gates no output with a raw reset, so an output valid can stay
high for up to two edges after its reset falls. The AXI slave and the record
writer must therefore be reset with ``rst_n``, to avoid taking a transfer in
that window. After ``rst_n`` every engine discards words until a PIC word, so
each stream must restart with PIC and SLICE words.

Power-off handshake
-------------------

The chip's power controller drives a four-phase handshake:

1. It raises ``pwr_sw_off_req`` only once the upper engines' streams have
   ended with an END word.
2. It waits for ``pwr_sw_off_ack`` to rise before it turns VDD_SW off.
3. To wake, it restores the rail, waits until the rail is stable and then
   drops the request.
4. The block drops the acknowledge once the domain is out of reset and
   isolation is released. The upper streams then restart with PIC and SLICE
   words.

The chip must not change the rail while ``rst_n`` is low. After ``rst_n`` the
block reads the synchronized request three cycles after its internal reset
ends. A high request is taken to mean that the rail is off, and the
acknowledge rises again without waiting. A low request starts the wake-up
sequence. Note that the acknowledge is low during ``rst_n`` even when the rail
is off, and the chip's controller must not take that as the end of a
handshake.

While VDD_SW is off, row-mode pictures must set ``row_half`` so that only the
lower engines take part. Ring accesses to an upper engine return at once with
the error bit from the synchronized request until the domain is back on.

Scan
----

``scan_en`` selects shift on all 16 chains and holds the clamps open and the
clock gates enabled. The last chain holds the ``ring_clk`` flops and is timed
on ``ring_clk``, and the others on ``clk``. Each chain lies in one power
domain, so VDD_SW must be on to test the chains of the upper engines. Each
``scan_out`` bit leaves through an AND with ``scan_en``, so it is 0 in
functional operation.

Routing tracks for the chip
---------------------------

A third of the M7 tracks over the block is left to the chip's buses to the
other decoder. The block carries an M7 blockage of 28 tracks in every 84, one
every 5.376 um, over the whole block, each centred between two of the block's
M5 strap pairs. The chip may route on those tracks freely. The block uses M2
to M7 for its signals and M8 and M9 for its power mesh.

Bumps and power grid
--------------------

Bumps stand on a 50 um array over the whole block. Sites over the VDD_SW fence
(the north engine row) carry VDD_SW and VSS, and the others VDD and VSS. VSS is
one net across both domains. The chip must supply VDD_SW through its own
switch or regulator, since the block has no power switch.

The block holds its static IR drop to 3% at 1.25 times the power of the peak
workload, measured from its bumps to its cells. Drop in the package and on the
chip above the bumps adds to this and must be budgeted at the chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed layout with the SRAM macros merged
   * - LEF
     - abstract with pins, blockages and the reserved M7 tracks
   * - Liberty
     - timing and power model of the block at the sign-off corners
   * - netlist
     - final Verilog netlist with scan and clamps
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - one file per mode: ``func``, ``func_sw_off``, ``scan_shift``
   * - UPF
     - supplies VDD, VDD_SW and VSS, both domains and the isolation strategy

The SRAM views have a typical corner only. Timing through the SRAMs in the
Liberty model and SPEF-based timing, and the SRAM share of the power figures,
are therefore estimates and carry a 10% derate each way. The power figures
count 2.5 mW per SRAM on top of each view's own power.

What the views rest on
----------------------

The hand-off views come from ``make handoff`` on the final layout whose
whole sign-off run is recorded in the project's run records; the README names
the run and the commit. The SRAM timing and power in them are estimates from
typical-only views, as stated above. The block has not been simulated with
the chip's own bus models, and no bump or package analysis beyond the
block's static drop from its bump sites has been made.
