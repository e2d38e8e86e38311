Power breakdown of release 2.0
==============================

Release 2.0 draws 46.39 mW on the workload at 0.769 ns, of which 28.62 mW is
the SRAMs' estimate and 17.77 mW the standard cells. This record sums
sign-off's instance table of that run by class of cell and by unit, and sets
the project's own estimate (``make power_estimate``) against it on the final,
tree and placed databases of the same layout. Release 2.1's goal is on the
standard cells, at most 15.99 mW.

Runs and inputs
---------------

Every input is read from the release run of commit 75955da (runs/release_2_0.rst),
with paths relative to the root of that clone. Nothing of it was run again.

- Sign-off's power run: ``build/signoff_full/power/instances.tsv`` (per
  instance at TT on the workload), ``build/signoff_full/report.json`` (power
  figures) and ``build/signoff_full/layout/final.v``.
- The layout's databases in ``build/flow/orfs/results/asap7/paisley_mvr/base``:
  ``3_place.odb``, ``4_cts.odb``, ``6_final.odb`` with ``6_final.spef``.
- Sign-off's extraction of the final layout,
  ``build/signoff_full/parasitics/TT.spef``, read once in place of the flow's
  SPEF by running ``flow/power_estimate.tcl`` by hand with ``LAYOUT_SPEF`` set
  to it, to tell the parasitics apart from the activity.

The breakdown of sign-off's table::

    python3 scripts/power_breakdown.py build/signoff_full/power/instances.tsv build/signoff_full/layout/final.v \
        --figures build/signoff_full/report.json --csv power_release_2_0.csv --title "release 2.0 sign-off"

The estimates, one for each stage, from a clone of the current commit with
``RESULTS_2_0`` pointing at the release clone's results folder::

    make power_estimate STAGE=final POWER_RESULTS=$RESULTS_2_0 POWER_NAME=release_2_0_final THREADS=4
    make power_estimate STAGE=cts POWER_RESULTS=$RESULTS_2_0 POWER_NAME=release_2_0_cts THREADS=4
    make power_estimate STAGE=place POWER_RESULTS=$RESULTS_2_0 POWER_NAME=release_2_0_place THREADS=4

Breakdown by class
------------------

Clock buffers are traced from ``clk`` and ``ring_clk`` through buffers,
inverters and clock gates. The switchable domain's gate
(``u_power.u_sw_clock_gate.u_icg``) is the only gate that clocks other gates,
and it is open for the whole workload, so its registers and the tree below it
are counted with those that take every clock edge. Hold buffers are followed
through chains of buffers to the pin they end on.

.. list-table:: Release 2.0, sign-off's instance table (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock trunk buffers
     - 6
     - 0.061
     - 0.083
     - 0.000
     - 0.143
   * - clock tree buffers above the gates
     - 316
     - 1.196
     - 2.369
     - 0.001
     - 3.566
   * - clock tree buffers below the domain gate only
     - 188
     - 0.885
     - 1.416
     - 0.000
     - 2.302
   * - clock tree buffers below unit gates
     - 2,293
     - 0.132
     - 0.214
     - 0.012
     - 0.358
   * - clock gates
     - 1,061
     - 0.705
     - 0.099
     - 0.004
     - 0.807
   * - gated registers
     - 20,273
     - 1.453
     - 0.162
     - 0.036
     - 1.652
   * - ungated registers on ``clk``
     - 1,957
     - 3.054
     - 0.016
     - 0.001
     - 3.072
   * - ungated registers behind the domain gate only
     - 973
     - 1.504
     - 0.008
     - 0.001
     - 1.513
   * - ungated registers on ``ring_clk``
     - 231
     - 0.057
     - 0.000
     - 0.000
     - 0.058
   * - hold buffers to scan inputs
     - 2,746
     - 0.008
     - 0.002
     - 0.000
     - 0.011
   * - hold buffers to flop data
     - 915
     - 0.015
     - 0.006
     - 0.000
     - 0.021
   * - hold buffers to other logic
     - 684
     - 0.003
     - 0.007
     - 0.000
     - 0.010
   * - other logic
     - 78,280
     - 1.584
     - 2.298
     - 0.346
     - 4.228
   * - spares
     - 1,048
     - 0.032
     - 0.000
     - 0.001
     - 0.032
   * - ties
     - 130
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - standard cells
     - 111,101
     - 10.691
     - 6.681
     - 0.402
     - 17.774

Fill, tap and decap cells (116,082 rows) and the ten macros (3.618 mW in the
table, 28.62 mW with the 2.5 mW counted per macro) stand apart. The classes
sum to sign-off's figures, each group to within 0.001 mW::

    standard cells (power_mw - macro_power_mw)       table    17.774  figure    17.774  ok
    clock (clock_power_mw)                           table     7.176  figure     7.176  ok
    sequential (sequential_power_mw)                 table     6.327  figure     6.327  ok
    combinational (combinational_power_mw)           table     4.271  figure     4.271  ok

What the table says:

- The clock network above the unit gates takes 6.01 mW (trunk, 504 tree
  buffers and the domain gate's tree), a third of the standard cells. The
  1,061 gates take 0.81 mW and the 2,293 buffers below them only 0.36 mW.
- 2,930 registers take the clock on every edge of ``clk`` and draw 4.59 mW,
  1.56 uW each, against 0.08 uW for a gated register. The 20,273 gated
  registers draw 1.65 mW.
- Other logic is 4.23 mW, of which the 16,331 repair buffers (``rebuffer``)
  take 1.22 mW and the synthesized logic 2.97 mW.
- The 4,345 hold buffers draw 0.04 mW. Of the 684 that end on other logic, 545
  end on SRAM inputs, 110 on logic, 28 on output ports and one on a clock
  gate's enable; 40 chains end on pins of more than one kind and are counted by
  the most.

Ungated registers
-----------------

For each ungated register the D input's cone is traced back to registers and
ports, and evaluated on random and all-0 and all-1 values of its other inputs.
A register holds when some value gives D equal to its own state, which is an
enable without a gate. It loads every cycle when its state does not reach D.

.. list-table:: Ungated registers of release 2.0 (bits, mW)
   :header-rows: 1

   * - Clock
     - Hold through logic
     - Load every cycle
     - State fed back, no hold found
   * - ``clk``
     - 1,432 bits, 2.267
     - 513 bits, 0.784
     - 12 bits, 0.021
   * - ``clk`` behind the domain gate only
     - 495 bits, 0.785
     - 477 bits, 0.727
     - 1 bit, 0.002
   * - ``ring_clk``
     - 9 bits, 0.002
     - 221 bits, 0.055
     - 1 bit, 0.000

On ``clk`` 1,927 bits hold through an enable without a gate and draw 3.05 mW.
That is more than the earlier count of about 1,390 bits from synthesis's
summary. The count here includes engine 1's registers behind the domain gate
(495 bits that hold) and the empty flags of both above-row stores (512 bits,
0.81 mW). The 990 bits that load every cycle (1.51 mW) are mainly the SRAM port registers,
``u_above.wmv0_n``, ``wmv1_n``, ``wref_n`` and ``u_collocated.wdata_n`` of each
engine. The largest groups that hold are:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - mW
   * - ``g_engine[0].u_engine.u_above.empty``
     - 256
     - 0.404
   * - ``g_engine[1].u_engine.u_above.empty`` (domain gate)
     - 256
     - 0.402
   * - ``u_packer.u_fifo_upper.pair_data``
     - 256
     - 0.400
   * - ``g_engine[0].u_engine.u_decode.record_n``
     - 125
     - 0.197
   * - ``g_engine[1].u_engine.u_decode.record_n`` (domain gate)
     - 125
     - 0.196
   * - ``u_fetch.g_channel[1].u_channel_skid.head_data``
     - 122
     - 0.191
   * - ``u_fetch.g_channel[1].u_channel_skid.spare_data``
     - 122
     - 0.190
   * - ``g_engine[1].u_syntax_skid.head_data`` and ``spare_data``
     - 128
     - 0.207
   * - ``u_packer.u_fifo_upper.upper_half_valid`` and ``u_fifo_lower.upper_half_valid``
     - 128
     - 0.202

The same groups of the other instance (``u_fifo_lower.pair_data``,
``g_channel[0]``'s skid, engine 0's syntax skid) are gated, so synthesis
gated one copy and not the other. The CSV of the run lists all 264 groups.

Breakdown by unit
-----------------

Units come from the instance names. A cell without a unit in its name takes
the unit that most of its loads have, loads first, and failing that its
drivers'. Of the 111,101 cells, 25,346 are named, 55,009 carry only the engine
and take the unit by their loads within that engine, 30,142 take it by their
loads, 527 by their drivers, 61 stay with the engine and 16 stay at the top.

.. list-table:: Largest units (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Total
   * - ``g_engine[0].u_engine.u_resolver``
     - 15,878
     - 1.891
   * - ``u_packer``
     - 5,214
     - 1.821
   * - ``g_engine[1].u_engine.u_resolver``
     - 14,528
     - 1.709
   * - ``g_engine[1].u_engine.u_above``
     - 3,923
     - 1.676
   * - ``g_engine[0].u_engine.u_stores``
     - 20,744
     - 1.609
   * - ``g_engine[1].u_engine.u_stores``
     - 20,931
     - 1.515
   * - ``g_engine[0].u_engine.u_above``
     - 6,686
     - 1.507
   * - ``u_fetch``
     - 3,870
     - 1.212
   * - ``g_engine[1].u_engine.u_decode``
     - 3,461
     - 1.211
   * - ``g_engine[0].u_engine.u_decode``
     - 3,384
     - 1.067
   * - the rest (24 units)
     - 12,482
     - 2.556

The tree buffers above the gates take the unit of the registers they clock, so
the clock network is spread over the units in this table.

The project's estimate
----------------------

``make power_estimate STAGE=place|cts|final`` does the following:

- writes the stage's netlist from its database, and runs the locked
  testbench's ``+test=workload`` on it at 0.769 ns with the kit's cell models,
  once over the whole run and once over the busy window, from the first to
  the last accepted PU word on either engine (``tests/power/power_window.sv``);
- gives each net's activity to every pin on it (``scripts/power_activity.py``);
- reads the database at the typical corner with the functional mode's
  constraints, the SPEF for ``final`` and parasitics estimated from the
  placement otherwise, with propagated clocks after the tree, and writes the
  power totals and an instance table in sign-off's format
  (``flow/power_estimate.tcl``, ``scripts/power_table.py``);
- breaks both tables down as above, with the tool's group totals as the
  figures that the classes must sum to.

Every pin must get its activity from the simulation, and the tables must name
every instance of the netlist, or the run fails. The simulations run again
only when the netlist, the bench, the period or the seed changes.

Calibration on the final database
---------------------------------

The first estimate started the simulation from an unknown state and gave
17.587 mW, 1.1% under sign-off. Registers that no reset clears stayed unknown
until loaded (15.8% of all net time was unknown), and unknown time counts no
transitions. Started from a random state, as in silicon, the simulation has
4.5% more transitions and 0.9% unknown time, mainly SRAM outputs, which the
model leaves unknown while a macro is not read. Three seeds of the random
start gave 17.978, 17.986 and 17.971 mW, so the seed moves the figure by less
than 0.02 mW.

The remaining 1.2% is in the parasitics. Read with sign-off's own extraction of
the same layout in place of the flow's ``6_final.spef``, the estimate gives
17.755 mW, and the clock group comes to 7.178 mW against sign-off's 7.176.

.. list-table:: Final database, whole run (mW)
   :header-rows: 1

   * - Class
     - Sign-off
     - Estimate
     - Estimate, sign-off's parasitics
   * - clock trunk and tree above the gates
     - 3.709
     - 3.783
     - 3.709
   * - tree below the domain gate only
     - 2.302
     - 2.341
     - 2.301
   * - tree below unit gates
     - 0.358
     - 0.368
     - 0.360
   * - clock gates
     - 0.807
     - 0.814
     - 0.807
   * - gated registers
     - 1.652
     - 1.647
     - 1.638
   * - ungated registers (all clocks)
     - 4.643
     - 4.637
     - 4.637
   * - hold buffers
     - 0.042
     - 0.046
     - 0.045
   * - other logic
     - 4.228
     - 4.311
     - 4.224
   * - spares and ties
     - 0.032
     - 0.032
     - 0.032
   * - standard cells
     - 17.774
     - 17.978 (+1.1%)
     - 17.755 (-0.1%)

Estimates before routing
------------------------

.. list-table:: Estimates on release 2.0's databases (mW)
   :header-rows: 1

   * - Group
     - Sign-off
     - Final
     - After the tree
     - Placed
   * - clock
     - 7.176
     - 7.306
     - 7.238
     - 1.607
   * - sequential
     - 6.327
     - 6.315
     - 6.318
     - 6.498
   * - combinational
     - 4.271
     - 4.358
     - 4.122
     - 3.942
   * - standard cells, whole run
     - 17.774
     - 17.978
     - 17.679
     - 12.047
   * - standard cells, busy window
     - (not reported)
     - 20.520
     - 20.131
     - 14.321

- After the tree the estimate is 0.5% under sign-off and 1.7% under the final
  estimate. The clock group is within 1% of the final estimate. Routing and its
  repairs add 2,888 hold buffers and 728 repair buffers, and the combinational
  group grows by 0.24 mW.
- The placed database has no tree. Its clocks are ideal, so the trunk and tree
  buffers (6.37 mW at sign-off) are missing and each gate drives its registers' whole
  clock net (1.61 mW in the gates against 0.81 mW). Its registers are within 3%
  of the routed figure and its other logic 9% under it. A placed estimate can
  judge the registers and the logic, and a change to the clock network must be
  judged after the tree.

Busy window
-----------

The busy window runs from 634.809 ns to 4,210.659 ns, 4,650 cycles with 1,024
accepted PU words, out of a run of 5,059.635 ns. Over it the standard cells
draw 20.52 mW on the final database (three seeds: 20.520, 20.542, 20.524), 14%
more than over the whole run. The clock network and the ungated registers
draw within 3% of their whole-run figures. The gated registers (2.29 against 1.65 mW), the
tree below unit gates (0.51 against 0.37 mW) and other logic (5.91 against
4.31 mW) rise with the work.

Run time and memory
-------------------

Each stage ran alone with four threads. The simulation holds 1.2 GB, the
layout tool up to 1.4 GB (0.75 GB on the placed database) and each breakdown
0.7 GB.

.. list-table:: Seconds for each step
   :header-rows: 1

   * - Step
     - Final
     - After the tree
     - Placed
   * - netlist from the database
     - 1.3
     - 0.7
     - 0.8
   * - both simulations
     - 36.3
     - 34.8
     - 33.8
   * - activity given to the pins
     - 18.5
     - 14.8
     - 16.2
   * - power at the typical corner, both windows
     - 15.6
     - 14.8
     - 12.4
   * - both breakdowns, side by side
     - 27.9
     - 33.9
     - 22.0
   * - total
     - 100
     - 99
     - 85

The simulation's build takes under 2 s of each run, so it is not kept. What
is kept is the activity: the simulations run again only when the written
netlist, the bench, the period or the seed changes. When the database changes
and its netlist does not, only the power and the breakdowns run again (48 s),
and with nothing changed make returns in 1 s. Earlier runs of the same steps
took up to 20 s longer on a busier machine. The breakdown of sign-off's table
alone takes 22 s and 0.6 GB.

Checks seen to fail
-------------------

- The breakdown of sign-off's table against the netlist of the tree stage
  exits 1 with ``26242 differences between the table and the netlist``.
- The activity of the tree stage's simulation given to the final netlist exits
  1 with 17,398 pins on nets that the simulation did not record.
- That activity read into the final database leaves 9,760 pins without
  activity, and the table step exits 1.
- ``make power_breakdown_bad``, ``power_activity_bad`` and ``power_table_bad``
  do the same on the hand-written case ``power_small``: a table that misses an
  instance, figures that the classes do not sum to, a cut table, an activity
  without one net, unannotated pins and a report without one instance each
  fail. ``make power_breakdown_case`` checks the class of each of its cells.

What is weak or unchecked
-------------------------

- The placed estimate has no clock tree and reads 34% under the routed figure.
- The flow's SPEF gives the clock network 1.8% more power than sign-off's
  extraction, so the final estimate sits 1.1% above sign-off's figure.
- The simulation is zero-delay, like sign-off's, so glitches count nothing.
- The SRAM model's outputs are unknown while a macro is not read, and that
  time counts no transitions on the nets they drive.
- The hold test of an ungated register samples values of its cone and does
  not prove that a hold is reachable in operation. Fourteen bits whose state
  reaches D showed no hold in 2,048 patterns.
- Sign-off gives no busy-window figure, so the busy-window estimate has
  nothing to be checked against.
- The macros' own power is written but not judged here.
