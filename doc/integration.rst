Paisley-MVR integration notes
=============================

Paisley-MVR is a hard block, ``paisley_mvr``, in ASAP7 at 1.2 GHz. It holds
four engines and 18 SRAM macros on a die of 364.24 x 230.58 um (83,987 um2,
1.580:1), built in two levels. The engine pair ``mvr_engine_pair`` (two
engines, their eight SRAMs and a registered boundary) is hardened once and
placed twice:

- ``u_pair_low`` holds engines 0 and 1 on VDD along the south edge.
- ``u_pair_high`` holds engines 2 and 3 on the switchable supply VDD_SW,
  mirrored about the x axis, in a fence along the north edge. Every signal
  that it drives out passes a clamp in the always-on region.

The hand-over pins of both pairs face each other across the clamp band
(2.70 um) and the domain gap (1.62 um) between them. A west strip of 3.78 um
holds the four syntax skid buffers, and the shared column of 44.01 um along
the east edge holds the collocated fetch, the record packer with its two
record banks, the register ring, power control and the reset
synchronizers. The block takes PU syntax on the west edge, reads collocated
motion and sends records on the east edge, and has the register ring, power
control, clocks, resets and scan on the south edge. The fields, registers
and sequences behind the ports are stated in the Paisley-MVR interface
specification. These notes cover what the chip must provide and what it
receives.

The block is release 3.0, in progress and **not signed off**. It does not
drop in where release 2.x sits, since the outline, the pins, the clock period
and the scan ports differ. The engine pair misses 0.833 ns at the slow corner
by about 11 ps in its sign-off run, and the hand-off views are not written,
since the top places no spare cells (runs/release_3_0.rst). Figures below name the run that gave them. Every figure that
rests on the SRAM views is an estimate, because the kit gives those views at
a typical corner only.

Engines and throughput
----------------------

Each engine resolves one PU every 9 ``clk`` cycles with back-to-back PUs, so
four engines give 4 x 1200 / 9 = 533 M PU/s. The chip's worst case is
sixteen 4K60 streams in 8x4 partitions, which is
16 x 60 x 3840 x 2160 / 32 = 249 M PU/s, about 250 M PU/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - cycles per PU, sustained workload
     - at most 9.0
     - 9.000
   * - throughput, four engines
     - at least 533 M PU/s
     - 533.5 M PU/s
   * - throughput, engines 0 and 1 while VDD_SW is off
     -
     - 266.8 M PU/s (half of the above)

The figures come from the testbench's workload run in the sign-off
command's bench check on the RTL. Four engines leave a factor of 2.1 over the
worst case for fetch stalls. With VDD_SW off, engines 0 and 1 serve the
eight streams or fewer (124 M PU/s) that the chip runs then, with a factor
of 2.1 too.

The workload run measures throughput with collocated data and record space
ready. Throughput under long AXI latency or record back-pressure has not been
measured. The testbench runs such stalls for correctness only.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - west
     - ``syn_valid``, ``syn_ready``, ``syn_data`` of each engine
     - 264
     - M4
     - at the height of the pair pin that each port's skid feeds: engines 0
       and 1 beside the low pair (south half), engines 2 and 3 beside the
       high pair (north half), about 50 um of edge for each pair
   * - east
     - ``rec_valid``, ``rec_ready``, ``rec_data``
     - 130
     - M4
     - south of the record banks, which stand at the middle of the edge
   * - east
     - ``axi_ar*``, ``axi_r*``
     - 203
     - M4
     - north of the record banks
   * - south
     - ``clk``, ``rst_n``, ``pwr_sw_off_req``, ``pwr_sw_off_ack``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``
     - 133
     - M5
     - under the shared column: from the west, ``clk`` next to the low
       pair's clock pin, the reset, power control and ``scan_en``, then the
       scan chains, then the ring with its clock and reset

The block has 730 signal pins. The north edge has none, and every south pin
stands under the shared column. Positions in these notes are in um from the
die's lower-left corner. The block's constraints leave the chip the share of
the period below, for inputs and outputs alike. The shares count from the
mean arrival of the port's clock at the block's port registers.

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
   * - scan, in shift
     - south
     - ``clk`` (chains 0 to 28) or ``ring_clk`` (chain 29), both at 10 ns
     - 40%
     - 4,000
   * - ``pwr_sw_off_req``, ``rst_n``, ``ring_rst_n``
     - south
     - asynchronous, synchronized inside the block
     -
     -
   * - ``pwr_sw_off_ack``
     - south
     - ``clk`` register output, synchronized by the chip
     -
     -

Each input is assumed to be driven by a BUFx4_ASAP7_75t_L, and each output to
see a load of 10 fF. A longer route on the chip side must come out of the
chip's share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk``
     - 0.833 ns (1.2 GHz) at SS, 0.63 V, 100 C
     - the low pair, the syntax skids, the shared section and power control,
       and through the switchable clock gate the high pair
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - register ring and its nodes

The two clocks are asynchronous to each other, and the chip may run them from
unrelated sources. Every crossing passes a two-flop synchronizer or carries
data held under a four-phase handshake, and the constraints bound each
crossing by one ``clk`` period. In scan shift both clocks run at 10 ns.

``clk`` enters on the south edge at the west end of the shared column. Each
pair builds its own tree from its clock pin at the south end of its east edge
(the north end in the mirrored high pair). The high pair's clock is ``clk``
through a clock gate that power control stops while VDD_SW is off. The gate
stands in the shared column just east of the domain gap, at the height of the
high pair's clock pin. The hand-off constraints of each mode carry the port
delays with the built tree's latency.

Connected units
---------------

- Entropy decoders. A word is taken on a rising ``clk`` edge with
  ``syn_valid`` and ``syn_ready`` both high. The interface specification,
  section Power control, gives when the upper engines' ``syn_ready`` stays
  low around the power sequence and what the decoders may send then.
- Record writer. Records of one engine leave in the order of its PU words.
  The order between engines is free.
- AXI slave. Requests carry ``arid`` = engine number, ``arsize`` = 4, INCR
  bursts, ``arlen`` = CTU size / 16 less one (at most 3), ``arcache`` = 0 and
  ``arprot`` = 0. Responses of one ID must return in request order, and beats
  of different IDs may interleave. An error response marks the motion of
  that 16x16 block unavailable, sets FETCH_ERROR and the engine's ERROR bit 3,
  and decoding goes on.
- Ring master. The nodes, the latency through the ring and the retry rule
  for core-side registers are given in the interface specification, section
  Register ring, and the wait after ``ring_rst_n`` in its section Resets.

Resets
------

The reset lengths and what a reset of one clock domain alone does are given
in the interface specification, section Resets. For the chip this means:

- The AXI slave and the record writer must be reset with ``rst_n``. No output
  is gated with a raw reset, so the block's valids fall only a few cycles
  after ``rst_n`` falls.
- After ``rst_n`` every engine discards words until a PIC word, and its scale
  table must be written again, so each stream restarts with PIC, SLICE and
  SCALE words.
- The switchable reset is internal. Power control holds it on the high pair
  for 16 ``clk`` cycles at each wake-up.

Power domains and clamps
------------------------

The UPF describes the supply ports VDD, VDD_SW and VSS, the domains PD_AON
(the whole block but ``u_pair_high``) and PD_SW (``u_pair_high`` with its
SRAMs), and two power states. VDD and VSS are always on, and VDD_SW is on or
off. VDD_SW must never be on while VDD is off, since the high pair's inputs
come from VDD without isolation. VSS is one net across both domains. The
block has no power switch, so the chip must supply VDD_SW through its own
switch or regulator.

ASAP7 has no isolation cells, so the clamps are kit AND2 cells behind the
``mvr_clamp`` wrapper, instantiated in the RTL and placed in the always-on
region. Each clamp forces its output to 0 while its group's bit of
``clamp_pass`` is low. That is while isolation is on with ``scan_en`` low,
and in every mode while power control's ``rail_off`` register says that
VDD_SW may be off. The clamps fall into six groups, and each group's enable
comes from its own copy of ``iso_on``. The UPF has one isolation strategy per
group, each naming its bit of ``clamp_pass`` as the isolation signal.

.. list-table::
   :header-rows: 1

   * - Clamp
     - Bits
     - ``clamp_pass`` bit (strategy)
     - Signals forced to 0
   * - ``u_clamp_flags``
     - 8
     - 0 (``iso_sw_flags``)
     - ``syn_ready`` of engines 2 and 3 toward their skids, their readies for
       collocated data, the ready for engine 1's hand-over, their idle flags
       and the high pair's ``handover_busy``
   * - ``u_clamp_scan``
     - 14
     - 0 (``iso_sw_flags``)
     - the high pair's scan outputs (chains 14 to 27)
   * - ``u_clamp_rec_first``
     - 129
     - 1 (``iso_sw_rec_first``)
     - engine 2's record valid and data toward the packer
   * - ``u_clamp_rec_second``
     - 129
     - 2 (``iso_sw_rec_second``)
     - engine 3's record valid and data toward the packer
   * - ``u_clamp_col_req``
     - 86
     - 3 (``iso_sw_col_req``)
     - collocated fetch requests of engines 2 and 3: valid, address and
       length
   * - ``u_clamp_handover_out``
     - 331
     - 4 (``iso_sw_handover_out``)
     - engine 3's bottom lines toward engine 0 in row mode, and the high
       pair's ``link_open`` toward the low pair
   * - ``u_clamp_reg``
     - 66
     - 5 (``iso_sw_reg``)
     - register access done and read data of engines 2 and 3 toward the ring

The 763 clamps cover every output of the high pair. Each stands across the
domain gap from its pin: the ``syn_ready`` clamps in the west strip, the
hand-over clamps in the clamp band beside the high pair's hand-over pins, and
the clamps of the pair's east edge in a band of 3.24 um along the fence's east
edge. The wire from a pin of the high pair to its clamp has no repeater, since
a repeater there would stand on VDD with a floating input while VDD_SW is off.

The clamp check finds a clamp on 763 of 763 outputs of the synthesized and the
final top, with the pair as a block and six proved copies of ``iso_on``. A
four-state simulation that forces the high pair's outputs unknown mid-workload
passes on the RTL and on both levels' synthesized netlists, and so do the
seven lost-state runs, in which the state of VDD_SW is unknown or random at
the rail's drop and return. No unknown reaches a block output, and every
engine's records are checked, those of engines 2 and 3 after the wake-up. On
earlier final views of both levels the same runs failed inside the pair's
final netlist (run record "Own netlist checks on the two levels"), so they
must be repeated on the final views.

Power-off and power-on sequences
--------------------------------

The block's side of the four-phase handshake on ``pwr_sw_off_req`` and
``pwr_sw_off_ack``, its start after ``rst_n``, and which row-mode pictures may
run while VDD_SW is off are given in the interface specification, section
Power control.

To turn VDD_SW off, the chip's controller must:

1. End the streams of engines 2 and 3 with END words and wait until their end
   records have left the block.
2. Raise ``pwr_sw_off_req``.
3. Wait for ``pwr_sw_off_ack`` to rise, through its own synchronizer.
4. Turn VDD_SW off.

To turn VDD_SW on, the chip's controller must:

1. Restore VDD_SW and wait until the rail is stable.
2. Drop ``pwr_sw_off_req``.
3. Wait for ``pwr_sw_off_ack`` to fall.
4. Restart the streams of engines 2 and 3 with PIC, SLICE and SCALE words.

The chip must not change the rail while ``rst_n`` is low, and must ignore the
acknowledge from ``rst_n`` falling until 8 cycles after it rises.

Scan
----

The block has 30 chains. Chains 0 to 13 run between the top's scan pins and
the low pair's, chains 14 to 27 between the top's pins and the high pair's
through clamps, and chains 28 and 29 hold the top's own flops, chain 29 those
on ``ring_clk``. Each chain lies in one level, one clock domain and one power
domain. The chains of the shared section are stitched in the top's layout and
those of the pair in the pair's. Every ``scan_out`` bit is 0 while
``scan_en`` is low. All 30 chains, 48,595 flops, shifted with no wrong bit in
simulation on earlier final views of both levels (run record "Own netlist
checks on the two levels").

The chip's test sequence must hold ``pwr_sw_off_req`` high while VDD_SW is off
and low while it is on, as the interface specification states in its section
Scan. A request held low with the rail off would let the clamps open and pass
the high pair's unknown outputs into the always-on logic.

Spare cells
-----------

The top places no spare cells yet, and the pair has none, so a fix in metal
alone has no cell to use. The hand-off's spare table would be empty.

Routing tracks for the chip
---------------------------

A third of the M7 tracks over the block is left to the chip's buses to the
other decoder: 28 tracks in every 84, bands of 1.792 um centred at
x = 4.800 + 5.376k um over the full height of the block, pairs included.
Counted from the die's west edge (track 0 at x = 0.016 um, pitch 0.064 um),
the first band holds tracks 61 to 88, and tracks 0 to 4 lie in no band. The chip may
route on those bands freely. The block uses M2 to M7 for its signals and M8
and M9 for its power grid, which leaves the chip no track on those layers over
the block. The abstract leaves the reserved bands open, and the DEF carries
them as M7 blockages.

Bumps and power grid
--------------------

Bumps stand on a 50 um array over the block. Sites over the fence carry
VDD_SW and VSS, and the others VDD and VSS. Each supply spreads over an M9
mesh across the whole die, and each pair takes its supply from its own M8
straps, which the mesh crosses. The top's own cells in the west strip, the
clamp band and the shared column have rails and M5, M6 and M8 straps under
the mesh. The feed points on the M9 straps under the bumps are handed over as
the bump plan (``paisley_mvr.bumps.toml``). If the chip's bump array does not
fall on these positions, the block's drop must be analysed again.

The specification allows 3% static drop at 1.25 times the power of the peak
workload, so each net is held to 2.4% at the workload's own power, from the
bumps to the cells. The two levels share it, 1.2% in the pair and 1.2% at the
top, because their drops add. The drop and the power have not been measured
at this commit. The drop of the package and of the chip above the bumps adds
to the block's and must be budgeted at the chip level.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``.
At this commit the top's final step stops before them, so none is written
yet.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``paisley_mvr.gds``
     - routed layout with the standard cells and the pair's layout merged.
       The SRAMs are empty cells named after their macros
       (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``),
       because the kit gives them an abstract only.
   * - LEF
     - ``paisley_mvr.lef``
     - abstract with pins, supply pins VDD, VDD_SW and VSS, and blockages,
       with the reserved M7 bands open
   * - Liberty
     - ``paisley_mvr_slow.lib``, ``paisley_mvr_fast.lib``
     - timing model at the slow corner (0.63 V, 100 C) and the fast corner
       (0.77 V, 0 C) from the routed layout and its parasitics, in the
       ``func`` mode. It holds timing only, without power groups.
   * - netlist
     - ``paisley_mvr.v``
     - final Verilog netlist of the top with scan chains and clamps, and the
       two pairs as instances of ``mvr_engine_pair``
   * - SPEF
     - ``paisley_mvr.spef``
     - extracted parasitics of the top
   * - SDC
     - ``paisley_mvr_func.sdc``, ``paisley_mvr_func_sw_off.sdc``,
       ``paisley_mvr_scan_shift.sdc``
     - one file per mode, with the port delays taken from the built clock
       tree
   * - DEF
     - ``paisley_mvr.def``
     - placed and routed top with the regions and the M7 blockages
   * - UPF
     - ``paisley_mvr.upf``
     - supplies, domains, power states and the isolation strategies
   * - bump plan
     - ``paisley_mvr.bumps.toml``
     - feed points of VDD, VDD_SW and VSS on the M9 straps under the bumps
   * - spare cells
     - ``paisley_mvr_spares.csv``
     - every spare cell with its place, supply, clock, tie and pins (empty,
       see Spare cells)

The pair's own views (netlist, LEF, GDS, Liberty and SPEF at each corner and
its SDC) are written by the pair's flow into ``build/pair/views/final``.

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM views have a typical corner only (clock to output 218 ps, setup
  and hold 50 ps, 1.345 pJ a clock edge). The constraints derate their arcs
  by 10% each way. Timing through the SRAMs and every SRAM power figure are
  therefore estimates.
- The power figures count 2.5 mW for each SRAM on top of its view's power.
- The Liberty model leaves out path exceptions given with ``-through`` or
  ``-to``, so it may be tighter than the block.
- The block has not been simulated with the chip's own bus models, and no
  package or chip-level drop analysis has been made.

Known weaknesses
----------------

- The block is not signed off. The pair misses 0.833 ns at SS by 1.7 ps on
  one input port, and its scan outputs have no port buffer. The top's layout
  does not finish on the pair's current views: the router leaves markers at
  the lower record bank's pin edge (runs/top_layout.rst). On the last
  finished top (commit 291b021) the static drop was 2.69% on VDD against the
  top's 1.2%, so the drop over both levels reached 3.55% against 2.4%, and
  the rule deck marked the M4 enclosures of the pairs' power-grid vias
  (runs/release_3_0.rst).
- A CTU word out of raster order within the rows that an engine owns is not
  detected. It can stall the engine until its next reset. Pictures with more
  than one tile column are therefore not supported.
- In pictures one or two CTUs wide, the above-row load of a CTU waits for the
  write-back of the row above, and each CTU start costs a few cycles. The
  plan estimates about 2.5% of such a picture's throughput. It has not been
  measured.
- The block hangs without an error bit if the chip breaks the row-mode rule
  of the interface specification, section Neighbor storage (the same
  row-mode PIC words on every engine of a route, a picture dropped on all of
  them or none).
- Engine 1 may start a picture over all engines before a power-off that
  engines 2 and 3 are sent only after the wake-up. If that picture's mark and
  lines reach engine 2 before the off, engine 2 holds the lines, the off
  sequence waits for them and the acknowledge never rises. The testbench
  keeps this case as a listed miss.
- The off sequence waits while engine 1 has a picture over all engines open.
  If engine 1 has taken CTUs of such a picture, which engines 2 and 3 have
  already dropped, and waits for a line of engine 0, which is behind and is
  sent that picture's PIC word only after the wake-up, the acknowledge never
  rises. The testbench keeps this case as a listed miss.
- An engine four row-mode pictures ahead of the engine that hands it lines
  waits at its next row-mode PIC word until that engine takes one. The chip
  must therefore not hold back one engine's syntax until another engine of
  the same route has taken more than four row-mode PIC words ahead of it.
- SRAM timing and power rest on typical-only views and are estimates.
- No spare cells stand in the block.
- The wake-up is shown from lost state in simulation without timing. A glitch
  on the clamp enables or on the high pair's clock gates while VDD_SW ramps
  is not modelled, so the chip should keep the rail's ramp inside the off
  period, with the request high and the acknowledge high, as the power
  sequence requires.
