First clock tree: scan_en in the flow's timing mode
===================================================

The first clock tree (102,071-cell netlist) built a ``clk`` tree of 3,652 buffers,
latency 280 to 321 ps, skew 41 ps. The repair after it was steered by false paths:

::

   [INFO LPN-0116] The worst path runs from scan_en to
   g_engine\[0\].u_engine.u_above_mv0.u_macro/wd_in[6], with slack -447.793.

The flow's timing mode leaves ``scan_en`` free, so that the chains get hold repair.
That also timed ``scan_en`` at the 833 ps clock through the clamp enables into the
engines, with 40% of the period as input delay. Neither sign-off mode has these paths:
``func`` holds ``scan_en`` at 0, and ``scan_shift`` runs at 10 ns. Hold repair added
10,659 buffers at a hold margin of 20 ps.

Fixes:

- In the flow's mode the constraints bound paths from ``scan_en`` by the shift period
  (``set_max_delay 10000 -from scan_en``). The sign-off modes are unchanged.
- ``HOLD_SLACK_MARGIN`` went from 20 to 10 ps.

The SRAM clocks were checked on this tree. Every macro is clocked through its own clock
gate, which the tree treats as a register sink, so the macros came out at 274 ps
against 280 to 321 ps at the registers. They were not clocked 150 ps early, and their
clock pins were left connected through the tree step.

The switchable domain's clock gate had joined VDD_SW, because the step that moves
added buffers into the domain of their loads took every ungrouped cell. That step now
takes only buffers, inverters and tie cells, and the gate is placed at the fence's
south-east corner before the tree. The scan stitch also traced a synchronizer's input
through one inverter no further, and so ended the ``ring_clk`` chain on
``u_ring.u_off_sync.stage1``. It now traces through buffers and inverters.
