Verification on the engine pairs
================================

Release 3.0 puts the four engines into two hardened pairs, ``u_pair_low``
(engines 0 and 1, VDD) and ``u_pair_high`` (engines 2 and 3, VDD_SW). The
second bench and the project's own RTL runs were written for the flat top's
``g_engine[k]`` paths and for an engine with an ``ENGINE`` parameter. We moved
them to the pair hierarchy, added three generated cases, and took mutants and
coverage at both levels.

Hierarchy changes
-----------------

- The rail top's scan case binds ``rail_pair_access`` into
  ``mvr_engine_pair``. It finds the upper pair by its ``pair_id`` pin at run
  time and forces every output of that pair, because the pair's boundary
  registers would hold an engine's forced output back from the clamps. The
  case now expects one upper pair and 7 clamp instances (the top's six clamp
  groups, with the scan chain ends on their own clamp). A scratch copy without
  the force of ``rec_data`` failed the scan case with 800 errors, each record
  clamp reporting that the forced outputs do not reach it.
- The power-down run forces the ports of ``u_pair_high`` and clears the SRAMs
  under ``u_pair_high.g_engine[0]`` and ``[1]``. ``+open_clamps`` still fails.
- The UPF's switchable domain named ``g_engine[1].u_engine``, which no longer
  exists, so the lost-state script found no register of VDD_SW. The one
  changed line is ``create_power_domain PD_SW -elements {u_pair_high}``, with
  its comment. The isolation strategies still name the release 2.1 clamps and
  were left to the UPF's owner.
- ``tests/cases/lost_state/unknown_allowed.txt`` names the lower engines under
  ``u_pair_low``, and the data entries of the lower pair's hand-over skid
  (below).
- ``verify.mk``: ``lost_state_bad`` cuts the wake-up reset of engine 3's
  ``rec_valid`` (``u_pair_high.g_engine[1]``), and ``check_clamps_bypass``
  edits ``u_clamp_rec_first``. The gate-level memory paths of the power-down
  and rail-off scan runs name the pairs.
- ``design.json`` lists ``mvr_engine_pair`` among its macros, which the
  design check asked for.

New cases
---------

While the RTL was written we found that release 2.1's route rule alone
misroutes at four engines. Engine 1's input takes the next PIC word before
the last line of its picture has left, ``link_half`` switches, and the line
goes to the wrong engine. The reference model could not make a case for this,
because it matched row-mode pictures across engines by count, and engines 2
and 3 take fewer of them when half pictures come in between. The model now
matches them by ``col_base`` and runs them in one order that keeps each
engine's own. Every earlier case came out byte-identical for two, four and six
engines, and the old model stops on the new case with "engine 2 reads block
(3, 47) that no word has written".

``row_switch`` alternates pictures over all engines with ``row_half``
pictures, and engines 2 and 3 decode a short stream picture during each half
picture. On a scratch copy of ``rtl/`` with the route-match gate removed
(``route_match`` tied to 1) and the engine's ``handover_busy`` equal to its
``handover_out_valid``, as in release 2.1:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - 2.1 route rule
   * - ``row_switch`` seed 19
     - BENCH PASS
     - BENCH FAIL, record mismatches of engines 0, 1 and 2, watchdog at 200 us
   * - ``row1`` seed 12, ``merge_pairs`` seed 17
     - BENCH PASS
     - BENCH PASS
   * - ``row2`` seed 3, ``hevc_mix`` seed 1, ``power`` seed 4
     - BENCH PASS
     - BENCH PASS

::

   3420000 ERROR records: engine 0 record mismatch
   4381000 ERROR records: engine 2 record mismatch
   200000000 ERROR row_switch: watchdog after 200000 ns

``pic_cut`` answers a surviving mutant of the pair. A PIC word cuts a wide
picture after four to six CTUs of its first row, and a stream picture
follows, whose PIC alone empties the entries that the cut row wrote. It hangs
on a copy whose flags ignore ``above_clear``. The cut in ``errors`` falls
after the next row's loads, so that case passes on the copy.

The rail top's ``+off=before`` run now also sends four CTU words outside a
picture to engines 2 and 3 and checks that ERROR reads 1, and 0 after a write
of 1. It catches the top's mutant that drops the ERROR write of engine 2.

Runs
----

Each run is on the RTL of commit 2d196f5 unless the text says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/paisley_mvr.toml --only lock,design,bench``
     - bench 16 of 16, 533.5 M PU/s; design failed on ``mvr_engine_pair``
       missing from the macros, since added
   * - second bench, ``paisley_mvr_tb``: ``row1``, ``merge_pairs``,
       ``row_switch``, ``pic_cut``
     - 4 of 4 BENCH PASS
   * - second bench, ``paisley_mvr_rail_tb``: the five ``row1`` runs
     - 5 of 5 BENCH PASS
   * - ``make power_down``, ``power_down_open_clamps``
     - POWER DOWN PASS; fails as expected (1000 errors)
   * - ``make reset_x``, ``reset_x_short``
     - RESET X PASS; both short resets fail as expected
   * - ``make lost_state``
     - 7 of 7 variants POWER DOWN PASS; bits turned unknown, all named: 1090
       (``x``), 786 (each ``random``), 784 and 480 (the two with a reset
       while off)
   * - ``make lost_state_unlisted``
     - fails as expected, stopped at 1000 errors
   * - ``python3 model/gen_cases.py``, ``check_model.py``
     - every earlier case unchanged; all checks passed

The second bench ran in Verilator with the sign-off command's options, the
own runs in the four-state simulator. The three allowed registers of engine
0's above store (``u_wmv0``, ``u_wmv1``, ``u_wref``) took no bit in any
lost-state variant. They stay for the netlist runs.

During this work ``rtl/mvr_handover_skid.sv`` changed in the clone, outside
this work: its entries now load on the registered readies, so an empty entry
also loads while nothing arrives. The own runs above were repeated on that
RTL. The ``x`` variant then failed with 304 errors, all in
``u_pair_low.u_handover_in.u_head``, which now takes the upper pair's unknown
hand-over data after the wake-up::

   1161000 ERROR: always-on element turned unknown 22 cycles after the rail returned: u_pair_low.u_handover_in.u_head.g_slice[0].bits bit 0 (register)
   ERROR: .../power_down_tb.sv:729: POWER DOWN FAIL: 304 errors, 0 from the AXI slave

The skid's two data entries were added to the allowed list, since engine 0
takes a line only with its entry's valid bit, and every variant passed
again. The first mutant and coverage runs started, and the 2.1-rule copy
was taken, before the change. The second mutant and coverage runs used the
changed skid.

Mutants and coverage
--------------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 4``.
The first runs had the second bench of commit 36ed795 plus ``row_switch``
at the top, and the pair had no second bench. The second runs add the second
bench to the pair's configuration, ``pic_cut`` at both levels and the ERROR
clear in the rail top.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - pair, first (``build/so_pair_mut``)
     - 29 of 30
     - 17 of 20
     - 98.9%
     - 98.2%
   * - pair, second (``build/so_pair_mut2``)
     - 29 of 30
     - 18 of 20
     - 98.9%
     - 98.4%
   * - top, first (``build/so_top_mut``)
     - 26 of 30
     - 19 of 20
     - 99.0%
     - 98.8%
   * - top, second (``build/so_top_mut2``)
     - 27 of 30
     - 19 of 20
     - 99.0%
     - 98.8%

The bars are 26 of 30 and 14 of 20, and 90% of lines and branches. Both
levels pass them. The pair's design check fails on files of the layout
(below), which stops neither check.

``pic_cut`` caught the pair's mutant 93 (``above_clear`` ignored by the first
engine's flags of group 0), and the rail top's ERROR clear caught the top's
mutant 27 (no ERROR write in engine 2). These survive:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level, number
     - Mutant
     - Why it stays
   * - pair 8
     - ``earlier[9]`` stuck at 1 in ``pair_ok[j] & earlier[j][k - 1]`` of the
       second engine's merge list
     - no stream can show it: pair 9 exists only with four original
       candidates, where ``merge_idx`` 4 alone reaches a combined candidate
       and reads ``earlier[c][0]`` only (testbench notes, Surviving mutants)
   * - pair 99
     - ``handover_in_valid`` stuck at 0 in the port term of
       ``handover_busy``
     - the term only holds the route one cycle longer while the skid takes
       a line from the port. That line is in the skid either way and reaches
       engine 0 ahead of any looped line. Engine 3's lines meet a switch to
       the loop-back only in ``row_switch_late``, where the skid's own choice
       of source keeps the port open.
   * - pair 105
     - ``!capture`` stuck at 0 in ``quiet`` of the second engine's above
       store
     - ``quiet`` is read only by the reseed, which needs a CTU word out of
       raster order. The specification leaves that outcome open (it can
       stall the engine), so no test can state one.
   * - top 101
     - CTU compare stuck at "equal" in ``pending_match`` of engine 2
     - the same reseed path. The reseed branches are also the coverage's
       misses.
   * - top 15
     - ``!ack`` stuck at 1 in ``start`` of the block node's bridge
     - every repeat of the access lands before the response at the clocks of
       the specification (testbench notes, Surviving mutants)
   * - top 19
     - ``u_clamp_rec_first`` bit 4 with its pass stuck at 1
     - a record data bit reaches no output while its valid is clamped. The
       rail top's clamp watch does catch it (a copy with bit 4 of both record
       clamps open failed ``+off=scan`` with 794 errors), but the mutant check
       runs a flat design in which that watch is not bound.
   * - top 7
     - ``with_col`` stuck at 1 in ``pair_open`` of engine 3's merge list
     - not answered. ``merge_pairs`` refuses pairs only with zero vectors,
       which equal its zero temporal vector. A scratch case with a refused
       pair of one picture and vector (3, 1) beside a temporal candidate
       passed on the mutant too, and the pair index that the mutant hits was
       not found in the time.

Failed or not run
-----------------

- ``row_switch_late`` (``row_switch`` with nine rows in each picture over all
  engines) hung on the RTL of this work with seeds 19 and 20. The picture ends
  on engine 0, so engine 3's last line to engine 0 comes after engine 1 has
  left the picture. ``link_half`` switched to the loop-back as soon as the
  lower pair's ``handover_busy`` fell, which does not cover engine 3's link,
  and the lower pair then refused that line for good. A probe at the watchdog
  read ``link_half`` 1, the upper pair's ``handover_busy`` 1, its clamped
  ``handover_out_valid`` 1 and the lower pair's ``handover_in_ready`` 0. The
  fix is in the pair: its receiving skid takes the loop-back only while
  ``pair_alone`` is high and the first engine's own picture is a half
  picture, so the port stays open until engine 0 has left the picture over
  all engines. With it both seeds pass, and the run joined the second bench
  at both levels (``+test=row_switch_late +seed=20``). The other nine runs of
  the second bench and the main bench's twelve passed again on the fixed RTL.
- Both levels' design checks: the pair's fails on ``flow/pair/config.mk`` and
  ``constraints/mvr_engine_pair.sdc``, which do not exist yet.
- Every gate-level run (power-down, lost state, ``lost_state_bad``, reset,
  scan shift, rail-off scan), since neither level has a netlist yet. The pair
  registers its reset pin, so ``lost_state_bad``'s flop may see the wake-up
  reset only through the pair's ``engine_rst``, which the unreset script
  would refuse. That target needs another look once a netlist exists.
- ``tools/equiv.mk``'s bad copy still edits ``u_clamp_rec``, which is now
  ``u_clamp_rec_first``.

Continuous integration at two levels
------------------------------------

``make ci`` runs both levels' mutant checks beside a chain that lays both
levels out through detailed routing (the top after the pair's views), runs the
own checks on the RTL and on both synthesized netlists, early sign-off of each
level and the proof of both synthesized netlists. Trials of ``.ci/run`` from a
fresh clone with an empty ``HOME`` found four faults of the new structure, each
mended before the next trial:

- The top's black-box settings passed to the pair's synthesis, which then
  read the pair's own missing view.
- The top's configuration named the pair's views where the view step does not
  write them, and the pair's shift-mode input budget did not allow the 20 ps
  hold start (both seen in early sign-off).
- The clamp bypass case expected exactly one violation, where the packer reads
  the bypassed bit on two pins of one gate.
- Under three jobs, netlist runs that share a folder built their inputs at
  once; only the mutant checks now run beside the rest.

The trial at eeb3e40 passed the lock, design, bench and mutant checks of both
levels: the pair caught 29 of 30 and 19 of 20, the top 26 of 30 and 19 of 20.
The trial at fc6608f passed in 46.7 minutes: both levels' lock, design, bench
and mutant checks, every own check on the RTL and both synthesized netlists,
early sign-off of both levels, the pair routed with no marker, the top routed
with its 257 markers open as ``flow_drc``, and both levels' synthesized
netlists proved equal to their RTL. The pair's ECO left violations there too
and was dropped, as in run 12 of the pair's record.
