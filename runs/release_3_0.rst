Release 3.0 sign-off runs
=========================

Fourth runs, the lower pair ahead
---------------------------------

The fourth runs take the RTL whose lower pair sends engine 1's unmatched
marks again after a reset of the upper pair (runs/handover_poweroff_3_0.rst,
Lower pair ahead, commit 208a6f3) and the pair's run 29 (runs/pair_layout.rst),
built in this machine's build at the pinned thread counts, not in a fresh
clone. The top's layout on run 29's views does not finish (runs/top_layout.rst),
so the top's sign-off run, flat timing, the drop over the levels and the own
checks of the final netlists were not run.

The pair: ``signoff run signoff/mvr_engine_pair.toml -j 8 --record``, 164
minutes, with two top layouts running beside it for most of that time:

::

   SIGNOFF FAIL mvr_engine_pair (not signed off): 25 passed;
     failed: electrical; open: slack
   fail port_buffers: 12 ports meet logic with no buffer or pad between:
     scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[2]
     and 7 more
   fail setup/func/SS: -0.001661 ns (at least 0), col_rsp_data[242] to
     g_engine[1].u_col_rsp_skid.g_gated.u_head.g_slice[3].bits[18]$_DFF_P_/D;
     1 of 46067 endpoints miss, by 0.001661 ns in all [open]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, grid, structure, design, crossings, macros, routing, corners, parasitics, rtl
     - pass
   * - bench (15 items, where the pair stands) and gate-level bench (24)
     - pass, 533.5 M PU/s (9.000, 9.000, 8.982 and 9.000 cycles per PU)
   * - equivalence, LVS (metal and vias traced to the cells' pins), DRC
     - pass, 0 judged markers
   * - coverage
     - pass, lines 98.8%, branches 97.7%
   * - mutants
     - pass, 93.3% of all and 80.0% of control by the bench alone; two
       survivors, number 9 (``u_merge_list.earlier[9]`` stuck at 1 in engine
       1's merge list) and number 107 (``u_above.capture`` stuck at 0 in the
       term of ``quiet``), the long-standing two whose reasons
       tb/README.rst gives (Surviving mutants)
   * - power and static drop (estimates, SRAM views typical only)
     - pass, 32.60 mW; drop 0.70% on VDD, 0.47% on VSS
   * - electrical
     - failed: 12 of the 14 ``scan_out`` ports have no port buffer (below)
   * - slack
     - open: setup -1.7 ps at SS (func, 1 end); hold met (+2.6 ps at FF)
   * - clocks, sdc, constrained, exceptions
     - pass

The setup miss is one input: ``col_rsp_data[242]`` into engine 1's
collocated-response skid (``g_slice[3].bits[18]``), 1.7 ps in all. The
pair's own final timing read -0.3 ps there. The failed check is the
scan outputs: 12 of the 14 ``scan_out`` ports are driven by their chain's
scan-out gate with no buffer. Since run 28 the chains are stitched after the
placement with the pins, and the flow buffers the ports before that
placement, so the gates that the stitching adds reach the ports directly. The
row ``mvr_engine_pair:electrical:port_buffers`` lists it; the run itself
started without it, so its recorded verdict stays as shown.

Own checks on this commit's layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pair flow checks, route stage and final
     - pass; setup -33.4 ps after the global route and -0.3 ps final listed as
       ``pair_flow_setup``, hold +1.1 ps after the global route and +6.8 ps final
   * - top route-stage flow check
     - pass with 3,982 router markers listed as ``flow_drc``; setup +0.2 ps,
       hold +7.8 ps after the global route
   * - floorplan check
     - pass; starting utilization 62.43%
   * - the pair's scan chain check
     - pass, 14 chains each inside one engine
   * - equivalence of the pair's final netlist (run 29) and of both
       synthesized netlists
     - equivalent (``make equiv_pair_final equiv_pair_synth equiv_synth``)
   * - own checks of the RTL and the synthesized netlists (``make own_checks``:
       model, clamps and their bad copies, SLVT share, scan cases, power-down,
       resets and lost state on the RTL and the synthesized netlists)
     - pass; clamps 763 of 763 on the synthesized top
   * - the top's final netlists: clamps, SLVT share, shift, rail-off scan,
       power-down, lost state, resets, flat timing, hand-off
     - not run: the top has no final layout

With the pair's run 28 and a top that finished on its views (runs/top_layout.rst),
the same own checks ran on the final netlists before run 29 replaced run 28:
flat timing +9.8 ps setup and +8.6 ps hold between registers, clamps 763 of
763 on the synthesized and the final top, SLVT 8.33%, power-down, resets and
lost state pass. The pair's scan chain check failed there (five of engine 1's
chains held engine 0's boundary slices), which run 29 mends, and the
lost-state bad case could not be built; commit 570f253 mends the copy, whose
lost-state run needs a final top and was not made. A run of
the top's slack and clock checks on that top passed both (+9.5 ps setup,
+1.8 ps hold, port skew within the limit; ``signoff run --only
slack,clocks``).

Third runs, over a power-off
----------------------------

The third runs take the RTL whose hand-over links keep their count over a
power-off (runs/handover_poweroff_3_0.rst, commit 5db5f3b), the pair's run 24
and the top's layout on its views (runs/pair_layout.rst, runs/top_layout.rst).
Both layouts were built in this machine's build at the pinned thread counts,
not in a fresh clone. The top's run began after the pair's had ended. The
second bench grew while the runs went: the pair's run played it up to seed
39, the top's up to seed 40.

The pair: ``signoff run signoff/mvr_engine_pair.toml -j 8 --record``, 61
minutes:

::

   SIGNOFF OPEN mvr_engine_pair (not signed off): 26 passed; open: slack
   fail setup/func/SS: -0.017861 ns (at least 0), scan_in[0] to
     g_engine[0].u_engine.u_decode.scale[335]$_DFFE_PP_/SI; 51 of 46055
     endpoints miss, by 0.1361 ns in all [open]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, grid, structure, design, crossings, macros, routing, sdc, corners, parasitics, rtl, electrical, clocks, constrained, exceptions
     - pass
   * - bench (15 items, where the pair stands) and gate-level bench (24)
     - pass, 533.5 M PU/s
   * - equivalence, LVS (metal and vias traced to the cells' pins), DRC
     - pass, 0 judged markers
   * - coverage
     - pass, lines 98.9%, branches 98.5%
   * - mutants
     - pass, 96.7% of all (29 of 30) and 90.0% of control (18 of 20); a
       new survivor in the link count is answered by a case added after the
       run (tb/README.rst, Surviving mutants)
   * - power and static drop (estimates, SRAM views typical only)
     - pass, 32.73 mW; drop 0.65% on VDD, 0.66% on VSS
   * - slack
     - open: setup -17.9 ps at SS (func); hold met (+10.1 ps)

The setup misses: ``scan_in[0]`` into the first flop of engine 0's first
chain, which stands at the west end of its strip (-17.9 ps),
``col_rsp_valid[1]`` into ``idle[1]`` (-8.4 ps), engine 1's resolver from
``u_stores.nb_motion[60]`` to ``u_resolver.c7_predicted`` (-7.4 ps) and the
hand-over inputs into the receiving skid (-6.6 ps). The pair's own final
timing read -24.5 ps at the same scan input.

The top: ``signoff run signoff/paisley_mvr.toml -j 8 --record``, 32 minutes:

::

   SIGNOFF FAIL paisley_mvr (not signed off): 23 passed;
     failed: slack, clocks; open: ir, drc, constrained, levels
   fail setup/func/SS: -0.006307 ns (at least 0), scan_in[16] to
     u_pair_high/scan_in[2]; 4 of 11477 endpoints miss
   fail port_skew/func/SS/clk: 0.042713 ns (at most 0.04165),
     g_syntax[1].u_syntax_skid.g_gated.u_spare.g_slice[1].bits[17]$_DFF_P_/CLK
     at 0.5229, mean 0.5657; 15 of 918 port registers over
   fail min_period/func/SS: -0.015226 ns, u_pair_high/clk [open]
   fail drop/VDD: 2.69 % (at most 1.2) [open]
   fail rule/M4.W.3: 2320 of 'M4 vertical width ...' [open]
   fail endpoints/func: 14 endpoints are unconstrained: scan_out[0] ... [open]
   fail mvr_engine_pair: .../signoff_pair/report.json says OPEN [open]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, size, structure, design, crossings, parasitics, electrical, corners, rtl, routing, macros, lvs, sdc, exceptions, power, goals
     - pass
   * - equivalence (the sign-off's own check of the top)
     - pass
   * - bench (16 items) and gate-level bench (24)
     - pass, 533.5 M PU/s
   * - coverage, mutants
     - pass; lines 99.0%, branches 98.8%; mutants 86.7% of all (26 of 30)
       and 95.0% of control (19 of 20), the survivors of the second runs
   * - power (estimate)
     - 75.9 mW, each pair at the 32.73 mW of its own run
   * - slack
     - failed, since listed: setup -6.3 ps at SS from ``scan_in[16]`` into
       the high pair's chain input (-5.1 ps in func_sw_off), whose arc in the
       pair's view carries the pair's own path to the chain's first flop; the
       pair's miss as a minimum period of -15.2 ps; hold +2.5 ps at FF
   * - clocks
     - failed, since listed: port skew 42.7 ps against 41.65 at SS, 15 of
       918 port registers, engine 1's syntax skid in the west strip, whose
       two clock gates had no tree net near the mean arrival within the
       ECO's reach
   * - ir
     - open: 2.69% on VDD, 2.56% on VDD_SW, 2.88% on VSS, each at a pair's
       supply pins
   * - drc
     - open: 2,320 M4.W.3 markers at the pairs' power-grid vias
   * - constrained
     - open: the low pair's 14 ``scan_out`` ends
   * - levels
     - open: the pair's run ends SIGNOFF OPEN

The two misses that no row listed are now in ``signoff/pending``. The slack
and clock checks were run again with them
(``signoff run signoff/paisley_mvr.toml -j 8 --only slack,clocks --out
build/signoff_top_timing``): both are open. The whole top run was not made
again, so its recorded verdict stays SIGNOFF FAIL. ``scripts/drop_sum.py`` on
both runs' reports gives 3.21 to 3.55% over the levels, against 2.4%.

Flat timing and own checks of the third runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat_timing`` between registers: setup -15.2 ps at SS in func and
func_sw_off (514.2 ps in all), inside both copies of the pair (engine 1's
``u_stores.nb_motion[60]`` to ``u_resolver.c7_predicted[15]``, -7.4 ps in
the pair's own sign-off), hold +10.9 ps at FF and +29.7 ps at SS; scan_shift
meets.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow checks of both levels
     - pass, the pair's setup listed as open
   * - floorplan check
     - pass; starting utilization 62.39% (top 13,218 cells, pair 84,950 cells
       twice)
   * - clamps on the synthesized and the final top
     - pass, 763 of 763
   * - SLVT share over both final netlists
     - 12.46%, pass
   * - scan chains and the shift through all 30
     - pass; the chain check's wire-around bad case fails as it must
   * - rail-off scan run on the final top
     - pass, 16 always-on chains
   * - power-down, reset and the lost-state variants on the final netlists
     - pass; the run with nothing allowed fails as it must
   * - equivalence of the synthesized and of the final top
     - equivalent (``make equiv_synth equiv_final``); the final top had no
       answer in the second runs
   * - clamp-enable timing (``make clamp_enable_timing``)
     - not judged: its worst setup path in func runs from ``iso_on_copy[0]``
       through the scan-out clamps to the port ``scan_out[24]`` and reads
       -529.0 ps at SS, because that script applies the port's output delay
       with no clock latency, where the sign-off's slack check counts it from
       the mean arrival and passes it; hold +281.3 ps; none in func_sw_off;
       scan_shift met
   * - hand-off views, the spare-cell bad case
     - fail as in the earlier runs (no spare cells), listed
   * - rail-off run on release 1.2's layout
     - not run: its rebuild of release 1.2 stopped at the floorplan, since
       the own checks ran under ``make -j 2`` and the release's flow started
       its floorplan before its synthesis had ended

After the runs, a strict SystemVerilog front end refused a use of
``high_link_open`` before its declaration in the top's RTL, which the
declaration's move mended (commit aeb95f3). Synthesis then gave
byte-identical netlists of both levels, and the DEFs, LEF and Liberty views
are unchanged, but the final stage wrote the GDS files of both levels again:
the pair's differs from the judged one in 1,920 bytes of time stamps at the
same size.

Continuous integration of the third runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in fresh clones with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - c6007f0
     - stopped after 26 minutes at the RTL lost-state run, whose elaboration
       refused ``high_link_open`` used before its declaration (mended in
       aeb95f3)
   * - aeb95f3
     - stopped after 41 minutes at the pair's route-stage flow check: hold
       -15.8 ps after the global route, not listed (listed in 0a61870 as
       ``pair_flow_hold``)
   * - 0a61870
     - passed in 44 minutes; the global route gave -66.9 ps setup at the pair
       and +4.9 ps setup and +10.1 ps hold at the top, as in the release
       layouts

Second runs, on the picture marks
---------------------------------

The second runs take the RTL with the hand-over's picture marks
(runs/handover_marks_3_0.rst), the pair's run 23 and the top's layout on its
views (runs/pair_layout.rst, runs/top_layout.rst). Both layouts were built at
commit 407c0e4 at the pinned thread counts, in this machine's build and not
in a fresh clone. The top's run was started in the last minutes of the
pair's, while the pair's timing audit still ran.

The pair: ``signoff run signoff/mvr_engine_pair.toml -j 6 --record``, 83
minutes:

::

   SIGNOFF FAIL mvr_engine_pair (not signed off): 24 passed;
     failed: clocks, electrical; open: slack
   fail pending/port_buffers: nothing fails under the pending row
     mvr_engine_pair:electrical:port_buffers: remove the row
   fail pending/slew/*/TT: nothing fails under the pending row
     mvr_engine_pair:clocks:slew/*/TT: remove the row
   fail setup/func/SS: -0.015429 ns, scan_in[9] to
     g_engine[1].u_engine.u_above.line_valid$_SDFFE_PP0P_/SI;
     762 of 46024 endpoints miss, by 4.048 ns in all [open]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, grid, structure, design, crossings, macros, routing, sdc, corners, parasitics, power, rtl
     - pass
   * - bench (15 items, where the pair stands) and gate-level bench (24)
     - pass, 533.5 M PU/s
   * - equivalence, LVS (metal and vias traced to the cells' pins), DRC
     - pass, 0 judged markers
   * - coverage
     - pass, lines 98.9%, branches 98.5%
   * - mutants
     - pass, 96.7% of all (29 of 30) and 95.0% of control (19 of 20)
   * - power and static drop (estimates, SRAM views typical only)
     - pass, 32.6 mW; drop 0.66% on VDD, 0.53% on VSS
   * - slack
     - open: setup -15.4 ps at SS (func) at input ports; hold met (+11.7 ps)
   * - electrical, clocks
     - fail only on their pending rows: the three unbuffered input ports and
       the clock pin over 60 ps of slew of the first runs are gone, so the
       rows were removed

With the two rows removed, the pair's run gives SIGNOFF OPEN; that was not run
again. The setup misses are input ports: ``scan_in[9]`` into a scan input of
engine 1's above-row control, and the hand-over inputs into the receiving
skid, whose registers' clocks stand before the mean arrival and whose paths
carry hold buffers. The pair's own final timing read -4.6 ps at
``handover_in_mv[155]``, 10.8 ps from the sign-off's figure.

The top: ``signoff run signoff/paisley_mvr.toml -j 8 --record``, 34 minutes:

::

   SIGNOFF OPEN paisley_mvr (not signed off): 24 passed;
     open: ir, drc, slack, constrained, levels
   fail min_period/func/SS: -0.001848 ns, u_pair_high/clk [open]
   fail rule/M4.W.3: 2220 of 'M4 vertical width may not be an even integer
     multiple of its minimum width' at (34.27, 179.35) ... [open]
   fail endpoints/func: 14 endpoints are unconstrained: scan_out[0] ... [open]
   fail mvr_engine_pair: no run of its own has judged this GDS [open]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, size, structure, design, crossings, parasitics, electrical, corners, rtl, routing, macros, lvs, sdc, exceptions, clocks, goals
     - pass
   * - equivalence (the sign-off's own check of the top)
     - pass
   * - bench (16 items) and gate-level bench (24)
     - pass, 533.5 M PU/s
   * - coverage, mutants
     - pass; lines 98.9%, branches 98.2%; mutants 86.7% of all (26 of 30)
       and 95.0% of control (19 of 20)
   * - slack
     - open: the pair's view carries its own miss as a minimum period of
       -1.8 ps; the top's own paths meet, setup +31.4 ps at SS, hold +5.3 ps
       at FF
   * - drc
     - open: 2,220 M4.W.3 markers at the pairs' power-grid vias (2,040 in
       the first runs)
   * - constrained
     - open: the low pair's 14 ``scan_out`` ends, as in the first runs
   * - ir
     - open; the figures of this run are not valid (below)
   * - levels
     - open: the pair's verdict (the top's run began before the pair's had
       recorded its GDS)

The top's run was started while the pair's still ran, and its power check
read no report of the pair: it counted the pairs at what their Liberty
states, recorded 10.3 mW in ``runs/signoff.csv`` and gave a drop of 2.43% on
VDD and 1.98% on VSS with VDD_SW met. Those figures are wrong. The power and
drop checks were run again once the pair's report stood
(``signoff run signoff/paisley_mvr.toml --only power,ir --out
build/signoff_top_ir``, 5 minutes): 75.5 mW with each pair at the 32.58 mW of
its own run, and a drop of 2.68% on VDD, 2.55% on VDD_SW and 2.87% on VSS,
each at a pair's supply pins. ``scripts/drop_sum.py`` on that report and the
pair's gives 3.17 to 3.40% over the levels, against 2.4%. The worst VDD
point of the first runs, a clock buffer in the clamp band at 5.34%, is gone.
No whole top run was made after the pair's, so the levels check's figure and
the recorded power stand as they are.

Flat timing and own checks of the second runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat_timing`` between registers: setup -1.8 ps at SS in func and
func_sw_off, inside both copies of the pair (engine 0's ``u_decode.stage[2]``
to ``u_stores.nb_motion[215]``), hold +11.2 ps at FF and +31.6 ps at SS;
scan_shift meets.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow checks of both levels
     - pass, the pair's setup listed as open
   * - floorplan check
     - pass; starting utilization 62.20% (top 13,210 cells, pair 84,364 cells
       twice)
   * - clamps on the synthesized and the final top
     - pass, 762 of 762
   * - SLVT share over both final netlists
     - 11.38%, pass
   * - scan chains and the shift through all 30
     - pass; the chain check's wire-around bad case fails as it must
   * - rail-off scan run on the final top
     - pass, 16 always-on chains
   * - power-down, reset and the lost-state variants on the final netlists
     - pass; the run with nothing allowed fails as it must
   * - equivalence of the synthesized top
     - equivalent (``make equiv_synth``)
   * - equivalence of the final top
     - no answer (INCONCLUSIVE, exit 2), with and without the reset named;
       listed in ``signoff/pending``
   * - hand-off views, the spare-cell bad case, the rail-off run on release
       1.2's layout
     - not run, as in the first runs


First runs
----------

These are the first whole sign-off runs of both levels of the four-engine
design, on the RTL with the defect mends (runs/rtl_defects_3_0.rst) and the
layouts of runs/pair_layout.rst (run 18) and runs/top_layout.rst. The pair's
layout was built at da5c187 and the top's at ba1b855, both at the pinned
thread counts, and every step ran in this machine's build of that commit,
not in a fresh clone. The own checks, flat timing and the pictures ran on
the same layouts.

The engine pair, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mvr_engine_pair.toml -j 8 --record``, 55 minutes:

::

   SIGNOFF FAIL mvr_engine_pair (not signed off): 23 passed;
     failed: structure, slack, clocks, electrical
   fail unread_input: 14 unread inputs not listed under [[allow]]
   fail setup/func/SS: -0.010983 ns, handover_in_mv[194] to
     u_handover_in.u_head.g_slice[8].bits[6]; 249 of 46065 endpoints miss
   fail slew/func/TT: 63.889 ps (at most 60),
     g_engine[0].u_engine.u_stores.left_n[873]/CLK; 1 of 22118 pins over
   fail port_buffers: 3 ports meet logic with no buffer or pad between:
     handover_in_addr[7], handover_in_mv[105], handover_in_mv[24]

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, grid, design, crossings, macros, routing
     - pass
   * - bench (15 items, tested where the pair stands) and gate-level bench (24)
     - pass, 533.5 M PU/s
   * - equivalence, LVS (metal and vias traced to the cells' pins), DRC (77 of 384 windows)
     - pass
   * - coverage
     - pass, lines 98.9%, branches 98.2%
   * - mutants
     - pass, 93.3% of all and 90.0% of control
   * - power and static drop (estimates, SRAM views typical only)
     - pass, 32.8 mW
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - structure
     - fail: the 14 reserved bits of the two collocated-response ports, which
       the pair does not store, were not allowed as unread; the configuration
       now allows them as the top allows its reserved AXI bits
   * - slack
     - fail: setup -11.0 ps at SS (func); hold met (+9.6 ps)
   * - clocks
     - fail: one register's clock pin at 63.9 ps of slew at TT, against 60
   * - electrical
     - fail: three input ports without a buffer after the ECO's repairs

The setup misses are of two kinds. The hand-over and syntax input ports
reach registers whose gated clocks stand up to 48 ps before the mean
arrival, on paths that carry hold buffers for the 20 ps minimum input delay;
the worst is 46 ps of buffers on ``handover_in_mv[194]``. Inside engine 1,
a chain of about 30 cells from ``c6_col_shifted`` to ``c7_predicted`` in the
resolver misses by the same amount, with no long wire. The ECO's rounds ended
there with the SLVT share under its target. The pair's own final timing read
-11.3 ps, 0.3 ps from the sign-off's figure.

Flat timing
~~~~~~~~~~~

``make flat_timing`` links the top's final netlist with both copies of the
pair's and reads each level's parasitics, with all three SRAM cells derated
by 10%. Between registers:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -10.9
     - +27.3
     - +310.1
     - +5.4
   * - func_sw_off
     - -10.9
     - +28.2
     - +310.1
     - +5.4

The setup miss is the pair's resolver chain in the low pair. Every path
between the levels meets. With the top's port budgets applied flat, the
AXI inputs read -24.3 ps of hold, because linked flat the ports' reference
arrival is the mean over both levels' registers, about 110 ps earlier than
the top's own; the first run judged those and failed, and the script now
judges the paths between registers and reports the port paths beside them.

Own checks on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow checks of both levels (final and route stage)
     - pass, the pair's setup listed as open
   * - clamps on the synthesized and the final top
     - pass, 765 of 765
   * - SLVT share over both final netlists
     - 12.74%, pass
   * - scan chains and the shift through all 30
     - pass
   * - power-down, reset and the seven lost-state variants on the final netlists
     - pass; the run with nothing allowed fails as it must
   * - equivalence of the final top
     - equivalent
   * - floorplan check
     - pass after the west clamps were set beside their pins (one stood in
       the band between the pairs on the first release layout)
   * - hand-off views and their corner check
     - not written: the spare-cell step finds no spare cell
   * - chain check's spare-cell bad case
     - cannot run: no spare flop to break
   * - rail-off scan run on release 1.2's layout
     - not run: not adapted to four engines

The top
~~~~~~~

``signoff run signoff/paisley_mvr.toml -j 8 --record`` ran twice on the
top's release layout and the pair's views of run 18. The first run (40
minutes) ended SIGNOFF FAIL with 23 checks passed; besides the items below it
failed crossings, since the pairs' ``scan_out`` pins have no arc in the
pair's views and the check took them as asynchronous. Each chain leaves its
pair through an AND with ``scan_en``, so they hold 0 in the functional
modes, and the configuration now lists them as static. The second run, after
that entry and after the GDS merge below, ended:

::

   SIGNOFF OPEN paisley_mvr (not signed off): 24 passed;
     open: ir, drc, slack, constrained, levels
   fail min_period/func/SS: -0.010853 ns (at least 0), u_pair_high/clk
   fail endpoints/func: 14 endpoints are unconstrained: scan_out[0] ...
   fail drop/VDD: 5.3363 % (at most 1.2), 37.4 mV at clkbuf_13_2_0_clk
     (192.078, 115.29); drop/VDD_SW 2.5619 %; drop/VSS 2.8884 %
   fail rule/M4.W.3: 2040 of 'M4 vertical width may not be an even integer
     multiple of its minimum width' at (34.27, 180.89) ...; stock blocks have none
   fail mvr_engine_pair: report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, size, structure, design, rtl, parasitics, electrical, corners, crossings, routing, equiv, clocks, exceptions, sdc, macros, power, goals
     - pass; the top's own timing meets in every mode and corner
   * - bench (16 items), gate-level bench (24), coverage, LVS, mutants
     - pass; lines 98.9%, branches 98.2%; mutants 83.3% of all and 95.0% of control
   * - slack
     - open: the pair's view gives ``u_pair_high/clk`` a minimum period 10.9
       ps over 0.833 ns, the pair's own setup miss; every path of the top
       meets in both functional modes
   * - constrained
     - open: ``scan_out[0]`` to ``scan_out[13]``, which the low pair's chain
       ends drive without a gate at the top, have no arc in the pair's views,
       which are written with ``scan_en`` held low
   * - ir
     - open: 5.34% on VDD at a clock buffer in the band between the pairs,
       2.56% on VDD_SW and 2.89% on VSS at the pairs' supply pins, against
       the top's share of 1.2%
   * - drc
     - open: rule M4.W.3, 2,040 markers in the 178 of 888 windows that the
       deck drew, in both pairs' areas, on the right and left edges of the
       0.12 x 0.096 um M4 enclosures of the pairs' power-grid vias
       (``VIA_VIA45_1_2_58_58``)
   * - levels
     - open: the pair's report says FAIL

Before the second run the top's GDS held every standard cell and via cell
twice, with each shape doubled, because the merge adds the pair's copies of
those cells to the top's own (INVx1_ASAP7_75t_R had 102 shapes against 51).
The merge now reads a copy of the pair's GDS with its standard cells left to
the library and its via cells renamed, and the top's GDS holds each shape
once. The M4.W.3 markers stayed at the same places. The same via geometry
stands in the pair's own GDS, whose run reported no M4.W.3 marker in its 77
windows; why the two runs judge it differently was not found.

The drop is the largest open item of the top. The grid and the bump plan
were carried over from the first four-engine floorplan and were not judged
until this run, and the cause of the drop was not analysed in this session.

Drop over the levels
~~~~~~~~~~~~~~~~~~~~

``scripts/drop_sum.py`` on the two runs' reports adds the pair's worst drop
to the top's at each copy's supply pins:

::

   copy         net       pair %    top %    sum %
   u_pair_low   VDD        0.708    2.695    3.404 OVER
   u_pair_low   VSS        0.646    2.888    3.534 OVER
   u_pair_high  VDD_SW     0.708    2.562    3.270 OVER
   u_pair_high  VSS        0.646    2.664    3.310 OVER
   DROP SUM FAIL (limit 2.4%)

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a fresh clone of 850c88e with an empty ``HOME`` passed in
2,091 s beside the top's sign-off run. Both levels' lock, design, bench and
mutant checks passed, every own check passed and every bad copy failed, the
early sign-off passed at both levels, both synthesized netlists were proved
equal to their RTL, and the flows through detailed routing gave the release
layouts' figures to the last digit (pair -74.278 ps and top +0.662 ps after
the global route, hold +0.466 and +8.857 ps, no router marker), so ``make``
repeats them from the committed files.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

- Neither sign-off run was made from a fresh clone. The continuous-integration
  trial rebuilt both flows through detailed routing from a fresh clone with
  the same figures, the pair's ECO and views included; the top's ECO and
  final step were not rebuilt there.
- The release bars (``--release``) were not run, since both levels are open.
