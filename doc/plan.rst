Paisley-MVR plan
================

Paisley-MVR resolves the motion of HEVC and AVC prediction units (PUs) in the
front stage of the decoder. It sits between the entropy decoders and
reconstruction and is built flat as one level, ``paisley_mvr``, in ASAP7 at
1.2 GHz. The block holds ``NUM_ENGINES`` engines (four planned, two to six in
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
plan was sized for four engines. The built design has two (``NUM_ENGINES`` =
2) and ten SRAMs, and Sizes and budgets gives its measured figures beside the
planned ones.

Engines
-------

Syntax
~~~~~~

An engine takes either a whole stream (stream mode) or every M-th CTU row of a
picture that M engines share (row mode, M = ``NUM_ENGINES`` or half of it).
With the two engines built, row mode takes both engines, so it is not used
while VDD_SW is off.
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
       cycles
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

Each above-row entry has a full bit, cleared by the engine's reset. The order
of one entry is fixed by three rules:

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
into that engine's above-row SRAMs. With four engines the link order
0, 1, 2, 3, 0 runs between neighbouring quadrants. With the two engines built
it is 0, 1, 0 between the south and the north half. The start rule (CTU (r, c) only after CTU (r - 1, c + 1) or the last CTU of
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
     - 0.833 ns (1.2 GHz) at SS, 0.63 V, 100 C
     - port on the south edge
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - port on the south edge
   * - switchable clock
     - ``clk`` through the switchable clock gate
     - power control

Setup uncertainty is 25 ps and hold uncertainty 8 ps in all modes, with 5%
OCV derates on cells and nets. The ``clk`` tree starts at the south edge and
feeds the south engines, the shared column and the switchable clock gate.
An upper engine's SRAM pairs are walls almost the full height of the fence,
which split it into three lanes. The gate is therefore placed in the always-on
channel below the fence, under the middle of the inner lane nearest the
fence's centre. The switchable tree starts in that lane and reaches each outer
lane across one pair, instead of across both pairs from the fence's corner.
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
     - ``scan_en`` = 1, clamps open, clock gates on, both clocks at 10 ns

Full scan with 16 chains is inserted in the layout. Each chain lies in one
clock domain and one power domain. The ``ring_clk`` flops form the last chain
and the other 15 are shared between VDD and VDD_SW by flop count.

Power domains and isolation
---------------------------

VDD_SW feeds the upper engines and their SRAMs in one fenced region. Every
signal leaving VDD_SW passes a clamp, a kit AND gate behind a wrapper in the
always-on region, which forces it to 0 while isolation is on. Signals into
VDD_SW need no clamp. The UPF describes the supplies VDD, VDD_SW and VSS, the
two domains and the isolation strategy on the clamp instances, since the kit
has no isolation cells or power switches.

VDD_SW chains also leave through clamps. The clamp enable is therefore the
isolation register ANDed with NOT ``scan_en``, and the switchable clock gate
takes ``scan_en`` as its test enable. A shifted isolation or clock-enable bit
can then never block a chain.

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

Floorplan
---------

The outline is a rectangle sized for 62% utilization at the floorplan, as
the layout flow counts ``CORE_UTILIZATION`` (standard-cell area of the
synthesized netlist plus macro area, over the core). The target ratio is
about 1.6:1. With two engines the two rows of upright 84 um SRAMs set the
height instead, so the flow takes the aspect ratio from the synthesized area
for a core 176 um tall. This is the widest outline at which both halves hold
their macros. The final layout's core is 255.9 x 176.6 um, about 1.45:1, and
Sizes and budgets derives it.

.. list-table::
   :header-rows: 1

   * - Region
     - Place and size
     - Content
   * - west strip
     - west edge, 4 um wide, full height, always on
     - syntax port registers and skid buffers of all engines, clamps of the
       upper engines' ready paths
   * - engine halves
     - between the strip and the shared column, about 212 x 88 um each
     - engine 0 in the south half, engine 1 in the north half
   * - VDD_SW fence
     - the north half, inside a 1.5 um gap on its west, south and east sides
     - engine 1 with its SRAMs
   * - clamp band
     - 2 um wide, along the fence's south and east edges, outside the gap,
       with no clamp slots over the channels
     - clamps of records, fetch requests, status, scan and the engine 1 to
       engine 0 hand-over
   * - channels
     - over each lower SRAM that reaches the band, from its top edge to the
       band
     - no rows and no cells
   * - shared column
     - east edge, about 40 um wide, full height
     - AXI and record port registers at the edge, record-buffer banks in the
       middle, ring, power control and reset synchronizers at the south end

The floorplan scripts take any even engine count. The lower engines fill the
south row from west to east and the upper engines the north row from east to
west, so engines k and k + 1 are neighbours and the fence is one rectangle.
In the planned four-engine floorplan engines 1 and 2 sit next to the shared
column, and engines 0 and 3 reach it across their neighbours on M4 to M7. With
the two engines built, each half holds one engine that reaches the shared
column directly.

An engine's four SRAMs stand flush with the core's south edge (lower engines)
or north edge (upper engines) as two back-to-back pairs. The west macro of a
pair faces west (R0) and the east one east (MY), so each pin edge faces a lane
of engine logic and none faces another macro. The three lanes split the
engine's width evenly. Channels between macros are kept free of cells.

A lower SRAM that reaches up to the clamp band is a wall on M1 to M4 right
below it. The rows above such an SRAM are cut up to the band, and the band
has no clamp slots over it, which splits the band's south arm in three parts.
A clamp there would take its input from an upper lane and drive a lower lane
sideways through the strip above the wall. The channels lie over engine 0's
west pair and its collocated window (run record "Channels at the fence and
the SRAM walls").

The record-buffer banks stand against the east edge at the centre line, back to
back, with their pins facing west.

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
- M6 straps, 0.288 um wide, on a 5.4 um pitch.
- M8 straps, 1.6 um wide, on a 10.8 um pitch.
- M9 straps, 2.0 um wide, on a 10.752 um pitch.

With the bumps as the only sources, most of the fence's drop lies in the M5
straps between the rails and the stacks from M8, and most of the rest in the
M8 and M9 mesh. Both levers cost routing over the SRAM walls, where M6 is the
only horizontal layer. Every stack from M8 to M5 puts a pad as tall as the M8
strap on M6, so wider M8 straps close more M6 tracks across a wall, and wider
M5 straps widen the pads. M9 carries no signal and is therefore the widest
that the rules allow (see ``runs/grid_drop.rst``).

The fence's grid keeps the same pattern as the always-on grid, shifted to its
own origin. VSS is one net joined in metal across both domains. The 1.5 um gap
around the fence has no rows or rails. The SRAM supply pins are M4 straps,
joined to the M5 straps that cross them, and an upper engine's macros connect
to the VDD_SW grid.

Bumps stand on a 50 um array over the whole block. Sites over the fence carry
VDD_SW and VSS, and the others VDD and VSS. On the core of the final layout
the array has five columns and four rows, and eight of its twenty sites lie
over the fence, four of them VDD_SW. The positions are listed in the
Paisley-MVR power grid and bumps note, section Bump plan.

The limit is 3% static drop at 1.25 times the peak workload's power. Drop is
linear in current, so we hold each net to 3% / 1.25 = 2.4% at the workload's
own power. Sign-off adds the 2.5 mW counted for each SRAM to what the SRAM's
view gives for its activity, which is stricter than the count alone.

Sizes and budgets
-----------------

The plan sized the block for four engines. The first synthesis of the full
RTL replaced those estimates, and ``NUM_ENGINES`` was set to 2, the count
nearest the planned 78,000 cells (run record "First synthesis and the engine
count"). Four engines synthesized to 204,540 cells, far beyond the roughly
110,000 synthesized cells that the sign-off command can run on this machine.
Three later attempts at a smaller engine left the best four-engine design at
168,804 cells, so the block stays at two engines and the throughput goal
stays open (run record "Engine count after the area attempts").

Unless a row names another run, the measured figures below come from the
release 1.0 run, one ``make signoff`` from a clean checkout of commit
04456b2 (run record "Release 1.0").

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
     - 23,780 (final whole sign-off run)
   * - placed cells
     - about 100,000
     - 120,327
   * - cell area after layout (um2)
     - 19,800 after scan, before the clock tree
     - 18,756
   * - SRAM macros, area (um2)
     - 18, 22,775
     - 10, 12,944
   * - core (um)
     - 320 x 200, 1.6:1
     - 255.9 x 176.6, 1.45:1 (45,178 um2)
   * - die (um)
     -
     - 259.9 x 180.9 (47,015 um2)
   * - utilization at the floorplan, final
     - 62%, about 75%
     - 62%, 70.59%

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

Each half of the core holds one engine, whose SRAMs stand upright, 84 um tall,
on the core's south edge (engine 0) or hang from its north edge (engine 1).
The north half also holds the 2 um clamp band and the 1.5 um gap below the
fence. The core must therefore be at least 2 x (84 + 2 + 1.5) = 175 um tall.
The flow asks for 176 um, which leaves 1 um for row snapping, and takes the
width from the 62% starting utilization.

The synthesized netlist that was laid out has 27,789 um2 of cells and SRAMs
(run record "Router markers at the SRAM walls"). At 62% it needs
27,789 / 0.62 = 44,820 um2 of core, which is 254.7 um wide at 176 um. The
floorplan counts a little more area than the synthesis report and snaps the
core to whole rows and sites, so the core of the final layout is
255.9 x 176.6 um (45,178 um2), about 1.45:1. With a margin of about 2 um the
die is 259.9 x 180.9 um (47,015 um2). This is within the specification's
die-area limit of 47,100 um2, against which the release 1.0 run judged it.

The outline misses the target of about 1.6:1, because the height is set by
two rows of upright 84 um SRAMs and not by the area. At 1.6:1 a core of
45,178 um2 would be 268.9 x 168.0 um, 7 um short of 175 um, and engine 1's
SRAMs would reach below the fence. The first two-engine floorplan did exactly
that at 273.5 x 170.6 um and failed the floorplan check (run record
"Two-engine floorplan and power grid"). Holding 1.6:1 at a height of 175 um
would take a core of 280 x 175 = 49,000 um2, which starts at about 57%
instead of 62%. Since the height is fixed, the ratio moves with the
netlist's area.

The densest part of the layout is not the fence, as the plan expected, but
the band between the top of engine 0's SRAM walls and the fence, where the
engines' horizontal traffic to the shared column crosses. On the layout of
the final whole sign-off run the global route overflowed 2,535 tracks over
the adjusted capacity there and along the west strip, none short of physical
tracks. The channels over the lower SRAMs and a smaller reserve on M5 to M7
brought this down to 91 tracks in the release 1.0 run, one on each edge and
all with free tracks, and detailed routing closed with no violation (run
record "Channels at the fence and the SRAM walls").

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
     - +23.3 ps (run record "Channels at the fence and the SRAM walls")
   * - setup slack, every mode and corner
     - at least 0
     - +23.7 ps
   * - hold slack, every mode and corner
     - at least 0
     - +6.8 ps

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
registers of the released layout lie within 19.2 ps of the mean clock arrival,
against a limit of 41.65 ps (5% of the period).

Power and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned, four engines, 18 SRAMs
     - Measured, two engines, 10 SRAMs
   * - power of the logic at the workload
     - 30 to 45 mW
     - about 21.1 mW
   * - power of the SRAMs at the workload (estimate)
     - 50 to 60 mW
     - 28.49 mW
   * - leakage
     -
     - 1.64 mW
   * - SLVT share of the cells
     - at most 25%
     - 22.17%

The block draws 49.62 mW at the workload, of which the SRAMs take 28.49 mW
and the logic the remaining 21.1 mW. Sign-off adds the 2.5 mW counted for each
macro to its view's power, so 25 mW of the SRAM figure is the count. The SRAM
views are typical only, and the SRAM figure and the total that contains it are
estimates. LVT is the main flavour, SLVT is held to 25% of the cells (the
final netlist's share is measured by ``make check_vt_share_final``), and RVT
serves leakage recovery.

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
command's capacity (Sizes and budgets), so the block is built with two. Two
engines give 266.8 M PU/s, which just covers the worst case with a margin of
6.7%, and engine 0 alone (133.4 M PU/s) serves the eight streams or fewer that
run while VDD_SW is off (124 M PU/s). The goal of 533 M PU/s stays open.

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
