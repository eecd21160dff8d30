include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

[files]
synth = "build/tl1_bank/synth/tl1_bank.v"
def = "build/tl1_bank/final/tl1_bank.def"
gds = "build/tl1_bank/final/tl1_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.sdc"]

# PORT BUDGETS
# Inputs arrive from the spine 500 ps into the cycle; outputs are at the pin 250 ps after the clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/tl1_sim_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/tl1_sim_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/tl1_sim_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
