# Isolation held in scan while VDD_SW is off: the edits on release 1.2's routed layout.
#
#   register NAME SPARE         the RTL register that a spare flop takes over
#   connect INSTANCE PIN NET    NET is made if it does not exist
#   disconnect INSTANCE PIN
#
# Each spare named here loses its tie net first. Base nets are named as in release 1.2's
# final netlist; the ones made here start with eco_. Existing nets are tapped where their
# wires stay at M6 and below, so that M7 keeps its wires.

# REQUEST SYNCHRONIZER, OFF THE SCAN CHAINS
register u_power.u_req_sync.stage1 spare_x4_y0_dff_0
register u_power.u_req_sync.stage2 spare_x3_y0_dff_0
connect spare_x4_y0_dff_0 D net1136                 ;# pwr_sw_off_req after its input buffer
connect spare_x4_y0_dff_0 QN eco_req_stage1_n
connect spare_x4_y0_inv_0 A eco_req_stage1_n
connect spare_x4_y0_inv_0 Y eco_req_stage1
connect spare_x3_y0_dff_0 D eco_req_stage1
connect spare_x3_y0_dff_0 QN eco_req_sync_n

# SEQUENCER
# The old stage 2 keeps only its scan path: each functional load of its QN moves over.
connect _12824_ A eco_req_sync_n
connect _15717_ A1 eco_req_sync_n
connect _15722_ E eco_req_sync_n
connect _15725_ B3 eco_req_sync_n
connect _15736_ A3 eco_req_sync_n

# RAIL_OFF
# set = rst OR (ack AND NOT sw_clock_on), next = req_sync AND (rail_off OR set). The flop
# holds rail_off itself, as the RTL's register does, so its QN is NOT rail_off.
register u_power.rail_off spare_x3_y1_dff_0
connect spare_x3_y0_inv_0 A eco_req_sync_n
connect spare_x3_y0_inv_0 Y eco_req_sync
connect spare_x3_y0_inv_1 A _01248_                 ;# ack's QN
connect spare_x3_y0_inv_1 Y eco_ack
connect spare_x3_y0_nand2_0 A eco_ack
connect spare_x3_y0_nand2_0 B _01246_               ;# sw_clock_on's QN
connect spare_x3_y0_nand2_0 Y eco_ack_stopped_n
connect spare_x3_y0_nand2_1 A _04552_               ;# NOT rst_core, beside power control
connect spare_x3_y0_nand2_1 B eco_ack_stopped_n
connect spare_x3_y0_nand2_1 Y eco_rail_off_set
connect spare_x3_y0_inv_2 A eco_rail_off_n
connect spare_x3_y0_inv_2 Y eco_rail_off
connect spare_x3_y0_oai22_0 A1 eco_req_sync
connect spare_x3_y0_oai22_0 A2 eco_req_sync
connect spare_x3_y0_oai22_0 B1 eco_rail_off
connect spare_x3_y0_oai22_0 B2 eco_rail_off_set
connect spare_x3_y0_oai22_0 Y eco_rail_off_next_n
connect spare_x3_y0_inv_3 A eco_rail_off_next_n
connect spare_x3_y0_inv_3 Y eco_rail_off_next
connect spare_x3_y1_dff_0 D eco_rail_off_next
connect spare_x3_y1_dff_0 QN eco_rail_off_n

# CLAMP ENABLE
# The OR2 of release 1.2 keeps its inputs and its place beside iso_on. A spare clamp of
# the band, an AND2 on VDD a few um away, takes its output and NOT rail_off and drives the
# enable tree, so iso_on's path grows by that one gate and its wires.
connect _14955_ Y eco_clamp_pass_iso
connect spare_clamp_0 A eco_clamp_pass_iso
connect spare_clamp_0 B eco_rail_off_n
connect spare_clamp_0 Y _07611_                     ;# root of the clamp enable tree
