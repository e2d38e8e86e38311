Static drop with the bump plan as sources
=========================================

``make ir_drop`` runs ``flow/ir_drop.tcl`` on the final layout. Each supply is fed only
at the feed points of ``signoff/paisley_mvr.bumps.toml``, at the slow corner and 0.63 V,
with every net switching 0.15 times a cycle and each SRAM drawing its view's power plus
the 2.5 mW of the power count. The first final layout gave:

::

   Net              : VDD_SW
   Total power      : 6.12e-02 W
   Worstcase IR drop: 3.56e-02 V
   Percentage drop  : 5.64 %

The limit is 2.4% on each net. The drop is spread over the whole fence, 10 to 20 mV even
next to a bump, and is worst at the fence's south edge (35.6 mV) and, for VSS, in the
always-on rows below the fence.

Grid variants
-------------

To find where the drop lies, the grid of the first final layout was removed and built
again with one change at a time (``pdn.tcl`` with other widths), and the same analysis
was run on each. Shapes, cells and power are those of the first final layout.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VDD_SW (%)
     - VSS (%)
   * - as built: M5 0.12 um, M8 and M9 1.6 um
     - 3.46
     - 5.63
     - 6.04
   * - M8 and M9 2.0 um, the widest that the rules allow
     - 2.77
     - 5.18
     - 5.35
   * - M8 and M9 2.0 um, M5 0.216 um
     - 2.51
     - 3.24
     - 4.04

A first set of variants was run by mistake with M8 and M9 at almost no resistance. It
still showed the same order: the M5 straps between the rails and the M8 stacks carry
most of the fence's drop, and the mesh most of the rest. M6 at twice the width gained
under 0.1 point, and an M8 pair in every gap between M6 pairs lost its VDD stacks
(the grid generator cut the net apart), so neither was kept.

What was built
--------------

The wider M5 straps were tried in a full run (``route_wall_markers.rst``). The router then left
149 markers at the SRAM pin edges of engine 1 where the narrower straps had left 64, and
the layout could not be extracted. The final layout therefore keeps M5 at 0.12 um and
widens M8 and M9 to 2.0 um, which moves the M9 feed points by 0.2 um. The bump plan was
written again by ``make bump_plan`` and copied to ``signoff/``.

The drop stays above the limit on every net. Closing it needs wider or more frequent M5
straps together with room for the router at the SRAM pin edges, or M9 straps on the
whole M7 period with a new bump plan. Neither was run.
