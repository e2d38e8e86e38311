Paisley-MVR interface specification
===================================

Paisley-MVR resolves the motion of HEVC and AVC prediction units (PUs). It
takes parsed PU syntax from the entropy decoders, one 64-bit word stream per
engine, and delivers the final motion of every PU as a 128-bit record toward
the record writer. Collocated motion is read over an AXI4 read port, and
control and status registers are reached over a register ring on its own
clock. The block holds ``NUM_ENGINES`` engines, N for short. This
implementation has four, engines 0 to 3, built as two engine pairs (see
Engine pair). Engines N/2 and up sit on the switchable supply VDD_SW and are
called the upper engines, so engines 2 and 3 are the upper engines here.

This document states what is seen at the ports and in the registers. The
standards are cited as "H.265" (ITU-T H.265, High efficiency video coding)
and "H.264" (ITU-T H.264, Advanced video coding) with their clause numbers.

Ports
-----

All ports except the clocks, resets, ``pwr_sw_off_req`` and the scan ports
are synchronous and registered at the block boundary. No path runs from an input port to an
output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``syn_valid``
     - in
     - N
     - clk
     - syntax word valid, one bit per engine
   * - ``syn_ready``
     - out
     - N
     - clk
     - syntax word accepted
   * - ``syn_data``
     - in
     - 64 N
     - clk
     - syntax words, engine k on bits 64k+63 to 64k
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - output records
   * - ``axi_ar*``
     - out (``arready`` in)
     -
     - clk
     - AXI4 read address channel: ``arvalid``, ``arready``, ``araddr[39:0]``,
       ``arid[3:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
       ``arcache[3:0]``, ``arprot[2:0]``
   * - ``axi_r*``
     - in (``rready`` out)
     -
     - clk
     - AXI4 read data channel: ``rvalid``, ``rready``, ``rdata[127:0]``,
       ``rid[3:0]``, ``rresp[1:0]``, ``rlast``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - register ring output
   * - ``pwr_sw_off_req``
     - in
     - 1
     - async
     - request to turn VDD_SW off (four-phase handshake), held high while
       the rail is off
   * - ``pwr_sw_off_ack``
     - out
     - 1
     - clk
     - acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30, 30
     - shift clock
     - scan chains, inserted in the layout; each ``scan_out`` bit is 0 while
       ``scan_en`` is low

A valid/ready transfer takes place on a rising ``clk`` edge where both are
high. Once raised, an output valid stays high with its data unchanged until
the transfer or a reset. The block never waits for ``ready`` before raising
``valid``.

Syntax stream
-------------

Each engine reads its own stream of 64-bit words. Bits 63 to 61 give the
word type. Fields marked reserved must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Meaning
   * - 0
     - INTRA
     - an intra-coded area
   * - 1
     - PIC
     - start of a picture
   * - 2
     - SLICE
     - slice parameters
   * - 3
     - SCALE
     - one entry of the reference scale table
   * - 4
     - CTU
     - start of a coding tree unit (macroblock for AVC)
   * - 5
     - PU
     - a prediction unit
   * - 6
     - PU2
     - list 1 fields of a bi-predictive AMVP PU
   * - 7
     - END
     - end of picture

PIC
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60
     - ``codec``
     - 0 HEVC, 1 AVC
   * - 59:58
     - ``ctu_size``
     - 0 for 16, 1 for 32, 2 for 64 luma samples; AVC must use 0
   * - 57:46
     - ``width_m1``
     - picture width in luma samples less one; the width is a multiple of 8
       from 16 to 4096
   * - 45:34
     - ``height_m1``
     - picture height less one; a multiple of 8 from 16 to 4096
   * - 33:6
     - ``col_base``
     - bits 39 to 12 of the collocated motion buffer's byte address
   * - 5
     - ``row_mode``
     - 0 stream mode, 1 row mode
   * - 4
     - ``row_half``
     - in row mode: 0 for all N engines, 1 for the lower N/2 engines. With
       ``row_half`` = 1, engines 0 and 1 take the rows, engine 1 hands its
       bottom lines back to engine 0 (see Neighbor storage), and the upper
       engines take no row
   * - 3:0
     - reserved
     -

SLICE
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60:59
     - ``slice_type``
     - 0 B, 1 P, 2 I (the HEVC values, also for AVC slices)
   * - 58:55
     - ``num_ref_l0_m1``
     - active references in list 0 less one
   * - 54:51
     - ``num_ref_l1_m1``
     - active references in list 1 less one
   * - 50:48
     - ``max_merge_m1``
     - MaxNumMergeCand less one, 0 to 4
   * - 47:45
     - ``par_mrg_m2``
     - Log2ParMrgLevel less two, 0 to 4, at most log2 of the CTU size less 2
       (H.265 clause 7.4.3.3)
   * - 44
     - ``tmvp``
     - slice_temporal_mvp_enabled_flag
   * - 43
     - ``col_from_l0``
     - collocated_from_l0_flag
   * - 42
     - ``mvd_l1_zero``
     - mvd_l1_zero_flag
   * - 41
     - ``no_backward``
     - NoBackwardPredFlag of H.265 clause 8.5.3.2.9
   * - 40
     - ``avc_direct_spatial``
     - AVC direct_spatial_mv_pred_flag; must be 1 in AVC B slices
   * - 39
     - ``avc_field``
     - AVC field_pic_flag or MbaffFrameFlag; must be 0
   * - 38:0
     - reserved
     -

In AVC slices ``tmvp``, ``col_from_l0``, ``no_backward`` and ``par_mrg_m2``
are ignored, and ``mvd_l1_zero`` must be 0.

SCALE
~~~~~

A SCALE word is needed only for an entry that changes, and is sent after
the SLICE word that it belongs to and before the first CTU that uses it. The
table holds 16 entries per list and keeps its contents until overwritten. A
reset of the engine does not clear it, and after one every entry that a
slice uses must be written again.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60
     - ``list``
     - 0 or 1
   * - 59:56
     - ``ref_idx``
     - 0 to 15
   * - 55:48
     - ``tb``
     - Clip3(-128, 127, DiffPicOrderCnt(currPic, refPic)), signed
   * - 47:32
     - ``tx``
     - (16384 + (Abs(tb) >> 1)) / tb, signed; 0 where tb is 0
   * - 31
     - ``long_term``
     - the reference is a long-term picture
   * - 30:27
     - ``pic_id``
     - decoded picture buffer index of the reference picture
   * - 26:0
     - reserved
     -

Two references are the same picture exactly when their ``pic_id`` values
are equal. Every comparison of reference pictures in H.265 (AMVP spatial
candidates, combined bi-predictive merge candidates) uses ``pic_id``. ``tb``
and ``tx`` are used for scaling only.

CTU
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60:53
     - ``ctu_x``
     - CTU column, in CTUs
   * - 52:45
     - ``ctu_y``
     - CTU row, in CTUs
   * - 44
     - ``avail_left``
     - the left CTU is in the same slice and tile
   * - 43
     - ``avail_above``
     - the above CTU is in the same slice and tile
   * - 42
     - ``avail_above_right``
     - the above-right CTU is in the same slice and tile
   * - 41
     - ``avail_above_left``
     - the above-left CTU is in the same slice and tile
   * - 40:0
     - reserved
     -

CTUs of a picture must arrive in raster order within the rows that the
engine owns, and each engine loads the neighbors of the next CTU in that
order ahead of time (see Neighbor storage). Pictures with more than one tile
column are therefore not supported. A CTU word out of that order is not
detected as an error and can stall the engine until its next reset.

PU and INTRA
~~~~~~~~~~~~

PU and INTRA words share their geometry fields. Positions and sizes count in
4x4 blocks inside the current CTU.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60
     - ``ctu_end``
     - last PU or INTRA word of the CTU
   * - 59:56
     - ``x4``
     - horizontal position in the CTU, in 4-sample units
   * - 55:52
     - ``y4``
     - vertical position in the CTU
   * - 51:48
     - ``w4_m1``
     - width in 4-sample units less one
   * - 47:44
     - ``h4_m1``
     - height in 4-sample units less one
   * - 43:42
     - ``cu_size``
     - coding unit size: 0 for 8, 1 for 16, 2 for 32, 3 for 64 (AVC: 1, the
       macroblock)
   * - 41:40
     - ``part_idx``
     - partition index of the PU in its CU (0 to 3); 0 marks the CU's first
       PU. In AVC, ``part_idx`` is mbPartIdx of 16x8 and 8x16 partitions and
       is free on other PUs, and the macroblock's first PU is the first PU
       word after its CTU word
   * - 39
     - ``merge``
     - HEVC merge or skip; AVC P_Skip in a P slice, direct in a B slice
   * - 38:37
     - ``inter_pred_idc``
     - AMVP only: 0 PRED_L0, 1 PRED_L1, 2 PRED_BI
   * - 36
     - ``mvp_flag``
     - AMVP: mvp flag of list X, where X is 1 for PRED_L1 and 0 otherwise
   * - 35:32
     - ``ref_idx`` / ``merge_idx``
     - AMVP: reference index of list X; merge: merge_idx in bits 34 to 32
   * - 31:16
     - ``mvd_x``
     - AMVP: horizontal MVD of list X, signed
   * - 15:0
     - ``mvd_y``
     - AMVP: vertical MVD of list X, signed

For INTRA, bits 43 to 0 other than ``cu_size`` are reserved. The CU's
position is the PU's position rounded down to a multiple of the CU size.
Every 4x4 block of every CTU inside the picture must be covered by exactly
one PU or INTRA word. An INTRA word writes unavailable motion (both
prediction flags 0) into the neighbor stores over its blocks inside the CTU
and the picture, and produces no record.

PU2
~~~

Follows a PU whose ``merge`` is 0 and ``inter_pred_idc`` is PRED_BI, and no
other word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 60:57
     - ``ref_idx_l1``
     - reference index of list 1
   * - 56
     - ``mvp_l1_flag``
     - mvp flag of list 1
   * - 55:32
     - reserved
     -
   * - 31:16
     - ``mvd_x_l1``
     - horizontal MVD of list 1 (taken as 0 when the slice's
       ``mvd_l1_zero`` is set)
   * - 15:0
     - ``mvd_y_l1``
     - vertical MVD of list 1

END
~~~

Bits 60 to 0 are reserved. END closes the picture. The engine emits an end
record after the records of all PUs before it.

Motion resolution
-----------------

Motion of a 4x4 block is two prediction flags, two reference indices and two
vectors of two signed 16-bit components. Fields of a list whose prediction
flag is 0 are zero, in the stores and in records.

HEVC
~~~~

Merge PUs follow H.265 clauses 8.5.3.2.2 to 8.5.3.2.5 (spatial candidates
A1, B1, B0, A0, B2 with their pruning, the temporal candidate with reference
index 0, combined bi-predictive candidates in B slices, zero candidates) and
the 8x4 and 4x8 restriction of clause 8.5.3.2.2 (a bi-predictive result of a
PU with width plus height equal to 12 keeps list 0 only). The parallel merge
level and the shared merge list of an 8x8 CU with Log2ParMrgLevel above 2
apply as in the standard. AMVP PUs follow clauses 8.5.3.2.6 to 8.5.3.2.8,
including spatial scaling. The temporal candidate follows clauses 8.5.3.2.8
and 8.5.3.2.9: bottom-right block first (inside the picture and in the same
CTU row), else the centre block, each rounded to the 16x16 grid, and for each
list separately. The resolved vector is (mvp + mvd) modulo 2^16, read as a
signed 16-bit value.

The following replace the standard's inputs:

- Reference pictures are compared by ``pic_id``; long-term status comes from
  the SCALE entry or, for the collocated block, from the record.
- ``tb`` of a target reference and ``tx`` of a neighbor's reference come from
  the SCALE table. For the collocated block, ``td`` is the record's distance
  and its reciprocal is formed by the fetch unit with the same formula as
  ``tx``.
- A spatial AMVP candidate whose reference is the target picture itself
  (equal ``pic_id``) is never scaled, also when the second pass over B0, B1
  and B2 finds it. This follows the reference decoder, where the scaling of
  equal distances is skipped.
- A neighbor position is available when it lies inside the picture, in the
  current CTU or in the left, above, above-right or above-left CTU whose CTU
  word flag is set, is already decoded and is not intra. Inside the current
  CTU, a position in the current CU is decoded unless it lies in the NxN
  partition still to come (H.265 clause 6.4.2), and a position outside the
  CU is decoded when its z-order index of 4x4 blocks is below the CU's.

AVC
~~~

AMVP PUs take the median prediction of H.264 clause 8.4.1.3 with the
directional rules for 16x8 and 8x16 partitions. ``merge`` selects P_Skip in
a P slice (clause 8.4.1.1) and spatial direct prediction in a B slice
(clause 8.4.1.2.2, with direct_8x8_inference). A B_Skip or B_Direct_16x16
macroblock arrives as four 8x8 PUs with ``merge`` set. Spatial direct uses
the macroblock's neighbors A, B, C (D where C is unavailable) as captured at
the macroblock's first PU, and the colZeroFlag bit of the collocated record
for the PU's 8x8 quadrant. colZeroFlag is 0 when list 1's entry 0 is
long-term (SCALE ``long_term``), as in H.264 clause 8.4.1.2.2. Inside the
current macroblock a position is decoded when its z-order index of 4x4
blocks is below the PU's. An intra neighbor is available with reference
index -1.

Pipeline and throughput
~~~~~~~~~~~~~~~~~~~~~~~

An engine accepts a PU or INTRA word from its syntax buffer at most once in
9 clk cycles, and a PU sees the motion of every earlier PU of the same
engine. CTU, PU2 and END words are taken while a PU is in the pipeline and
cost no cycle. PIC, SLICE and SCALE words wait until the pipeline is empty
and then take one cycle each. With back-to-back PUs the engine resolves one
PU every 9 cycles, so each engine gives 133 million PUs per second at
1.2 GHz (267 million for two engines, 533 million for four). The figure assumes collocated data and record space are ready, which
holds for the sustained workload (every engine on back-to-back 8x4 PUs of
HEVC B slices with temporal scaling). The port buffers take the first words
of a picture while the engine waits for its first collocated blocks, so the
sustained rate is counted from the first PU word accepted after the engine's
first record has left the block.

Neighbor storage
----------------

Each engine keeps the bottom line of the CTU row above in its above-row
SRAMs, one entry for each 16 luma samples of width. While a CTU runs, the
entries of the next predicted CTU (its columns and the first entry to the
right) are loaded into the second bank of the top row store. The bottom line
of a CTU is written back as soon as its last PU (``ctu_end``) is resolved.

- Stream mode. The write-back goes to the engine's own SRAMs. A load of an
  entry with a write-back pending waits for the write.
- Row mode. Engine k takes the rows r with r modulo M equal to k, where M is
  N or N/2 (``row_half``). The bottom line of row r goes to engine
  (k + 1) modulo M over the hand-over link and is written into that engine's
  above-row SRAMs. With M = N/2 the link from engine N/2 - 1 runs back to
  engine 0, and the upper engines may decode their own streams meanwhile.
  Engine k starts CTU (r, c) only once CTU (r - 1, c + 1), or the last CTU
  of row r - 1, has been handed over. Row 0 has no row above.
- Entry order. Every above-row entry has a full bit, cleared by the engine's
  reset. A write-back or hand-over write of an entry waits until the entry is
  empty and sets its full bit. A load of an entry waits until it is full. The
  load by the CTU that owns the entry's column empties it, and the load of
  the same entry as an above-right entry leaves it full. A row writes its
  line only when a row below it exists in the picture, and row 0 loads
  nothing. Loads of entries right of the picture edge are skipped. Reads and
  writes of one entry therefore alternate, in the order of the rows and
  across pictures too, and the start rule of row mode follows
  from the loads. A picture dropped early (an unsupported PIC or SLICE, or a
  PIC inside a picture) can leave entries full, so every PIC word empties
  every entry.
- Pictures on a link. A row-mode picture with a valid PIC word in which a
  line leaves an engine (a row below its first row exists) opens on the
  engine's link with a mark, a transfer that carries no line, ahead of the
  picture's lines. The receiver counts, for ``row_half`` 0 and 1 apart, the
  marks it takes less its own row-mode pictures in which a line reaches it
  (it owns a row other than row 0). Both ends of a link count the same
  pictures, so this lead says in link order how many pictures the sender is
  ahead of the receiver, or behind it when negative. At a lead of 0 the
  receiver writes a line while it is in that picture and discards it
  otherwise. It discards a line at a negative lead, so no line of a dropped
  picture reaches an above-row SRAM, wherever the line was held when the
  picture was dropped. It holds a line at a positive lead, in a stream-mode
  picture too, until it starts that picture. It takes a mark unless the lead
  is 15.
- Pictures in flight. An engine does not take a row-mode PIC word while its
  lead for that ``row_half`` is -4 or less, nor in the cycle after it took a
  PIC word. A receiver is therefore at most four row-mode pictures ahead of
  its sender, and a sender at most twelve ahead of engine 0 over the three
  other links of a route, however many pictures the route drops. A mark thus
  never waits at engine 0, where the loop-back and the port share one skid.
- Pictures across a power-off. When VDD_SW goes off, engine 0 or 1 may be
  behind engines 2 and 3 on pictures over all engines, or engine 1 may be
  ahead of engine 2, and each engine catches up during the off period or
  after the wake-up. Engine 0 keeps its lead on the link from engine 3 over
  the switchable reset. The lower pair keeps engine 2's lead on the link
  from engine 1 as the marks that engine 1 sends toward engine 2 less the
  pictures that engine 2 opens on that link. In the first cycle of each
  switchable reset the lower pair discards what its output slice holds, and
  engine 1 offers no entry over all engines in that cycle.

  - A negative lead (-n) discards engine 1's next n marks over all engines,
    each with the lines that follow it, and a lead of 0 discards the lines
    up to engine 1's next mark.
  - A positive lead (n) sends n marks again, with no line, once the reset
    has ended and the route leads to engine 2, before any later entry of
    engine 1 over all engines. Engine 1's lines that follow are kept.

  No mark or line of a picture started before a power-off is counted in a
  picture after it, and no mark that engine 2 has not matched with a picture
  of its own is lost. The lower pair's count spans -64 to 63.

The engines of a route must take the same row-mode PIC words in the same
order (a PIC word over all engines goes to engines 0 to N - 1, a
``row_half`` one to engines 0 to N/2 - 1), and a picture dropped on one of
them must be dropped on all, or the next engine waits for the dropped
engine's lines. The number of pictures that the route drops, in a row or
not, is free.

Collocated fetch
----------------

The collocated motion of a picture is one 128-bit record per 16x16 block, at
byte address ``col_base * 4096 + by * 4096 + bx * 16`` for block column bx
and block row by. The record is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - list 0 vector, x and y
   * - 47:32, 63:48
     - list 1 vector, x and y
   * - 71:64
     - ``dist0``: Clip3(-128, 127, DiffPicOrderCnt(colPic, list 0 reference)), signed
   * - 79:72
     - ``dist1``: the same for list 1
   * - 80, 81
     - long-term flags of the list 0 and list 1 references
   * - 82, 83
     - prediction flags of list 0 and list 1 (both 0: intra)
   * - 87:84
     - AVC colZeroFlag of the 8x8 quadrants, bit 84 top-left, 85 top-right,
       86 bottom-left, 87 bottom-right
   * - 127:88
     - reserved

Reserved bits and the fields of a list whose prediction flag is 0 are
ignored.

Each engine fetches the blocks of the CTUs ahead of it in its row, one burst
per block row of a CTU, into its collocated window (4 block rows by 64 block
columns, a ring over the CTU row). A CTU starts only when the blocks of its
own columns and of the first block column to its right are in the window. A
window slot is refilled only after every CTU that reads it has ended.

AXI4 requests use ``arid`` = engine number, ``arlen`` = CTU size / 16 - 1,
``arsize`` = 4, ``arburst`` = INCR, ``arcache`` = 0, ``arprot`` = 0. The fetch
unit serves the engines round-robin, one request per transfer. Responses of
one ID return in request order, and beats of different IDs may interleave.
A beat with ``rresp`` other than OKAY marks its block unavailable for the
temporal candidate and colZeroFlag, and sets FETCH_ERROR and the engine's
ERROR bit 3. The AXI slave must be reset with ``rst_n``.

Output records
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - 1 for an end record, 0 for a PU record
   * - 126:124
     - engine number
   * - 123:116, 115:108
     - ``ctu_x``, ``ctu_y``
   * - 107:104, 103:100
     - ``x4``, ``y4``
   * - 99:96, 95:92
     - ``w4_m1``, ``h4_m1``
   * - 91, 90
     - prediction flags of list 0 and list 1
   * - 89:86, 85:82
     - reference indices of list 0 and list 1
   * - 81:80
     - reserved, 0
   * - 79:64
     - serial number: records of this engine since its reset, modulo 2^16,
       starting at 0
   * - 63:48, 47:32
     - list 0 vector, x and y
   * - 31:16, 15:0
     - list 1 vector, x and y

An end record has bit 127 set, the engine number and serial number, and
zeros elsewhere. Records of one engine leave in the order of its PU words.
The order between engines is free. The two record buffers (lower and upper
engines) each hold 128 records and drain round-robin.

Register ring
-------------

The ring passes 32-bit flits, one per ``ring_clk`` cycle with
``ring_in_valid`` high. A packet is two flits in consecutive cycles, a
header and a data flit. The ring runs through the block node (node 0) and
the engine nodes (node k + 1 for engine k), in that order, from
``ring_in`` to ``ring_out``. Each node delays every flit by one cycle, and a
flit takes N + 4 ``ring_clk`` cycles from ``ring_in`` to ``ring_out`` (input
register, framing stage, N + 1 nodes, output register). A valid flit after an
idle cycle or after a complete packet is a header. A node
passes packets that are not addressed to it unchanged, and replaces a request
addressed to it by its response in the same two slots. Responses pass every
node unchanged.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - 0 request, 1 response
   * - 30
     - 1 write, 0 read
   * - 29
     - response: error
   * - 28
     - response: retry (the access is not finished)
   * - 27:24
     - node
   * - 23
     - response: busy (another access holds the node)
   * - 22:8
     - reserved
   * - 7:0
     - register address

Ring-domain registers answer at once, also while a core-side access of their
node is open. Core-side registers are reached
by a four-phase handshake with two-flop synchronizers. The first request
starts the access and is answered with retry set. The master repeats the
same request (the same header and, for a write, the same data), and the
first repeat after the access has finished gets the result with retry clear.
A different request while an access is open or unclaimed is answered with
retry and busy set and is not started. A read of an address that the node
does not have returns error set and data 0 at once, also while an access of
the node is open. A write to it is ignored with
error set. A response keeps the request's node, write bit and address. Its
data flit carries the read data, the write data of a write, and 0 when retry,
busy or error is set. Writes to read-only registers are ignored without an
error. After a core reset the block waits 8 clk cycles before it serves core-side
accesses again.

``ring_clk`` may stop while no ring access is open. ``ring_rst_n`` must be
applied with ``ring_clk`` running before the first access.

Once power control's off request has passed the ring's two-flop synchronizer, every request to an upper
engine's node is answered at once with error set, and an open access to it
ends with error set. This lasts until the On sequence drops the acknowledge.
After the wake-up the registers hold their reset values.

Block node registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - ring
     - 0x4D565231
     - block identifier
   * - 0x01
     - SCRATCH
     - RW
     - ring
     - 0
     - free for software
   * - 0x02
     - POWER
     - RO
     - core
     -
     - bit 0 isolation on, 1 switchable reset asserted, 2 switchable clock
       running, 3 synchronized off request, 4 ``pwr_sw_off_ack``
   * - 0x03
     - FETCH_ERROR
     - W1C
     - core
     - 0
     - bit 0 error response seen (W1C), bits 7:4 ``rid`` of the last one
       (read only)

Engine node registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - STATUS
     - RO
     - 0x1
     - bit 0 idle (no word, PU, record or fetch of the engine in flight, also
       inside a picture), 1 inside a picture, 2 row mode of the current or
       last picture, 3 waiting for a hand-over
   * - 0x01
     - ERROR
     - W1C
     - 0
     - bit 0 discarded word, 1 malformed word, 2 unsupported feature, 3
       collocated error response
   * - 0x02
     - DISCARDS
     - RO
     - 0
     - words that an engine drops outside a picture (after a reset, an END,
       or an unsupported PIC or SLICE), 16 bits, saturating. A PU2 discarded
       inside a picture sets ERROR bit 1 only
   * - 0x03
     - PU_COUNT
     - RW
     - 0
     - PU records emitted, 32 bits, wrapping; a write loads the value

A W1C bit that the hardware sets in the cycle of a write of one stays set. A
write of PU_COUNT in the cycle of an increment loads the written value, and
the increment is lost.

Error outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - any word other than PIC after a reset of the engine or after END
     - discarded; DISCARDS counts it and ERROR bit 0 is set
   * - PIC with AVC and ``ctu_size`` not 0, ``ctu_size`` 3, or a width or
       height outside its range
     - ERROR bit 2; the engine discards words until the next PIC
   * - SLICE with ``avc_field`` set, or an AVC B slice with
       ``avc_direct_spatial`` clear
     - ERROR bit 2; the engine discards words until the next PIC
   * - PU or INTRA before the picture's first CTU, a PU outside the CTU or
       the picture, ``inter_pred_idc`` 3, PRED_L1 or PRED_BI in a P slice,
       ``ref_idx`` beyond the active count, ``merge_idx`` not below
       MaxNumMergeCand, any PU in an I slice
     - ERROR bit 1; its blocks inside the CTU and the picture are written as
       intra and no record is emitted
   * - a PRED_BI AMVP PU not followed by PU2
     - ERROR bit 1; the PU is treated as malformed and the next word is
       processed as usual
   * - PU2 anywhere else
     - ERROR bit 1; the word is discarded
   * - PIC inside a picture (a PIC after a supported PIC, with no END and no
       unsupported SLICE since)
     - ERROR bit 1; the open picture is dropped without an end record and
       the new picture starts
   * - an AXI error response
     - see Collocated fetch

Power control
-------------

The chip's power controller uses a four-phase handshake on
``pwr_sw_off_req`` and ``pwr_sw_off_ack``. It raises the request only once
the upper engines' streams have ended with END and their end records have
left the block. Words still held in an upper engine's syntax buffer would
otherwise wait over the off period and be discarded after it.

1. Off. After the synchronized request, the upper engines' syntax buffers
   stop accepting and delivering words. Words they already hold are kept and
   delivered after the wake-up, where the engines discard all but a PIC. Power control waits until the upper
   engines are idle, their records are in the record buffer, no AXI read of
   theirs is open, no ring access to them is open and no hand-over to them is
   pending (see Engine pair for what the last covers). It then turns isolation on, asserts the switchable domain's
   reset, stops its clock and raises the acknowledge, one step per cycle.
2. On. The controller restores the rail and drops the request. Power control
   runs the switchable clock, holds the domain's reset for 16 cycles,
   releases it, releases isolation and drops the acknowledge, one step per
   cycle. The upper engines then discard words until a PIC word.

While the clamps are closed, every signal leaving the switchable domain is
forced to 0. An upper engine's records, fetch requests, register data and
hand-over writes are then absent. In functional operation (``scan_en`` low)
the clamps are closed exactly while isolation is on (POWER bit 0).

After ``rst_n``, power control starts with isolation on, the switchable
reset asserted, its clock stopped and the acknowledge low. Three cycles
after its internal reset ends (about six cycles after ``rst_n`` rises) it
reads the synchronized request. If it is high, the
acknowledge rises without waiting for the engines, since the rail is off.
If it is low, the On sequence runs. The chip must not change the rail while
``rst_n`` is low, and must ignore the acknowledge from ``rst_n`` falling until
8 cycles after it rises. A PIC word in row mode over all N engines must not
be sent while VDD_SW is off, because its hand-over to an upper engine would
wait until the wake-up. Row mode over the lower N/2 engines (``row_half`` =
1) runs with VDD_SW off. An off request that arrives during such a picture
does not wait for the lower engines' hand-overs, which then stay inside the
lower pair.

Clamps while the rail may be off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clamps hold whenever VDD_SW may be unpowered, in every mode, scan shift
and capture included. Power control keeps a register for this, ``rail_off``,
which is 1 while the rail may be off. It stands on no scan chain, and
neither do the two flops that synchronize ``pwr_sw_off_req``. The sequencer
reads the request from the same two flops, so both act on one signal, and no
shift or capture changes any of the three.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - ``rail_off``
     - Clamps
   * - 0
     - 0
     - closed while isolation is on, open otherwise
   * - 1
     - 0
     - open
   * - 0 or 1
     - 1
     - closed

.. list-table::
   :header-rows: 1

   * - Condition
     - ``rail_off``
   * - ``pwr_sw_off_req`` low
     - 0 from the third rising ``clk`` edge on, counting the first edge that
       samples the request low, whatever the scanned flops hold
   * - synchronized request (POWER bit 3) high on a ``clk`` edge inside the
       core reset
     - set to 1
   * - synchronized request high on a ``clk`` edge with the acknowledge high
       and the switchable clock stopped (POWER bit 2 low)
     - set to 1
   * - request high after ``rail_off`` was set
     - stays 1 through every shift and capture
   * - request raised again during a wake-up, after the switchable clock
       has restarted
     - stays 0

In functional operation ``rail_off`` is 1 only while isolation is on. A
reset sets both, the acknowledge rises after isolation, and ``rail_off``
falls with the synchronized request, before the On sequence releases
isolation. With ``scan_en`` low the clamps therefore follow isolation alone in
every reachable state, and the power sequence and the ports do not depend on
``rail_off``. Scan with the request low opens the clamps as the first table
shows, so every chain shifts.

A request raised again before the acknowledge falls breaks the handshake.
If it happens during a wake-up, ``rail_off`` stays 0, the wake-up completes,
the acknowledge falls, and the next Off sequence runs as usual. The upper
engines' ``syn_ready`` may then rise for a few cycles before the next Off
sequence stops the buffers, and the chip must offer them no word while the
request is high.

``rail_off`` is seen at the ports only in scan. With ``scan_en`` high the
``scan_out`` bits of the upper engines' chains, which leave through clamps,
are 0 while it is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every register of the clk domain, power control included (so the
       switchable domain is reset too)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - every register of the ring domain
   * - switchable reset
     - 16 ``clk`` cycles, from power control
     - the upper engines

Both resets are synchronized inside the block and can be asserted in any
order. The output valid and ready registers of a port are cleared one cycle
before the logic behind the port enters reset, and are released one cycle
after it leaves reset, so no port accepts or offers a transfer while its
logic is in reset. ``syn_ready``, ``rec_valid``, ``axi_arvalid`` and
``axi_rready`` fall by the fourth rising ``clk`` edge after ``rst_n`` falls
(the third after the first edge that samples it low).
``ring_out_valid`` falls by the fourth rising ``ring_clk`` edge after
``ring_rst_n`` falls. The ring input has no ready, so the ring master sends
its first flit no earlier than the fifth rising ``ring_clk`` edge after
``ring_rst_n`` rises. Earlier flits can be lost. The AXI slave and the
record writer are reset with ``rst_n``.

- ``rst_n`` alone. The ring keeps running. A core-side access that is open
  when ``rst_n`` falls is carried out after the reset ends, so its result
  reflects the reset values. Accesses during the reset are answered with
  retry.
- ``ring_rst_n`` alone. The core keeps decoding. Flits in flight are lost.
  An open core-side access is abandoned: the core side sees the request fall
  and returns to idle, and a write that had reached it stays done.

Scan
----

``scan_en`` high selects shift on every chain and enables every clock gate,
so a shifted clock-enable bit never blocks a chain. It also opens the clamps
unless ``rail_off`` holds them, so a shifted isolation bit never blocks
the upper engines' chains, which leave through clamps. Each of the 30 chains
lies in one power domain and one clock domain: chains 0 to 13 in the lower
pair, 14 to 27 in the upper pair and 28 and 29 in the shared section. The
chains are stitched in the layout and are not used in functional
operation. The two request synchronizer
flops and ``rail_off`` are the only functional flops on no chain (see
Clamps while the rail may be off).

The chip's test sequence must hold ``pwr_sw_off_req`` high while VDD_SW is
off and low while it is on:

- Rail on. The request is low and ``rail_off`` has cleared before
  ``scan_en`` rises. Every chain shifts and captures.
- Rail off. The request is high, and ``rail_off`` has been set by a core
  reset or by a completed Off sequence (acknowledge high) before ``scan_en``
  rises. The always-on chains shift and capture with VDD_SW unpowered, the
  clamps stay closed, and the ``scan_out`` bits of the upper engines' chains
  are 0.

Engine pair
-----------

The engines are built in pairs, each a hardened level of its own,
``mvr_engine_pair``. The lower pair ``u_pair_low`` holds engines 0 and 1 on
VDD, and the upper pair ``u_pair_high`` holds engines 2 and 3 on VDD_SW. A
pair holds two engines with their SRAMs, the hand-over from its first engine
to its second, and registers on every port. The top keeps the shared
section, the syntax skid buffers, the clamps of the upper pair and the
switchable clock gate. The pair has no parameter that the top overrides, and
its engines take their numbers from the ``pair_id`` pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1 each
     - clock, synchronous reset (active high), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14, 14
     - seven chains for each engine, stitched in the layout; 0 in the RTL
   * - ``pair_id``
     - in
     - 1
     - tied at the top; the engines are numbers 2 ``pair_id`` and
       2 ``pair_id`` + 1
   * - ``syn_valid``, ``syn_ready``, ``syn_data``
     - in, out, in
     - 2, 2, 128
     - syntax words, local engine k on bits 64k+63 to 64k
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 2, 2, 256
     - records toward the record buffer
   * - ``col_req_valid``, ``col_req_ready``, ``col_req_addr``, ``col_req_len``
     - out, in, out, out
     - 2, 2, 80, 4
     - collocated requests (40-bit byte address and beats less one per engine)
   * - ``col_rsp_valid``, ``col_rsp_ready``, ``col_rsp_data``, ``col_rsp_last``
     - in, out, in, in
     - 2, 2, 256, 2
     - collocated records as the fetch unit converts them; bits 127 to 121 of
       each record are not used
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 2, 2, 4, 64
     - core-side register access, one-cycle request
   * - ``reg_done``, ``reg_rdata``
     - out
     - 2, 64
     - done and read data, two cycles after ``reg_valid``
   * - ``idle``
     - out
     - 2
     - engine idle, its words, records and fetches included
   * - ``handover_busy``
     - out
     - 1
     - the second engine's link is in use (below)
   * - ``route_loop``
     - out
     - 1
     - the second engine runs a row-mode ``row_half`` picture, so its lines
       loop back (below); left open on the upper pair
   * - ``handover_out_valid``, ``handover_out_ready``, ``handover_out_addr``,
       ``handover_out_mv``, ``handover_out_ref``
     - out, in, out, out, out
     - 1, 1, 8, 256, 64
     - bottom-line entries from the pair's second engine
   * - ``handover_in_valid``, ``handover_in_ready``, ``handover_in_addr``,
       ``handover_in_mv``, ``handover_in_ref``
     - in, out, in, in, in
     - 1, 1, 8, 256, 64
     - bottom-line entries to the pair's first engine
   * - ``handover_out_mark``, ``handover_in_mark``
     - out, in
     - 1, 1
     - the transfer is a picture's mark and carries no line (see Neighbor
       storage)
   * - ``pair_alone``
     - in
     - 1
     - the second engine's lines go back to the first engine; tied low on the
       upper pair
   * - ``link_restart``
     - in
     - 1
     - the other pair is in reset, so its first engine's lead on the link
       from this pair is lost (see Neighbor storage); the switchable reset on
       the lower pair, tied low on the upper pair
   * - ``link_open``, ``link_open_in``
     - out, in
     - 1, 1
     - a one-cycle pulse when the pair's first engine starts a row-mode
       picture over all engines in which a line reaches it from the other
       pair, and the other pair's pulse; the upper pair's ``link_open``
       drives the lower pair's ``link_open_in`` through a clamp, and the
       other two are open or tied low

Every output of the pair is a register output. Every input reaches a
register through at most 30% of the period, and no path runs from an input to
an output. ``rst`` is registered beside each engine before it fans out, and
``pair_id`` is registered too. The interfaces are registered as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Register in the pair
     - Latency it adds
   * - syntax
     - the engine's own two-entry input skid
     - none
   * - records
     - one-entry slice, registered ready, a record every second cycle at most
     - 1 cycle
   * - collocated requests
     - one-entry slice, registered ready, a request every second cycle at
       most
     - 1 cycle
   * - collocated responses
     - two-entry skid, a beat every cycle
     - 1 cycle
   * - register access
     - request registers at the pins, then the engine's done and read-data
       registers
     - 1 cycle
   * - ``idle``, ``handover_busy``, ``route_loop``, ``link_open``,
       ``link_open_in``
     - one register each
     - 1 cycle
   * - hand-over, first to second engine
     - none, inside the pair
     - none
   * - hand-over between the pairs
     - one-entry slice at the sender, registered ready, an entry every second
       cycle at most; two-entry skid at the receiver, registered ready
     - 2 cycles
   * - hand-over looped back (``pair_alone`` high)
     - the receiving skid
     - 1 cycle
   * - reset of the engines
     - ``rst`` register
     - 1 cycle later in and out of reset

A record leaves an engine at most every ninth cycle and a line has at most
four entries, so the slices that take a word every second cycle cost no
throughput. The sustained rate stays at one PU per 9 cycles per engine.

Hand-over route
~~~~~~~~~~~~~~~

Engine 1's lines go to engine 2 in row mode over all engines and back to
engine 0 with ``row_half`` = 1. The top keeps the route in a register,
``link_half``, which drives the lower pair's ``pair_alone``. It takes the
lower pair's ``route_loop``, the register of ``row_mode`` and ``row_half`` of
the picture that engine 1 runs, and changes only in a cycle in which the lower
pair's ``handover_busy`` is low. The route thus follows engine 1's own
pictures and not the PIC words on their way to it, which can run several
pictures ahead when pictures are dropped after their PIC word.

Inside the pair a multiplexer ahead of the receiving skid takes the second
engine's line when ``pair_alone`` is high and the second engine offers one,
and the port otherwise. The route can switch as soon as engine 1 is done with
a picture over all engines, while engine 0 still waits for engine 3's last
line of it, and that line still gets in. Engine 0 sorts the entries of both
sources by ``row_half`` and by the marks. Both readies of the skid are registers formed from
the same sample of that choice, so the second engine gets the skid's ready
while the line loops back, and ``handover_in_ready`` is low. The output
slice takes no line while ``pair_alone`` is high. An entry that it took in
the cycle before the route switched is still offered on
``handover_out_valid``, and ``handover_busy`` holds the route until it has
left. A line leaves the second engine only while ``pair_alone``, as the pair
registered it, equals ``row_mode`` and ``row_half`` of the engine's own
picture. A picture that the engine starts before the route has switched
therefore waits for the switch, and no line reaches the wrong engine.

``handover_busy`` is the register of the OR of:

- the second engine in a row-mode picture on the route that ``pair_alone``
  gives, from its PIC until its mark and its last line have left the engine,
- an entry held in the output slice, except while ``link_restart`` is high,
- a line held in the receiving skid.

On the lower pair this covers engine 1's link up to the upper pair's skid
while the route leads there, and the whole loop-back while it loops. A line
already in the upper pair's skid reaches engine 2 whatever the route, so the
route does not wait for it. An entry that waits in the lower pair's output
slice while the upper pair is in reset is left out too, so the route can
loop back to engine 0 with the rail off, and the entry leaves after the
wake-up once the route leads to engine 2 again. Power control takes the hand-over to the upper
engines as idle when ``link_half`` is high or the lower pair's flag is low,
and the upper pair's flag is low. The upper pair's flag covers its skid
(lines from engine 1), engine 3's link to engine 0 and engine 3's open
pictures over all engines.
