kind = "block"
kit = "asap7"
cells = 68000                  # ceiling at twice the planned 34,000 of two engines

[limits]
ir_drop_pct = 1.2              # the pair's share of 2.4%; the top holds the other 1.2%, and the drops add

[routing]
top_layer = "M7"
top_supply_layer = "M8"        # the top's M9 mesh joins the pair's M8 straps

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
