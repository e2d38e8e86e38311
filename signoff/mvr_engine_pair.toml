include = ["signoff/mvr_engine_pair.limits.toml"]
design = "designs/mvr_engine_pair.json"
patience = 4

[vars]
layout = "build/pair/final"

[files]
synth = "$layout/mvr_engine_pair_synth.v"
def = "$layout/mvr_engine_pair.def"
gds = "$layout/mvr_engine_pair.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvr_engine_pair.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/mvr_engine_pair.sdc"]
vars = { SDC_MODE = "scan_shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SECOND BENCH
# The pair is tested where it stands, so the top's second bench plays the row-mode cases,
# the combined merge pairs, the cut picture and the cases that the RTL of commits 336a966,
# bca0c4b and aeb95f3 fails here too. The route-match gate and the loop-back are reached by
# no run of the locked bench.
[[extra_bench]]
top = "paisley_mvr_tb"
files = [
  "rtl/mvr_clamp.sv",
  "rtl/mvr_col_fetch.sv",
  "rtl/mvr_power_ctrl.sv",
  "rtl/mvr_reciprocal.sv",
  "rtl/mvr_record_fifo.sv",
  "rtl/mvr_record_packer.sv",
  "rtl/mvr_reg_bridge.sv",
  "rtl/mvr_reset_ctrl.sv",
  "rtl/mvr_ring.sv",
  "rtl/mvr_ring_node.sv",
  "rtl/mvr_round_robin.sv",
  "rtl/mvr_sram_64x256.sv",
  "rtl/mvr_sync.sv",
  "rtl/paisley_mvr.sv",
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

# RESERVED INPUTS
[[allow]]
what = "unread_input"
names = ["col_rsp_data[121]", "col_rsp_data[122]", "col_rsp_data[123]", "col_rsp_data[124]", "col_rsp_data[125]", "col_rsp_data[126]", "col_rsp_data[127]", "col_rsp_data[249]", "col_rsp_data[250]", "col_rsp_data[251]", "col_rsp_data[252]", "col_rsp_data[253]", "col_rsp_data[254]", "col_rsp_data[255]"]
reason = "bits 127 to 121 of each engine's collocated record are its reserved field, which the pair does not store"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the pair's fourteen chains are stitched in the layout"

# PORT BUDGETS
# Every input of the pair reaches a register within 30% of the period and every output
# leaves a register, so the top keeps 40% of each crossing for its wires, repeaters and
# clamps. Every input is driven from a register of the top or of the other pair, whose
# output moves no sooner than 20 ps (2.4%) after the mean clock arrival; flat timing
# checks hold at each crossing with both levels' real clocks.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [2.4, 70]
output_pct = [0, 70]

# In shift the same 20 ps hold start is 0.2% of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.2, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
