Paisley-MVR plan
================

Paisley-MVR resolves the motion of HEVC and AVC prediction units (PUs) in the
front stage of the decoder. It sits between the entropy decoders and
reconstruction. Up to release 2.1 it is built flat as one level,
``paisley_mvr``, with two engines in ASAP7 (1.2 GHz up to release 1.3,
1.3 GHz in releases 2.0 and 2.1). From release 3.0 it has four engines in two
levels at 1.2 GHz, the engine pair ``mvr_engine_pair`` and the top
``paisley_mvr`` (Four engines in two levels). The block holds ``NUM_ENGINES`` engines (four planned, two to six in
pairs) and one shared section. Each engine reads a 64-bit syntax stream,
builds the merge or AMVP predictors of each PU, adds the MVD and writes the
result back to its neighbor stores. The shared section fetches collocated
motion over a 128-bit AXI4 read port, packs resolved motion into 128-bit
records toward the record writer, and holds the register ring, which runs on a
clock of its own, and the power control.

The upper engines (``NUM_ENGINES/2`` and up) and their SRAMs run on the
switchable rail VDD_SW. Everything else is on VDD.

What is seen at the ports and in the registers is stated in the Paisley-MVR
interface specification. This note covers how the block is built: the
engines, memories, clocks, power, floorplan and the budgets behind them. The
plan was sized for four engines. Releases 1.0 to 2.1 built two
(``NUM_ENGINES`` = 2) and ten SRAMs, and Sizes and budgets gives their
measured figures beside the planned ones. Release 3.0 builds four
(``NUM_ENGINES`` = 4) with 18 SRAMs.

Engines
-------

Syntax
~~~~~~

An engine takes either a whole stream (stream mode) or every M-th CTU row of a
picture that M engines share (row mode, M = ``NUM_ENGINES`` or half of it).
With the two engines built, row mode over all engines takes both, so it is
not used while VDD_SW is off. Row mode over the lower half (``row_half`` = 1)
is M = 1: engine 0 takes every row and hands each bottom line over to itself,
so it runs with VDD_SW off, and its records are those of stream mode.

Picture, slice and scale-table state arrives in band as PIC, SLICE and SCALE
words, so a slice change needs no software action. CTU words carry the
availability of the left, above, above-right and above-left CTUs. PU words
carry the geometry, merge flag and index or the AMVP fields of one list, and a
PU2 word adds list 1 for a bi-predictive AMVP PU. INTRA words cover intra
areas, and END closes a picture.

After any reset of an engine, words are discarded until a PIC word, and each
discarded word is counted as an error.

Resolution pipeline
~~~~~~~~~~~~~~~~~~~

The spatial loop sets the pipeline. PU n+1 may be accepted 9 cycles after PU n
and must see PU n's motion in its neighbor reads. We therefore keep one PU in
flight per engine and spread its work over nine cycles. PU n writes back in
cycle 8, and PU n+1 reads its neighbors in its cycle 1, which is cycle 10 of
PU n.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 0
     - PU or INTRA word from the skid buffer into the decode register.
       Neighbor positions A0, A1, B0, B1, B2 (AVC A, B, C, D) and their
       availability from z-scan order, slice, tile, picture edge and merge
       level
   * - 1
     - Neighbor reads from the left, top and above-left stores, or from the
       CU snapshot. Collocated window read of the bottom-right record
   * - 2
     - Candidate motion assembled. Collocated window read of the centre
       record. Scale-table reads (``tb``, ``tx``, long-term flag, ``pic_id``)
   * - 3
     - Collocated choice per list (bottom-right if available, inter and of
       matching long-term kind, else centre). Merge pruning compares, AMVP
       spatial selection with ``pic_id`` compares, AVC median. Distance scale
       factors ``tb`` x ``tx``
   * - 4, 5
     - Scaling multiply of MV by factor, rounding and clipping, over two
       cycles. Vector compares of the combined bi-predictive merge pairs,
       walked over cycles 3 to 5 (see below)
   * - 6
     - Merge and AMVP list completion, selection by index
   * - 7
     - MVD add, 8x4 and 4x8 bi-prediction restriction, record formed
   * - 8
     - Write-back to the neighbor stores, record to the packer. After the
       word marked ``ctu_end``, the CTU's bottom line is written back

Each engine has four scaling multipliers (16 x 13 bits, MV by factor) and two
factor multipliers (8 x 16 bits, ``tb`` by ``tx``). Together they scale one
spatial and one temporal vector of one list, or the temporal vectors of both
lists for a merge PU. A bi-predictive AMVP PU runs list 0 and list 1 through
them in consecutive cycles. INTRA words take a pipeline slot
and write unavailable motion over their area.

A combined bi-predictive merge candidate needs its list 0 vector compared with
the list 1 vector of its partner, for twelve pairs of the four spatial
candidates. The pairs fall into three groups by the distance between their
list positions, so four comparators serve them: in cycle 3 each list 0
position is compared with the next position, in cycle 4 with the one after,
and in cycle 5 with the third. The results of cycles 3 and 4 are held until
the list is completed in cycle 6. The spatial candidates are stable from
cycle 3 on, so each compare sees the same vectors as a compare in cycle 5
would. Compares with the temporal candidate stay in cycle 6, because its
scaled vectors arrive only then. The resolver keeps no copy of a register that
another stage already holds. The bottom-right collocated record's vectors are
read in cycle 3 only, so the same registers then hold the chosen collocated
vectors of each list for the scaling.

Neighbor stores
~~~~~~~~~~~~~~~

The motion of a 4x4 block is 74 bits: two vectors of 2 x 16 bits, two
reference indices of 4 bits and two prediction flags. Left and in-CTU motion
stays in flops. A CTU of 64 luma samples is 16 x 16 blocks, which sets the
store sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Store
     - Entries
     - Content
   * - left column
     - 16
     - right-most decoded block of each row. Holds the left CTU's right column
       when a CTU starts
   * - top row, two banks
     - 2 x 17
     - bottom-most decoded block of each column, plus the above-right block.
       The idle bank is loaded from the above-row SRAMs while the running CTU
       uses the other
   * - above-left
     - 33
     - latest block on each diagonal, indexed by x - y over x, y in -1 to 15.
       Loaded at CTU start from the left column, the new top-row bank and the
       corner register
   * - CU snapshot
     - 5
     - outer neighbors of a CU or macroblock, saved at its first PU
   * - corner register
     - 1
     - column 15 of the previous CTU's top-row bank as loaded, which is the
       above-left block of the next CTU

A left column and a top row alone do not give B2, because the left PU may
already have overwritten column x-1 below y-1. The diagonal store keeps it.

Every entry of the left column, the top-row banks, the above-left store and
the corner register is loaded through its own clock gate from one write bus of
its store, so no entry needs a hold multiplexer. That is 86 clock gates per
engine (16 + 2 x 17 + 31 + 1, and two each for the neighbor registers and the
CU snapshot). A top-row bank takes either the write-back of a PU or a load from
the above-row SRAMs in one cycle, never both, because a CTU starts only with no
load in flight and loads go to the idle bank. The kit's flip-flops have only
an inverted output. The left column, the top-row banks and the snapshot
therefore hold their motion inverted, and the read multiplexers take the flop
output as it is. The above-left store and the corner copy the left column and
the top row at a CTU start and hold the motion true. No entry has a reset,
because a neighbor is used only where its availability, derived from the PU's
position, slice and picture edge, says that it was written in the current
picture. Scan enable opens every one of these gates, so the entries
shift like any other flip-flop.

Later PUs of a CU read the snapshot where the standard uses the CU's
neighbors. This covers the shared merge list of an 8x8 CU with
Log2ParMrgLevel above 2, and AVC spatial direct, which uses the macroblock's
A, B, C and D. By then the stores hold the CU's earlier PUs.

Above row
~~~~~~~~~

The above-row SRAMs (two 256x128 for vectors and one 256x64 for reference
indices and flags) hold the bottom line of the CTU row above, one entry for
each 16 luma samples of width. An entry packs four 4x4 blocks. A CTU of 64
needs four entries above it and one above-right.

While CTU k runs in one top-row bank, the entries of the next predicted CTU are
read into the other, so a CTU boundary costs no cycle when the CTU before it
holds more than a few PUs. In pictures one or two CTUs wide the load waits for
the write-back of the row above, and a CTU start there costs a few cycles
(about 2.5% of the throughput of such pictures). The bottom line of a
CTU is written back from its bank as soon as its ``ctu_end`` word is
resolved. It does not wait for the next CTU, because in row mode the next CTU
may itself wait for that line.

Each above-row entry has a full bit, cleared by the engine's reset. The bits
are held as empty flags, so that the flop's inverted output is the full bit
itself, and the write-back and the hand-over write share one read and one set
of them, because the two are never open together. The order of one entry is
fixed by three rules:

- A write-back or hand-over write waits until the entry is empty and then sets
  it full.
- A load waits until the entry is full.
- The load by the CTU that owns the entry's column empties it. The load of the
  same entry as an above-right entry leaves it full.

A row writes its line only when a row below it exists in the picture, and
row 0 loads nothing. Reads and writes of one entry then alternate in row
order, across pictures too, and a load in stream mode waits for a pending
write-back without a separate check.

In row mode engine k takes the rows r with r modulo M equal to k. The bottom
line of row r is handed over on a link to engine (k + 1) modulo M and written
into that engine's above-row SRAMs. With the two engines built the links run
0, 1, 0 between the two neighbouring slabs, across the gap and the clamp band.
With four engines in the side-by-side order (3, 2, 0, 1 from the west) the
links 1 to 2 and 3 to 0 would each span a whole slab. The start rule (CTU (r, c) only after CTU (r - 1, c + 1) or the last CTU of
row r - 1 has been handed over) follows from the full bits.

Collocated window
~~~~~~~~~~~~~~~~~

An engine writes the records fetched for it into its 256x128 collocated
window, 4 block rows by 64 block columns of 16x16 blocks, used as a ring over
the CTU row. A CTU starts only when the blocks of its columns and of the
first block column to its right are in the window. A slot is refilled only
after every CTU that reads it has ended.

Shared section
--------------

- Collocated fetch. The fetch unit serves the engines round-robin with one
  request per transfer (``arid`` = engine number, one burst of CTU size / 16
  beats per block row of a CTU). A 256-entry reciprocal table turns each
  record's POC distance into ``txcol`` as the record arrives, because the
  distance belongs to the collocated picture's own slice. An error response
  marks the block unavailable and sets the error flags.
- Record packer. Each resolved PU becomes a 128-bit record in one of two
  record-buffer banks, one for the lower and one for the upper engines. A bank
  is a 64x256 SRAM used as a FIFO of 64 words of two records. The SRAM is
  single-port, so a bank alternates writes and reads. The output drains the
  banks round-robin.
- Register ring. A block node and one node per engine pass 32-bit flits on
  ``ring_clk``. Core-side registers are reached by a four-phase handshake with
  two-flop synchronizers. Once the off request is synchronized, accesses to an
  upper engine return at once with the error bit, and isolation ends an open
  handshake with it, so an access never waits on a domain that is off.
- Power control. It runs the VDD_SW sequence and drives the clamps, the
  switchable clock gate and the switchable reset.
- Reset synchronizers and reset sequencing for both clock domains.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance group
     - Macro
     - Size (um)
     - Count, two engines
     - Domain
   * - above-row vectors, two per engine
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - engine's
   * - above-row reference indices and flags
     - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - engine's
   * - collocated window
     - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - engine's
   * - record buffer banks
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - VDD

The plan's four engines would have had 18 macros, four per engine and the two
record-buffer banks.

Each macro sits behind a wrapper that also gates the macro's clock with its
chip enable. The kit's Verilog model of fakeram7_64x256 is an empty stub, so
the testbench carries a model of it.

The SRAM views have one typical corner only: clock to output 218 ps, setup
and hold 50 ps, and 1.345 pJ per clock edge. All SRAM timing and power figures
in this note are therefore estimates, and they carry a 10% derate each way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.769 ns (1.3 GHz) at SS, 0.63 V, 100 C, from release 2.0 (0.833 ns
       before)
     - port on the south edge
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - port on the south edge
   * - switchable clock
     - ``clk`` through the switchable clock gate
     - power control

Setup uncertainty is 25 ps and hold uncertainty 8 ps in all modes, with 5%
OCV derates on cells and nets. The ``clk`` port stands at the middle of the
south edge, under engine 0, so the farthest sinks (the fence's west corners
and the shared column's north-east corner) are at about equal reach. The tree
feeds engine 0, the shared column and the switchable clock gate, which stands
in the always-on region just east of the clamp band at the middle height of
the fence's logic. The switchable tree enters the fence across the gap. The
engine SRAMs stand upside down (MX and R180), so their clock, address and
enable pins lie at the macro row's south edge, next to the logic band, and
not at the core's north edge.
The ring and its nodes sit at the south end of the shared column, so
``ring_clk`` has a small local tree. Clock nets route on M4 and above. SRAM
inputs need 50 ps of hold, which we meet by clocking the macros early rather
than with delay chains.

Scan shift has no setup constraint to speak of, but each hop of a chain is a
hold path whose skew is that between two leaves of the tree. Once the tree is
built, each chain is therefore stitched again leaf by leaf, keeping its flops
and its last flop. Only one hop for each leaf then crosses to another leaf.

Flip-flops reset synchronously, because the kit's scan flops have no
asynchronous reset. ``rst_n`` and ``ring_rst_n`` each pass a two-flop
synchronizer, and the switchable domain has a separate synchronous reset from
power control. Minimum lengths are 8 ``clk`` cycles for ``rst_n``,
4 ``ring_clk`` cycles for ``ring_rst_n`` and 16 ``clk`` cycles for the
switchable reset.

The valid and ready registers of each port are cleared from the synchronized
reset one cycle before the logic behind the port enters reset, and released
one cycle after it leaves reset. No port therefore handshakes with logic in
reset. No gate takes the raw reset input, so no path runs from an input port
to an output port. The cost is that output valids fall by the fourth rising
edge after the reset input falls (the third after the first edge that samples
it low), as the Paisley-MVR interface specification states in its section
Resets. The AXI slave and the record writer are
reset with ``rst_n``, so they ignore those edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
   * - ``func``
     - all engines on, clamps open
   * - ``func_sw_off``
     - VDD_SW off, clamps closed (case analysis on the clamp enable),
       switchable clock stopped
   * - ``scan_shift``
     - ``scan_en`` = 1, clamps open unless ``rail_off`` holds them, clock
       gates on, both clocks at 10 ns

Full scan with 16 chains is inserted in the layout. Each chain lies in one
clock domain and one power domain. The ``ring_clk`` flops form the last chain
and the other 15 are shared between VDD and VDD_SW by flop count. Three
functional flops of power control stay off the chains, the two that
synchronize ``pwr_sw_off_req`` and ``rail_off`` (see Power domains and
isolation). With the clamps held while the rail is off, the always-on chains
can be shifted and captured with VDD_SW off.

Power domains and isolation
---------------------------

VDD_SW feeds the upper engines and their SRAMs in one fenced region. Every
signal leaving VDD_SW passes a clamp, a kit AND gate behind a wrapper in the
always-on region, which forces it to 0 while isolation is on. Signals into
VDD_SW need no clamp. The UPF describes the supplies VDD, VDD_SW and VSS, the
two domains and the isolation strategy on the clamp instances, since the kit
has no isolation cells or power switches.

Power control answers a four-phase handshake on ``pwr_sw_off_req`` and
``pwr_sw_off_ack``, one step per cycle:

1. Off. On the synchronized request the upper engines' skid buffers stop
   accepting and delivering words. Power control waits until the upper
   engines are idle, their records are in the record buffer, and no AXI read,
   ring access or hand-over of theirs is open. It then turns isolation on,
   asserts the switchable reset, stops the switchable clock and raises the
   acknowledge.
2. On. When the request falls, power control runs the switchable clock, holds
   the switchable reset for 16 cycles, releases it, releases isolation and
   drops the acknowledge.

After ``rst_n``, power control starts with isolation on, the switchable reset
asserted, the switchable clock stopped and the acknowledge low. Three cycles
after its reset ends it reads the synchronized request. If the request is
high, the rail is off and the acknowledge rises at once. If it is low, the On
sequence runs. A core reset therefore has a safe outcome whatever the state of
the rail, as long as the rail does not change while ``rst_n`` is low.

VDD_SW chains also leave through clamps. ``scan_en`` therefore overrides the
isolation register at the clamps, and the switchable clock gate takes
``scan_en`` as its test enable, so a shifted isolation or clock-enable bit
can never block a chain. In release 1.2 that was the whole enable, and
``scan_en`` opened the clamps with the rail off too. Scan then needed VDD_SW
on, because one capture with the rail off would fill always-on flops with
engine 1's floating outputs.

From release 1.3 the clamps hold whenever VDD_SW may be unpowered, in every
mode, scan shift and capture included. Power control keeps a register
``rail_off`` on VDD beside the two flops of ``u_req_sync``, which synchronize
the request, and the sequencer reads the same synchronized request
(``req_sync``), so both act on one signal::

   rail_off <= req_sync && (rail_off || (ack && !sw_clock_on) || rst);
   clamp_pass = !((iso_on && !scan_en) || rail_off);

From release 2.0 each of five clamp groups has its own copy of ``iso_on``,
loaded like ``iso_on``, and its bit of ``clamp_pass`` is the same function of
its copy; the clamp check proves each copy's next state equal to
``iso_on``'s.

- With the request low, ``rail_off`` is 0 within three ``clk`` edges
  whatever the scanned flops hold, so the clamps follow release 1.2's rule
  and every chain shifts with the rail on.
- With the request high, once set by a reset or by the acknowledge with the
  switchable clock stopped, ``rail_off`` stays 1 through every shift and
  capture.
- A request raised again during a wake-up, after the switchable clock has
  restarted, does not set it. If it did, the wake-up would release isolation
  with the clamps still held, and the next Off sequence would never see
  engine 1 idle through them (design review finding 44).
- In functional operation ``rail_off`` is 1 only while ``iso_on`` is 1. A
  reset sets both, the acknowledge comes after isolation, and ``rail_off``
  falls with the request, before the wake-up clears ``iso_on``. The
  functional clamp enable, the power sequence and the ports are therefore
  unchanged.

The three flops are the block's only functional flops off the scan chains.
They must stay off, because a shift or capture would otherwise clear
``rail_off`` while the rail is off, or feed it a shifted request. The chip's
test sequence holds the request high while the rail is off and low while it
is on.

The switchable clock gate's test enable stays ``scan_en``. Clocking an
unpowered domain drives only gate inputs.

The enable path from ``iso_on`` into the clamps reaches engine 0's
early-clocked above-row SRAMs and has been critical before. The new logic
therefore keeps one stage on ``iso_on``'s side, so that path grows by one
gate and its wires at most. ``rail_off``'s paths to the clamps are declared
false in ``func`` and ``func_sw_off``, because in functional operation it
changes only while ``iso_on`` is 1 with ``scan_en`` low and so never changes
a clamp. A bound assertion in the second bench checks that rule. The paths
stay timed in ``scan_shift`` (design review finding 42).

Floorplan
---------

From release 2.0 the die, core and pin places are release 1.3's, read from
its DEF, and the floorplan check holds the starting utilization to at most
63%. Up to release 1.3 the outline was a rectangle of about 1.6:1, sized for
62% utilization at the floorplan, as the layout flow counts ``CORE_UTILIZATION`` (standard-cell area
of the synthesized netlist plus macro area, over the core). The flow asks for
a core 1.6 times as wide as it is tall. Release 1.0 split the domains north
and south, and its two rows of upright 84 um SRAMs held the core at 176.6 um
and the ratio at 1.45:1. From release 1.1 the domains stand side by side and
every engine macro stands in one 84 um row along the north edge, so the height
follows from the area.

.. list-table::
   :header-rows: 1

   * - Region
     - Place and size
     - Content
   * - VDD_SW fence
     - west end, full core height, about 113 um wide
     - engine 1 with its SRAMs (the upper engines, with four)
   * - domain gap
     - 1.5 um along the fence's east edge
     - no rows, no cells, no rails
   * - clamp band
     - 2 um wide, full height, east of the gap
     - every clamp: records, fetch requests, register read data, status,
       the engine 1 to engine 0 hand-over, the upper ready clamps and the
       scan-out clamps of the VDD_SW chains
   * - engine 0 slab
     - east of the band, full height, about 113 um wide
     - engine 0 with its SRAMs, the syntax port registers and skid buffers
       of both engines, repeaters of engine 1's traffic
   * - shared column
     - east edge, 40 um wide, full height
     - AXI and record port registers at the edge, record-buffer banks in the
       middle, ring, power control and reset synchronizers at the south end

The fence stands at the west end because the fewest always-on nets cross it
there: the 132 syntax port nets, which run as plain wires from the west pins
to the port registers and skid buffers in engine 0's slab, just east of the
fence. With the fence between engine 0 and the shared column, engine 0's
records, collocated requests and responses, register access and status (about
400 nets) would cross 113 um of fence, where no always-on cell can stand.
There is no always-on strip at the west edge: cut off by a full-height fence,
it could be fed VDD only through a long corridor of rails (design review
finding 12).

The fence spans the core's full height, so the always-on region is one piece.
The clamp band faces engine 0 and the data flow towards the shared column.
Engine 1's traffic to the shared column (about 210 clamped nets) and from it
(about 170 nets: collocated responses, register access, ready inputs) crosses
engine 0's slab in the always-on region. A repeater added on such a net
outside the fence stays on VDD, which the UPF allows because VDD is on
whenever VDD_SW is. Only a cell placed inside the fence joins VDD_SW (design
review finding 14). A repeater on a net from VDD_SW to a clamp joins VDD_SW
and stands in the fence. Engines 0 and 1 are neighbours, so the two 330-bit
hand-over links are short.

The floorplan scripts take any even engine count. The upper engines fill the
fence from the west, from the highest number down, and the lower engines
follow east of the band from engine 0. With four engines the order from west
to east would be engines 3, 2, 0 and 1 and the shared column. The single
macro row serves two engines. Four would put 16 macros (267.5 um) in the row
of a core about 363 um wide and leave about 3 um for an outer lane, so four
engines need a second macro row along the south edge. The macro script stops
when an outer lane falls below 5 um.

The rows keep 1 um from every macro edge, and the macros stand exactly where
the script puts them, so no wider keep-out takes rows from the lanes.

Each engine's four SRAMs stand in one row along the north edge of its slab, as
two back-to-back pairs near the slab's ends. The west macro of a pair faces
west (MX) and the east one east (R180), so each pin edge faces a lane and none
faces another macro. Both stand upside down, which brings the clock, address
and enable pins from the macro's top down to the logic band. The outer lanes
face one macro each and the inner lane two, so the inner lane is twice as wide
(about 10.5, 21 and 10.5 um of the 42.5 um that the macros leave). In
engine 0's slab the west pair holds the two above-row MV macros, and in the
east pair the collocated window faces the inner lane and the 256x64 macro the
east lane. The fence's slab is the mirror image, so the above-row pairs of
both engines stand next to the gap, and the hand-over buses run from one pair
to the other across the gap and the clamp band. With the fence's pair at its
west end, both buses crossed the whole slab below the macro row, and the
global route of the smaller engine ran 89 tracks over capacity (run record
"Smaller engine in the side-by-side floorplan"). Facing east, the
window's read data crossed the macro on M6 to reach the engine's logic, and
the global route ran over capacity along its pin edge. Its writes from the
fetch unit now reach the inner lane from below the macro row (run record
"Side-by-side floorplan"). The
macros of both engines stand along the north edge, so the engines' logic
fills a band about 84 um tall below them, over the slab's full width. Engine
1's traffic to and from the shared column crosses engine 0's slab in that
band on M2 to M7, and never over a macro, where M6 would be the only
horizontal layer. The south edge is then free for pins under engine 0.

The record-buffer banks stand against the east edge at the centre line, one
above the other, with their pins facing west.

The syntax ports stand on the west edge below the macro row, one segment per
engine from the south, so their wires run east at the height of the engines'
logic. The record port stands on the east edge north of the banks and the AXI
port south of them. The ring, power control, clocks, resets and scan stand on
the south edge from the clamp band eastwards, under engine 0 and the shared
column, and no pin stands under the fence. The switchable clock gate stands in
the always-on region just east of the clamp band, at the middle height of the
fence's logic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - syntax of each engine
     - 132 (264 with four engines)
   * - east
     - records, AXI4 read
     - 333
   * - south
     - ring, power control, clocks, resets, scan
     - 105

A third of the M7 tracks is reserved for the chip's buses, as blockages of 28
tracks in every 84 (one per 5.376 um) over the whole block. Signals route on
M2 to M7 in what is left, and M8 and M9 carry power. The blockages sit midway
between M5 strap pairs, so no via stack from M8 crosses them.

Power grid and bumps
--------------------

VDD and VDD_SW each have a grid over their region:

- M1 and M2 follow-pin rails.
- M5 straps, 0.12 um wide, on the 5.376 um M7 period.
- M6 straps, 0.160 um wide, on a 5.4 um pitch (0.288 um before release 2.0).
- M8 straps, 1.6 um wide, on a 10.8 um pitch.
- M9 straps, 2.0 um wide, on a 10.752 um pitch.

With the bumps as the only sources, most of the fence's drop lies in the M5
straps between the rails and the stacks from M8, and most of the rest in the
M8 and M9 mesh. Both levers cost routing over the SRAM walls, where M6 is the
only horizontal layer. Every stack from M8 to M5 puts a pad as tall as the M8
strap on M6, so wider M8 straps close more M6 tracks across a wall, and wider
M5 straps widen the pads. M9 carries no signal and is therefore the widest
that the rules allow (see ``runs/grid_drop.rst``).

The fence's grid keeps the same pattern as the always-on grid. VSS is one net
joined in metal across both domains. The fence reaches the north and south
core edges, so the two VSS grids meet only across the 1.5 um gap at its east
edge, which has no rows or rails. There each VSS M8 strap of the fence is
joined to the always-on VSS strap at the same height by an M8 piece across the
gap (design review finding 13). The switchable grid's region reaches 0.7 um
into the gap, so that an M5 strap at the fence's edge keeps its vias to the
rails that end there. The SRAM supply pins are M4 straps, joined to the M5
straps that cross them, and an upper engine's macros connect to the VDD_SW
grid.

Bumps stand on a 50 um array over the whole block, centred on the core in x,
with rows half a pitch either side of the centre line. Sites over the fence
carry VDD_SW and VSS, and the others VDD and VSS. The array has five columns
and four rows, and the two west columns, eight sites, lie over the fence,
four of them VDD_SW. No pad reaches over the domain gap. The positions are
listed in the Paisley-MVR power grid and bumps note, section Bump plan.

The limit is 3% static drop at 1.25 times the peak workload's power. Drop is
linear in current, so we hold each net to 3% / 1.25 = 2.4% at the workload's
own power. Sign-off adds the 2.5 mW counted for each SRAM to what the SRAM's
view gives for its activity, which is stricter than the count alone.

Spare cells
-----------

Islands of spare cells stand over the logic of both domains, so that a later
fix can be made in the metal layers alone. The layout inserts them right
after the first global placement, as fixed cells on legal sites, so that the
full global placement and every later step place the logic around them.

We aim at about 1% of the placed cells. The layout is expected to hold about
105,000 placed cells, so the spares come to about 1,050. With an island
every 40 um or so, nine cells in ten lie within 24 um of an island of their
own domain, and none lies farther than 60 um.
Each region has its own grid, so that no island straddles the fence:

.. list-table::
   :header-rows: 1

   * - Region
     - Width x height (um)
     - Grid
     - Points
     - Islands
   * - VDD_SW fence
     - 109.4 x 163.6
     - 3 columns of 36.5 um, 4 rows of 40.9 um
     - 12
     - 9
   * - always-on, east of the clamp band (engine 0 and the shared column)
     - 149.3 x 163.6
     - 4 columns of 37.3 um, 4 rows of 40.9 um
     - 16
     - 11

An island's point is dropped when its box comes within 2 um of a macro (the
macros' placement halo), which takes out the points over the two engine macro
rows and the record-buffer banks. This leaves 20 islands, so an island holds
about 1,050 / 20 = 52 cells. Every island has the same mix, in LVT, the main
flavour:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Use in a fix
   * - INVx2_ASAP7_75t_L
     - 6
     - low
     - polarity, a short repeater
   * - NAND2x1_ASAP7_75t_L
     - 6
     - high
     - gating, a missing product term
   * - NOR2x1_ASAP7_75t_L
     - 6
     - low
     - gating, a missing sum term
   * - AOI22x1_ASAP7_75t_L
     - 3
     - high
     - a 2-to-1 multiplexer or an and-or term in one cell
   * - OAI22x1_ASAP7_75t_L
     - 3
     - low
     - the dual of AOI22
   * - BUFx4_ASAP7_75t_L
     - 1
     - low
     - a repeater for a long or heavy net
   * - DFFHQNx1_ASAP7_75t_L
     - 1
     - low (D)
     - a missing register or pipeline bit
   * - TIEHIx1 or TIELOx1 (LVT)
     - 26
     -
     - one beside each gate, driving all of its inputs

The simple gates make up most of the mix because most fixes are a missing
term or a wrong polarity. The flop is the kit's plain DFFHQNx1, the register
that synthesis maps, and not a scan flop. A tie cell for each gate keeps
every tie net within the gate's own pair of cells, so a fix cuts one short
net and leaves the other spares untouched. NAND2 and AOI22 are tied high and
the others low, so each island offers both constants.

Islands in the fence join the fence's group, are on VDD_SW, and their flop
takes the switchable clock (the switchable clock gate's output, which also
feeds engine 1's registers). The others are on VDD and ``clk``. The clamp
band gets one spare clamp (the clamp wrapper's AND2x2_ASAP7_75t_R) at the
height of each of the fence's four island rows, on VDD with both inputs tied
low, for a new signal that a fix takes out of VDD_SW.

In all, 20 x 52 + 4 x 2 = 1,048 spare cells with about 77 um2 of cell area,
0.96% of the 109,323 standard cells of the final layout. Gates and ties are kept from the repairs (do not touch). The flops are not,
because a flop that is kept stops the clock tree builder. Spares sit on no
scan chain. The own checks count idle spares apart (a spare that drives
nothing and takes its inputs from its tie), so a spare flop is not an
unchained flop, and a spare that a fix puts to use is judged like any other
cell.

Release 1.3, a metal-only change
--------------------------------

Release 1.3 brings the clamp rule of Power domains and isolation into
release 1.2's routed layout in metal alone. ``make base`` rebuilds that
layout from the files of its commit, 2895592, at a fixed thread count so that
it repeats exactly. The rebuilt base is checked against release 1.2's figures
before the change is applied to it.

The change uses spare cells that release 1.2 placed, in the always-on
islands nearest power control:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_x4_y0_dff_0``
     - request synchronizer, stage 1
   * - one INV of island x4_y0
     - between the synchronizer stages
   * - ``spare_x3_y0_dff_0``
     - request synchronizer, stage 2
   * - ``spare_x3_y1_dff_0``
     - ``rail_off``
   * - four INV, two NAND2 and one OAI22 of island x3_y0
     - the synchronized request's true value, ``ack``, the set term and
       next state of ``rail_off``, and ``rail_off`` from the flop's QN
   * - ``spare_clamp_0``
     - the AND2 that drives the clamp-enable tree

The three flops are already on ``clk`` and on no chain, and each holds its
RTL register in the same polarity, which the equivalence check needs. The
OR2 that drove the clamp-enable tree in release 1.2 stays where it is, next
to ``iso_on``, and still forms NOT (``iso_on`` AND NOT ``scan_en``). The
spare clamp ``spare_clamp_0``, an AND2 on VDD a few um from it, takes that
output and NOT ``rail_off`` and drives the tree, so the path from ``iso_on``
grows by one gate and its wires. A first version drove the tree from an OAI22
and an INV of island x3_y0 in place of the OR2. Its detour of about 25 um each
way cost 78 ps, and the clamp-enable slack in ``func`` at the slow corner
fell from +59.0 ps to -19.2 ps (run record "Release 1.3"). The rebuilt base's
worst slack through the clamp enable pins is read before the change and
after it, in every mode and corner.

The tie nets of the used spares are cut, the old synchronizer flops keep only
their place on their chain, and nothing is added, moved or resized, so the
base layers stay as they are. The nets whose pins change (30 of them) are
routed alone on M2 to M6. Every other wire is held as fixed metal while they
are routed, so the change touches the masks of M1 to M6 and the cuts V1 to
V5, and V6 and M7 to M9 keep every shape. Two of the nets that had to be
routed again, the old synchronizer's output and the core reset's inverted
leaf beside power control, already ran on M6.

The project's own checks learn the rule in the same change. The clamp check
takes ``rail_off`` as a third leaf of the clamp enable and compares the
enable with ``clamp_pass`` of Power domains and isolation over all eight
input combinations. The scan check accepts the three flops above without
scan and still fails on any other flop without scan, a spare in use
included.

The sign-off configuration keeps the same limits and gains a frozen table.
It starts from the rebuilt base's DEF, keeps the base layers, ports, pins and
outline, and holds V6 and M7 to M9. The netlist for equivalence is the new
RTL synthesized.

Sizes and budgets
-----------------

The plan sized the block for four engines. The first synthesis of the full
RTL replaced those estimates, and ``NUM_ENGINES`` was set to 2, the count
nearest the planned 78,000 cells (run record "First synthesis and the engine
count"). Four engines synthesized to 204,540 cells, far beyond the roughly
110,000 synthesized cells that the sign-off command can run on this machine.
Three later attempts at a smaller engine left the best four-engine design at
168,804 cells, and the smaller engine that release 1.2 takes in comes to about
169,754 at four engines, so the block stays at two engines and the throughput
goal stays open (run record "Engine count after the area attempts"). Two is
the only engine count that the sign-off command can run here.

Unless a row names another run, the measured figures below come from the
release 1.2 run, one ``make signoff`` from a clean checkout of commit
2895592 (run record "Release 1.2"), with release 1.1's beside them.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned, four engines
     - Measured, two engines
   * - synthesized cells, one engine
     - 19,600
     - about 47,000 (first synthesis)
   * - synthesized cells, block
     - 89,300
     - 104,753 (first synthesis)
   * - registers, block
     - 39,000
     - 23,842 (first synthesis)
   * - cell and macro area at synthesis (um2)
     - 16,900 + 22,775
     - 28,720 (first synthesis)
   * - synthesized cells of the netlist laid out
     -
     - 96,602
   * - scan flip-flops in the final netlist
     -
     - 23,780
   * - placed cells
     - about 100,000
     - 117,858
   * - cell area after layout (um2)
     - 19,800 after scan, before the clock tree
     - 18,741
   * - SRAM macros, area (um2)
     - 18, 22,775
     - 10, 12,944
   * - core (um)
     - 320 x 200, 1.6:1
     - 269.0 x 167.9, 1.60:1 (45,181 um2)
   * - die (um)
     -
     - 273.1 x 172.2, 1.586:1 (47,033 um2)
   * - utilization at the floorplan, final
     - 62%, about 75%
     - 62%, 70.56%

An engine came out at about 47,000 cells and 10,300 registers against the
planned 19,600 and 8,770. The neighbor stores alone take 24,700 cells (6,956
registers with their read and write multiplexers), the resolver 17,900 and the
syntax decode with the scale table 4,000. Every register in the kit has only
an inverted output, which adds an inverter to most of them.

The macro area is that of the ten SRAMs that two engines need:
2 x (3 x 16.72 x 84.0 + 16.72 x 42.0) + 2 x (33.25 x 46.8)
= 9,831 + 3,112 = 12,944 um2.

The netlist that was laid out comes from the frozen RTL. Its synthesized
cell count leaves about 12% of the sign-off command's capacity unused.

Outline
~~~~~~~

The synthesized netlist that is laid out has 27,789 um2 of cells and SRAMs.
At 62% it needs 27,789 / 0.62 = 44,820 um2 of core, which at 1.6:1 is
267.8 x 167.4 um. The floorplan counts a little more area than the synthesis
report and snaps the core to whole rows and sites, so the core is
269.0 x 167.9 um (45,181 um2). With a margin of about 2 um the die is
273.1 x 172.2 um (47,033 um2), 1.586:1. This is within the specification's
die-area limit of 47,100 um2 and its outline window of 1.52 to 1.68:1.

The height leaves 83.9 um of rows below the 84 um macro row. Each engine slab
is (269.0 - 40 - 1.5 - 2) / 2 = 112.8 um wide, and its four macros take
4 x 16.72 = 66.9 um of that width, which leaves 45.9 um of lanes.

Stage budget
~~~~~~~~~~~~

At the slow corner a stage has 833 ps less 25 ps of uncertainty. About 95 ps
go to scan flip-flop clock to output and setup, and the late derate of 5%
applies to both. With logic L, 1.05 x (L + 95) <= 808 gives L <= 675 ps, and
we plan about 670 ps. The SRAM read takes 218 x 1.10 = 240 ps of that, which
leaves about 430 ps after a collocated window read. The SRAM figures here
are estimates from the typical-only view.

The placed netlist, timed in func and in func_sw_off at the slow corner with ideal
clocks, the scan flip-flops, clock gates, derates and uncertainty, and wires estimated
from the placement, may miss by at most 5% of the period, so its worst setup slack must be at
least -42 ps. The placement step repairs setup before it is judged, and ``make place``
stops when either mode misses this bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - placed setup slack, func, SS, ideal clocks
     - at least -42 ps
     - +15.7 ps
   * - setup slack, every mode and corner
     - at least 0
     - +20.4 ps
   * - hold slack, every mode and corner
     - at least 0
     - +9.7 ps

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - External share
     - External (ps)
     - Left inside the block (ps)
   * - syntax, both ways
     - 45% of 833 ps
     - 375
     - 458
   * - records
     - 40% of 833 ps
     - 333
     - 500
   * - AXI4 read
     - 50% of 833 ps
     - 417
     - 417
   * - ring
     - 50% of 5 ns
     - 2,500
     - 2,500
   * - scan
     - 40% of 10 ns
     - 4,000
     - 6,000

Each port is registered at the edge. The internal share covers the route
from the pin to its register, less the 25 ps of uncertainty. The port
registers of the released layout lie within 17.8 ps of the mean clock arrival,
against a limit of 41.65 ps (5% of the period).

Power and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned, four engines, 18 SRAMs
     - Release 2.0, two engines, 10 SRAMs
     - Release 2.1
   * - power of the standard cells at the workload
     - 30 to 45 mW
     - 17.77 mW
     - 12.62 mW (goal at most 15.99)
   * - the same between the first and the last accepted PU (project's estimate)
     -
     - 20.52 mW
     - 15.27 mW
   * - power of the SRAMs at the workload (estimate)
     - 50 to 60 mW
     - 28.62 mW
     - 28.62 mW
   * - leakage, SRAMs included
     -
     - 1.69 mW
     - 1.52 mW
   * - SLVT share of the cells
     - at most 25%
     - 22.83%
     - 10.79%

Sign-off adds the 2.5 mW counted for each macro to its view's power, so 25 mW
of the SRAM figure is the count. The SRAM views are typical only, and the SRAM
figure and the totals that contain it are estimates. LVT is the main flavour,
SLVT is held to 25% of the cells (the final netlist's share is measured by
``make check_vt_share_final``), and RVT serves leakage recovery.

Release 2.1 gates every register group that took the clock on every edge for
more than a few bits: a group whose enable is late gets a gate on an earlier
superset of its load conditions and keeps its own condition behind it, and
each gate opens in reset and on every condition that changes its registers.
After the ECO's last round, every SLVT cell whose paths keep 10 ps of setup
and 5 ps of hold returns to LVT. The standard cells' power is a goal of the
sign-off configuration.

Four engines in two levels
--------------------------

Four engines are about 170,000 synthesized cells flat, past the sign-off
command's capacity in one level, so from release 3.0 the engines are built in
hardened pairs. ``mvr_engine_pair`` holds two engines with their eight SRAMs,
the hand-over from its first engine to its second, and registers on every
port. The top ``paisley_mvr`` holds the shared section, the four syntax skid
buffers in the west strip (the upper ones on VDD, stopped as before), the
clamps of the upper pair with their copies of ``iso_on``, the switchable clock
gate, the two record banks and the two pairs:

- ``u_pair_low``: engines 0 and 1, ``clk``, ``rst_core``, ``pair_id`` 0,
  ``pair_alone`` from the top's ``link_half`` register.
- ``u_pair_high``: engines 2 and 3, the switchable clock, ``rst_core`` or the
  switchable reset, ``pair_id`` 1, ``pair_alone`` tied low.

Sign-off links the hardened pair without parameter overrides, so the pair
has no parameter and fixes ``NUM_ENGINES`` at 4 inside. The top's
``NUM_ENGINES`` is 4 by default and it refuses any other value. An engine's
number is the input ``engine_id``, ``{pair_id, local engine}``, which
synthesis of the pair keeps as logic (the first row of a row-mode picture and
the record's engine field).

The boundary splits each crossing 30/40/30: every output of the pair is a
register output, every input reaches a register through at most 30% of the
period, and the top's 40% covers its wires, repeaters and clamps. The pair's
registers, what ``handover_busy`` covers and the latency they add to each
interface are in the interface specification, section Engine pair. In short:

- Syntax keeps release 2.1's register, the engine's input skid, and adds no
  cycle.
- Records and collocated requests pass a one-entry slice with registered
  ready, collocated responses a two-entry skid with gated data, one cycle
  each. A register request is registered at the pins, one cycle, because
  the address decode and PU_COUNT's write multiplexer missed the input
  budget by about 70 ps in a trial synthesis of the pair.
- ``rst`` is registered beside each engine, so the engines enter and leave
  reset one cycle after the shared section.
- The links between the pairs pass a one-entry slice at the sender and a
  two-entry skid at the receiver (registered ``handover_in_ready``), two
  cycles. This ends release 2.1's worst path (a copy of ``iso_on``, the
  clamped hand-over valid, the receiver's ready and the sender's line
  address) at a register in each pair.

Row mode over engines 0 and 1 follows the picture, not the rail (design review
finding 33). ``link_half`` takes ``row_mode`` and ``row_half`` of the last PIC
word that engine 1 took from its syntax skid, and changes only while the lower
pair's ``handover_busy`` is low. The engine's own input skid can hold the
next PIC word while its picture still has lines to send, so the flag also
covers engine 1's open row-mode picture, not only a line on the link. Inside the pair a
multiplexer ahead of the receiving skid, selected by ``pair_alone``, returns
engine 1's lines to engine 0 and the skid's ready to engine 1, and the output
slice holds ``handover_out_valid`` low. A line leaves the second engine only
while the pair's registered ``pair_alone`` matches its own picture's
``row_half``, so a picture started before the switch waits for it. With
release 2.1's rule alone, a picture over all engines followed by a
``row_half`` one sent engine 1's last line of the first picture to engine 0,
because the next PIC word had reached engine 1's input skid before that line
left, and engine 2 then waited for it forever.

Every output of ``u_pair_high`` passes a clamp, 761 nets in six groups with
a copy of ``iso_on`` each: status, readies and chain ends (22), each engine's
records (129 each), collocated requests (86), hand-over out (329) and
register data (66). The pairs' chains run between the top's scan pins
(0 to 13 the lower pair, 14 to 27 the upper pair through their clamps) and
the pairs' pins; chains 28 and 29 of the shared section are stitched in the
layout.

Throughput
----------

An engine resolves one PU every 9 cycles with back-to-back PUs, so four
engines give 4 x 1200 MHz / 9 = 533 M PU/s. CTU, PU2 and END words are taken
while a PU is in the pipeline and cost no cycle, and a CTU boundary costs none
because of the second top-row bank. PIC, SLICE and SCALE words wait for an
empty pipeline and take one cycle each, which is negligible per picture. The
figure assumes that collocated data and record space are ready. The workload
run measures 9 cycles per PU (run record "Final whole sign-off run: SIGNOFF
OPEN").

The block's worst case is sixteen 4K60 streams in 8x4 partitions:
16 x 60 x (3840 x 2160 / 32) = 249 M PU/s, about 250 M PU/s. Four engines leave
a factor of 2.1 for fetch stalls. Four engines do not fit the sign-off
command's capacity in one level (Sizes and budgets), so releases 1.0 to 2.1
are built with two, which give 266.8 M PU/s. Release 3.0 builds four in two
levels. Engines 0 and 1 alone (266.8 M PU/s) serve the eight streams or fewer
that run while VDD_SW is off (124 M PU/s).

Sign-off
--------

The level is ``paisley_mvr``, configured in ``signoff/paisley_mvr.toml`` with
the locked limits in ``signoff/paisley_mvr.limits.toml``. The modes are
``func``, ``func_sw_off`` and ``scan_shift``, in that order.

The testbench's sustained run is ``+test=workload``, in which each engine
resolves back-to-back 8x4 PUs of HEVC B slices with temporal scaling. It
gives the activity for power and prints two figures:

- ``FIGURE cycles_per_pu``, the largest over the engines of the cycles between
  an engine's first and last accepted PU, divided by its PU count less one.
  The count starts with the first PU word accepted after the engine's first
  record has left, because the port buffers take the first words of the
  picture while the engine still waits for its first collocated blocks (about
  70 cycles at picture start in the workload run).
  The target is at most 9.0.
- ``FIGURE mpu_per_s``, ``NUM_ENGINES`` x 1000 / (``cycles_per_pu`` x
  period in ns). The target is at least 533.

The project's scripts measure utilization, SLVT share, the reserved M7
share, the scan chains, the clamp rule (every net leaving VDD_SW passes a
clamp in the always-on region) and the four-state power-down run.
