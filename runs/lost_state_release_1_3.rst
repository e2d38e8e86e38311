Lost state at the wake-up, release 1.3
======================================

The power-down run forced engine 1's outputs unknown and cleared its SRAM
words while VDD_SW was off, but engine 1's flip-flops and gate latches kept
their values, so the wake-up decoded from the state that engine 1 had left.
The design review of release 1.2 left the wake-up from a random state to an
argument. The lost-state variants replace it with a run: every register,
clock-gate latch and SRAM word of VDD_SW gets a new value at the rail's drop
and again at its return (tb/README.rst gives the variants and the checks).

What was run
------------

``make all`` in a fresh clone of 091305f with an empty ``build/`` (27
minutes beside the CI run below). It rebuilt release 1.2's base and the
change of release 1.3, whose final DEF and netlist have the release's sha256
(``a326bbc5...b7d29`` and ``1feb5eea...15617``), and ran ``lost_state_final``
and ``lost_state_bad`` on them, with the elements from the final DEF's
VDD_SW group.
``.ci/run`` in a second fresh clone of the same commit, with an empty
``HOME``, ran the RTL variants, ``lost_state_unlisted`` and the variants on
the synthesized netlist (UPF domain), as part of ``make ci``, which passed in
28 minutes beside the ``make all``.

``make signoff`` then ran in the first clone, moved to 7b5492f (later
commits change documents only), which adds the lost-state runs to its own
checks. It ended as release 1.3's run did, in 71 minutes, with the same
slack (setup +15.2 ps func SS, hold +9.9 ps FF) and ``frozen`` passing::

   PASS  rtl          7 of 7 items passed, 1629 s
   PASS  frozen       10 of 10 items passed, 299 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN paisley_mvr (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - View
     - Elements lost
     - Always-on elements watched
     - Variants
     - Result
   * - RTL
     - 1,173 variables (10,594 bits, 90 of them gate latches) and the four SRAMs
     - 14,464 bits
     - 7
     - 7 pass
   * - synthesized netlist
     - 10,386 cells (10,054 flops, 332 clock gates) and the four SRAMs
     - 13,890 cells
     - 7
     - 7 pass
   * - final netlist of release 1.3
     - 10,457 cells (10,063 flops, 394 clock gates, 9 of the flops spares in the fence) and the four SRAMs
     - 14,060 cells
     - 7
     - 7 pass
   * - final netlist, ``rec_valid`` of engine 1 left out of the wake-up reset
     - as above
     - as above
     - ``x``
     - fails, as it must

Lines of the ``x`` variant on the final netlist::

   variant: lost state x
   918000 rail down: 10457 elements of VDD_SW and its SRAM words set to unknown
   1418000 rail up: 10457 elements of VDD_SW and its SRAM words set to unknown
   engine 1: first word taken 22 cycles after the request fell, 1 after the acknowledge fell
   always-on elements: 14060 watched, 2589 unknown already at the rail's return, 408 turned unknown after it
       128 bits under g_engine[0].u_engine.u_above.wmv0_n
       128 bits under g_engine[0].u_engine.u_above.wmv1_n
        40 bits under g_engine[0].u_engine.u_above.wref_n
        64 bits under g_engine[0].u_engine.u_resolver.col_held_mv
        32 bits under g_engine[0].u_engine.u_resolver.col_held_tx
        16 bits under g_engine[0].u_engine.u_resolver.col_held_distance
   engine 0: 210 records, engine 1: 139 records after the wake-up, 0 unknown output samples, 0 errors
   POWER DOWN PASS

and of ``random1_reset``::

   variant: lost state random, seed 1, rst_n while the rail is off
   1441000 rst_n pulsed for 8 cycles with the rail off, ack high again after 15 cycles
   engine 1: first word taken 22 cycles after the request fell, 1 after the acknowledge fell
   always-on elements: 14060 watched, 2446 unknown already at the rail's return, 191 turned unknown after it
   engine 0: 110 records, engine 1: 139 records after the wake-up, 0 unknown output samples, 0 errors
   POWER DOWN PASS

Always-on registers that turn unknown
-------------------------------------

No valid, state, count or control register of the always-on domain turns
unknown after the rail returns, in any variant or view. The registers that do
are data registers of engine 0, listed with their reasons in
``tests/cases/lost_state/unknown_allowed.txt``:

.. list-table::
   :header-rows: 1

   * - Register
     - Variants
     - Why it is harmless
   * - ``u_above.wmv0_n``, ``wmv1_n``, ``wref_n``
     - ``x`` and ``x_reset`` only
     - hand-over write data, loaded every cycle from engine 1's hand-over bus;
       the above-row SRAM writes it only with ``handover_write``, which needs
       engine 1's valid
   * - ``u_resolver.col_held_mv``, ``col_held_tx``, ``col_held_distance``
     - every variant, and the run with the state kept
     - collocated candidate data read from words outside the picture; used
       only where ``col_avail`` is set
   * - ``u_stores.snapshot_n``, ``u_resolver.c3_br_pf``, ``c3_br_long_term``,
       ``c3_br_err``
     - the ``_reset`` variants, and with the state kept
     - after ``rst_n`` engine 0 reads neighbour and collocated entries not
       written since power-up; used only where the neighbour or candidate is
       available
   * - ``u_col_window.u_macro.rd_out``
     - RTL only (the SRAM model's read register)
     - as ``col_held_mv``

The second and third groups turn unknown with the state kept too, so they
come from engine 0's own unwritten entries and not from the lost state. The
first group is the only difference between the four-state and the random
variants: it is pessimism of the four-state run on data that is never used,
and every random seed passes without it.

Bad input
---------

``scripts/unreset_register.py`` moves the reset pin of the gate in front of
engine 1's ``rec_valid`` from the engine reset (core reset OR wake-up reset)
to the core reset register's inverted output::

   g_engine[1].u_engine.u_decode.rec_valid$_SDFFE_PP0P_: gate g_engine[1].u_engine._54067_ (OA21x2_ASAP7_75t_R) pin B, net net11936 cut, moved to _01206_, the kept reset alone

The ``x`` variant fails on the copy with ``rec_valid`` unknown at the port
(``POWER DOWN FAIL: stopped at 1000 errors``). It fails before the first
off period, at the On sequence after ``rst_n``: engine 1's clock is stopped
through the core reset, so the wake-up reset is the only reset that engine 1
ever sees, and the run's start from an unknown state is already a wake-up
from lost state. The plain power-down run fails on the copy for the same
reason. ``make lost_state_unlisted`` runs ``x`` on the RTL with no register
allowed to turn unknown, and fails on the 536 bits of the table's groups.

Not covered
-----------

The runs use the simulator without timing, so a glitch on a clamp enable or
on one of engine 1's clock gates as the rail returns is not modelled. The
rail is taken to return while the request is high and the clock is stopped,
as the power sequence requires. Scan with the rail off is covered by the
rail-off scan run, not here. No fix was needed, so release 1.3's layout
stands and no release 1.4 was made.
