Engine pair layout
==================

These are the first layouts of ``mvr_engine_pair`` at 0.833 ns, from synthesis
to routed views, on the outline of the pair's floorplan notes (312.12 x 112.59
um). Each run used six threads. Slacks are in ps, setup at the slow corner and
hold at the fast one. Runs 1 and 2 used the first pair RTL (82,170 cells); runs
3 to 6 the RTL with ``pair_id``, ``rst`` and register access registered on entry
(82,259 cells in run 3, 82,255 from run 4 on, about 13,440 um2 of standard cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Routed WNS / TNS
     - Hold
     - Overflow
     - DRC
   * - P0
     - first placement
     - -121.3
     - not routed
     -
     -
     -
   * - P1
     - port registers set at their pins
     - -21.9
     - not routed
     -
     -
     -
   * - 1a
     - first tree and global route
     - -21.9
     - global route failed
     -
     - 4,257
     -
   * - 1
     - M6 straps cut back over the SRAMs
     - -17.4
     - -78.9 / -21,814
     - 0.8
     - 963
     - 0
   * - 2
     - skew bound of 40 ps, repair closes every end within reach
     - -31.7
     - -63.9 / -13,118
     - 0.8
     - about 1,000
     - 0
   * - 3
     - new RTL, inputs change no sooner than 20 ps
     - -35.9
     - -47.3 / -2,462
     - 9.8
     - about 950
     - 0
   * - 4
     - outputs back to a minimum of 0, input-enabled clock gates moved later
     - -32.8
     - -64.6 / -19,837
     - 10.6
     - about 900
     - 0
   * - 5
     - run 4 without the clock gate moves
     - -32.8
     - global route failed
     -
     - 1,187
     -
   * - 6
     - run 5 with a sixth of M4 in reserve
     - -32.8
     - stopped in detailed routing
     -
     - 883
     - 1 after 27 minutes
   * - 7
     - run 3's settings again
     - -20.3
     - -60.3 / -5,835
     - 10.3
     - 1,614
     - 0
   * - 8
     - east pins on M4 alone, the flow as it stands
     - -55.4 (one end)
     - global route failed
     -
     - not read
     -
   * - 9
     - run 8 with the global route's overflow handed to the router
     - -55.4 (one end)
     - stopped in detailed routing
     -
     - not read
     - 1,771 after two iterations

Port paths
----------

The first placement missed by 121 ps, and every failing path crossed the
pair's edge. The slices, skids and status registers stood among their
engine's logic, up to 250 um from their pins, while a port path has only 30%
of the period (225 ps after uncertainty):

::

    out scan_out        -121.3   13 ends
    out rec_data        -105.5  102 ends
    in  reg_addr         -83.3
    in  pair_id          -62.0

We now set every register within three cells of a data port beside its pin
before global placement and hold it there while the placer works. The scan
outputs pass the gate with ``scan_en``, so in the layout's own view they are
timed at the shift period. Registers that ports on two edges reach (``idle``,
``handover_busy``) are left to the placer. The placed WNS went to -21.9 ps,
within the 42 ps that the tree may start from.

Congestion at the SRAM walls
----------------------------

The first global route stopped with 4,257 tracks over capacity. Its map showed
columns of horizontal overflow over the SRAMs at every M5 strap, where M6, the
only horizontal layer over a macro, lost tracks to the M6 straps and the stack
pads. The router named 4,246 nets across the middle pairs of macros against
4,051 tracks. As at the top, the M6 straps are now cut back from every macro
(576 straps), and the next global route ended at 963 tracks, every edge with
free tracks. The router then closed with no marker in 2.5 minutes.

The margin stays small. In run 5 the same placement with 5,700 hold buffers
from the tree stopped again at 1,187 tracks, with nine edges short. The band
above the macro row is 26 um tall, and the wires of each engine's lanes cross
the macro walls there or on M6.

Skew and repair
---------------

Run 1 routed at -78.9 ps. A resolver path in engine 1 lost 54 ps to skew
between two registers of one module (launch at 351 ps, capture at 297 ps), and
the repair, which went by the handover_busy port path that could not be met,
gave up on the rest. Run 2 bounds the tree to 40 ps of skew (60 ps reached, 43
in run 3) and lets repair close every end within reach. The register paths
then met but for a few ps.

Input hold
----------

In run 2 most failing ends were inputs, and the hold repair had put up to 140
ps of slow-corner delay on them, for instance on ``handover_in_mv[154]``:

::

    hold50633/Y (BUFx3)     18.6
    hold57315/Y (BUFx2)     17.3
    hold57316/Y (BUFx2)     17.6
    hold105109/Y (BUFx2)    28.4
    hold105110/Y (HB2xp67)  56.9
    slack                  -63.9

With a minimum input delay of 0 at the mean arrival, each input register needs
the clock's 5% derate, the hold uncertainty and the 10 ps margin from its
input. Every input is driven from a register, whose output changes no sooner
than 23 ps after its clock at the fast corner, so the inputs now change no
sooner than 20 ps after the mean arrival. Run 3 ended at -47.3 ps and -2,462 ps
of TNS.

Run 3 also asked outputs to hold 20 ps, which added hold buffers on the output
paths (``rec_data``, ``reg_rdata``, -25 ps). Outputs leave registers and keep
the 20 ps without it, so run 4 went back to a minimum of 0 there.

Clock gates enabled from inputs
-------------------------------

The worst ends of run 3 were clock gates whose enable an input reaches: the
hand-over skid and the collocated response skids load their data while the
incoming valid is high. A gate's clock pin stands at the head of its branch,
110 ps before the mean register arrival:

::

    handover_in_valid (in)                 958.3
    u_handover_in.u_spare...u_icg/ENA     1054.5
    clock network delay (gate)             252.4
    slack                                  -47.3

Run 4 moved the 72 such gates to later nets of the tree, up to 48 ps later,
as far as their registers stayed within 30 ps of the mean. Their registers'
inputs then needed more hold delay, and the hand-over skid's 583 ends failed by
up to 64.6 ps. The moves were taken back. The lasting fix is in the RTL: a skid
whose data registers load without the incoming valid (or on a registered copy
of it) removes these paths.

Run 5 left the gates in place, reached -24.9 ps after the tree and stopped at
global route (above). Run 6 kept a sixth of M4 in reserve instead of a quarter.
The global route passed with 883 tracks over capacity, but its repair took SLVT
to 27.9%, the share step brought it back to 23% at -171 ps, and the detailed
router still had one marker after 587, 827 and 229 seconds of its three calls.
We stopped it and went back to a quarter.

Run 7 repeats run 3's constraints and settings. Its
netlist came out 4 cells smaller than run 3's, it placed at -20.3 ps and built
a tree of 39 ps skew, but the repair on the global route took SLVT to 31.2%,
and the share step brought it back to 23% at -80.8 ps. The ECO recovered to
-60.3 ps. Its failing ends:

::

    in>reg  u_handover_in                  8 ends   -60.3
    reg>reg g_engine[0] stores            73 ends   -52.9
    reg>reg g_engine[1] resolver          98 ends   -49.1
    reg>reg g_engine[0] register access    3 ends   -43.9
    in>reg  idle[1]                        1 end    -34.4

East pins on one layer
----------------------

The top found that the high pair, mirrored about the x axis, had no origin that
kept both its M4 and its M6 east pins on the top's tracks (M4 tracks start at 12
nm, M6 at 16 nm), and 338 M6 pins had no access point. Run 8 puts every east pin
on M4. It placed at -55.4 ps on one end alone (``handover_in_valid`` to the
skid's ``loop_ready``) and stopped at the global route, at the SRAM walls again
(137% at x = 130 um). Run 9 let the global route hand its overflow to the
detailed router. Its repair first took SLVT to 30.6%, which the share step
undid at -237 ps, and the router still had 1,771 markers after two iterations of
four minutes, so we stopped it and took the change back.

Runs 10 to 12
-------------

Run 10 took a different floorplan: both SRAM pairs of an engine at the pair's
outer edge, with an outer lane of 8 um (18 um for engine 1, whose lane also
holds the east ports' registers) and an inner lane of 14 um, so that the
engines' logic would fill one open region over the pair's middle. The global
route ended with 19,703 tracks of overflow, about five times run 7's, most of
it horizontal over engine 0's inner lane and its above-row pair, where the
lanes' wires now had to cross two macros. We took it back.

Run 11 is run 8's floorplan with four changes: synthesis counts no clock tree
at the ports (the clock had gone out of reach for the whole pair), the
collocated-response skids' gates open on their registered ready,
``handover_busy`` no longer reads the hand-over port, and the views gain a
typical corner. It placed at +9.5 ps, with no negative slack. The tree took it
to -49.4 ps, and the repair after the global route wanted 29.7% SLVT, whose
return to 23% left -102.4 ps. The global route passed and the router ended
with no marker, but the ECO's own routing left 7 shorts over the above-row
SRAMs after three rounds, and extraction stopped on them.

Run 12 is run 11 with the global route's overflow (3,295 tracks, 37 edges
short) handed to the detailed router, and with the ECO's result dropped when
its routing leaves violations. The router again ended with no marker in 7.4
minutes. The ECO again left 24 violations (44 faults for extraction) and was
dropped, so the final layout is the routed one:

::

   setup wns slow -355.8    hold wns fast 5.0    setup wns fast -60.6
   g_engine[0].u_engine.u_decode.current_y[2] -> u_above.line_addr[4]
     remap110764/Y (NOR2x1_ASAP7_75t_SL)   393.8 ps

The worst paths run through cells left small by the share step and over the
detours that the router took around the walls. The whole run took 31 minutes
on eight threads, beside the continuous-integration trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Final (setup / hold)
     - Router markers
   * - 10
     - not read
     - not read
     - stopped
     - 19,703
     -
     -
   * - 11
     - +9.5
     - -49.4
     - -102.4
     - passed
     - ECO stopped at extraction
     - 0 at route, 7 after the ECO
   * - 12
     - +9.5
     - -49.4
     - -102.8
     - 3,295
     - -355.8 / +5.0
     - 0 (ECO dropped)

Runs 13 to 16: the lanes of the above-row macros
------------------------------------------------

Run 13 rebuilt run 12 on a fresh machine from the same commit and gave the
same figures to the tenth of a ps (-355.8 ps final, +5.0 ps hold). The
global route's own metric, which the route-stage flow check reads, is
-326.3 ps: the repair step logs -102.8 ps before the router reroutes its
overflow. Read on the extracted routed layout, half of the 600 worst paths
pass a net of over 30 fF, and the worst one is a single wire:

::

   g_engine[0].u_engine._42066_/Y (AND4x2)     66.1 fF   99.3 ps
   remap110764/Y (NOR2x1)                      9.3 fF  393.8 ps
     net _12361_: driver at (83.7, 6.5) um, load at (135.2, 5.7) um,
     52 um apart, 283 um routed

Both cells stand at the foot of the macro row, on either side of engine 0's
east wall (``u_above_mv1`` and ``u_above_mv0``), and the wire climbs over the
84 um walls. The cause is the macros' lanes: engine 0's reference macro faced
the outer lane, ``u_above_mv1`` the inner lane and ``u_above_mv0`` the channel
between the engines, so the address and the read data of the three above-row
macros, which feed the same neighbour registers, were split three ways. The
ECO could not help: its first round moved the worst slack from -355.8 to
-349.5 ps, since buffering a wire that detours does not shorten it.

Runs 14 to 16 kept run 13's netlist and moved only the macros, judged at the
global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes (engine 0, engine 1)
     - After the tree
     - After global route
     - Negative slack (ns)
     - Overflow
     - Router
   * - 13
     - run 12's: motion macros split
     - -49.4
     - -326.3
     - -40.7
     - 3,601
     - 0 markers
   * - 14
     - both engines: motion macros on the inner lane, reference on the channel
     - -30.1
     - -101.6
     - -8.8
     - 10,169
     - 6,769 markers, not closed
   * - 15
     - both engines: motion macros on the inner lane, reference outside
     - -65.2
     - -119.7
     - -21.2
     - 23,152
     - stopped
   * - 16
     - engine 0 as run 14, engine 1 as run 13
     - -52.8
     - -110.1
     - -11.0
     - 3,001
     - not judged

In runs 14 and 15 the overflow gathered in the band east of the channel (x
180 to 220 um), which then carries engine 0's ports to the east edge, the link
from engine 0 to engine 1 and engine 1's hand-over out, all on their way to or
from engine 1's inner lane. Run 16 turns only engine 0, whose above-row paths
were the worst, and keeps engine 1's motion macro on the channel below the
hand-over pins. A second run of the previous trial's router, stopped by its
make process but not by the router itself, wrote into run 16's folder during
its detailed route, so run 16's router result is not counted. Run 16's
floorplan is the one of the release layout that follows.

Runs 17 and 18: the release layout
----------------------------------

Run 17 is run 16's floorplan on the RTL with the four defect mends
(runs/rtl_defects_3_0.rst), synthesized at four threads to 81,526 cells. It
placed at -15.4 ps, reached -49.5 ps after the tree and -75.1 ps after the
global route (4.8 ns of negative slack, 1,099 tracks of overflow), and the
router closed with no marker. The routed, extracted layout read -47.6 ps, and
the ECO, whose routing now left no violation, brought it to -14.5 ps with
+7.6 ps of hold. The worst end is a chain of about 30 cells in engine 1's
resolver, with no long wire:

::

   g_engine[1].u_engine.u_resolver.c6_col_shifted[17] -> c7_predicted[51]
   data arrival 1134.6   required 1120.0   slack -14.5

The repair after the global route asked for 32.5% SLVT and the share step
held 23%. The limit of 25% counts the cells of both levels, so run 18 lets the
pair keep 24.5% while the top keeps 23%. It gave -74.3 ps after the global
route and -11.3 ps final (+6.3 ps hold); the ECO's rounds ended at 23.8% SLVT,
below the target, so the remaining miss is not the share. The threshold
recovery after the ECO took the pair's share to 14.1%.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Routed
     - Final (setup / hold)
     - Router markers
   * - 17
     - -15.4
     - -49.5
     - -75.1
     - 1,099
     - -47.6
     - -14.5 / +7.6
     - 0, and 0 after the ECO
   * - 18
     - -15.4
     - -49.5
     - -74.3
     - 1,099
     - -47.5
     - -11.3 / +6.3
     - 0, and 0 after the ECO

Run 18 was the pair's layout of release 3.0 until the hand-over changed.

Runs 19 and 20: the picture marks
---------------------------------

The hand-over's picture counts were replaced by picture marks
(runs/handover_marks_3_0.rst), on run 16's floorplan and settings. Run 19 took
the first version of the marks (commit 84db50d). It reached -77.4 ps after the
global route with 1,235 tracks of overflow, but the router left 56 markers
after its second call and the three rounds of marked nets: 34 shorts on M6 and
the rest cut, corner and end-of-line spacing, all within 0.5 um of two SRAM pin
edges, engine 0's collocated window on its west edge (x = 22.6 to 23.0 um, y =
60 to 90 um) and engine 1's second motion macro on its east edge (x = 210 to
215 um, y = 0 to 50 um). The ECO's extraction refused the shorts (RCX-0577,
68 faults), so run 19 has no final.

Two repairs were tried and neither was taken:

- A hard placement blockage of 2.16 um along every SRAM pin edge, as at the
  top's record banks. The global route read -135.3 ps with 2,106 tracks of
  overflow (the SLVT share asked 31.1%), so the run was stopped in its
  detailed route.
- A fourth repair round that takes the wires of every net within 2 um of a
  remaining marker (2,116 nets on run 19) and routes them again. It ended
  with 94 markers.

Run 20 takes the second version of the marks, with ``route_loop`` (commit 9a0b7d5), whose
netlist came out at 84,373 cells. It placed at -9.4 ps, reached -36.9 ps after
the tree and -38.3 ps after the global route with 1,088 tracks of overflow,
and the router closed with no marker. The routed, extracted layout read
-48.8 ps and the ECO's three rounds brought it to -13.7 ps with +8.8 ps of
hold, with no marker after the ECO. The worst end is now an output port of
the hand-over slice:

::

   u_handover_out.g_gated.u_data.g_slice[2].bits[16] -> handover_out_mv[15]
   slack -13.7 (output port, 30% budget)

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Routed
     - Final (setup / hold)
     - Router markers
   * - 19
     - not read
     - not read
     - -77.4
     - 1,235
     - not extracted
     - none
     - 56
   * - 20
     - -9.4
     - -36.9
     - -38.3
     - 1,088
     - -48.8
     - -13.7 / +8.8
     - 0, and 0 after the ECO

Runs 21 to 23: the slice mend and the pin edges
-----------------------------------------------

The hand-over slice was mended once more (runs/handover_marks_3_0.rst,
commit f16c24d), which took the netlist to 84,372 cells. On run 20's
floorplan, run 21 reached -69.8 ps after the global route with 1,628 tracks
of overflow, and the router left 32 shorts on M6, in three groups: at engine
0's collocated window on its west edge (x = 22.6 to 23.4 um, y = 66 to
81 um), over engine 0's second motion macro at the first M5 strap pair
inside its west edge (x = 103.2 to 104.0 um), and at engine 1's second
motion macro on its east edge (x = 200 to 211.5 um). The ECO's extraction
refused them (63 faults). The first and the third group stand beside pin
edges with an M5 strap pair within 0.6 um, where run 19's shorts stood too:
the wires from the pins climb to M5 and M6 beside the edge, and the M6 pads
of the strap pair's stacks (0.51 um tall, one every 5.4 um) leave them no
room.

- Run 22 kept cells 2.16 um back from every pin edge with hard placement
  blockages. It read -98.8 ps after the global route with 2,146 tracks of
  overflow and still left 32 shorts; not taken.
- Routing the 63 marked nets of run 21 again from a new incremental global
  route left 38 violations (M6 spacing); not taken.
- Run 23 moves each back-to-back pair of macros by at most half an M5 period
  so that both pin edges stand about 1.9 um from the nearest strap pair
  (doc/pair_floorplan.rst, Macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Routed
     - Final (setup / hold)
     - Router markers
   * - 21
     - not read
     - not read
     - -69.8
     - 1,628
     - not extracted
     - none
     - 32
   * - 22
     - not read
     - not read
     - -98.8
     - 2,146
     - not extracted
     - none
     - 32
   * - 23
     - +4.1
     - -39.4
     - -34.5
     - 792
     - -44.7
     - -4.6 / +7.3
     - 0, and 0 after the ECO

Run 23 was the pair's layout of release 3.0 up to commit 10ce0e5. Its worst
end after the ECO is a hand-over input port (``handover_in_mv[155]`` into the
receiving skid, 30% budget) at -4.6 ps, with 87.1 ps of negative slack in all. The SLVT share
after the threshold recovery is 12.56% of the pair's cells.

Runs 24 and 25: the hand-over over a power-off
----------------------------------------------

The links between the pairs keep their count over a power-off
(runs/handover_poweroff_3_0.rst, commit 5db5f3b), which adds two pins and a
few registers and took synthesis to 84,958 cells. Run 24 is this RTL on the
flow of run 23, at eight threads. Its worst ends are input ports: the seven
chains of engine 0 start at the west end of their strips, so ``scan_in[0]``
crosses the whole pair to ``u_decode.scale[335]`` inside the input's 30%
(-24.5 ps), and the hand-over inputs into the receiving skid carry hold
buffers (``handover_in_mv[144]``, -15.9 ps), 3,293 ps of negative slack in
all.

Run 25 starts each chain at its engine's flop nearest to the scan input and
keeps that head when the chains are stitched again by clock leaf. The pair
improved to -11.4 ps (259 ps in all), but its views raised the hold times of
its inputs at FF by 15 to 20 ps (``handover_in_mv`` 171 to 189 ps on average),
and the top's global route on them stopped with GRT-0232 (overflow 17,178 and
19,084 with the top's chain order of either version, in the channel between
``u_pair_low`` and the packer's lower bank), where run 24's views route. Run 25
was not taken, and the flow change was reverted (commit 45c8fa4).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Routed
     - Final (setup / hold)
     - Router markers
   * - 24
     - -1.9
     - -26.6
     - -66.9
     - 931
     - -53.5
     - -24.5 / +2.5
     - 0, and 0 after the ECO
   * - 25
     - -10.8
     - -47.7
     - -48.2
     - 913
     - -29.6
     - -11.4 / +7.4
     - 0, and 0 after the ECO

Run 24 is the pair's layout of release 3.0 from commit 5db5f3b on. The SLVT
share after the threshold recovery is 13.83% of its cells (9.85% in run 25).

Runs 26 to 29: the lower pair ahead, chain heads at the pins
------------------------------------------------------------

The lower pair now sends engine 1's unmatched marks again after a reset of
the upper pair (runs/handover_poweroff_3_0.rst, Lower pair ahead, commit
208a6f3). Synthesis gave 84,774 cells.

Run 26 is this RTL on run 24's flow. It placed at -9.0 ps and read -61.9 ps
after the global route (``scan_in[0]`` to ``u_decode.scale[621]``, the chain
head at the west end of engine 0 again) with 739 tracks of overflow. The
ECO's first round reached -22.7 ps, and its second and third, in the same
session, ended at -26.6 and -26.7 ps, which the ECO kept. Its failing ends
were ``syn_valid[0]`` into two of engine 0's clock gates (-26.7 ps), a
store path of engine 1, ``col_rsp_valid[1]`` to ``idle[1]`` and
``pair_alone`` into the receiving skid's ``loop_ready`` (-13.0 ps).

Run 25's chain heads were chosen after the placement without pins, when the
scan inputs have no place yet, so every chain started at the flop of its
engine nearest the die's origin. Run 27 repeated that on the new RTL and
read -71.6 ps after the global route (``scan_in[12]`` to engine 1's syntax
skid at x = 22.6 um); it was stopped. The chains are now stitched after the
placement with the pins, each from the flop of its engine nearest its scan
input, and the stitching stops if a scan input has no pin (commit 3497eb1).

Run 28 is run 26 with that change. The placement without scan nets also left
shorter wires: 1,406 mm against 1,636 mm of global routes, 90 tracks of
overflow against 739, and 46% of the routing resources used against 54%.
The ECO now runs each round in a session of its own and takes the best clean
round (commit 65dc61b). Rerun so on run 26's routed layout, its rounds read
-22.7, -22.6 and -22.4 ps; on run 28 the rounds read -16.6, -14.5 and
-13.8 ps either way.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - After global route
     - Overflow
     - Routed
     - Final (setup / hold)
     - Router markers
   * - 26
     - -9.0
     - -23.8
     - -61.9
     - 739
     - -31.2
     - -26.7 / +5.9, and -22.4 / +8.7 with the ECO of 65dc61b
     - 0, and 0 after the ECO
   * - 27
     - not read
     - -44.5
     - -71.6
     - not read
     - stopped
     - none
     - none
   * - 28
     - +14.4
     - -23.2
     - -16.2
     - 90
     - -29.4
     - -13.8 / +10.9
     - 0, and 0 after the ECO
   * - 29
     - +22.8
     - -36.4
     - -35.3
     - 60
     - -12.1
     - -0.3 / +6.8
     - 0, and 0 after the ECO

Run 28's failing ends at SS are ports: 480 outputs within -13.8 ps (250
``rec_data``, 79 ``col_req_addr``, 64 ``reg_rdata``, hand-over outputs) and
33 inputs of the syntax and hand-over skids within -6.2 ps; no register path
and no scan input fails. The output paths carry hold buffers (61 ps at SS on
``rec_data[116]``). Their registers hang on engine 1's short trunk, whose
cell delay scales with the corner, while the reference at the mean arrival
hangs on engine 0's long trunk, whose wire does not. At FF the register
arrives 39 ps before the reference and needs delay for the outputs' 20 ps
hold, and at SS it arrives 42 ps after it, derates included. Each output
path therefore pays twice. The port skew step reads the slow corner alone
and moved none of them.

Run 28 also failed the scan chain check: engine 0's boundary slices
(``g_engine[0].u_rec_slice`` and the like) stand beside their pins on the
east edge, in engine 1's slab, and had joined engine 1's chains by place,
so five chains entered both engines' scopes. Stitched after the placement
without pins, they had stood in engine 0's half. A flop under an engine's
scope now joins that engine's chains wherever it stands (commit 4a74add).

Run 29 is run 28 with that change; its placement up to the stitching is run
28's. It read -35.3 ps after the global route (``idle[1]`` to its output
port) with 60 tracks of overflow, and -12.1 ps routed. The ECO's rounds read
-12.9, -11.9 and -0.3 ps, and the third was taken. Its final timing misses
by 0.3 ps at SS on two inputs, ``col_rsp_data[242]`` into engine 1's
collocated-response skid and ``handover_in_addr[2]`` into the receiving
skid, with 0.6 ps of negative slack in all, and holds +6.8 ps at FF. No
output port fails. Run 29 is the pair's layout of release 3.0 from commit
4a74add on.

Open
----

- Setup at the slow corner misses by 0.3 ps in the pair's own final timing
  (run 29) and by 1.7 ps in its sign-off run, on one input of engine 1's
  collocated-response skid; run 23 missed by 4.6 ps and run 24 by 24.5 ps.
- Run 29's scan outputs have no port buffer (runs/release_3_0.rst, fourth
  runs), since the chains are stitched after the flow buffers the ports.
- The top's layout on run 29's views does not finish (runs/top_layout.rst).
  The top asks about 200 ps of hold at the pair's inputs, so a few ps more in
  the pair's views move thousands of the top's hold buffers.
- Runs 19, 21 and 22 left shorts on M6 beside SRAM pin edges; run 23's macro
  positions routed with no marker in every layout since (runs 23 to 29).
- Sign-off of the pair is recorded in runs/release_3_0.rst.
- The SPEF of each corner comes from one set of extraction rules, which is all
  the kit has.
