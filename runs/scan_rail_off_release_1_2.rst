Scan with VDD_SW off on release 1.2
===================================

Release 1.2 opens every clamp while ``scan_en`` is high, so that a shifted
isolation bit can never block engine 1's chains. We wrote the rail-off scan
run (``make scan_rail_off``, ``tests/scan_rail_off/``) to show what that costs
before changing anything. It runs the final netlist in four states: a reset
with ``pwr_sw_off_req`` high, every net leaving VDD_SW forced unknown,
``scan_en`` raised, known patterns shifted through the always-on chains, one
capture and a second shift. It requires every clamp output to stay 0
throughout, every always-on chain to shift its pattern, and no unknown to
reach an always-on flop.

``make scan_rail_off_base`` runs it on release 1.2's final netlist, as
``make base`` rebuilds it from commit 2895592 (its DEF is the release run's,
byte for byte). The run failed, as it must, in 2 minutes 18 seconds.

The clamp check and the scan check reject the netlist first, since its clamp
enable has no ``rail_off`` term (they still write the forces and the chain
table that the run reads):

::

   violations 519
   CLAMPS FAIL
     chain 8: read by u_clamp_scan_out_8 (AND2x2_ASAP7_75t_L), which is no clamp: enable net12308 comes from scan_en, u_power.iso_on$_DFFE_PP_
     (chains 9 to 14 alike)
   SCAN CHAINS FAIL

The simulation:

::

   255000 ERROR: 518 clamp outputs not 0 with scan_en 1, such as g_engine[1].g_clamp.u_clamp_col_req.g_bit[0].u_and
   chain  0 VDD    length  1614: in 64 checked 0 wrong 0 unknown, captured 1614 with 76 unknown, out 64 checked 0 wrong 0 unknown
   chain  1 VDD    length  1614: in 64 checked 0 wrong 0 unknown, captured 1614 with 7 unknown, out 64 checked 0 wrong 0 unknown
   chain  4 VDD    length  1614: in 64 checked 0 wrong 0 unknown, captured 1614 with 43 unknown, out 64 checked 0 wrong 0 unknown
   chain  6 VDD    length  1614: in 64 checked 0 wrong 0 unknown, captured 1614 with 90 unknown, out 64 checked 0 wrong 0 unknown
   chain  7 VDD    length  1612: in 66 checked 0 wrong 0 unknown, captured 1612 with 38 unknown, out 66 checked 0 wrong 0 unknown
   chain  8 VDD_SW length  1437: scan_out not 0 in 3354 samples
   clamp outputs sampled 6716 times, 6713 samples with an output not 0
   ERROR: tests/scan_rail_off/scan_rail_off_tb.sv:286: SCAN RAIL OFF FAIL: 12 of 16 chains, 6713 clamp samples not 0, 10 errors

The shifts themselves pass: with ``scan_en`` high every always-on flop takes
its scan input, so the patterns come out whole. The one capture is what
fails. 254 always-on flops in five chains capture an unknown from engine 1
through the open clamps, and every clamp output leaves 0 for as long as
``scan_en`` is high. The seven VDD_SW chains pass unknowns to ``scan_out``.

The same run on release 1.3's final netlist passes (runs/release_1_3.rst).
The run forces the nets that leave VDD_SW rather than every VDD_SW cell, which
is the same for the always-on logic, and holds the read data of the six
always-on SRAMs at 0, because the kit's models read unknown while disabled.
It checks that captured bits are known, not their values.
