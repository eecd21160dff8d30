include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"

[files]
synth = "build/tl1_top/synth/tl1_top.v"
def = "build/tl1_top/place/3_place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tl1_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.sdc"]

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

# SENSOR
[[macro]]
name = "tl1_sensor"
lef = "views/tl1_sensor.lef"
lib = { slow = "views/tl1_sensor_ss.lib", typical = "views/tl1_sensor_tt.lib", fast = "views/tl1_sensor_ff.lib" }
model = ["tb/tl1_sim_pkg.sv", "tb/models/tl1_sensor_model.sv"]

# BANK PARTITION
[[macro]]
name = "tl1_bank"
lef = "build/tl1_bank/views/tl1_bank.lef"
lib = { slow = "build/tl1_bank/views/tl1_bank_ss.lib", typical = "build/tl1_bank/views/tl1_bank_tt.lib", fast = "build/tl1_bank/views/tl1_bank_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine flops are swapped for scan flops after the floorplan and stitched after global placement"

# SUPPLY
# Bumps of each rail on a 50 um grid, one VDD and one VSS bump over the sensor. Each bump is a
# point on the centre line of the M9 strap under it: the mesh pairs VDD and VSS straps 12.5 um
# apart on a 25 um pitch, with one pair 6.25 um either side of the sensor's centre (120.592, 129.616).
[power]
sources.VDD = [
    ["M9", 14.342, 29.616], ["M9", 64.342, 29.616], ["M9", 114.342, 29.616], ["M9", 164.342, 29.616], ["M9", 214.342, 29.616],
    ["M9", 14.342, 79.616], ["M9", 64.342, 79.616], ["M9", 114.342, 79.616], ["M9", 164.342, 79.616], ["M9", 214.342, 79.616],
    ["M9", 14.342, 129.616], ["M9", 64.342, 129.616], ["M9", 114.342, 129.616], ["M9", 164.342, 129.616], ["M9", 214.342, 129.616],
    ["M9", 14.342, 179.616], ["M9", 64.342, 179.616], ["M9", 114.342, 179.616], ["M9", 164.342, 179.616], ["M9", 214.342, 179.616],
    ["M9", 14.342, 229.616], ["M9", 64.342, 229.616], ["M9", 114.342, 229.616], ["M9", 164.342, 229.616], ["M9", 214.342, 229.616],
]
sources.VSS = [
    ["M9", 26.842, 29.616], ["M9", 76.842, 29.616], ["M9", 126.842, 29.616], ["M9", 176.842, 29.616], ["M9", 226.842, 29.616],
    ["M9", 26.842, 79.616], ["M9", 76.842, 79.616], ["M9", 126.842, 79.616], ["M9", 176.842, 79.616], ["M9", 226.842, 79.616],
    ["M9", 26.842, 129.616], ["M9", 76.842, 129.616], ["M9", 126.842, 129.616], ["M9", 176.842, 129.616], ["M9", 226.842, 129.616],
    ["M9", 26.842, 179.616], ["M9", 76.842, 179.616], ["M9", 126.842, 179.616], ["M9", 176.842, 179.616], ["M9", 226.842, 179.616],
    ["M9", 26.842, 229.616], ["M9", 76.842, 229.616], ["M9", 126.842, 229.616], ["M9", 176.842, 229.616], ["M9", 226.842, 229.616],
]
