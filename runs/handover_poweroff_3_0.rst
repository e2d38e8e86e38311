Hand-over links across a power-off
==================================

The picture marks of commit 10ce0e5 assumed that both pairs had started the
same pictures over all engines when VDD_SW went off. The chip raises the off
request once the streams of engines 2 and 3 have ended, and nothing asks
engines 0 and 1 to have started those pictures, or to have been sent them.
A lower engine that was still behind at the power-off put both links between
the pairs one picture apart, and row mode over all engines stopped for good.

Faults
------

- Link from engine 3 to engine 0. Engine 0 had taken engine 3's mark of a
  picture that it had not started yet, at a lead of 1. The lower pair set
  that lead to 0 in the first cycle of the switchable reset, so engine 0
  started the picture at -1. After the wake-up every picture was one behind:
  engine 0 took engine 3's lines of CTU row 3 as a finished picture's,
  discarded them and waited at row 4.
- Link from engine 1 to engine 2. Engine 2 had started the picture at a lead
  of -1 and lost that lead in the upper pair's reset. Engine 1 started the
  picture during the off period or after the wake-up, and engine 2 counted
  its mark as one of a later picture, so it held engine 1's lines of the next
  picture for good.
- Route. A mark of that picture waited in the lower pair's output slice over
  the off period, so the lower pair's ``handover_busy`` stayed high, the
  route never switched to the loop-back, and a ``row_half`` picture on
  engines 0 and 1 stopped while the rail was off.

Mend
----

Both links now keep their count in the always-on pair:

- Engine 0 keeps its lead from engine 3 over the switchable reset (the
  zeroing and the engine's restart input are gone). The marks of the pictures
  that it has yet to start were taken before the off.
- The lower pair keeps a copy of engine 2's lead: the marks that engine 1
  sends toward the upper pair less the pictures that the upper pair reports
  engine 2 opening on the link. The report is a new pair output,
  ``link_open``, a register of engine 2's row-mode start that passes a clamp
  into the lower pair's new input ``link_open_in``. In the first cycle of
  each switchable reset the lower pair empties its output slice, and a
  negative copy (-n) makes it drop engine 1's next n marks over all engines,
  each with the lines that follow it.

Waiting in power control until both links are level was not taken. The
lower engine may be sent the picture only after the wake-up, so the off
sequence could wait for a word that the chip sends only once it has seen the
acknowledge.

The copy spans -64 to 63. It is not used when it is positive, which needs a
picture over all engines that engine 1 starts before engines 2 and 3 are sent
it, across a power-off. That direction was tried afterwards (below).

Cases
-----

Eight second-bench runs play a power-off while engine 0 or 1 is behind
(tb/README.rst, Power-offs inside a case). Each starts with the engine behind
in a 64x64 stream-mode picture and every other engine in a 16x16 one. Every
engine then takes the PIC word of a 32x80 picture P over all engines, which
the next stream-mode picture drops, and each case ends with two complete
32x80 pictures over all engines, checked record by record.

.. list-table::
   :header-rows: 1

   * - Run
     - Plays
     - RTL of 10ce0e5
     - RTL of 5db5f3b
   * - ``handover_off_engine0`` (seed 33)
     - engine 0 behind, rail off 40 cycles
     - stops (engine 0 at CTU (0,4) after the wake-up)
     - passes
   * - ``handover_off_engine0_three`` (34)
     - engine 0 behind over three power-offs
     - stops
     - passes
   * - ``handover_off_engine1_short`` (35)
     - engine 1 behind, rail off 10 cycles
     - stops (engine 2 at CTU (0,2) after the wake-up)
     - passes
   * - ``handover_off_engine1_pic_after`` (36)
     - engine 1 behind, sent P's PIC word only after the wake-up
     - stops
     - passes
   * - ``handover_off_engine1_long`` (37)
     - engine 1 behind, rail off 300 cycles, P started with the rail off
     - stops
     - passes
   * - ``handover_off_engine1_half`` (38)
     - engine 1 behind, a 32x64 ``row_half`` picture with the rail off
     - stops with the rail off, 91 of 96 records
     - passes
   * - ``handover_off_engine0_half`` (39)
     - the same with engine 0 behind
     - stops
     - passes
   * - ``handover_off_engine1_cut`` (40)
     - engine 1 behind, P cut after engine 1's row, so that engine 1 hands
       lines of P on with the rail off, and a ``row_half`` picture then
     - stops with the rail off, 91 of 123 records
     - passes

``handover_off_engine1_cut`` also stops on a copy of the new RTL that drops
the marks but not the lines behind them: P's first line then waits in the
output slice for the unpowered pair and holds the route. The seven other
cases pass on that copy, so this one is what binds the line drop.

Each run takes 3 to 6 seconds in the fast debug build; a stopped run ends at
the bench's 40,000-cycle limit. The locked bench table, the 16 earlier
second-bench runs and the five rail runs pass on the new RTL. The commit of
the mend claimed the five rail runs passed, but its check read the exit
status, and the bench then still exited 0 after BENCH FAIL: the rail run
``+off=scan`` failed, because the rail top's scan case forces every output
of the high pair and did not know ``link_open``. The bench now forces it
(commit 3a766af) and ends a failing run with ``$fatal``.

Layout
------

The pair was laid out again (runs/pair_layout.rst, run 24): 84,958 cells
from synthesis, -66.9 ps after the global route with 931 tracks of overflow,
-24.5 ps final at SS and +2.5 ps hold at FF, no router marker. Its worst
ends are the scan and hand-over input ports. A run that started each chain
near its scan input (run 25) ended at -11.4 ps, but the top did not route on
its views, so it was not taken. The top on run 24's views
(runs/top_layout.rst) ended at +12.4 ps and +9.4 ps with no marker.

Engine 1 ahead
--------------

The pair's sign-off run left one new mutant alive: ``restart_seen`` inverted,
so that the low pair empties its output slice in every cycle of the
switchable reset but the first. No run up to seed 40 offers a mark that must
wait over the off period. ``handover_off_engine1_ahead`` (seed 41) sends a
complete picture Q over all engines to engines 0 and 1 before the off
request and to engines 2 and 3 only after the wake-up, and holds engine 1's
PIC word of Q so that its mark reaches the slice in the second cycle of the
switchable reset. It passes on the RTL and stops on a copy with the mutation
(engine 2 waits at CTU (0,2) of Q), and on 10ce0e5 (engine 0 at CTU (0,4)).

The same case fails on the RTL at two other timings, kept as listed misses
(tb/README.rst, Known misses) and in the integration notes, Known weaknesses:

- ``handover_off_engine1_ahead_first``: the mark reaches the slice in the
  first cycle of the switchable reset, is discarded with the slice's content,
  and engine 2 waits at CTU (0,2) of Q after the wake-up.
- ``handover_off_engine1_ahead_hang``: the mark and Q's two lines reach
  engine 2 five cycles after the off request. Engine 2 holds them for a
  picture that it has not been sent, the off sequence waits for the hand-over
  to the upper pair to be idle, and the acknowledge never rises.

Both need a picture over all engines that the lower engines are sent before
a power-off and the upper engines after it. Neither is mended here.

Lower pair ahead
----------------

The lower pair's copy of engine 2's lead was used only when negative. A
positive copy means that engine 1 has sent marks of pictures over all
engines that engine 2 has not opened, and at each reset of the upper pair
those marks were lost:

- A mark that engine 2 had taken before the off was lost in its reset, and
  the lower pair sent none again. Engine 2 then opened the picture at -1 and
  every later picture one behind.
- A mark that engine 1 offered in the reset's first cycle was taken by the
  output slice and emptied with it in that cycle.
- Engine 1's next lines were dropped whatever the copy's sign, though they
  belonged to a picture that engine 2 had not opened.

A mark that engine 1 offered later in the reset waited in the output slice
over the off period and kept ``handover_busy`` high, so the route could not
loop back and a ``row_half`` picture stopped with the rail off.

Mend (commit 208a6f3, ``rtl/mvr_engine_pair.sv`` alone):

- In the reset's first cycle a positive copy becomes a count of marks to
  send again, and engine 1 offers nothing over all engines in that cycle.
- Once the reset has ended and the route leads to the upper pair, the output
  slice takes one mark-only entry per count. Engine 1's entries over all
  engines wait until the count is spent.
- Engine 1's lines are dropped up to its next mark only when the copy is
  zero or negative.
- ``handover_busy`` leaves out the output slice while the upper pair is in
  reset.

Five new second-bench cases and the earlier listed miss
``handover_off_engine1_ahead_first`` bind it. In each, engines 0 and 1 take
the PIC word of a 32x80 picture Q over all engines and, but for the first,
drop it at once, while engines 2 and 3 are sent Q only after the wake-up.
Every case ends with two complete 32x80 pictures over all engines. A new
bench file, ``off_wait.hex``, holds an off request until given records have
left, so that it can rise after every lower record of the case.

.. list-table::
   :header-rows: 1

   * - Run
     - Plays
     - RTL of 291b021
     - RTL of 208a6f3
   * - ``handover_off_engine1_ahead_first`` (seed 42)
     - complete Q, its mark in the slice in the reset's first cycle
     - stops (engine 2 at CTU (0,2) of Q)
     - passes
   * - ``handover_off_engine1_ahead_marked`` (45)
     - engine 2 has taken the mark about 200 cycles before the request, rail
       off 150 cycles
     - stops after the wake-up (engines 2, 3, 0 at CTU rows 2, 3, 4 of the
       first picture, engine 1 at CTU (0,1) of the second)
     - passes
   * - ``handover_off_engine1_ahead_marked_three`` (46)
     - the same over three power-offs
     - stops after the third wake-up, at the same CTUs
     - passes
   * - ``handover_off_engine1_ahead_request`` (47)
     - the mark offered as isolation closes, two cycles ahead of the reset
     - stops, at the same CTUs
     - passes
   * - ``handover_off_engine1_ahead_reset`` (48)
     - the mark offered in the reset's first cycle
     - stops, at the same CTUs
     - passes
   * - ``handover_off_engine1_ahead_rail_half`` (49)
     - the mark offered three cycles into the reset, then a 32x64
       ``row_half`` picture on engines 0 and 1 with the rail off
     - stops with the rail off, 123 of 140 records
     - passes

On the mended RTL the 31 runs of the second bench and its five rail runs
pass. ``handover_off_engine1_ahead_rail_half`` also stops on a copy with the
earlier surviving mutant (``restart_seen`` inverted). The two other listed
misses, ``handover_off_engine1_ahead_hang`` and
``handover_off_engine0_cut_hang``, stop as before: the first needs Q's lines
to reach engine 2 before the off, which the off sequence waits for, and is
not mended here.

``handover_off_engine1_ahead_request`` plays a mark that reaches the upper
pair between the drain and the reset. At an acknowledge 7 cycles after the
request that window is about two cycles wide. With the PIC word held 9 to 24 cycles, engine 2 takes the
mark, but the acknowledge then rises 23 to 26 cycles after the request and
the bench refuses the case; the mended RTL decodes every picture there.
The holds of these cases follow the engines' present timing, so a change of
the engine pipeline can move them.

Random runs
-----------

Random cases built with a scratch generator on the reference model and the
bench's power-offs (not kept) varied which lower engine is behind and by how
much, whether the pictures over all engines around the off are dropped at
once, cut after CTUs on the lower engines, or complete, one to three
power-offs of 10 to 400 cycles, a ``row_half`` picture with the rail off, and
one to three pictures over all engines after the wake-up. The engine 1 ahead
direction was left out. Of 318 runs on the RTL of 8bf28bf, 221 passed with
every record and register right, 93 were refused by the bench's check that
the engine behind is still busy at the acknowledge, and 4 hung. No run
mismatched a record.

The four hangs are one case, kept as the listed miss
``handover_off_engine0_cut_hang`` (tb/README.rst, Known misses): engine 0 is
behind and is sent the PIC word of a picture P over all engines only after
the wake-up, while engine 1 has taken CTUs of P, which engines 2 and 3
dropped at once. Engine 1 waits at CTU (0,1) for engine 0's line, the low
pair's ``handover_busy`` stays high while engine 1 has P open, and the off
sequence waits for the hand-over to the upper pair, so the acknowledge never
rises. The same case with no CTU of P on engine 1 passes. The RTL of 10ce0e5
hangs on it the same way (the acknowledge does not rise within 20,000
cycles), so the wait is older than the picture marks.
