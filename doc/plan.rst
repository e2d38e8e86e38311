Paisley-MVR plan
================

Paisley-MVR resolves the motion of HEVC and AVC prediction units (PUs) in the
front stage of the decoder. It sits between the entropy decoders and
reconstruction. The block holds ``NUM_ENGINES`` engines, four as built (the
architects accept two to six, in pairs), and one shared section. Each engine
reads a 64-bit syntax stream, builds the merge or AMVP predictors of each PU,
adds the MVD and writes the result back to its neighbor stores. The shared
section fetches collocated motion over a 128-bit AXI4 read port, packs
resolved motion into 128-bit records toward the record writer, and holds the
register ring, which runs on a clock of its own, and the power control.

The block is built in ASAP7 at 1.2 GHz in two levels: the engine pair
``mvr_engine_pair``, hardened once and placed twice, and the top
``paisley_mvr`` (Four engines in two levels). The upper engines
(``NUM_ENGINES/2`` and up, engines 2 and 3) and their SRAMs form the high
pair and run on the switchable rail VDD_SW. Everything else is on VDD.

What is seen at the ports and in the registers is stated in the Paisley-MVR
interface specification, and the pair's outline, macros, pins, grid and clock
in the Engine pair floorplan note. This note covers how the block is built:
the engines, memories, clocks, power, the top's floorplan and the budgets
behind them.

Engines
-------

Syntax
~~~~~~

An engine takes either a whole stream (stream mode) or every M-th CTU row of a
picture that M engines share (row mode, M = ``NUM_ENGINES`` or half of it).
Row mode over all four engines needs VDD_SW on. Row mode over the lower half
(``row_half`` = 1) is M = 2: engines 0 and 1 take alternate rows, engine 1
hands its bottom lines back to engine 0, and the upper engines take no row, so
it runs with VDD_SW off.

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
write-back without a separate check. A dropped picture can leave entries
full, so every PIC word empties them all.

In row mode engine k takes the rows r with r modulo M equal to k. The bottom
line of row r is handed over on a link to engine (k + 1) modulo M and written
into that engine's above-row SRAMs. With M = 4 the links run from engine 0 to
1 and from 2 to 3 inside the pairs, and from 1 to 2 and from 3 to 0 between
the pairs, across the clamp band. With M = 2 engine 1's lines loop back to
engine 0 inside the low pair (Four engines in two levels). The start rule
(CTU (r, c) only after CTU (r - 1, c + 1) or the last CTU of row r - 1 has
been handed over) follows from the full bits.

The receiver alone cannot tell a line of its own picture from one of a
dropped picture, or of a picture that it has yet to start, since the address
is the same. The sender therefore opens each row-mode picture that puts a
line on its link with a mark, a transfer without a line, and the receiver
keeps for ``row_half`` 0 and 1 apart a lead: the marks taken less its own
pictures that take a line from that link. The link keeps its order, so the
lead says which picture a line belongs to, however long the line waited:

- At a lead of 0 the line is of the receiver's picture and is written.
- At a negative lead it is of a picture that the receiver has left, and is
  taken and discarded, so a line of a dropped picture, still in the sender,
  the output slice or the receiving skid when the picture was dropped, never
  reaches the SRAMs.
- At a positive lead it is of a later picture and is held, also through
  stream-mode pictures, until the receiver starts that picture.

A route that drops pictures lets its engines drift apart, since a dropped
picture waits for no line. An engine therefore takes no row-mode PIC word
while it is four pictures ahead of its sender (a lead of -4), and none in
the cycle after a PIC word, when the lead and the mark take the picture
before. Over a route of four links a sender is then at most twelve pictures
ahead of its receiver, and a 5-bit lead, whose top of 15 holds a mark back,
covers every case. A mark never waits at engine 0, whose skid the loop-back
and the port share: a held mark there would stop the other source. The
compares read registers only and stand beside the full-bit read of the
hand-over write, which is the longer path.

Only pictures over all engines cross between the pairs. When VDD_SW goes
off, engine 0 or 1 may be behind engines 2 and 3 on such pictures, or engine
1 may have started pictures that engine 2 has not, and each catches up
during the off period or after the wake-up. Both links therefore keep their
count in the always-on pair:

- Engine 0 keeps its lead from engine 3 over the switchable reset. The marks
  of the pictures that it has yet to start were taken before the off.
- Engine 2 loses its lead in the reset. The lower pair keeps a copy, the
  marks that engine 1 sends toward the upper pair less the pictures that the
  upper pair reports engine 2 opening on the link (``link_open``), so the
  copy is engine 2's lead with the marks in flight. In the first cycle of
  each switchable reset the lower pair empties its output slice, and engine
  1 offers it nothing over all engines in that cycle.
- A negative copy becomes the number of engine 1's next marks over all
  engines that are dropped, each with the lines behind it, because engine 2
  had started those pictures before the off. At zero, engine 1's lines up to
  its next mark are dropped.
- A positive copy becomes the number of marks that the lower pair sends
  again, with no line, once the reset has ended and the route leads to the
  upper pair, ahead of engine 1's later entries, because engine 2 lost the
  marks that it had not yet matched. Engine 1's lines behind them are kept.

A mark or line of a picture started before the off is thus never counted in
a picture after it, and no mark that engine 2 has not matched is lost. An
entry that waits in the lower pair's output slice during the off period
does not count in ``handover_busy``, so it cannot hold the route away from a
``row_half`` picture. The copy counts from -64 to 63. Engine 2
can run at most four pictures ahead of the marks that reach it, so the copy
holds while engine 1 stays behind over 15 power-offs in a row.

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
- Register ring. A block node and one node per engine (nodes 0 to 4) pass
  32-bit flits on ``ring_clk``, 8 cycles from ``ring_in`` to ``ring_out``.
  Core-side registers are reached by a four-phase handshake with two-flop
  synchronizers. Once the off request is synchronized, accesses to an upper
  engine return at once with the error bit, and isolation ends an open
  handshake with it, so an access never waits on a domain that is off.
- Power control. It runs the VDD_SW sequence and drives the clamps, the
  switchable clock gate and the switchable reset.
- Reset synchronizers and reset sequencing for both clock domains.

Four engines in two levels
--------------------------

Four engines are about 170,000 synthesized cells flat, past the sign-off
command's capacity in one level, so the engines are built in hardened pairs.
``mvr_engine_pair`` holds two engines with their eight SRAMs, the hand-over
from its first engine to its second, and registers on every port. The top
``paisley_mvr`` holds the shared section, the four syntax skid buffers in the
west strip (the upper ones on VDD, stopped by power control before the rail
goes off), the clamps of the upper pair with their copies of ``iso_on``, the
switchable clock gate, the two record banks and the two pairs:

- ``u_pair_low``: engines 0 and 1, ``clk``, ``rst_core``, ``pair_id`` 0,
  ``pair_alone`` from the top's ``link_half`` register, which follows the
  pair's ``route_loop``, ``link_restart`` from the switchable reset,
  ``link_open_in`` from the upper pair's ``link_open`` through a clamp, its
  own ``link_open`` open.
- ``u_pair_high``: engines 2 and 3, the switchable clock, ``rst_core`` or the
  switchable reset, ``pair_id`` 1, ``pair_alone``, ``link_restart`` and
  ``link_open_in`` tied low, ``route_loop`` open.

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

- Syntax adds no register. The engine's own two-entry input skid takes the
  pins.
- Records and collocated requests pass a one-entry slice with registered
  ready, collocated responses a two-entry skid with gated data, one cycle
  each. A register request is registered at the pins, one cycle, because
  the address decode and PU_COUNT's write multiplexer missed the input
  budget by about 70 ps in a trial synthesis of the pair.
- ``rst`` is registered beside each engine, so the engines enter and leave
  reset one cycle after the shared section.
- The links between the pairs pass a one-entry slice at the sender and a
  two-entry skid at the receiver (registered ``handover_in_ready``), two
  cycles. The path through a copy of ``iso_on``, the clamped hand-over valid
  and the receiver's ready therefore ends at a register in each pair.

Row mode over engines 0 and 1 follows the picture, not the rail (design review
finding 56). ``link_half`` takes the lower pair's ``route_loop``, the register
of ``row_mode`` and ``row_half`` of the picture that engine 1 runs, and
changes only while the lower pair's ``handover_busy`` is low. A route taken
from the PIC words on their way to engine 1 ran ahead of it: with pictures
dropped after their PIC word, the route passed a ``row_half`` picture before
engine 1 started it, and that picture's mark never left. The engine's own
input skid can hold the next PIC word while its picture still has lines to
send, so the flag also covers engine 1's open row-mode picture, not only a
line on the link. Inside
the pair a multiplexer ahead of the receiving skid returns engine 1's lines
to engine 0, and the skid's ready to engine 1, while ``pair_alone`` is high,
and the output slice takes no line. An entry that the slice took as the
route switched still leaves toward engine 2, since the top can switch one
cycle after the slice took it. The skid takes the
port whenever engine 1 offers no line, so neither a late line of the other
pair nor one of a ``row_half`` picture that engine 0 has dropped waits for a
picture of its own kind, and engine 0 sorts them by ``row_half`` and the
marks (see Above row). A
line leaves the second engine only while the pair's registered
``pair_alone`` matches its own picture's route, so a picture started before
the switch waits for it. Without that rule, a picture over all engines
followed by a ``row_half`` one would send engine 1's last line of the first
picture to engine 0, because the next PIC word reaches engine 1's input skid
before that line leaves, and engine 2 would then wait for it forever
(design review finding 61).

Every output of ``u_pair_high`` passes a clamp, 763 nets in six groups with
a copy of ``iso_on`` each: status, readies and chain ends (22), each engine's
records (129 each), collocated requests (86), hand-over out and
``link_open`` (331) and
register data (66). The pairs' chains run straight between the top's scan
pins and the pairs' pins, chains 0 to 13 to the lower pair and 14 to 27 to
the upper pair through their clamps. Chains 28 and 29 hold the top's own
flops and are stitched in the top's layout.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance group
     - Macro
     - Size (um)
     - Count
     - Domain
   * - above-row vectors, two per engine
     - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - the engine's pair
   * - above-row reference indices and flags
     - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - the engine's pair
   * - collocated window
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - the engine's pair
   * - record buffer banks
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - VDD, in the top

The eight macros of the high pair stand on VDD_SW with its engines. Each macro
sits behind a wrapper that also gates the macro's clock with its chip enable.
The kit's Verilog model of fakeram7_64x256 is an empty stub, so the testbench
carries a model of it.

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
     - ``clk`` through the switchable clock gate, to the high pair
     - power control

Setup uncertainty is 25 ps and hold uncertainty 8 ps in all modes, with 5%
OCV derates on cells and nets. The ``clk`` port stands on the south edge at
the west end of the shared column, next to the low pair's clock pin. The
top's tree feeds the shared column, the west strip, the low pair's clock pin
and the switchable clock gate. The west strip hangs off a branch of about
400 um through the band between the pairs, and at the tree builder's default
skew limit its port registers came 50 to 95 ps after the column's, so the
top's tree is built to 30 ps of skew. The switchable clock gate stands in the
shared column just east of the domain gap, at the height of the high pair's
clock pin, so the high pair's own tree starts at the fence's edge. Each pair
builds its own tree from its clock pin (Engine pair floorplan, Clock). SRAM
inputs need 50 ps of hold, which we meet by clocking the macros early rather
than with delay chains: the record banks' clock leads the shared column's
registers by 65 ps at SS, and the pair's SRAMs lead its registers by as much.
Clock nets route on M4 and above.

Scan shift has no setup constraint to speak of, but each hop of a chain is a
hold path whose skew is that between two leaves of the tree. Once the tree is
built, each chain is therefore stitched again leaf by leaf, keeping its flops,
its first flop and its last flop. Only one hop for each leaf then crosses to
another leaf.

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
Resets. The AXI slave and the record writer are reset with ``rst_n``, so they
ignore those edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
   * - ``func``
     - all engines on, clamps open
   * - ``func_sw_off``
     - VDD_SW off, clamps closed (case analysis on the clamp enables). The
       high pair stays timed as in ``func``, since nothing that it launches
       passes the closed clamps and an unclocked register would fail the
       constrained check.
   * - ``scan_shift``
     - ``scan_en`` = 1, clamps open unless ``rail_off`` holds them, clock
       gates on, both clocks at 10 ns

Full scan with 30 chains is inserted in the layout of each level. Each chain
lies in one level, one clock domain and one power domain. Each pair has 14
chains, seven an engine (Engine pair floorplan, Scan), and the top's own
flops take chains 28 and 29, the ``ring_clk`` flops the last. Three functional
flops of power control stay off the chains, the two that synchronize
``pwr_sw_off_req`` and ``rail_off`` (see Power domains and isolation). With
the clamps held while the rail is off, the always-on chains can be shifted and
captured with VDD_SW off.

Power domains and isolation
---------------------------

VDD_SW feeds the high pair, engines 2 and 3 with their eight SRAMs, in a
fenced region that is the pair's outline. Every signal leaving VDD_SW passes a
clamp, a kit AND gate behind a wrapper in the always-on region, which forces
it to 0 while isolation is on. Signals into VDD_SW need no clamp. The UPF
describes the supplies VDD, VDD_SW and VSS, the two domains (PD_SW is
``u_pair_high``, whose own level has one domain) and one isolation strategy
for each clamp group on the clamp instances, since the kit has no isolation
cells or power switches.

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

The high pair's chains also leave through clamps. ``scan_en`` therefore
overrides the isolation register at the clamps, and the switchable clock gate
takes ``scan_en`` as its test enable, so a shifted isolation or clock-enable
bit can never block a chain. ``scan_en`` must not open the clamps while the
rail is off, though, because one capture would then fill always-on flops with
the high pair's floating outputs. The clamps therefore hold whenever VDD_SW
may be unpowered, in every mode, scan shift and capture included. Power
control keeps a register ``rail_off`` on VDD beside the two flops of
``u_req_sync``, which synchronize the request, and the sequencer reads the
same synchronized request (``req_sync``), so both act on one signal. Each of
the six clamp groups has its own copy of ``iso_on``, loaded like ``iso_on``,
and its bit of ``clamp_pass``::

   rail_off <= req_sync && (rail_off || (ack && !sw_clock_on) || rst);
   clamp_pass[group] = !((iso_on_copy[group] && !scan_en) || rail_off);

The clamp check proves each copy's next state equal to ``iso_on``'s.

- With the request low, ``rail_off`` is 0 within three ``clk`` edges
  whatever the scanned flops hold, so the clamps follow isolation and
  ``scan_en`` alone, and every chain shifts with the rail on.
- With the request high, once set by a reset or by the acknowledge with the
  switchable clock stopped, ``rail_off`` stays 1 through every shift and
  capture.
- A request raised again during a wake-up, after the switchable clock has
  restarted, does not set it. If it did, the wake-up would release isolation
  with the clamps still held, and the next Off sequence would never see
  the upper engines idle through them (design review finding 44).
- In functional operation ``rail_off`` is 1 only while ``iso_on`` is 1. A
  reset sets both, the acknowledge comes after isolation, and ``rail_off``
  falls with the request, before the wake-up clears ``iso_on``. The
  functional clamp enable, the power sequence and the ports therefore do not
  depend on it.

The three flops are the block's only functional flops off the scan chains.
They must stay off, because a shift or capture would otherwise clear
``rail_off`` while the rail is off, or feed it a shifted request. The chip's
test sequence holds the request high while the rail is off and low while it
is on.

The switchable clock gate's test enable stays ``scan_en``. Clocking an
unpowered domain drives only gate inputs.

``rail_off``'s paths to the clamps are declared false in ``func`` and
``func_sw_off``, because in functional operation it changes only while
``iso_on`` is 1 with ``scan_en`` low and so never changes a clamp. A bound
assertion in the second bench checks that rule. The paths stay timed in
``scan_shift`` (design review finding 42).

The wire from each output of the high pair to its clamp gets no repeater,
because a repeater there would stand on VDD with its input floating while
VDD_SW is off, ahead of the clamp that is meant to take the floating signal.

Floorplan
---------

The top stacks the two pairs, the high pair over the low one, with a narrow
strip along the west edge and the shared column along the east edge. The die
follows from the pair's outline of 312.12 x 112.59 um (Engine pair floorplan,
Outline) and the specification's die area of at most 84,000 um2, inside a core
margin of two rows (0.54 um):

- Height: two pairs, the clamp band (2.70 um) and the domain gap (1.62 um),
  229.50 um of core and 230.58 um of die.
- Width: the west strip (3.78 um) and the domain gap up to the pairs' x, which
  is rounded up to a multiple of three M7 pitches (5.952 um from the die's
  edge), then the pair, the domain gap and the shared column. The column takes
  what the area leaves, 44.01 um, for a die of 364.24 x 230.58 um
  (83,987 um2, 1.580:1), inside the specification's window of 1.52 to 1.68.

The starting utilization over the whole design, counted as the layout flow
counts ``CORE_UTILIZATION`` (the top's standard cells, the pair's twice and the
18 macros, over the top's core), is 62.35%, and the floorplan check holds it
to 61 to 63%.

.. list-table::
   :header-rows: 1

   * - Region
     - Place and size
     - Content
   * - low pair ``u_pair_low``
     - south edge, R0
     - engines 0 and 1, their SRAM row along the die's south edge and their
       hand-over pins facing north
   * - clamp band
     - 2.70 um between the pairs
     - the hand-over clamps, beside the span of the high pair's hand-over
       pins. West of the span only the tree's buffers and repairs may stand,
       and east of it the rows are cut.
   * - domain gap
     - 1.62 um along the fence's west, south and east edges
     - no rows, no cells, no rails
   * - VDD_SW fence, ``u_pair_high``
     - north edge, mirrored about the x axis (MX)
     - engines 2 and 3, their SRAM row along the die's north edge and their
       hand-over pins facing south. No cell of the top stands in the fence.
   * - west strip
     - 3.78 um along the west edge, full height
     - the syntax port registers and skid buffers of all four engines and
       the ``syn_ready`` clamps of engines 2 and 3
   * - shared column
     - 44.01 um along the east edge, full height
     - AXI and record port registers, the record banks at the middle of the
       east edge, the ring, power control, the reset synchronizers and the
       switchable clock gate. A band of 3.24 um along the fence's east edge
       holds the clamps of the high pair's east pins.

The pair puts out bit k of its hand-over beside in bit k, and mirroring the
high pair keeps x, so each out pin of one pair stands over the in pin of the
same bit of the other, and both 330-bit links between the pairs cross the
band as short wires (design review finding 60). The
pairs' x lies on three M7 pitches (0.192 um), which keeps their M5 pins on the
top's tracks, and the top takes its M5 straps and reserved M7 bands in the
pairs' phase, so the bands continue those inside the pairs (Engine pair
floorplan, M7 and the top's placement grid).

The record banks stand against the east edge of the core in the middle of the
shared column, one above the other with a row between them, pins facing west
toward the packer. A soft keep-out of 2.16 um in front of their pin edges
leaves the router room to take each of the 512 data wires up to M5.

The syntax ports stand on the west edge at the height of the pair pin that
each port's skid feeds, so each skid stands between its pin and its pair. The
record port stands on the east edge south of the banks and the AXI port north
of them. The ring, power control, clocks, resets and scan stand on the south
edge under the shared column, and the north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - syntax of each engine
     - 264
   * - east
     - records, AXI4 read
     - 333
   * - south
     - ring, power control, clocks, resets, scan
     - 133

A third of the M7 tracks is reserved for the chip's buses, as blockages of 28
tracks in every 84 (one band of 1.792 um centred at x = 4.800 + 5.376k um,
tracks 61 to 88 from the die's west edge for the first) over the whole block, pairs included. Signals route on M2 to M7 in
what is left, and M8 and M9 carry power. The bands sit between M5 strap pairs,
so no via stack from M8 crosses them.

Power grid and bumps
--------------------

Each pair has its own grid with its M8 straps as supply pins (Engine pair
floorplan, Power grid). The top's always-on grid lies under its own cells in
the west strip, the clamp band and the shared column:

- M1 and M2 follow-pin rails.
- M5 straps, 0.12 um wide, every 5.376 um in the pairs' phase.
- M6 straps, 0.160 um wide, every 5.4 um.
- M8 straps, 1.6 um wide, every 10.8 um.

An M9 mesh of 2.0 um straps every 10.752 um covers the whole die, VDD and VSS
outside the fence and VDD_SW and VSS over it. It crosses the pairs' M8 straps
and joins them, and the high pair's power pins join VDD_SW. The record banks'
supply pins are M4 straps, joined to the M5 straps that cross them. VSS is one
net across both domains.

Bumps stand on a 50 um array centred on the core in x, with rows half a pitch
either side of the centre line, which falls in the clamp band. Seven columns
and four rows give 28 sites, and power and ground alternate as on a
chessboard. A power site over the fence carries VDD_SW (six sites), the other
power sites carry VDD (eight), and 14 carry VSS. No pad reaches over the
domain gap. ``make bump_plan`` writes the feed points under each pad into the
sign-off configuration, and the hand-off carries them as the bump plan.

The limit is 3% static drop at 1.25 times the peak workload's power. Drop is
linear in current, so we hold each net to 3% / 1.25 = 2.4% at the workload's
own power. The drops of the two levels add, so the 2.4% is shared, 1.2% in the
pair and 1.2% at the top. Most of the drop lies in the pair's M5 straps and the
stacks below M8 (design review finding 59). The project's check adds the
pair's worst drop and the top's worst at the pair's pins for each net.
Sign-off adds the 2.5 mW counted for each SRAM to what the SRAM's view gives
for its activity, which is stricter than the count alone.

Spare cells
-----------

Neither level places spare cells yet, so a fix in metal alone has no cell to
use, and the hand-off's spare table stays empty. This is open.

Sizes and budgets
-----------------

The measured figures below are those of the README, section Release 3.0 (in
progress), which names the run of each. Neither level has had a whole
sign-off run, and the top's final layout is not reached.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - synthesized cells, engine pair
     - 84,338
   * - synthesized cells, top with the pairs as blocks
     - 13,454
   * - SRAM macros, area (um2)
     - 18, 22,775
   * - pair outline (um)
     - 312.12 x 112.59, packed to 66%
   * - die (um)
     - 364.24 x 230.58, 1.580:1 (83,987 um2)
   * - starting utilization over the whole design
     - 62.35%

The macro area is that of 18 SRAMs:
4 x (3 x 16.72 x 84.0 + 16.72 x 42.0) + 2 x (33.25 x 46.8)
= 19,663 + 3,112 = 22,775 um2.

Stage budget
~~~~~~~~~~~~

At the slow corner a stage has 833 ps less 25 ps of uncertainty. About 95 ps
go to scan flip-flop clock to output and setup, and the late derate of 5%
applies to both. With logic L, 1.05 x (L + 95) <= 808 gives L <= 675 ps, and
we plan about 670 ps. The SRAM read takes 218 x 1.10 = 240 ps of that, which
leaves about 430 ps after a collocated window read. The SRAM figures here
are estimates from the typical-only view.

The placed netlist, timed at the slow corner with ideal clocks, the scan
flip-flops, clock gates, derates and uncertainty, and wires estimated from the
placement, may miss by at most 5% of the period, so its worst setup slack must
be at least -41.7 ps. The top is timed so in ``func`` and in ``func_sw_off``,
and ``make place`` stops when either mode misses this bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - placed setup slack, SS, ideal clocks
     - at least -41.7 ps
     - pair +9.5 ps, top +1.3 ps (``func``) and +28.0 ps (``func_sw_off``)
   * - setup slack, every mode and corner
     - at least 0
     - pair -355.8 ps in its own final timing (not met), top not reached
   * - hold slack, every mode and corner
     - at least 0
     - pair +5.0 ps at FF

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

Each port is registered at the edge, in the west strip or the shared column.
The internal share covers the route from the pin to its register, less the
25 ps of uncertainty. Port registers must stand within 5% of the period
(41.7 ps) of the mean clock arrival.

Power and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned, four engines, 18 SRAMs
     - Measured
   * - power of the standard cells at the workload
     - 30 to 45 mW
     - not run
   * - power of the SRAMs at the workload (estimate)
     - 50 to 60 mW
     - not run
   * - SLVT share of the cells of both levels
     - at most 25%
     - not run on a final layout

Sign-off adds the 2.5 mW counted for each macro to its view's power, so 45 mW
of the SRAM figure is the count. The SRAM views are typical only, and the SRAM
figure and the totals that contain it are estimates. LVT is the main flavour,
RVT serves leakage recovery and SLVT late paths. The SLVT limit holds over the
cells of both levels together, so the pair's repairs hold its share at
24.5% and the top's at 23%.

The RTL gates every register group that would take the clock on every edge
for more than a few bits: a group whose enable is late gets a gate on an
earlier superset of its load conditions and keeps its own condition behind it,
and each gate opens in reset and on every condition that changes its
registers.

Throughput
----------

An engine resolves one PU every 9 cycles with back-to-back PUs, so four
engines give 4 x 1200 MHz / 9 = 533 M PU/s. CTU, PU2 and END words are taken
while a PU is in the pipeline and cost no cycle, and a CTU boundary costs none
because of the second top-row bank. PIC, SLICE and SCALE words wait for an
empty pipeline and take one cycle each, which is negligible per picture. The
figure assumes that collocated data and record space are ready. The workload
run measures 9.000 cycles per PU, 533.5 M PU/s.

The block's worst case is sixteen 4K60 streams in 8x4 partitions:
16 x 60 x (3840 x 2160 / 32) = 249 M PU/s, about 250 M PU/s. Four engines leave
a factor of 2.1 for fetch stalls. Engines 0 and 1 alone (266.8 M PU/s) serve
the eight streams or fewer that run while VDD_SW is off (124 M PU/s).

Sign-off
--------

Each level has its own configuration with its locked limits:
``mvr_engine_pair`` in ``signoff/mvr_engine_pair.toml`` with the modes
``func`` and ``scan_shift``, and the top ``paisley_mvr`` in
``signoff/paisley_mvr.toml`` with the modes ``func``, ``func_sw_off`` and
``scan_shift``, in that order. The top reads the pair's views as a macro.
The static drop limit is 1.2% at each level.

The testbench's sustained run is ``+test=workload``, in which each engine
resolves back-to-back 8x4 PUs of HEVC B slices with temporal scaling. It
gives the activity for power and prints two figures:

- ``FIGURE cycles_per_pu``, the largest over the engines of the cycles between
  an engine's first and last accepted PU, divided by its PU count less one.
  The count starts with the first PU word accepted after the engine's first
  record has left, because the port buffers take the first words of the
  picture while the engine still waits for its first collocated blocks.
  The target is at most 9.0.
- ``FIGURE mpu_per_s``, ``NUM_ENGINES`` x 1000 / (``cycles_per_pu`` x
  period in ns). The target is at least 533.

The project's scripts measure utilization, SLVT share, the reserved M7
share, the scan chains, the clamp rule (every net leaving VDD_SW passes a
clamp in the always-on region), the four-state power-down run, the drop added
over the two levels and the timing of the design flat across them.
