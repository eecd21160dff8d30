include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"

[files]
synth = "build/tl1_top/synth/tl1_top.v"
def = "build/tl1_top/final/tl1_top.def"
gds = "build/tl1_top/final/tl1_top.gds"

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
gds = "build/tl1_bank/final/tl1_bank.gds"
lib = { slow = "build/tl1_bank/views/tl1_bank_ss.lib", typical = "build/tl1_bank/views/tl1_bank_tt.lib", fast = "build/tl1_bank/views/tl1_bank_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine flops are swapped for scan flops after the floorplan and stitched after global placement"

# SUPPLY
# Written by scripts/bump_sources.py from the bump map of the integration notes. The mesh pairs VDD and VSS straps
# 12.5 um apart on a 25 um pitch, with one pair 6.25 um either side of the sensor's centre (122.320, 119.440). Each bump
# feeds its M9 strap at five points over a 16 um pad.
[power]
sources.VDD = [
    ["M9", 28.570, 17.690], ["M9", 28.570, 21.690], ["M9", 28.570, 25.690], ["M9", 28.570, 29.690], ["M9", 28.570, 33.690],
    ["M9", 78.570, 17.690], ["M9", 78.570, 21.690], ["M9", 78.570, 25.690], ["M9", 78.570, 29.690], ["M9", 78.570, 33.690],
    ["M9", 128.570, 17.690], ["M9", 128.570, 21.690], ["M9", 128.570, 25.690], ["M9", 128.570, 29.690], ["M9", 128.570, 33.690],
    ["M9", 178.570, 17.690], ["M9", 178.570, 21.690], ["M9", 178.570, 25.690], ["M9", 178.570, 29.690], ["M9", 178.570, 33.690],
    ["M9", 228.570, 17.690], ["M9", 228.570, 21.690], ["M9", 228.570, 25.690], ["M9", 228.570, 29.690], ["M9", 228.570, 33.690],
    ["M9", 28.570, 67.690], ["M9", 28.570, 71.690], ["M9", 28.570, 75.690], ["M9", 28.570, 79.690], ["M9", 28.570, 83.690],
    ["M9", 78.570, 67.690], ["M9", 78.570, 71.690], ["M9", 78.570, 75.690], ["M9", 78.570, 79.690], ["M9", 78.570, 83.690],
    ["M9", 128.570, 67.690], ["M9", 128.570, 71.690], ["M9", 128.570, 75.690], ["M9", 128.570, 79.690], ["M9", 128.570, 83.690],
    ["M9", 178.570, 67.690], ["M9", 178.570, 71.690], ["M9", 178.570, 75.690], ["M9", 178.570, 79.690], ["M9", 178.570, 83.690],
    ["M9", 228.570, 67.690], ["M9", 228.570, 71.690], ["M9", 228.570, 75.690], ["M9", 228.570, 79.690], ["M9", 228.570, 83.690],
    ["M9", 28.570, 117.690], ["M9", 28.570, 121.690], ["M9", 28.570, 125.690], ["M9", 28.570, 129.690], ["M9", 28.570, 133.690],
    ["M9", 78.570, 117.690], ["M9", 78.570, 121.690], ["M9", 78.570, 125.690], ["M9", 78.570, 129.690], ["M9", 78.570, 133.690],
    ["M9", 128.570, 117.690], ["M9", 128.570, 121.690], ["M9", 128.570, 125.690], ["M9", 128.570, 129.690], ["M9", 128.570, 133.690],
    ["M9", 178.570, 117.690], ["M9", 178.570, 121.690], ["M9", 178.570, 125.690], ["M9", 178.570, 129.690], ["M9", 178.570, 133.690],
    ["M9", 228.570, 117.690], ["M9", 228.570, 121.690], ["M9", 228.570, 125.690], ["M9", 228.570, 129.690], ["M9", 228.570, 133.690],
    ["M9", 28.570, 167.690], ["M9", 28.570, 171.690], ["M9", 28.570, 175.690], ["M9", 28.570, 179.690], ["M9", 28.570, 183.690],
    ["M9", 78.570, 167.690], ["M9", 78.570, 171.690], ["M9", 78.570, 175.690], ["M9", 78.570, 179.690], ["M9", 78.570, 183.690],
    ["M9", 128.570, 167.690], ["M9", 128.570, 171.690], ["M9", 128.570, 175.690], ["M9", 128.570, 179.690], ["M9", 128.570, 183.690],
    ["M9", 178.570, 167.690], ["M9", 178.570, 171.690], ["M9", 178.570, 175.690], ["M9", 178.570, 179.690], ["M9", 178.570, 183.690],
    ["M9", 228.570, 167.690], ["M9", 228.570, 171.690], ["M9", 228.570, 175.690], ["M9", 228.570, 179.690], ["M9", 228.570, 183.690],
    ["M9", 28.570, 217.690], ["M9", 28.570, 221.690], ["M9", 28.570, 225.690], ["M9", 28.570, 229.690], ["M9", 28.570, 233.690],
    ["M9", 78.570, 217.690], ["M9", 78.570, 221.690], ["M9", 78.570, 225.690], ["M9", 78.570, 229.690], ["M9", 78.570, 233.690],
    ["M9", 128.570, 217.690], ["M9", 128.570, 221.690], ["M9", 128.570, 225.690], ["M9", 128.570, 229.690], ["M9", 128.570, 233.690],
    ["M9", 178.570, 217.690], ["M9", 178.570, 221.690], ["M9", 178.570, 225.690], ["M9", 178.570, 229.690], ["M9", 178.570, 233.690],
    ["M9", 228.570, 217.690], ["M9", 228.570, 221.690], ["M9", 228.570, 225.690], ["M9", 228.570, 229.690], ["M9", 228.570, 233.690],
]
sources.VSS = [
    ["M9", 16.070, 5.190], ["M9", 16.070, 9.190], ["M9", 16.070, 13.190], ["M9", 16.070, 17.190], ["M9", 16.070, 21.190],
    ["M9", 66.070, 5.190], ["M9", 66.070, 9.190], ["M9", 66.070, 13.190], ["M9", 66.070, 17.190], ["M9", 66.070, 21.190],
    ["M9", 116.070, 5.190], ["M9", 116.070, 9.190], ["M9", 116.070, 13.190], ["M9", 116.070, 17.190], ["M9", 116.070, 21.190],
    ["M9", 166.070, 5.190], ["M9", 166.070, 9.190], ["M9", 166.070, 13.190], ["M9", 166.070, 17.190], ["M9", 166.070, 21.190],
    ["M9", 216.070, 5.190], ["M9", 216.070, 9.190], ["M9", 216.070, 13.190], ["M9", 216.070, 17.190], ["M9", 216.070, 21.190],
    ["M9", 16.070, 55.190], ["M9", 16.070, 59.190], ["M9", 16.070, 63.190], ["M9", 16.070, 67.190], ["M9", 16.070, 71.190],
    ["M9", 66.070, 55.190], ["M9", 66.070, 59.190], ["M9", 66.070, 63.190], ["M9", 66.070, 67.190], ["M9", 66.070, 71.190],
    ["M9", 116.070, 55.190], ["M9", 116.070, 59.190], ["M9", 116.070, 63.190], ["M9", 116.070, 67.190], ["M9", 116.070, 71.190],
    ["M9", 166.070, 55.190], ["M9", 166.070, 59.190], ["M9", 166.070, 63.190], ["M9", 166.070, 67.190], ["M9", 166.070, 71.190],
    ["M9", 216.070, 55.190], ["M9", 216.070, 59.190], ["M9", 216.070, 63.190], ["M9", 216.070, 67.190], ["M9", 216.070, 71.190],
    ["M9", 16.070, 105.190], ["M9", 16.070, 109.190], ["M9", 16.070, 113.190], ["M9", 16.070, 117.190], ["M9", 16.070, 121.190],
    ["M9", 66.070, 105.190], ["M9", 66.070, 109.190], ["M9", 66.070, 113.190], ["M9", 66.070, 117.190], ["M9", 66.070, 121.190],
    ["M9", 116.070, 105.190], ["M9", 116.070, 109.190], ["M9", 116.070, 113.190], ["M9", 116.070, 117.190], ["M9", 116.070, 121.190],
    ["M9", 166.070, 105.190], ["M9", 166.070, 109.190], ["M9", 166.070, 113.190], ["M9", 166.070, 117.190], ["M9", 166.070, 121.190],
    ["M9", 216.070, 105.190], ["M9", 216.070, 109.190], ["M9", 216.070, 113.190], ["M9", 216.070, 117.190], ["M9", 216.070, 121.190],
    ["M9", 16.070, 155.190], ["M9", 16.070, 159.190], ["M9", 16.070, 163.190], ["M9", 16.070, 167.190], ["M9", 16.070, 171.190],
    ["M9", 66.070, 155.190], ["M9", 66.070, 159.190], ["M9", 66.070, 163.190], ["M9", 66.070, 167.190], ["M9", 66.070, 171.190],
    ["M9", 116.070, 155.190], ["M9", 116.070, 159.190], ["M9", 116.070, 163.190], ["M9", 116.070, 167.190], ["M9", 116.070, 171.190],
    ["M9", 166.070, 155.190], ["M9", 166.070, 159.190], ["M9", 166.070, 163.190], ["M9", 166.070, 167.190], ["M9", 166.070, 171.190],
    ["M9", 216.070, 155.190], ["M9", 216.070, 159.190], ["M9", 216.070, 163.190], ["M9", 216.070, 167.190], ["M9", 216.070, 171.190],
    ["M9", 16.070, 205.190], ["M9", 16.070, 209.190], ["M9", 16.070, 213.190], ["M9", 16.070, 217.190], ["M9", 16.070, 221.190],
    ["M9", 66.070, 205.190], ["M9", 66.070, 209.190], ["M9", 66.070, 213.190], ["M9", 66.070, 217.190], ["M9", 66.070, 221.190],
    ["M9", 116.070, 205.190], ["M9", 116.070, 209.190], ["M9", 116.070, 213.190], ["M9", 116.070, 217.190], ["M9", 116.070, 221.190],
    ["M9", 166.070, 205.190], ["M9", 166.070, 209.190], ["M9", 166.070, 213.190], ["M9", 166.070, 217.190], ["M9", 166.070, 221.190],
    ["M9", 216.070, 205.190], ["M9", 216.070, 209.190], ["M9", 216.070, 213.190], ["M9", 216.070, 217.190], ["M9", 216.070, 221.190],
]

# OPEN BOUNDS
[[goal]]
figure = "bench_hit_behind_miss_cycles"     # a hit that enters its bank behind another port's miss
max = 9
