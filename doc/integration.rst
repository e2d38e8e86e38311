Paisley-MVR integration notes
=============================

Paisley-MVR is one flat hard block, ``paisley_mvr``, in ASAP7. Release 2.1
is the 1.3 GHz grade (``clk`` at 0.769 ns) with its standard cells' power
cut by clock gates; release 1.3 ran at 1.2 GHz. It
holds two engines and ten SRAM macros on a die of 266.2 x 167.9 um. Engine 0
is on VDD. Engine 1 with its four SRAMs is on the switchable supply VDD_SW, in
a fence over the full height of the block's west end, and every signal it
drives out passes a clamp. East of the fence stand the clamp band, engine 0
and the shared section along the east edge. The block takes PU syntax from
the entropy decoders on the west edge, reads collocated motion and sends
resolved motion records on the east edge, and has the register ring, power
control, clocks, resets and scan on the south edge. The fields, registers and
sequences behind the ports are stated in the Paisley-MVR interface
specification. These notes cover what the chip must provide and what it
receives.

The block is not signed off, because two engines leave the throughput goal
open. Figures below come from release 2.1's run, one ``make all`` and one
``make signoff`` in a clean checkout (runs/release_2_1.rst), unless another
run is named. Every figure that rests on the SRAM views is an estimate,
because the kit gives those views at a typical corner only.

Release 3.0 for the chip
------------------------

Release 3.0, in progress, is the four-engine block in two levels, and it is
**not a drop-in** for release 2.x. The chip keeps release 2.1 until 3.0 is
released and signed off. What changes at the chip:

- Outline: the die is 364.24 x 230.58 um (83,987 um2, 1.58:1) in place of
  266.2 x 167.9 um, from the two pairs of 312.12 x 112.59 um stacked north and
  south with the domain gap and clamp band between them, the always-on strip
  on the west and the shared column on the east (runs/top_layout.rst).
- Pins: the syntax ports widen to four engines on the west edge (engines 0
  and 1 on its south half, 2 and 3 on its north half), and the scan ports to
  30 chains (``scan_in[29:0]``, ``scan_out[29:0]``) under the shared column on
  the south edge. Records and AXI stay on the east edge, the ring, power
  control, clocks and resets on the south edge. Their functions are those of
  release 2.1.
- Clock: ``clk`` at 0.833 ns (1.2 GHz), ``ring_clk`` as before.
- Power: VDD_SW now feeds the whole north pair (engines 2 and 3 and their
  eight SRAMs); its bumps stand over the fence. The M9 mesh covers the whole
  die with bumps at 50 um, and the top reaches each pair's M8 supply pins
  from it. The drop of 2.4% per net is shared 1.2% in the pair and 1.2% at
  the top.
- Throughput: four engines resolve 533.5 M PU/s at 9.000 cycles per PU in the
  workload run. The switchable domain halves it with VDD_SW off.
- Isolation: 761 outputs of the north pair pass clamps in the always-on
  region, in six groups, each with its own copy of ``iso_on``.

Release 2.1 for the chip
------------------------

Release 2.1 is a drop-in for release 2.0, which dropped in where release 1.3
sits. Its timing views, outline and pins take the place of release 2.0's
without a change at the chip: the die, core, rows and all 570 pin places are
release 1.3's, every port keeps its cycle behaviour (the port comparison with
release 2.0's RTL finds every output bit equal at every clock edge on every
bench case), and the port budgets, modes and clocks are release 2.0's. What
stays and what changes:

- Outline and pins stay. The die (266.188 x 167.868 um), the core, the rows
  and every one of the 570 pin places are release 1.3's, taken from its DEF;
  ``make check_outline_lef`` compares the hand-off LEF with them.
- Clock: ``clk`` runs at 0.769 ns at SS, 0.63 V, 100 C, with 5% OCV and 25
  and 8 ps of uncertainty. ``ring_clk`` (5 ns) and scan shift (10 ns) do not
  change. Port budgets are the same shares of the period: syntax 346 ps,
  records 308 ps and AXI 385 ps of external delay, and port registers
  stand within 38.5 ps of the mean clock arrival. The tree has a placed trunk from the clock pin to a tap in each slab and the shared column; sign-off reads a clock arrival of 315.8 ps at SS (292.0 ps in release 2.0), 76.4 ps of skew and 44.9 ps of slew, and port registers within 22.2 ps of the mean arrival.
- Power and drop: the workload takes 41.24 mW at 1.3 GHz (46.39 mW in release 2.0), of which 12.62 mW in the standard cells (17.77 mW in release 2.0), and the static drop is 1.33% on VDD, 1.08% on VDD_SW and 1.31% on VSS against 2.4% (estimates). Between the first and the last accepted PU of the workload the project's estimate reads 15.27 mW in the standard cells (20.52 mW for release 2.0), the figure to budget the peak with. The bump plan and the power grid do not change.
- Logic: clock gates in the RTL hold about 2,400 registers that took every edge in release 2.0. The 16 scan chains are stitched by place again, the scan ports keep their function, and every added gate passes the clock in shift (``scan_en``). The SLVT share is 10.79%, and the repair and threshold steps change cells inside the block only.
- Timing views: the hand-off Liberty and SDC are written again for release
  2.1 and replace release 2.0's. Each Liberty
  corner is written in a session of its own, since a session with both
  corners loaded gives the fast view the slow clock-to-output and hides hold
  misses at the chip's top. ``make check_handoff_corners`` holds every
  clock-to-output arc of the fast view below the slow view's (release run:
  924 tables, fast/slow 0.467 to 0.671), and fails when the slow view
  is given as the fast one.
- Isolation: each clamp group has its own copy of ``iso_on`` in the
  always-on region beside its clamps, and the UPF gives each group its own
  strategy on its bit of ``clamp_pass``. The function is release 1.3's:
  clamps close while isolation is on with ``scan_en`` low, and whenever
  ``rail_off`` says the rail may be off.
- Netlist, DEF, SPEF and GDS are new; the spare islands are placed again
  (about 1,000 cells) and listed in the spare table, none in use.

Engines and throughput
----------------------

Each engine resolves one PU every 9 ``clk`` cycles with back-to-back PUs. The
chip's worst case is sixteen 4K60 streams in 8x4 partitions, which is
16 x 60 x 3840 x 2160 / 32 = 249 M PU/s, about 250 M PU/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - cycles per PU, sustained workload
     - at most 9.0
     - 9.000
   * - throughput, two engines
     - at least 533 M PU/s
     - 289.0 M PU/s at 0.769 ns, not met (266.8 at 0.833 ns)
   * - throughput, engine 0 alone while VDD_SW is off
     -
     - 144.5 M PU/s (half of the above)

The target of 533 M PU/s needs four engines. One engine synthesized to about
47,000 cells (run record "First synthesis and the engine count"), so four
would exceed what the sign-off command can run on this machine. Three
attempts at a smaller engine left the best four-engine design at 168,804
cells against about 110,000 (run record "Engine count after the area
attempts"), so the block is built with two. At 1.3 GHz two engines cover the
worst case of 250 M PU/s with a margin of 15.6% (6.7% at 1.2 GHz). Fetch
stalls may therefore take at most about 13% of an engine's cycles before the
worst case is missed. With VDD_SW off, engine 0 alone covers the eight
streams or fewer (124 M PU/s) that the chip runs then, with a margin of about
16%.

The workload run measures throughput with collocated data and record space
always ready. Throughput under AXI latency or record back-pressure has not
been measured. The testbench runs such stalls for correctness only.

Ports and budgets
-----------------

Every port except the clocks, resets, ``pwr_sw_off_req`` and the scan ports is
registered at the block boundary, and no path runs from an input port to an
output port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place in the final layout
   * - west
     - ``syn_valid``, ``syn_ready``, ``syn_data`` of each engine
     - 132
     - M4
     - y 2.2 to 8.5 um (engine 0) and y 43.2 to 49.5 um (engine 1), below
       the macro row
   * - east
     - ``rec_valid``, ``rec_ready``, ``rec_data``
     - 130
     - M4
     - y 134.2 to 146.6 um, north of the record-buffer banks
   * - east
     - ``axi_ar*``, ``axi_r*``
     - 203
     - M4
     - y 2.2 to 38.1 um, south of the record-buffer banks
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``, ``pwr_sw_off_req``, ``pwr_sw_off_ack``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 105
     - M5
     - x 119.3 to 263.4 um, under engine 0 and the shared column, with
       ``clk`` at x 138.5 um

Pin places are pin centres in um from the die's lower-left corner, as are
the other positions in these notes. The north edge has no pins, and no pin
stands under the fence. The block's constraints leave the chip the share
of the period below, for inputs and outputs alike. The shares count from the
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
     - ``clk`` or ``ring_clk`` at 10 ns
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
chip's share. Inside the block, the syntax inputs cross the fence to their
port registers in engine 0's slab as plain wires of about 115 um, because no
always-on repeater may stand in the fence. That wire comes out of the block's
share. In the release 1.1 run the port registers lie within 17.8 ps of the
mean clock arrival (limit 41.65 ps), and the block's worst hold slack is
+9.7 ps at FF, on a path inside engine 1's resolver.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk``
     - 0.769 ns (1.3 GHz) at SS, 0.63 V, 100 C (0.833 ns in release 1.3)
     - engines, shared section, power control, scan chains 0 to 14
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - register ring and its nodes, scan chain 15

The two clocks are asynchronous to each other, and the chip may run them from
unrelated sources. Every crossing passes a two-flop synchronizer or carries
data held under a four-phase handshake, and the constraints bound each
crossing by one ``clk`` period. ``clk`` enters near the middle of the south
edge, so its farthest sinks, the fence's west corners and the shared column's
north-east corner, are at about equal reach. The engine 1 clock is ``clk``
through a clock gate that power control stops while VDD_SW is off. The gate
stands in the always-on region just east of the clamp band, at the middle
height of engine 1's logic, and the switchable tree enters the fence across
the domain gap. In scan shift both clocks run at 10 ns.

The clock tree of release 2.0 has a sign-off clock arrival of 292.0 ps at SS,
84.2 ps of skew and 32.2 ps of slew (limit 60 ps); the SRAMs' clock leads the
registers' by 70.2 ps (VDD) and 50.5 ps (VDD_SW) at SS, which their hold
rests on (runs/clock_tree_release_2_0.rst). The hand-off constraints of each mode
carry the port delays with the built tree's latency.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain on ``ring_clk`` through the block node (node 0) and
one node per engine (nodes 1 and 2). A flit takes N + 4 = 6 ``ring_clk``
cycles from ``ring_in`` to ``ring_out``. Ring-side registers answer at once.
A core-side register is reached across the clock boundary, so the first
request is answered with retry, and the ring master must repeat the same
request until the answer comes with retry clear. From the synchronized off
request until the On sequence drops the acknowledge, requests to engine 1's
node are answered at once with the error bit.

Connected units
---------------

- Entropy decoders. A word is taken on a rising ``clk`` edge with
  ``syn_valid`` and ``syn_ready`` both high. Engine 1's ``syn_ready`` stays
  low from the synchronized off request until the domain is back on.
- Record writer. Records of one engine leave in the order of its PU words.
  The order between engines is free.
- AXI slave. Requests carry ``arid`` = engine number, ``arsize`` = 4, INCR
  bursts, ``arlen`` = CTU size / 16 less one (at most 3), ``arcache`` = 0 and
  ``arprot`` = 0. Responses of one ID must return in request order, and beats
  of different IDs may interleave. An error response marks the motion of
  that 16x16 block unavailable, sets FETCH_ERROR and the engine's ERROR bit 3,
  and decoding goes on.
- Ring master. It must repeat a request answered with retry, as above.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every register of the ``clk`` domain, power control included, so
       engine 1 is reset too
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - every register of the ring domain
   * - switchable reset (inside the block)
     - 16 ``clk`` cycles, from power control
     - engine 1

Both resets are synchronized inside the block and can be asserted in any
order. The valid and ready registers of each port are cleared one cycle
before the logic behind the port enters reset and released one cycle after it
leaves reset, so no port takes or offers a transfer while its logic is in
reset. ``syn_ready``, ``rec_valid``, ``axi_arvalid`` and ``axi_rready`` fall
by the fourth rising ``clk`` edge after ``rst_n`` falls, and
``ring_out_valid`` by the fourth rising ``ring_clk`` edge after
``ring_rst_n`` falls. No output is gated with a raw reset, so the AXI slave
and the record writer must be reset with ``rst_n`` to avoid taking a transfer
in that window.

- ``rst_n`` alone. The ring keeps running. Core-side ring accesses during the
  reset are answered with retry, and the block serves them again 8 ``clk``
  cycles after the reset ends. After the reset every engine discards words
  until a PIC word, so each stream must restart with PIC, SLICE and SCALE
  words.
- ``ring_rst_n`` alone. The core keeps decoding. Flits in flight are lost,
  and an open core-side access is abandoned.

Power domains and clamps
------------------------

The UPF describes the supply ports VDD, VDD_SW and VSS, the domains PD_AON
(the whole block but engine 1) and PD_SW (``g_engine[1].u_engine`` with its
SRAM wrappers), and two power states. VDD and VSS are always on, and VDD_SW is
on or off. VDD_SW must never be on while VDD is off, since the inputs of
engine 1 come from VDD without isolation. VSS is one net across both domains.
The block has no power switch, so the chip must supply VDD_SW through its own
switch or regulator.

ASAP7 has no isolation cells, so the clamps are kit AND2 cells behind the
``mvr_clamp`` wrapper, instantiated in the RTL and placed in the always-on
region. Each clamp forces its output to 0 while its group's bit of
``clamp_pass`` is low. That is while isolation is on with ``scan_en`` low,
and in every mode while power control's ``rail_off`` register says that
VDD_SW may be off.

The clamps fall into five groups, and each group's enable comes from its
own copy of ``iso_on`` (``iso_on_copy``), so that no one register drives
every clamp. A copy is a plain register with the same next state, clock and
reset as ``iso_on``, scanned like it, and ``iso_on`` itself only feeds
``power_status``. The UPF has one isolation strategy per group, each naming
its bit of ``clamp_pass`` as the isolation signal.

The fence covers x 2.05 to 114.80 um over the full height of the core. East
of it follow a domain gap of 1.5 um with no cells or rails, and then the clamp
band (x 116.32 to 118.31 um), also of full height. The band holds every
clamp, engine 1's ``syn_ready`` clamp included. The syntax port registers and
skid buffers of both engines stand in engine 0's slab just east of the band,
and no always-on strip runs along the west edge. A repeater that the layout
adds on one of engine 1's inputs outside the fence stays on VDD, which
the UPF allows because VDD is on whenever VDD_SW is. Only cells inside the
fence are on VDD_SW, and the final layout step stops if an always-on cell
other than a tap, fill or decap cell stands there.

.. list-table::
   :header-rows: 1

   * - Clamp
     - Bits
     - ``clamp_pass`` bit (strategy)
     - Signals forced to 0
   * - ``u_clamp_syn_ready``
     - 1
     - 0 (``iso_sw_flags``)
     - engine 1's ``syn_ready`` toward its syntax skid buffer
   * - ``u_clamp_rec``
     - 129
     - 1 (``iso_sw_rec``)
     - engine 1's record valid and data toward the packer
   * - ``u_clamp_col_req``
     - 43
     - 2 (``iso_sw_col_req``)
     - collocated fetch request valid, address and length
   * - ``u_clamp_col_rsp_ready``
     - 1
     - 0 (``iso_sw_flags``)
     - ready for collocated data
   * - ``u_clamp_handover_out``
     - 329
     - 3 (``iso_sw_handover_out``)
     - hand-over of engine 1's bottom line to engine 0 in row mode
   * - ``u_clamp_handover_in_ready``
     - 1
     - 0 (``iso_sw_flags``)
     - ready for the hand-over from engine 0
   * - ``u_clamp_reg``
     - 33
     - 4 (``iso_sw_reg``)
     - register access done and read data toward the ring node
   * - ``u_clamp_status``
     - 2
     - 0 (``iso_sw_flags``)
     - idle and hand-over busy flags toward power control
   * - scan chain ends
     -
     - 0
     - outputs of engine 1's scan chains, clamped in the layout

The table counts RTL bits (539). The check counts nets: in the synthesized
netlist 538 clamp cells take their data from 513 nets (one net reaches 26
clamps), and 511 of those nets are driven from inside VDD_SW. The layout adds
clamps at the seven ends of engine 1's scan chains.

The clamp check (``scripts/check_clamps.py``) accepts an enable whose cone is
one isolation register, ``scan_en`` and ``rail_off`` with the function above
over all eight input combinations. The register must be ``iso_on`` or a copy
that the check proves: it has ``iso_on``'s clock source, and with ``scan_en``
low its next state equals ``iso_on``'s whenever ``iso_on`` and the other
accepted copies hold the same value. Since a reset loads all of them, they
then stay equal. The check also requires that the clamps of each UPF strategy
share one register and that no register serves two strategies, and it lists
how many clamps each register closes. In the synthesized netlist these are 4,
126, 43, 305 and 33 clamps for copies 0 to 4. The seven scan-chain clamps
that the layout adds take the enable of the flag clamps (copy 0).

In the final netlist and DEF, 518 of 518 nets leaving VDD_SW pass a clamp in
the always-on region (``make check_clamps_final``). A four-state simulation
that forces engine 1's outputs unknown mid-workload passes on the RTL, the
synthesized netlist and the final netlist: engine 0 keeps correct records,
no unknown reaches a block output, and engine 1 decodes correctly after the
wake-up (``make power_down power_down_netlist power_down_final``).

The wake-up does not depend on what VDD_SW held before or during the off
period. Power control keeps the switchable clock stopped from the off
sequence to the wake-up, then runs it for 16 cycles with the wake-up reset
held, and releases isolation one cycle after the reset ends. Every valid,
state, count and control register of engine 1 is cleared by that reset, and
its data registers and SRAM words are written before they are read, so the
chip may power VDD_SW up into any state. The lost-state runs show this on the
RTL, the synthesized netlist and the final netlist (``make lost_state
lost_state_netlist lost_state_final``): with every register, clock-gate latch
and SRAM word of VDD_SW unknown or random at the rail's drop and return, and
also with ``rst_n`` pulsed while the rail is off, engine 0's records stay
exact, no block output is unknown, engine 1 accepts nothing while the
acknowledge is high, takes its first word in the first cycle that its
``syn_ready`` rises, and decodes its new stream exactly. No always-on
register captures an unknown after the clamps open except ten registers of
engine 0 that hold hand-over write data and the data and flags of collocated
and neighbour candidates, each used only under a valid or availability bit
that stays known (tb/README.rst).

Power-off and power-on sequences
--------------------------------

The chip's power controller drives a four-phase handshake on
``pwr_sw_off_req`` and ``pwr_sw_off_ack``. The block's power control answers
one step per ``clk`` cycle.

To turn VDD_SW off, the chip's controller must:

1. End engine 1's stream with an END word and wait until engine 1's end
   record has left the block. Words still in engine 1's syntax buffer would
   otherwise wait over the off period and be discarded after it.
2. Raise ``pwr_sw_off_req``.
3. Wait for ``pwr_sw_off_ack`` to rise, through its own synchronizer.
4. Turn VDD_SW off.

Between steps 2 and 3 the block stops engine 1's syntax buffer, waits until
engine 1 is idle with its records in the record buffer and no AXI read, ring
access or hand-over of its own open, and then turns isolation on, asserts the
switchable reset, stops the switchable clock and raises the acknowledge.

To turn VDD_SW on, the chip's controller must:

1. Restore VDD_SW and wait until the rail is stable.
2. Drop ``pwr_sw_off_req``.
3. Wait for ``pwr_sw_off_ack`` to fall.
4. Restart engine 1's stream with PIC, SLICE and SCALE words.

Between steps 2 and 3 the block runs the switchable clock, holds the
switchable reset for 16 cycles, releases it, releases isolation and drops the
acknowledge. Engine 1's registers then hold their reset values.

The chip must not change the rail while ``rst_n`` is low. After ``rst_n``,
power control starts with isolation on, the switchable reset asserted and the
switchable clock stopped. About six cycles after ``rst_n`` rises it reads the
synchronized request. A high request is taken to mean that the rail is off,
and the acknowledge rises without waiting. A low request starts the On
sequence. The acknowledge is low during ``rst_n`` even when the rail is off,
so the chip's controller must ignore it from ``rst_n`` falling until 8 cycles
after ``rst_n`` rises.

With two engines, row mode needs both engines. While VDD_SW is off the chip
must therefore send no row-mode PIC word, and engine 0 decodes whole pictures
in stream mode.

Scan
----

``scan_en`` selects shift on all 16 chains and holds the clock gates enabled.
Chain 15 holds the ``ring_clk`` flops and the others the ``clk`` flops. Each
chain lies in one power domain. ``scan_en`` also opens the clamps, so that
engine 1's chains can leave the fence, but not while ``rail_off`` holds them.
From release 1.3 the always-on chains can therefore be shifted and captured
with VDD_SW off, which release 1.2 did not allow. Each ``scan_out`` bit
leaves through an AND with ``scan_en``, so it is 0 in functional operation.
All 16 chains of the final netlist shift from a random start in simulation
(``make scan_shift``).

The chip's test sequence must hold ``pwr_sw_off_req`` high while VDD_SW is
off and low while it is on:

- VDD_SW on. The request is low for at least three ``clk`` edges before
  ``scan_en`` rises, and every chain shifts and captures.
- VDD_SW off. The request is high, and the block has been reset with it high
  or has acknowledged it before ``scan_en`` rises. The always-on chains shift
  and capture, the clamps stay closed, and the ``scan_out`` bits of engine
  1's chains read 0.

A request held high with the rail on keeps engine 1's chains clamped. One
held low with the rail off would let the clamps open and pass engine 1's
unknown outputs into the always-on logic. The behaviour of ``rail_off`` in
each case is given in the Paisley-MVR interface specification, section
Power control.

Spare cells and metal-only changes
----------------------------------

The block carries 20 islands of spare cells on a grid of about 40 um over the
logic of both domains, 9 in the fence and 11 in the always-on region, and 4
spare clamps in the clamp band. Each island holds 6 INVx2, 6 NAND2x1,
6 NOR2x1, 3 AOI22x1 and 3 OAI22x1 gates, a BUFx4 and a DFFHQNx1 flop, all
LVT, and beside each of them a TIEHI or TIELO cell that drives all its
inputs. Every output is open. The spare clamps are the clamp wrapper's
AND2x2_ASAP7_75t_R with both inputs tied low. All spares are named
``spare_`` followed by the island's grid place, kind and number (for example
``spare_x3_y1_nand2_0``, its tie ``spare_x3_y1_nand2_0_tie``), and
``make handoff`` lists them in ``paisley_mvr_spares.csv``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``, ``cell``
     - instance and master
   * - ``x_um``, ``y_um``, ``orientation``
     - lower-left corner and orientation in the final DEF
   * - ``domain``
     - supply of the cell, VDD or VDD_SW
   * - ``clock_net``
     - for a flop, the net at its CLK pin (a leaf of the clock tree)
   * - ``tie``
     - the tie cell that drives the spare's inputs
   * - ``state``
     - ``idle``, or ``in use`` once a change has connected it
   * - ``pins``
     - each signal pin: ``tied``, ``open``, ``clock``, ``drives`` (a tie's
       loads) or ``used``

A fix in metal alone uses a spare as follows:

- Choose an idle spare of the needed kind in the island nearest to the logic
  that the fix touches, and in the same domain. A signal of engine 1 takes a
  spare of a fence island, and a signal of the always-on logic a spare east of
  the band.
- Cut the wire from the tie to each input that the fix uses, at the input
  pin, and connect the new signals there. Inputs that the fix leaves unused
  stay on the tie. A tie left without a load needs no action.
- Connect the open output to its loads. New wires use M2 to M7, in the
  tracks that the block's own nets leave, and never the reserved M7 bands or
  M8 and M9, which carry power.
- A spare flop is already on its domain's clock tree, and its clock needs no
  change. In the fence that is the switchable clock, gated off with the
  domain, and outside it ``clk``. The flop has no scan input, so a fix that
  uses it leaves one register off the chains.
- A new signal from a fence spare to the always-on logic must pass a spare
  clamp in the band. The clamp's enable input (B) is cut from the tie and
  connected to the enable net of the neighbouring clamps, and the signal
  takes input A, so that the output is 0 while isolation is on.

Every spare is a fixed cell. Its place, supply and master do not change, so
the base layers of the GDS stay as they are. After a change, the
project's own checks count a spare in use as ordinary logic: the clamp check
requires a clamp on any net that it takes out of VDD_SW, and the scan check
counts a used spare flop as a flop without scan.

Release 1.3 is such a change on release 1.2's layout. It uses spares of the
always-on islands nearest power control:

- The flops ``spare_x4_y0_dff_0`` and ``spare_x3_y0_dff_0`` are the two
  stages of the request synchronizer, with an INV of island x4_y0 between
  them.
- The flop ``spare_x3_y1_dff_0`` is ``rail_off``.
- Four INV, two NAND2 and one OAI22 of island x3_y0 form the next state of
  ``rail_off``.
- The spare clamp ``spare_clamp_0`` drives the clamp-enable tree from the old
  OR2's output and NOT ``rail_off``.

These spares are marked ``in use`` in the spare table of release 1.3's
hand-off, with their used pins, and the other spares stay ``idle``. The scan
check accepts the three flops by name, because they must stay off the chains,
and still fails on any other used spare flop.

Routing tracks for the chip
---------------------------

A third of the M7 tracks over the block is left to the chip's buses to the
other decoder. The block keeps 28 M7 tracks in every 84 free, one band
1.792 um wide in every 5.376 um, over the full height of the block and each
centred between two of the block's M5 strap pairs. The chip may route on
those bands freely. The block uses M2 to M7 for its signals and M8 and M9 for
its power grid, which leaves the chip no track on those layers over the
block. The abstract leaves the reserved bands open, and the DEF carries them
as M7 blockages.

Bumps and power grid
--------------------

Bumps stand on a 50 um array over the block, five columns (x 36.57 to
236.57 um) by four rows (y 11.13 to 161.13 um). The two west columns, eight
sites, lie over the fence and carry VDD_SW and VSS, four of them VDD_SW. The
other twelve sites carry VDD and VSS. The fence's VSS grid is joined to the
always-on VSS grid by 15 M8 pieces across the domain gap. The feed points on
the M9 straps and the strap pattern are given in the Paisley-MVR power grid
and bumps note, section Bump plan, and the feed points are handed over as the
bump plan. If the chip's bump array does not fall on these positions, the
block's drop must be analysed again.

The specification allows 3% static drop at 1.25 times the power of the peak
workload. The block holds each net to 2.4% at the workload's own power, from
its bumps to its cells. The drop of the package and of the chip above the
bumps adds to this and must be budgeted at the chip level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static drop, VDD
     - 2.4%
     - 1.33% (estimate, SRAM power from typical-only views)
   * - static drop, VDD_SW
     - 2.4%
     - 1.08% (estimate)
   * - static drop, VSS
     - 2.4%
     - 1.31% (estimate)
   * - power at the workload
     -
     - 41.24 mW at 1.3 GHz (estimate), of which 28.62 mW in the SRAMs (estimate)
   * - standard cells' power at the workload
     - at most 15.99 mW (the project's goal)
     - 12.62 mW over the whole run; 15.27 mW between the first and the last accepted PU (the project's estimate)
   * - leakage
     -
     - 1.52 mW

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``paisley_mvr.gds``
     - routed layout with the standard cells merged. The SRAMs are empty
       cells named after their macros (``fakeram_256x128``,
       ``fakeram_256x64``, ``fakeram7_64x256``), because the kit gives them
       an abstract only.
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
     - final Verilog netlist with scan chains and clamps
   * - SPEF
     - ``paisley_mvr.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``paisley_mvr_func.sdc``, ``paisley_mvr_func_sw_off.sdc``,
       ``paisley_mvr_scan_shift.sdc``
     - one file per mode, with the port delays taken from the built clock
       tree
   * - DEF
     - ``paisley_mvr.def``
     - placed and routed design with the regions and the M7 blockages
   * - UPF
     - ``paisley_mvr.upf``
     - supplies, domains, power states and the isolation strategy
   * - bump plan
     - ``paisley_mvr.bumps.toml``
     - feed points of VDD, VDD_SW and VSS on the M9 straps under the bumps
   * - spare cells
     - ``paisley_mvr_spares.csv``
     - every spare cell with its place, supply, clock, tie and pins (see
       Spare cells and metal-only changes)

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM views have a typical corner only (clock to output 218 ps, setup
  and hold 50 ps, 1.345 pJ a clock edge). The constraints derate their arcs
  by 10% each way. Timing through the SRAMs, in the Liberty model and in the
  sign-off figures, and every SRAM power figure are therefore estimates. The
  Liberty files say so in their library comment.
- The power figures count 2.5 mW for each SRAM on top of its view's power.
- One set of RC rules serves both corners, so the SPEF is one extraction.
- The Liberty model leaves out path exceptions given with ``-through`` or
  ``-to``, so it may be tighter than the block.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
  pins instead. Its DRC deck ran on 92 of the die's 459 windows, and 61,828
  markers in 13 rules that stock blocks also break were not judged.
- The block has not been simulated with the chip's own bus models, and no
  package or chip-level drop analysis has been made.

Known weaknesses
----------------

- A CTU word out of raster order within the rows that an engine owns is not
  detected. It can stall the engine until its next reset. Pictures with more
  than one tile column are therefore not supported.
- In pictures one or two CTUs wide, the above-row load of a CTU waits for the
  write-back of the row above, and each CTU start costs a few cycles. The
  plan estimates about 2.5% of such a picture's throughput. It has not been
  measured.
- A row-mode picture dropped early (an unsupported PIC or SLICE word, or a
  PIC word inside a picture) can leave above-row entries full. In stream mode
  the next PIC word clears them, but in row mode only a reset of the engines
  recovers.
- SRAM timing and power rest on typical-only views and are estimates.
- The syntax inputs have no repeater between their west pins and their port
  registers beyond the fence (see Ports and budgets). The wire loads the
  chip's driver, which the constraints take to be a BUFx4_ASAP7_75t_L, so a
  weaker driver must be checked against the syntax budget.
- The throughput goal of 533 M PU/s is open. Two engines give 289.0 M PU/s
  at 1.3 GHz, which covers the chip's worst case with a margin of 15.6%.
- Sign-off's power figure is the average over the whole workload run, with its
  reset, ring accesses and drain. While the engines are busy the standard
  cells draw more: 15.27 mW by the project's estimate, which reads the
  whole run at 12.78 mW against sign-off's 12.62 mW. The drop is
  analysed at the whole run's power.
- The wake-up is shown from lost state in simulation without timing. A glitch
  on the clamp enables or on engine 1's clock gates while VDD_SW ramps is
  not modelled, so the chip should keep the rail's ramp inside the off
  period, with the request high and the acknowledge high, as the power
  sequence requires.
