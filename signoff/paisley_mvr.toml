include = ["signoff/paisley_mvr.limits.toml", "signoff/paisley_mvr.bumps.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"

[files]
synth = "$layout/paisley_mvr_synth.v"
def = "$layout/paisley_mvr.def"
gds = "$layout/paisley_mvr.gds"

# PERIOD
# Release 3.0 runs at the specification's 1.2 GHz, which the four engines need for the
# throughput goal.
[[goal]]
figure = "period_ns"
max = 0.833

# MODES
[[mode]]
name = "func"
sdc = ["constraints/paisley_mvr.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "func_sw_off"
sdc = ["constraints/paisley_mvr.sdc"]
vars = { SDC_MODE = "func_sw_off" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/paisley_mvr.sdc"]
vars = { SDC_MODE = "scan_shift" }

# MACROS
# The engine pair is hardened once and placed twice. Its views come from its routed
# layout, its Liberty from a session of its own for each corner.
[[macro]]
name = "mvr_engine_pair"
lef = "build/pair/views/final/mvr_engine_pair.lef"
gds = "build/pair/views/final/mvr_engine_pair.gds"
lib = { slow = "build/pair/views/final/mvr_engine_pair_slow.lib", typical = "build/pair/views/final/mvr_engine_pair_typical.lib", fast = "build/pair/views/final/mvr_engine_pair_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SECOND BENCH
# The locked top plays a case by name, so the half-engine row-mode case, the combined merge
# pairs, the case that switches the hand-over route between pictures and a picture cut in
# its first row run on the same top. So do the cases that the RTL of commits 336a966 and
# bca0c4b fails, drop_run_route, which the RTL of 9a0b7d5 fails, and the power-offs with
# the lower pair ahead, which the RTL of aeb95f3 fails (tb/README.rst).
# Both tops also bind the rules between engine units that the stores and the resolver
# rely on (tests/bench2/engine_rules.sv).
[[extra_bench]]
top = "paisley_mvr_tb"
files = [
  "tb/macros/fakeram_256x128.sv",
  "tb/macros/fakeram_256x64.sv",
  "tb/macros/fakeram7_64x256.sv",
  "tb/mvr_tb_syntax_driver.sv",
  "tb/mvr_tb_record_checker.sv",
  "tb/mvr_tb_axi_slave.sv",
  "tb/mvr_tb_ring_master.sv",
  "tb/mvr_tb_port_monitor.sv",
  "tb/paisley_mvr_tb.sv",
  "tests/bench2/engine_rules.sv",
  "tests/bench2/power_rules.sv",
]
plusargs = ["+test=row1 +seed=12", "+test=merge_pairs +seed=17", "+test=row_switch +seed=19", "+test=row_switch_late +seed=20", "+test=pic_cut +seed=21", "+test=malformed_area +seed=22", "+test=col_window_wrap +seed=23", "+test=pic_drop_fetch +seed=24", "+test=handover_stale +seed=25", "+test=handover_restart +start=reset +seed=26", "+test=handover_restart +start=wake +seed=27", "+test=drop_run +seed=28", "+test=drop_run_late_receiver +seed=29", "+test=drop_run_half +seed=30", "+test=drop_run_long +seed=31", "+test=drop_run_route +seed=32", "+test=handover_off_engine0 +seed=33", "+test=handover_off_engine0_three +seed=34", "+test=handover_off_engine1_short +seed=35", "+test=handover_off_engine1_pic_after +seed=36", "+test=handover_off_engine1_long +seed=37", "+test=handover_off_engine1_half +seed=38", "+test=handover_off_engine0_half +seed=39", "+test=handover_off_engine1_cut +seed=40", "+test=handover_off_engine1_ahead +seed=41", "+test=handover_off_engine1_ahead_first +seed=42", "+test=handover_off_engine1_ahead_marked +seed=45", "+test=handover_off_engine1_ahead_marked_three +seed=46", "+test=handover_off_engine1_ahead_request +seed=47", "+test=handover_off_engine1_ahead_reset +seed=48", "+test=handover_off_engine1_ahead_rail_half +seed=49"]

# Power sequences around a case need their own top, because the locked one runs a named
# case only with every engine powered.
[[extra_bench]]
top = "paisley_mvr_rail_tb"
files = [
  "tb/macros/fakeram_256x128.sv",
  "tb/macros/fakeram_256x64.sv",
  "tb/macros/fakeram7_64x256.sv",
  "tb/mvr_tb_syntax_driver.sv",
  "tb/mvr_tb_record_checker.sv",
  "tb/mvr_tb_axi_slave.sv",
  "tb/mvr_tb_ring_master.sv",
  "tb/mvr_tb_port_monitor.sv",
  "tests/bench2/power_rules.sv",
  "tests/bench2/rail_scan_access.sv",
  "tests/bench2/paisley_mvr_rail_tb.sv",
  "tests/bench2/engine_rules.sv",
]
plusargs = [
  "+test=row1 +off=before +seed=13",
  "+test=row1 +off=during +seed=14",
  "+test=row1 +off=scan +seed=15",
  "+test=row1 +off=again +seed=16",
  "+test=row1 +off=wake +seed=18",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and the clamps on the switchable chains' outputs are stitched in the layout"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_rdata[88]", "axi_rdata[89]", "axi_rdata[90]", "axi_rdata[91]", "axi_rdata[92]", "axi_rdata[93]", "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[96]", "axi_rdata[97]", "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]", "axi_rdata[101]", "axi_rdata[102]", "axi_rdata[103]", "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "bits 127 to 88 of a collocated record are reserved and never read"

# SCAN PORTS IN THE FUNCTIONAL MODES
# The limits budget the scan ports in scan_shift only. In the functional modes the
# same 40% of the period applies, so that every port keeps a bound.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 40]
output_pct = [0, 40]

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["u_pair_high.scan_out", "u_pair_low.scan_out"]
to = ["scan_out"]
modes = ["func", "func_sw_off"]
reason = "each chain of a pair leaves it through an AND with scan_en, so the pairs' scan_out pins hold 0 while scan_en is low in the functional modes, and the pair's timing views carry no arc for them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "the core reset is asynchronous at the pin and enters the clk domain through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1"]
reason = "the ring reset is asynchronous at the pin and enters the ring_clk domain through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_off_req"]
to = ["u_power.u_req_sync.stage1"]
reason = "the chip's power controller drives the off request asynchronously, as a four-phase handshake, into the unscanned two-flop synchronizer that the sequencer and rail_off read"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.domain_stopped", "u_ring.g_node[*].u_bridge.ack", "u_ring.g_node[*].u_node.req"]
reason = "the off status and the request and acknowledge of each ring node's four-phase handshake between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_node[*].u_node.held_write", "u_ring.g_node[*].u_node.held_wdata", "u_ring.g_node[*].u_node.held_addr"]
to = ["u_ring.g_node[*].u_bridge.access_write", "u_ring.g_node[*].u_bridge.access_wdata", "u_ring.g_node[*].u_bridge.access_addr"]
reason = "the ring side holds the access while its request is high, and the core side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_node[*].u_bridge.ack_rdata"]
to = ["u_ring.g_node[*].u_node.result"]
reason = "the core side holds the read data while its acknowledge is high, and the ring side takes it on the synchronized acknowledge"
