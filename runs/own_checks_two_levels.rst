Own netlist checks on the two levels
====================================

The project's clamp, scan, four-state and equivalence checks were written for the flat
two-engine netlist. From release 3.0 the top places the engine pair twice, so we changed
them to read the two levels together. We ran them on snapshot netlists of both levels:
the top synthesized with the pair as a black box, the top routed (netlist and DEF), and
the pair synthesized and routed. The snapshots come from an RTL a few commits older than
this one, with the same structure.

How the checks read the levels
------------------------------

- The netlist reader takes a hardened block from its own netlist as a cell with pins and
  no function (``--block``). The clamp check then sees the outputs of ``u_pair_high`` as
  nets of VDD_SW, as the UPF places it, and follows them to their clamps. The copy proof
  of the ``iso_on`` copies treats a block output as a free input.
- The scan check runs on each level. In the pair every chain must stay in one engine
  (``--confine``). The top's check passes each of the 28 pair chains through the pair
  instance by the pair check's table, so its 30 chains count the flops of both levels.
- The gate-level runs read the top's netlist followed by the pair's netlist, which both
  pair instances take. The lost-state list reads the pair's flops below ``u_pair_high``.
- Equivalence is proved level by level. The top's reference and netlist both keep
  ``mvr_engine_pair`` as a black box, so the pair's own proof covers its inside.

The netlists are make variables (``CHECK_NETLIST``, ``CHECK_PAIR_NETLIST``,
``CHECK_DEF`` for the synthesized level, ``FINAL_TOP_NETLIST``, ``FINAL_PAIR_NETLIST``,
``FINAL_TOP_DEF`` for the final targets, ``SCAN_NETLIST`` and ``SCAN_PAIR_NETLIST``, and
``EQUIV_*`` for equivalence).

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Result
     - Wall time
   * - ``check_clamps``
     - top and pair synthesized
     - pass, 761 nets leave VDD_SW, 761 clamped, 6 copies of ``iso_on`` proved
     - 10 s
   * - ``check_clamps_final``
     - top and pair final, top DEF
     - pass, 761 of 761, 48 clamp enables
     - 11 s
   * - ``check_clamps_bypass``
     - top synthesized, OR in place of ``u_clamp_rec_first.g_bit[128]``
     - fails as it must, 1 violation
     - 10 s
   * - ``check_clamps_around`` (new)
     - top synthesized and final, engine 2's record bit 7 wired around its clamp
     - fails as it must, 1 violation (read by a packer gate, or by a hold buffer in the
       final netlist)
     - 11 s
   * - ``check_clamps_bad``, ``_rail_bad``, ``_copy_bad``
     - hand-written cases
     - fail as they must
     - 2 s
   * - ``check_scan_chains_pair``
     - pair final
     - pass, 14 chains of 1,559 to 1,583 flops, 22,025 flops, each chain in one engine
     - 22 s
   * - ``check_scan_chains``
     - top and pair final, top DEF
     - pass, 30 chains, 48,595 flops (4,545 in the top, 44,050 in the pairs), chains 14 to
       27 of VDD_SW with one clamp each
     - 12 s
   * - ``check_scan_chains_pair_bad`` (new)
     - hand-written pair, one chain across both engines
     - fails as it must
     - 1 s
   * - ``check_scan_chains_around`` (new)
     - top final, chain 3 of ``u_pair_high`` wired around its clamp
     - fails as it must, chain 17 leaves VDD_SW without a clamp
     - 20 s
   * - ``scan_shift``
     - top and pair final
     - pass, 30 chains, no wrong or unknown bit
     - 46 s
   * - ``scan_rail_off``
     - top and pair final, top DEF
     - pass, 16 always-on chains shifted and captured, 15,712 clamp samples all 0
     - 7 min 31 s
   * - ``scan_shift_case``, ``scan_shift_broken``, ``check_scan_chains_case``,
       ``check_scan_chains_unscanned_bad``
     - hand-written two-engine cases
     - pass and fail as they must
     - 10 s
   * - ``power_down_netlist``
     - top and pair synthesized
     - pass, 273, 299, 131 and 81 records, 0 unknown output samples
     - 20 s
   * - ``power_down_netlist_open_clamps``
     - top and pair synthesized
     - fails as it must
     - 12 s
   * - ``lost_state_netlist``
     - top and pair synthesized
     - all 7 variants pass, 22,025 flops and 933 clock gates lost, 26,573 flops and
       1,236 clock gates watched
     - 3 min 45 s
   * - ``lost_state_bad``
     - top and pair synthesized, top DEF
     - fails as it must, unknown ``rec_valid`` from 44 ns on
     - 46 s
   * - ``reset_x_netlist``, ``reset_x_final``
     - synthesized, and final
     - pass, 413 clk and 66 ring_clk samples, none unknown
     - 4 s
   * - ``power_down_final``, ``lost_state_final``
     - top and pair final, top DEF
     - **fail**, see below
     - 20 s
   * - ``equiv_pair_synth``, ``equiv_synth``
     - both levels synthesized from this commit's RTL
     - proved equal (exit 0)
     - 52 s, 3 s
   * - ``equiv_bad``
     - top synthesized from this commit's RTL, clamp of engine 2's record valid an OR
     - difference found (exit 1) as it must, at ``u_pair_high.rec_ready[0]``
     - 15 s
   * - ``equiv_synth``, ``equiv_final``
     - top snapshot synthesized and final, with the hints of this commit's synthesis
     - proved equal (exit 0)
     - 3 s each
   * - ``equiv_pair_synth``, ``equiv_pair_final``
     - pair snapshot synthesized and final
     - **difference** (exit 1) at ``handover_in_ready``
     - 2 min 35 s, 3 min 23 s

The pair snapshots differ from this commit's RTL at ``handover_in_ready``. The pair's
receiving skid changed after the snapshots were made, so we expect this, and the pair
netlists of this commit's RTL prove equal.

Failure on the pair's final netlist
-----------------------------------

The four-state power-down run fails on the final netlists. From an unknown start the low
pair's ``syn_ready`` turns unknown 15 ns after the first words are taken, and the first
error is at 24 ns:

::

    24000 ERROR: unknown syn_ready 00xx at a clk edge
    24000 ERROR: unknown rec_valid at a clk edge
    24000 ERROR: unknown axi_arvalid at a clk edge

The first cells to turn unknown after the reset are 578 inferred clock gates of engine 0
(``u_pair_low.g_engine[0].u_engine.clockgate$_*``), within two cycles of the first words. The same run passes with the top's
final netlist and the pair's synthesized netlist, and fails with the top's synthesized
netlist and the pair's final netlist, so the fault lies in the pair's final netlist.
From a random register start the run has no unknowns but the low pair gives one record
per engine and the packer's ``rec_ready`` to it stays low. An equivalence run of the
pair's final snapshot against its synthesized snapshot, without hints, finds a difference
at ``reg_rdata[0]``, with 21,786 differing points and 508 registers without a partner. We
think the two pair snapshots were not made from one RTL, but this is not shown. The runs
must be repeated on the final views of this commit.

Not run or open
---------------

- ``check_scan_chains_spare_bad`` refuses the snapshots, which hold no spare cells.
- ``scan_rail_off_base`` was not run. Its testbench now forces the memories of the pair
  instances, which release 1.2's flat netlist lacks.
- ``equiv_pair_final`` and ``equiv_final`` were not run on final netlists of this
  commit's RTL, because the pair's layout is not in this tree yet.
- ``own_checks`` and ``make signoff`` were not run as a whole. They need the pair's flow
  and views.
