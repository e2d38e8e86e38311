Engine pair floorplan
=====================

The engine pair ``mvr_engine_pair`` is the hardened level of release 3.0. It
holds two engines, their eight SRAMs, the hand-over link from the first engine
to the second and the pair's registered boundary. The top places it twice, as
``u_pair_low`` on VDD and ``u_pair_high`` in the VDD_SW fence, mirrored about
the x axis. This note gives the outline, the placement of macros and pins, the
grid and the clock, and what the top must keep to when it places the copies.

Outline
-------

The pair spans the top's core from the 4 um west strip to the 40 um shared
column, so its width is the top's core width of about 356 um less 44 um. The
height follows from the packing of 66% in the outline that the architecture
sets for each pair, counted as the flow counts utilization: standard-cell area
of the synthesized netlist plus macro area, over the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells (eight macros among them)
     - 82,255, of which 22,025 registers
   * - Cells by module
     - two ``mvr_engine`` of 38,679 each, 4,897 in the pair's own logic
   * - Standard-cell area at synthesis
     - 13,439 um2
   * - Macros, six 16.72 x 84 um and two 16.72 x 42 um
     - 9,831 um2
   * - Width
     - 312.12 um (5,780 sites)
   * - Height at 66%: (13,439 + 9,831) / 0.66 / 312.12
     - 112.96 um, taken as 112.59 um (417 rows)
   * - Packing in the outline
     - 66.2%
   * - Core
     - 1.08 um inside the die on every side

The height was set from the first synthesis of the pair (13,368 um2), and the
final RTL's 71 um2 more leave the packing at 66.2%. The outline lives in
``flow/pair/outline.tcl``, which the pair's flow and the top read alike.

The pair came out 11% above the planned 12,100 um2 of cells. Two copies at
112.59 um, the domain gap and the clamp band make the top's core about 229 um
tall, and its die about 365 x 233 um, which is over the locked 84,000 um2 of
the top. The top's floorplan must settle this (the aspect window allows a
wider, lower die only within its limits).

Macros
------

Each engine's four SRAMs stand in one row on the south edge, flush with the
core, as two back-to-back pairs. The west macro of a pair is placed R0 and
faces west, the east one MY and faces east, so every pin edge faces a lane of
the engine's logic. Clock, address and enable pins sit at the macro's top, next
to the band of logic above the macro row. The outer lanes take a quarter of the
slab's free width each, and the inner lane, which two macros face, the half.
Each pair of macros then moves by at most half an M5 period, so that both of
its pin edges stand about 1.9 um from the nearest M5 strap pair. A wire from
a pin climbs to M5 and M6 beside the edge, and a strap pair there, with the
M6 pads of its stacks, left the router shorts on M6 at such edges.

.. list-table::
   :header-rows: 1

   * - Engine
     - West pair (R0, MY)
     - East pair (R0, MY)
   * - 0 (west slab)
     - ``u_col_window``, ``u_above_mv0``
     - ``u_above_mv1``, ``u_above_ref``
   * - 1 (east slab)
     - ``u_above_mv0``, ``u_above_mv1``
     - ``u_col_window``, ``u_above_ref``

The walls are 84 um of a 112.59 um outline, and a wire between two lanes must
climb over them, on M6 alone across the macros or through the 26 um band
above. In engine 0 both above-row motion macros face its inner lane, since
they share the address and their read data meet in the same neighbour
registers, and the short reference macro faces the channel between the
engines. Engine 1 keeps one motion macro on that channel, where the link from
engine 0 and the hand-over pins arrive, because the band east of the channel
also carries engine 0's ports to the east edge. Its collocated window and
reference macro face the inner and the outer lane.

Pins
----

Pins are placed by query from the port names, by interface and edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Pins
   * - syntax
     - west, M4, every eighth track, centred
     - 132
   * - hand-over out and in
     - north, M5, x 120.92 to 188.89 um
     - 660
   * - clock, reset, pair_id, scan
     - east, south end, M4
     - 32
   * - register access, status, pair_alone, collocated fetch, records
     - east, M4, spread over the rest of the edge
     - 752

Out bit k of the hand-over stands on the M5 track two tracks west of in bit k
(0.096 um apart), and no pair of pins straddles an M5 strap. In the copy
mirrored about the x axis each out pin then faces the in pin of the same bit
across the band between the pairs, and both 330-bit links cross it as short
wires.

Every register within three cells of a data port is set beside its pin before
global placement and held there while the placer works. A register that ports
on two edges reach (the ``idle`` and ``handover_busy`` flags) is left to the
placer.

Power grid
----------

The pair has one domain and its own grid: M1 and M2 rails, M5 straps at the M7
period of 5.376 um, M6 straps of 0.160 um every 5.4 um, and M8 straps of 1.6 um
every 5.4 um, alternately VDD and VSS. The M8 straps are the pair's supply pins,
and the top joins them from its M9 mesh. Stacks from M8 reach M5 directly with a
cut pitch of 0.114 um. Over the SRAMs the M6 straps are cut back, since M6 is the
only horizontal signal layer there and the macros take their supply from M4
straps joined to M5.

M7 and the top's placement grid
-------------------------------

A third of the M7 tracks is reserved over the whole pair: tracks 52 to 79 of
every 84, counted from the die's west edge (track 0 at x = 0.016 um, pitch
0.064 um). Each band lies between two M5 strap pairs, so no stack crosses it.
The abstract leaves these bands open and blocks M1 to M6 and the rest of M7.

The top places both copies at x = 5.952 um and takes the phase of its own M5
straps and M7 bands from there, so that its bands, centred at
x = 4.800 + 5.376k um in its frame, continue over the pairs. The M5 pins on the north edge
then stay on the top's M5 tracks in both copies. The M4 pins on the east and west
edges stay on the top's M4 tracks (0.012 um plus a multiple of 0.048 um) when the
R0 copy's origin y is a multiple of 0.048 um and the MX copy's origin y plus
112.59 um is 0.024 um above a multiple of 0.048 um. East and west pins are all
on M4 for this reason: M6 tracks start at another offset, and no origin of the
mirrored copy would keep both layers on track.

Clock
-----

A trunk of BUFx16f cells runs from the clk pin at the east edge's south end to
a tap in each engine slab, through one repeater halfway along each branch, and
the tree is built below the taps. Each clock gate stands at its sinks, the
SRAMs' gates are moved to tree nets that give the SRAMs their lead of 65 ps
over the mean register arrival, and port registers are kept within 25 ps of
that mean. The tree is bounded to 40 ps of skew.

Scan
----

Fourteen chains, seven an engine, are stitched by location after the global
placement with the pins, each inside one engine's scope: the engine and the
boundary slices and skids named after it, wherever they stand. A flop of the
pair's own logic joins the engine in whose slab it stands. Each chain starts
at the flop of its engine nearest to its ``scan_in`` pin, so that the long
hop runs between two flops with the whole period and not inside the input's
30%. Each chain ends in an AND with ``scan_en`` that drives its ``scan_out``
pin; that gate has no port buffer, since the flow buffers the ports before
the stitching.
