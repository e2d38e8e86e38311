kind = "block"
kit = "asap7"
cells = 20000                  # ceiling at twice the planned 10,000 of the shared section; the engine pairs are a level of their own

[limits]
ir_drop_pct = 1.2              # the top's share of 2.4% (3% at 1.25 times the workload's power); the pair holds the other 1.2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_64x256 = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "func_sw_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "func_sw_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = ["syn_*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["rec_*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_pu"
max = 9.0

[[goal]]
figure = "bench_mpu_per_s"
min = 533

# OUTLINE
# Die of four engines at 62% starting utilization over both levels (about 365 x 228 um)
[[goal]]
figure = "die_area_um2"
max = 84000

# Rectangle of about 1.6:1, die width over height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.52
max = 1.68
