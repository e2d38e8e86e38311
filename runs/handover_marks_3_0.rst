Picture marks on the hand-over links
====================================

Two faults of the hand-over picture counts of commit bca0c4b stopped row-mode
decoding. Both were in the count logic of the above-row control, and both are
mended by one change: the sender marks each picture on its link, and the
receiver counts the marks in link order. Six second-bench runs fail on the RTL
of bca0c4b and pass on the RTL of commit 9a0b7d5 (tb/README.rst, Second
bench).

The counts restarted twice after a reset of the upper pair
-----------------------------------------------------------

The lower pair set its restart flags in every cycle in which the switchable
reset held, and that assignment stood after the clear at the PIC word. A
picture over all engines that engines 0 and 1 started inside the 16 cycles of
the switchable reset, after ``rst_n`` or during a wake-up, restarted the
counts and left the flags set, so the next such picture restarted them again
on the lower pair alone. From then on the two ends of the links from engine 1
to engine 2 and from engine 3 to engine 0 differed by one, and every later
picture over all engines stopped. ``handover_restart`` (from a core reset and
from a wake-up) stops in its second picture on bca0c4b with 48, 21, 33 and 35
words of engines 0 to 3 left.

A count modulo 16 could not tell a late line from an early one
--------------------------------------------------------------

The receiver named an entry's picture by the sender's count modulo 16, with
eight pictures ahead and seven behind. A dropped picture waits for no line,
so the engines of a route drift apart by one picture for each picture that
they drop while one of them is held back, and nothing bounded that drift.
With eight dropped pictures, each followed by a stream-mode picture, a late
line of the first picture read as eight ahead and was held for good, or a
line of the complete picture nine ahead read as stale and was discarded and
then waited for. The documents had set a limit of seven dropped pictures in a
row for the chip. ``drop_run``, ``drop_run_late_receiver``, ``drop_run_half``
and ``drop_run_long`` all stop on bca0c4b.

Marks and lead
--------------

A wider count only moves the limit, so the counts were replaced:

- A sender opens each row-mode picture in which a line leaves it with a mark,
  a transfer on its link that carries no line, ahead of the picture's lines.
- The receiver keeps a 5-bit lead for ``row_half`` 0 and 1 apart: marks taken
  less its own pictures in which a line reaches it. The link keeps its order,
  so a line at lead 0 belongs to the receiver's picture, below 0 to a picture
  it has left (discarded), and above 0 to a later one (held).
- An engine takes no row-mode PIC word while its lead is -4 or less. A
  receiver is then at most four pictures ahead of its sender, and a sender at
  most twelve ahead of engine 0 over the three other links of a route. A mark
  is held only at a lead of 15, so it never waits at engine 0, whose skid the
  loop-back and the port share.
- The lower pair sets its lead of the link from the upper pair to 0 once, in
  the first cycle of each switchable reset. The sender keeps no count, so the
  link to the upper pair needs no restart.

The ports ``handover_out_tag`` and ``handover_in_tag`` (4 bits) became
``handover_out_mark`` and ``handover_in_mark`` (1 bit), and the upper pair's
clamped outputs went from 765 to 762.

The first version (commit 84db50d) passed the bench and four of the six runs.
``drop_run_half`` and ``drop_run_long`` still stopped in runs of ``row_half``
pictures, and a probe on the above-row control showed two causes:

- The mark was set in the cycle after ``pic_start``, so a stream-mode PIC
  word could be taken in that cycle. The mark then left under the stream
  picture's route. Every PIC word now waits for the mark (``line_busy``
  includes ``pic_start`` of a picture that hands a line on).
- The top took its route register ``link_half`` from the PIC words passing
  its syntax skid on their way to engine 1, which run several pictures ahead
  of engine 1 when pictures are dropped after their PIC word. The route passed
  a ``row_half`` picture before engine 1 started it and was back on the port
  when that picture's mark was to leave. Engine 1's mark then never left, and
  engines 0 and 1 waited at a row-mode PIC word four pictures ahead of each
  other (116 and 82 words left). The lower pair now reports ``route_loop``,
  the register of ``row_mode`` and ``row_half`` of the picture that engine 1
  runs, and ``link_half`` follows it.

Random runs that mix both routes then found a third fault on the RTL of
commit 9a0b7d5, reduced to the case ``drop_run_route``. Engine 1 left a
one-row ``row_half`` picture two cycles after taking it, and ``link_half``
turned to the loop-back from the register of the picture that engine 1 had
just left. In that cycle the pair's registered route still matched the next
picture over all engines, so the output slice, whose ready is a register,
took that picture's mark, and from the next cycle ``pair_alone`` stopped the
slice from offering it. ``handover_busy`` then held the route for good. The
slice now only stops taking words while the route loops back: an entry that
it took as the route switched still leaves toward engine 2, and the route
returns. That is commit f16c24d.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (second bench)
     - RTL of bca0c4b
     - 84db50d
     - 9a0b7d5
     - f16c24d
   * - ``handover_restart +start=reset``
     - stops in picture 2
     - pass
     - pass
     - pass
   * - ``handover_restart +start=wake``
     - stops in picture 2
     - pass
     - pass
     - pass
   * - ``drop_run``
     - stops (158, 28, 5, 11 words left)
     - pass
     - pass
     - pass
   * - ``drop_run_late_receiver``
     - stops (12, 21, 2, 17 words left)
     - pass
     - pass
     - pass
   * - ``drop_run_half``
     - stops (168, 36 words left)
     - stops (116, 82 words left)
     - pass
     - pass
   * - ``drop_run_long``
     - stops in its first run
     - stops in its third run (``row_half``)
     - pass
     - pass
   * - ``drop_run_route`` (seeds 1 to 4 and 32)
     - pass
     - not run
     - stops (engine 1: 6 words, 3 records left)
     - pass

The runs were made with the bench built by the simulator as sign-off builds
it. ``drop_run_route`` passes on bca0c4b because its route followed the PIC
words and not engine 1's picture. On 9a0b7d5 the locked bench passes (``signoff run --only design,bench``,
design 14 of 14, bench 16 of 16, 9.000 cycles per PU, 533.5 M PU/s), and so
do the nine earlier runs of the second bench on that top (``row1``,
``merge_pairs``, ``row_switch``, ``row_switch_late``, ``pic_cut``,
``malformed_area``, ``col_window_wrap``, ``pic_drop_fetch``,
``handover_stale``), the five runs of the rail top (``row1`` with the rail
off before, during, in a scan session, twice, and at a wake-up) and the
power-down run on the RTL. The pair's layouts with
the marks are runs 19 to 23 of runs/pair_layout.rst, run 23 on the RTL of
f16c24d.

Random runs
-----------

Random cases that mix both routes (complete pictures, pictures dropped after
the PIC word, after the SLICE words or inside a CTU, runs of 1 to 40 dropped
pictures with and without stream-mode pictures between them, route switches,
and engines held back by quiet holds and held words) were made with a scratch
generator on the reference model, which is not kept. On the RTL of 9a0b7d5,
1,462 of 1,560 runs passed, 26 failed (the fault of ``drop_run_route``) and
72 wake-up runs could not start, since the bench refuses a held word whose
engines stand in different pairs after a wake-up. The same generator's 165
cases of the second batch, made again, pass on the RTL of f16c24d in all 330
runs (random traffic with two seeds, or a wake-up start and random traffic).

Weaknesses
----------

- The wait at a row-mode PIC word ties an engine to its sender: an engine four
  pictures ahead waits until its sender takes its next row-mode PIC word. A
  chip that feeds the engines of a route from one ordered source can
  therefore stall them, where the counts did not.
- Marks that reach engine 0 in the first cycle of a switchable reset are not
  counted. The power-down sequence leaves the link idle before the reset, and
  no run caught a mark in that cycle.
- A chip that breaks the row-mode rule of the specification (the same
  row-mode PIC words on every engine of a route, a picture dropped on all of
  them or none) still hangs the block without an error bit.
- The bench's quiet hold releases a held engine after 2,000 cycles in which
  no engine took a word, a fixed choice.
