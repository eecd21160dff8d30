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
# Bumps of each rail on a 50 um grid, one VDD and one VSS bump over the sensor. Each bump is a point where M8 and M9
# straps of its net cross: the mesh pairs VDD and VSS straps 12.5 um apart on a 25 um pitch, with one pair 6.25 um
# either side of the sensor's centre (111.952, 119.440), VSS to the south-west and VDD to the north-east.
[power]
sources.VDD = [
    ["M9", 18.202, 25.690], ["M9", 68.202, 25.690], ["M9", 118.202, 25.690], ["M9", 168.202, 25.690], ["M9", 218.202, 25.690],
    ["M9", 18.202, 75.690], ["M9", 68.202, 75.690], ["M9", 118.202, 75.690], ["M9", 168.202, 75.690], ["M9", 218.202, 75.690],
    ["M9", 18.202, 125.690], ["M9", 68.202, 125.690], ["M9", 118.202, 125.690], ["M9", 168.202, 125.690], ["M9", 218.202, 125.690],
    ["M9", 18.202, 175.690], ["M9", 68.202, 175.690], ["M9", 118.202, 175.690], ["M9", 168.202, 175.690], ["M9", 218.202, 175.690],
    ["M9", 18.202, 225.690], ["M9", 68.202, 225.690], ["M9", 118.202, 225.690], ["M9", 168.202, 225.690], ["M9", 218.202, 225.690],
]
sources.VSS = [
    ["M9", 5.702, 13.190], ["M9", 55.702, 13.190], ["M9", 105.702, 13.190], ["M9", 155.702, 13.190], ["M9", 205.702, 13.190],
    ["M9", 5.702, 63.190], ["M9", 55.702, 63.190], ["M9", 105.702, 63.190], ["M9", 155.702, 63.190], ["M9", 205.702, 63.190],
    ["M9", 5.702, 113.190], ["M9", 55.702, 113.190], ["M9", 105.702, 113.190], ["M9", 155.702, 113.190], ["M9", 205.702, 113.190],
    ["M9", 5.702, 163.190], ["M9", 55.702, 163.190], ["M9", 105.702, 163.190], ["M9", 155.702, 163.190], ["M9", 205.702, 163.190],
    ["M9", 5.702, 213.190], ["M9", 55.702, 213.190], ["M9", 105.702, 213.190], ["M9", 155.702, 213.190], ["M9", 205.702, 213.190],
]

# OPEN BOUNDS
[[goal]]
figure = "bench_hit_behind_miss_cycles"     # a hit that enters its bank behind another port's miss
max = 9
