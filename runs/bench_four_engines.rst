Bench and cases at four engines
===============================

Release 3.0 builds four engines. The top's defaults became ``NUM_ENGINES`` = 4
and ``NUM_CHAINS`` = 30, and the upper half of the engines (2 and 3) is on
VDD_SW. Release 2.1's bench fixed two engines and 16 chains and instantiates
the top without parameters, so on the four-engine top it drove only engines 0
and 1, took engine 1 for the switchable one and read 266.8 M PU/s. We changed
the bench in the engine count, the chain count and what follows from them,
made every case again with the reference model for four engines, and kept
every run and rule. The flat four-engine RTL (release 2.1's top with its
defaults raised) stood in for the restructured one while that was written, and
is the reference for it.

Changes to the bench
--------------------

``git diff HEAD -- tb/ tests/bench2`` against release 2.1 touches two
testbench files and the testbench notes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File and lines
     - Change
     - Reason
   * - ``tb/paisley_mvr_tb.sv``, ``ENGINES`` and ``CHAINS``
     - 2 to 4, 16 to 30
     - the top's new defaults; every other line of the bench already derives
       the lower and upper halves, port widths and loops from ``ENGINES``
   * - ``tests/bench2/paisley_mvr_rail_tb.sv``, ``ENGINES`` and ``CHAINS``
     - 2 to 4, 16 to 30
     - as above; the scan case's clamp count (``CLAMPS``) follows from it
       and is now 16 over two upper engines
   * - rail top, ``test_off_before``
     - the "gives engine 1 no words" check runs over engines 2 and 3
     - engine 1 was the upper engine and is now a lower one
   * - rail top, ``test_off_during``
     - the replay after the wake-up loads engines 2 and 3, not engine 1
     - same reason
   * - rail top, ``TYPE_PIC``, ``pictures_left``, ``test_wake``,
       ``check_first_picture`` and ``+off=wake``
     - new run, described below
     - the case that finding 33 asks for, a wake-up during a half-engine
       picture
   * - comments of both rail tasks and of ``off_point``
     - "the upper engine" to "the upper engines"
     - two upper engines

The helpers (syntax driver, record checker, AXI slave, ring master and port
monitor) were already written for any even engine count and are unchanged.
Outside ``tb/`` and ``tests/bench2`` the same two counts were carried into
the power-down and reset runs: ``tests/reset_x`` widens its syntax and scan
ties, and ``tests/power_down`` forces the outputs and clears the SRAMs of
engines 2 and 3 (one generate block per upper engine), runs
``power_before`` and ``power_after`` back to back on engines 0 and 1, and
watches the ports of engines 2 and 3 through the wake-up. The UPF's
switchable domain held ``g_engine[2]`` and ``g_engine[3]`` of the flat
top, which the lost-state script reads to find VDD_SW's registers; with the
pairs it holds ``u_pair_high``.

The wake case
-------------

``+test=row1 +off=wake`` runs on the rail top, which applies the
specification's power sequence at the ports. Engines 0 and 1 start ``row1``
with the rail on and engines 2 and 3 idle. Once engine 1 has sent a record,
the off request rises, the acknowledge comes 7 cycles later, the rail stays
off for 100 to 400 cycles and the request falls. The bench checks at the
request, before the wake-up and after it that engines 0 and 1 are still in
their first ``row_half`` picture, by the PIC words left in their queues.
Engines 2 and 3 then start their own streams. Every record and register of
the four engines is checked as in the other rail runs.

The run fails on a scratch copy of the top whose hand-over route follows the
rail instead of the PIC word (``link_half <= upper_off``). Engine 1's bottom
lines then go to the freshly reset engine 2, and the run ends when the
bench's wait of 200,000 cycles runs out::

   167942000 ERROR row1: case row1 engine 0 not finished: 352 words and 258 records left
   167942000 ERROR row1: case row1 engine 1 not finished: 335 words and 253 records left
   167942000 ERROR row1: case row1 engine 2 not finished: 20 words and 22 records left

The picture check fails on a copy of the rail top that holds the rail off for
20,000 cycles, where both engines have left the first picture before the
wake-up::

   17617000 ERROR row1: engine 0 is not inside the first picture at the on request: 0 of 4 PIC words left

Cases
-----

``model/gen_cases.py`` runs for four engines by default, one lane per
engine. Two things had to follow from the count.

- The two row-mode cases keep their names, so that the bench's runs stay as
  they were. ``row2`` is now over all four engines, and ``row1`` sets
  ``row_half``, which gives engines 0 and 1 the rows, while engines 2 and 3
  decode two stream-mode pictures each. Each lower engine ends with a
  stream-mode picture, which turns the route back.
- The short cases gave each engine one picture at four engines. The
  ``resets`` run then failed in "ring_rst_n alone" with ``no point with records
  flowing and reads open`` within 20,000 cycles. The short cases now deal out
  two pictures per engine, as at two engines, and ``power_before`` gives
  three to engines 0 and 1 and one to engines 2 and 3, so that the upper
  streams end first and the lower engines still decode through the off
  sequence, which the power-down run needs before its ``rst_n`` pulse.

With ``--engines 2`` the generator writes release 2.1's cases again byte for
byte, all but ``power_before``.

Lost state
----------

Engine 1 is always on at four engines, so the lost-state variants watch it.
They first failed with 467 bits of engine 1's collocated and neighbour
registers and of ``nb_motion`` in both lower engines turning unknown after
the wake-up. The same 786 bits turn unknown in the ``x`` variant and in every
``random`` one, so none comes from VDD_SW. They come from store words and
collocated words not written since the start, read where the neighbour or
the collocated block is not available. ``tests/cases/lost_state/unknown_allowed.txt``
names engine 1's registers of the kinds already named for engine 0, and
``nb_motion`` of both. ``lost_state_unlisted`` still fails with 786 bits.

Results
-------

Each line was built with Verilator from the flat four-engine RTL and run
from the project root with ``+period_ns=0.833``, and run again in the
four-state simulator with the same plusargs.

.. list-table::
   :header-rows: 1

   * - Top and run
     - Verilator
     - Four-state simulator
   * - ``paisley_mvr_tb``, the 12 runs of the design file
     - 12 pass
     - 12 pass
   * - ``paisley_mvr_tb`` with the rules, ``row1`` and ``merge_pairs``
     - 2 pass
     - 2 pass
   * - ``paisley_mvr_rail_tb``, ``before``, ``during``, ``scan``, ``again``
       and ``wake``
     - 5 pass
     - 5 pass

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make power_down``
     - POWER DOWN PASS, 0 unknown output samples
   * - ``make power_down_open_clamps``
     - fails as it must, with ``axi_arvalid`` unknown
   * - ``make reset_x``, ``make reset_x_short``
     - pass, and both short resets fail as they must
   * - ``make lost_state``
     - 7 of 7 variants pass
   * - ``make lost_state_unlisted``
     - fails as it must, 786 errors

``signoff run signoff/paisley_mvr.toml --only lock,design,bench -j 4 --out
build/so_bench`` gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 101 s
   figures: bench_cycles_per_pu=9 bench_mpu_per_s=578
   SIGNOFF PARTIAL paisley_mvr (not signed off): 3 passed; ...

The lock check passed, because the bench is not among the locked files yet.
The 12 runs took 18.6 s of simulation together.

Throughput
----------

The bench computes ``mpu_per_s`` from its ``period_ns``, which is the
``+period_ns`` plusarg and 0.833 ns without it. Sign-off appends the ``clk``
period of ``design.json``, which still holds release 2.1's 0.769 ns, and so
read 578 M PU/s above. At release 3.0's period::

   build/vl_main/obj/Vpaisley_mvr_tb +test=workload +period_ns=0.833

   engine 0: 507 PU words after its first record in 4554 cycles, 9.000 cycles per PU
   engine 1: 507 PU words after its first record in 4554 cycles, 9.000 cycles per PU
   engine 2: 506 PU words after its first record in 4536 cycles, 8.982 cycles per PU
   engine 3: 506 PU words after its first record in 4545 cycles, 9.000 cycles per PU
   FIGURE cycles_per_pu 9.000
   FIGURE mpu_per_s 533.5

Release 2.1's bench file, built against the same RTL and cases, gives the
first line below.

.. list-table::
   :header-rows: 1

   * - Build
     - Period (ns)
     - cycles_per_pu
     - mpu_per_s
   * - four-engine top, release 2.1's bench file
     - 0.833
     - 9.000 (engines 0 and 1 only)
     - 266.8
   * - four-engine top, this bench
     - 0.833
     - 9.000
     - 533.5

Not run
-------

- Gate-level runs (power-down, lost state, reset, scan shift and rail-off
  scan), since no four-engine netlist exists yet. The gate-level memory paths
  of the power-down run name engines 2 and 3 of the flat top.
- ``tests/scan_shift`` and ``tests/scan_rail_off`` still tie 16 chains and two
  syntax ports, like the hand-written 16-chain netlists that their bad cases
  use, and have not been moved to 30 chains.
- ``make compare_ports``, whose reference, release 2.0, has two engines.
- ``lost_state_bad``, which edits engine 1's ``rec_valid`` in the final
  netlist.
- Coverage and mutants at four engines.
