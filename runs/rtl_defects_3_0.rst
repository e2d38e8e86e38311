Four RTL defects of release 3.0
===============================

Four defects were found in the RTL of 336a966, each with a failing input. Each
mend went into the RTL before the release layout, and each has a case of the
second bench that fails on the RTL of 336a966 and passes after the mend
(tb/README.rst lists the runs). The scratch inputs that located each cause are
not kept; the cases are.

Malformed PU outside the CTU or the picture
-------------------------------------------

A PU word outside the CTU or the picture sets ERROR bit 1 and writes intra.
The decoder handed the PU's whole area to the stores, and the stores wrote
every left-column row, top-row column and diagonal of that range. A block
below or right of the CTU, or right of the picture edge, shares its row,
column or diagonal with positions that later PUs read, so their candidates
turned intra. In the reported stream, record 7 (the CU at (16,24)) gave mv0
(6,0) where B0 of the CU at (24,16) gives (437,-148).

The decoder now registers the last column and row of each write, clipped to
the CTU and the picture, in cycle 7, and a write is enabled only when its first
block lies inside both. The stores take the clipped last column and row in
place of the width and height. INTRA words pass the same path. The new
registers sit off the spatial loop and off every SRAM pin, and cycle 8 loses
a 4-bit adder in front of the stores' clock gates.

The 256th CTU's collocated slot
-------------------------------

``ended``, the count of CTUs that have ended, was ``started - 1`` on an 8-bit
count. At the 256th CTU start ``started`` wrapped to 0, ``ended`` read 0
instead of 255, and the fetch refilled window slots of CTUs that had not
ended. The merge PU at (4088,8) of a 4096x32 picture gave (555,-32768) instead
of (-4620,0). ``ended`` is now a register loaded with ``started``'s old value
at each CTU start. The other compares of ``requested``, ``arrived``,
``started`` and ``ended`` take differences of at most 64, which are right
modulo 256 once ``ended`` is. The above-row prefetch keeps no CTU count.

A dropped picture's first collocated read
-----------------------------------------

``quiet`` ignored a request issued in the same cycle, so a PIC word that
dropped picture A could be taken in the cycle in which A's first request was
registered, and ``col_req_len`` followed the new picture's CTU size. B then
took A's beats as its own first blocks. A request now yields to a PIC word
taken in the same cycle, as it already yielded to a reseed, and the length is
registered with the address. Of the other terms of ``pic_ok``, the write-back
never coincides with a PIC word, and the above-row load is not a term: a load
issued in the PIC word's cycle lands in a bank that the new picture
overwrites before reading it.

Hand-over into an engine outside its row-mode picture
-----------------------------------------------------

The above-row control took a hand-over entry whenever its entry was empty and
no own line waited, whatever picture the engine was in. A line of a row-mode
picture that reached an engine still in a stream-mode picture was read as that
picture's above row (engine 1's CTU (0,5) gave mv0 (-32563,105) for (206,100)),
and a stream-mode PIC emptied the full bits while a line of a dropped picture
was still in the sender, the output slice or the receiving skid, which then
wrote it afterwards or left the next picture waiting for good. The receiving
skid also took the loop-back only while engine 0's own picture was a
``row_half`` one, so a late line of a dropped ``row_half`` picture stopped
engine 1.

Each end of a link now counts the row-mode pictures that put a line on it,
for ``row_half`` 0 and 1 apart, and every entry carries the sender's 4-bit
count (plan, section Above row). The receiver writes an entry only in the
picture of that count, discards an entry of a picture that it has left, and
holds one of a later picture, also through stream-mode pictures. Every PIC
word empties the full bits. The pair gains ``handover_out_tag``,
``handover_in_tag`` and ``link_restart``, and the high pair's tag passes the
hand-over clamp group (765 clamped nets). A flush of the link on a drop was
not taken, since it cannot hold a line of a picture that the receiver has yet
to start. The interface specification states the chip's rule: the same
row-mode PIC words on every engine of a route, a picture dropped on all of
them or none, and at most seven dropped in a row (eight in a row hang).

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - RTL of 336a966
     - After the mends
   * - malformed PU below the CTU, right of the picture, right of and below the CTU
     - record mismatch
     - pass
   * - 256th CTU at 4096x32 and 2640x32 (CTU 16), 1024x1088 (CTU 64)
     - record mismatch at each engine's 256th CTU
     - pass
   * - PIC A, 0 to 3 words, PIC B (CTU 64 then 16, and 16 then 64)
     - A's read with B's length, B resolves from A's records
     - pass, no read of A
   * - engine 1 in stream-mode pictures while the others start a row-mode picture
     - record mismatch, or a hang with three one-CTU pictures
     - pass
   * - 80 random cuts of row-mode pictures on both routes, stream pictures after
     - 33 pass
     - 80 pass on 3 seeds
   * - random sequences of whole, cut and invalid row-mode pictures
     - 14 of 40 pass
     - 280 of 280 pass

The bench (``signoff run --only lock,design,bench``) passes on the mended RTL
with 533.5 M PU/s, and so do the reset, power-down and lost-state runs and the
clamp check (765 of 765).

Weaknesses
----------

- A chip that breaks the row-mode rule hangs the block without an error bit.
- An INTRA word outside the CTU sets no ERROR bit in the RTL, while the
  reference model sets bit 1. The records agree; the specification's error
  row names PU words only.
- A PIC word inside a picture waits until the open picture's fetch is quiet,
  which can take up to 64 reads.
- The power-cycle run of the hand-over counts never caught an entry waiting
  in the skid at the moment the switchable reset rose.
