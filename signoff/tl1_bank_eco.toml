include = "signoff/tl1_bank.limits.toml"
design = "build/eco/src/designs/tl1_bank.json"

[files]
synth = "build/tl1_bank/synth/tl1_bank.v"
def = "build/tl1_bank_eco/final/tl1_bank.def"
gds = "build/tl1_bank_eco/final/tl1_bank.gds"

# RELEASE 1.3
# The ECO starts from the base bank (release 1.3's routed bank) and changes only metal and the pins of four spare
# gates.
[frozen]
start = "build/tl1_bank/final/tl1_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
# The scan outputs are gated by scan_en, so with scan_en at 0 they are compared with the RTL's 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# The ECO's own fault: one chain end back on its buffer, ungated
[[fault]]
name = "chain_ungated"
build = "python3 scripts/eco_ungate.py build/tl1_bank_eco/final/tl1_bank.def scan_out_driver_0"
fails = "equiv"
