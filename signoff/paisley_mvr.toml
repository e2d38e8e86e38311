include = "signoff/paisley_mvr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/paisley_mvr.v"
def = "build/flow/final/paisley_mvr.def"
gds = "build/flow/final/paisley_mvr.gds"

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
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and the clamps on the switchable chains' outputs are stitched in the layout"
