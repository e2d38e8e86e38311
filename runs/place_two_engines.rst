Two-engine floorplan and power grid
===================================

With two engines the block has one engine per half. At 1.6:1 and 62% the core was
273.5 x 170.6 um, which is too short for an 84 um SRAM at the north edge and another
at the south edge plus the clamp band and the domain gap. Three of engine 1's SRAMs
hung below the fence and the floorplan check failed on ``fence:cells``. The grid had
three more faults:

- The bottom rail of the fence lost every via to M5, because the rail lay on the edge
  of the switchable grid's region (``Removing 7 via(s) between M2 and M5 at (99.1200
  um, 90.9940 um) for VDD_SW``, 27 such lines).
- The fence's VSS grid was not joined to the always-on VSS grid (``Cut off from the
  main part of net VSS: 1 part(s) with 2437 cell and 4 block pins``).
- A VSS rail beside the upper record-buffer bank had no via, because the bank's grid
  halo (1 um) reached the rail next to the rows' own halo (1 um).

Fixes:

- The aspect ratio is now taken from the synthesized area for a core 176 um tall
  (``2 x (84 + 2 + 1.5)`` plus 1 um for rows). The derivation is in the plan.
- The switchable grid's region reaches 0.7 um below the fence.
- Each VSS M9 strap of the fence grid is extended across the gap to the always-on
  strap on the same track (19 joints), and ``check_power_grid`` runs on VDD, VDD_SW
  and VSS after the grid is built. The floorplan stops if one fails.
- The SRAM grids' halo is 0.8 um.

The same netlist (102,071 cells) was placed before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core (um)
     - 273.5 x 170.6 (1.60:1)
     - 257.6 x 176.6 (1.46:1)
   * - floorplan check
     - ``fence:cells`` and ``m7:power`` failed
     - all passed
   * - grid connectivity
     - VSS cut in two, not checked
     - ``All shapes on net VSS are connected`` (and VDD, VDD_SW)
   * - placed setup WNS, slow (ps)
     - -788
     - -816
   * - placed hold WNS, fast (ps)
     - -7.0
     - -0.2

The placed setup path runs from engine 1's syntax skid buffer ``head_valid``
through the engine's combinational ready and back (-816 ps). It was an RTL fault and
is gone in the next netlist. ``m7:power`` passed after the grid change without a change
to the M7 reservation itself, so the four shapes that had failed it were not
identified.
