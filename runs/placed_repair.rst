Placement repair, kept clamps and port registers: the sign-off layout
=====================================================================

Four findings on the layout of ``route_stack_rows.rst`` (commit 71a1f68) decided the
changes of commit 08e7658. The layout that they gave is the one taken through the second
whole sign-off run (``signoff_second.rst``).

What was read
-------------

1. **Placed timing.** The placed netlist had a worst setup slack of -175.9 ps in the
   flow's mode (``3_place_timing.rpt``): the flow repaired timing only after the clock
   tree, so the long paths of the resolver (``u_stores.nb_motion`` to
   ``u_resolver.c7_predicted``, with unbuffered fanouts and edges of 170 ps) were still
   raw at placement. The plan holds the placed netlist to 5% of the period.
2. **Sign-off timing of that layout** (``signoff run --only timing,power,ir``, on a copy
   of its final views): setup -5.4 ps at SS in func and func_sw_off, from ``syn_valid[1]``
   to ``g_engine[1].u_syntax_skid.head_data[59]`` through two hold buffers (3 of 51,682
   endpoints); hold met; electrical, power (48.9 mW) and static drop met (VDD 1.46%,
   VDD_SW 1.53%, VSS 1.51% against 2.4%); clocks failed on port skew only, 45.2 ps
   against 41.65 ps at two registers of the AXI read skid
   (``u_fetch.u_r_skid.head_data[14]`` at 0.4757 ns against a mean of 0.4305 ns). The
   deck (``--only drc``) found no marker outside the stock blocks' rules: the five-row
   via stacks of ``route_stack_rows.rst`` cleared M6.W.2.
3. **Clamps on the final netlist.** ``scripts/check_clamps.py`` with the final DEF
   stopped on that layout: ``UPF clamp instance
   g_engine[1].g_clamp.u_clamp_col_rsp_ready matches no cell`` (and
   ``u_clamp_handover_in_ready``). Timing repair had rebuilt the cones behind these two
   one-bit clamps and folded each AND2 into an AND3 of the record logic
   (``remap24749``): the function was kept, so equivalence passed, but two outputs of
   VDD_SW had lost their isolation cell.
4. **Domains of the repairs' buffers.** With the clamps kept, the same check on the next
   layout found two nets: a hold buffer on a clamp's data input that the repair had put
   into the clamp band's group, on VDD, and a buffer behind a clamp's output that it had
   put into the fence's group, on VDD_SW. On the layout after that, four buffers that a
   repair had left with no load at all still read VDD_SW nets from the always-on side.

Changes
-------

- ``flow/place_repair.tcl`` (after detailed placement): clamps marked dont-touch, setup
  repair with ``set_opt_config -area_per_period 20`` (the default stopped at -44 ps,
  reporting that 1% of the period was worth 2% of area), the added cells put in their
  domain, legalization. ``flow/placed_modes.tcl`` times func and func_sw_off on the
  placed database with the sign-off constraints and fails ``make check_floorplan`` below
  -41.65 ps. On the database of ``route_stack_rows.rst`` it failed as it should:
  ``placed setup slack -175.9 ps in func is below -41.7 ps``.
- Clamps marked dont-touch before global placement gave the placer's timing mode a
  worst slack of -0.9 ns (against -0.25 ns on the same floorplan) and a placed slack of
  -186 ps after repair, so the mark is set only before the first repair.
- ``flow/domain_buffers.tcl`` judges every added buffer, inverter and tie cell again by
  its loads, whatever group the repair gave it; a buffer with no load follows its
  driver.
- ``flow/port_skew.tcl`` moves a port register more than 25 ps from its clock's mean
  arrival to the nearest leaf net of the same gated branch whose sinks arrive within
  12 ps of the mean, or, where the whole branch is late, moves the branch's clock gate to
  the tree net whose arrival makes up the gap. It runs after the tree on estimated wires
  and again in the ECO on extracted ones. On the old layout's extracted views it moved
  22 registers of five gates and left the worst port register at -27.1 ps.
- ``flow/eco.tcl`` repairs setup with 10 ps in hand (sign-off read 5 to 6 ps less than
  the flow on the old layout).
- ``make check_clamps_final`` (in ``make signoff``) runs the clamp check on the final
  netlist and DEF.

Results
-------

The flow ran from the floorplan to the GDS with 8 threads:

::

   placed func setup wns slow 22.4 tns 0.0 ps
   placed func_sw_off setup wns slow 22.4 tns 0.0 ps
   clk: mean arrival 485.4 ps, worst port register +23.8 ps, 0 moved        (after the tree)
   clock gate clockgate$_75 of 2 port registers at +36.1 ps from the mean of clk moved to clknet_leaf_1_clk
   clk: mean arrival 471.7 ps, worst port register +36.4 ps, 2 moved        (ECO, extracted)
   before setup slow 16.4  hold fast 9.3  hold tns fast 0.0  slew 0  capacitance 0  cells 237218
   router violations after the ECO: 0
   after  setup slow 11.4  hold fast 7.8  hold tns fast 0.0  slew 0  capacitance 0  cells 237465

.. list-table::
   :header-rows: 1

   * - Figure
     - route_stack_rows
     - This run
   * - placed setup WNS, func, slow (ps)
     - -175.9 (flow's mode)
     - 22.4 (func and func_sw_off)
   * - setup WNS / TNS after the ECO, slow (ps)
     - 0.9 / 0
     - 11.4 / 0
   * - hold WNS after the ECO, fast (ps)
     - 10.7
     - 7.8
   * - router markers after the ECO
     - 0
     - 0
   * - global-route overflow (tracks, last pass)
     - 1,387 on 1,343 edges
     - 1,379 on 1,302 edges, none short of tracks
   * - clamp check on the final netlist and DEF
     - stops: two UPF clamps missing
     - 518 of 518 leaving nets clamped, 0 violations
   * - SLVT share of the final netlist
     - 19.8%
     - 24.82% (limit 25%)
   * - core (floorplan check)
     - 251.4 x 176.6 um
     - 255.9 x 176.6 um, 1.449:1, 68.2% placed

``make check_floorplan`` passes. The SLVT share is now close to its limit: the placed
repair resized 35,167 cells, 26,655 of them by flavour, and the tree's repair 79,185,
61,590 by flavour (``3_5_place_dp`` and ``4_1_cts`` logs). The scan shift run, the equivalence
proof and the sign-off run on this layout are recorded in ``signoff_second.rst``.
