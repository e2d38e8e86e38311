Spare cells: tie net names and the placed repair's dont-use list
================================================================

Two runs of ``make final THREADS=6`` took the spare-cell stage through the whole
layout, on the RTL with the engine store and resolver changes. Both placed the same
20 islands (9 in VDD_SW, 11 on VDD) and 4 spare clamps, 1,048 spare cells.

First run
---------

The layout reached the final step with setup and hold met, and the own checks of the
final netlist passed. Two checks failed.

``make check_floorplan`` stopped on the placed timing::

    placed func setup wns slow -180.2 tns -180.2 ps
    [ERROR FLW-0972] placed setup slack -180.2 ps in func is below -41.7 ps

The one failing path runs from ``scan_in[8]`` to the first flop of chain 8
(``g_engine[1].u_engine.u_decode.scale[656]``) at the fence's south-west corner,
112 um from the pin. The placed repair had driven that wire from an INVxp33_ASAP7_75t_R
(``rebuffer10082``, 399 ps). The flow's detailed placement step sets no dont-use list,
unlike its global placement, resizing and clock tree steps, so the repair in the
post-placement hook could take cells that ``DONT_USE_CELLS`` excludes. The spare
islands only changed the placement enough for it to happen on this path.

Sign-off's structure, equiv and rtl checks could not read the final netlist::

    ERROR: Cannot add cell `\spare_clamp_0_tie' because a signal with the same name was
    already created

Each tie net carried the name of its tie cell, which Verilog does not allow.

Fix
---

- Tie nets are named after their gate with ``_tied``.
- ``flow/place_repair.tcl`` sets ``DONT_USE_CELLS`` before its repair.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - placed setup slack, func / func_sw_off (ps)
     - -180.2 / not reached
     - 25.0 / 25.0
   * - final setup slack, slow (ps)
     - 12.8
     - 13.6
   * - final hold slack, fast (ps)
     - 10.1
     - 10.0
   * - router markers
     - 0
     - 0
   * - global route overflow (tracks)
     - 84
     - 109
   * - standard cells of the final netlist
     - 105,001
     - 109,323
   * - SLVT / LVT / RVT share
     - 20.6% / 19.4% / 60.0%
     - 22.4% / 36.8% / 40.8%
   * - spare share of the standard cells
     - 1.00%
     - 0.96%
   * - cell and macro area (um2)
     - 30,321
     - 30,824

All own checks of the second run passed: floorplan (with the spare domains), flow,
clamps, SLVT share, the scan shift through all 16 chains and the power-down and reset
runs on the final netlist. A rebuild from placement gave the same final netlist. The
resizer reports the 360 ties that drive more than one pin as constant outputs left as
they are (RSZ-9918), since the ties are kept. ``make equiv_final`` found
the final netlist equivalent, and ``make handoff`` wrote every view with the spare
table. Sign-off's structure and equiv checks passed with no finding on a spare, so the
configuration lists none. Its rtl check did not run: it could not read the RTL
(``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``, and
``rtl/mvr_engine_pkg.sv:34: ERROR: syntax error, unexpected TOK_ID``).

With the dont-use list in force the placed repair no longer downsizes to the xp cells,
most of which its power recovery had taken in RVT, so the final netlist has 4,322 more
cells and a fifth of its cells moved from RVT to LVT. Leakage and static drop were not
measured on either run, and the timing, power, drop and deck checks of sign-off, the
clock report and the picture were not run.
