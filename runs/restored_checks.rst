Route-stage flow check, whole sign-off target and flat SRAM derates
=====================================================================

Three of our checks judged less than the project asks, and we brought each back
to full strength. No layout was made for this record. The route-stage check was
tried on the pair's layout of commit 336a966, whose RTL and flow scripts are
those of this commit, read from its log folder, and the other two changes on
small cases.

Flow check at the route stage
-----------------------------

CI runs ``scripts/check_flow.py --stage route`` on both levels, and at that
stage the script judged only the router's violation count. The flow reports no
timing after detailed routing, so CI judged no slack after placement at either
level. The route stage now also reads the global route's metrics
(``5_1_grt.json``) and judges its worst setup and hold slack against
``signoff/pending`` under ``flow_setup`` and ``flow_hold`` (``pair_`` keys for
the pair), as the final stage judges the final slack. A negative figure that is
not listed fails, and so does a missing one.

The new case ``tests/cases/route_slack_bad`` misses setup by 37.0 ps and gives
no hold figure. ``make check_route_bad`` expects it to fail, and it does:

::

   FAIL setup slack after the global route (ps): -37.0, not listed in tests/cases/route_slack_bad/pending
   FAIL hold slack after the global route (ps): globalroute__timing__hold__ws not reported
   pass router violations: 0
   FLOW CHECK FAIL

With the setup miss listed, the missing hold figure still fails. The earlier
script passed the same case. ``make check_flow_bad`` still fails as it must,
and its route-stage run now fails on the router's three violations alone.

On the pair's layout the global route ends at -326.3 ps setup and -0.0001 ps
hold (the report prints 0.00 and VIOLATED, on the input ``handover_in_mv[9]``
at FF). The repair's own line gives -102.8 ps, the figure that the pair's run
record quotes after the global route. Between that line and the metrics the
global router routes the nets around the congestion again (an overflow of 8,701
tracks before that pass) and the parasitics are estimated anew. We did not
trace which paths moved. The final figures of this layout are those of run 12
(-355.8 ps setup, +5.0 ps hold, no router marker).

.. list-table::
   :header-rows: 1

   * - Pair layout, route stage
     - Setup (ps)
     - Hold (ps)
     - Router markers
     - Verdict
   * - earlier script
     - not read
     - not read
     - 0
     - FLOW CHECK PASS
   * - new script, pending list of the parent commit
     - -326.3, listed
     - -0.0001, not listed
     - 0
     - FLOW CHECK FAIL
   * - new script, with ``pair_flow_hold`` added
     - -326.3, listed
     - -0.0001, listed
     - 0
     - FLOW CHECK PASS

``signoff/pending`` now gives the pair's setup row the -326.3 ps that the check
reads, adds ``pair_flow_hold``, and adds ``flow_setup`` for the top's -37.0 ps
after the global route (runs/top_layout.rst).

Whole sign-off target
---------------------

``make signoff`` ran only the top's configuration. It now runs the own checks
and flat timing in a make of their own with ``-k``, then the pair's whole
sign-off run (``build/signoff_pair``, recorded), the top's and the drop sum over
both levels' reports, each whatever failed before it, and fails at the end if
any part failed. With every tool replaced by ``echo`` and both layouts taken as
built (``make -n -o``), the recipe ran every part in that order and ended with
``make signoff failed in: drop-sum``, since no report existed. Flat timing with
a stand-in for the layout tool that fails in ``func`` at the fast corner ran all
six sessions and ended with ``flat timing failed in: func_fast``.

The top's sign-off run finds the pair's report beside its own folder under
``build/``, by the GDS's checksum. That lookup was read in the sign-off
command's code, not seen in a run.

Flat SRAM derates
-----------------

The top's constraints derate only ``fakeram7_64x256``, because the pairs' SRAMs
are not seen at the top alone. Flat timing now derates all three SRAM cells by
10% after the top's constraints. We ran ``flow/flat_timing.tcl`` on a small
linked case (a top with two copies of a pair of one ``fakeram_256x64`` and one
``fakeram_256x128``, and one ``fakeram7_64x256``) at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Clock to ``rd_out`` (218 ps in the view)
     - Late, before
     - Late, after
     - Early, before
     - Early, after
   * - ``fakeram_256x64`` and ``fakeram_256x128`` in the pairs
     - 228.9
     - 239.8
     - 207.1
     - 196.2
   * - ``fakeram7_64x256`` at the top
     - 239.8
     - 239.8
     - 196.2
     - 196.2

The setup and hold times at the pairs' SRAM address pins grew from 50 to 55 ps,
as at the record bank.

Not run or open
---------------

- ``make signoff`` was not run end to end, because the top's layout does not
  reach its final step at this commit. Neither sign-off run, the drop sum on
  real reports nor flat timing on the final layouts has run.
- CI was not run as a whole. The top's route-stage figures were not read: its
  -37.0 ps comes from its run record, and may be the repair's own line rather
  than the metric that the check reads, as with the pair.
- On the pair's layout the final-stage check (``check_flow_pair``, in ``make``)
  fails on 69 slew and 1 capacitance violations that ``signoff/pending`` does
  not list. They are left open here.
