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
# Written by scripts/bump_sources.py from the bump map of the integration notes. M8 and M9 alternate VSS
# and VDD straps about 4.167 um apart, so each rail repeats every 8.333 um and a bump sits on every sixth strap of its
# rail. The first VSS bump is 6.25 um south-west and the first VDD bump 6.25 um north-east of the sensor's centre
# (122.320, 119.440). Each bump feeds its M9 strap at five points over a 10 um pad.
[power]
sources.VDD = [
    ["M9", 28.570, 20.690], ["M9", 28.570, 23.190], ["M9", 28.570, 25.690], ["M9", 28.570, 28.190], ["M9", 28.570, 30.690],
    ["M9", 78.570, 20.690], ["M9", 78.570, 23.190], ["M9", 78.570, 25.690], ["M9", 78.570, 28.190], ["M9", 78.570, 30.690],
    ["M9", 128.570, 20.690], ["M9", 128.570, 23.190], ["M9", 128.570, 25.690], ["M9", 128.570, 28.190], ["M9", 128.570, 30.690],
    ["M9", 178.570, 20.690], ["M9", 178.570, 23.190], ["M9", 178.570, 25.690], ["M9", 178.570, 28.190], ["M9", 178.570, 30.690],
    ["M9", 228.570, 20.690], ["M9", 228.570, 23.190], ["M9", 228.570, 25.690], ["M9", 228.570, 28.190], ["M9", 228.570, 30.690],
    ["M9", 28.570, 70.690], ["M9", 28.570, 73.190], ["M9", 28.570, 75.690], ["M9", 28.570, 78.190], ["M9", 28.570, 80.690],
    ["M9", 78.570, 70.690], ["M9", 78.570, 73.190], ["M9", 78.570, 75.690], ["M9", 78.570, 78.190], ["M9", 78.570, 80.690],
    ["M9", 128.570, 70.690], ["M9", 128.570, 73.190], ["M9", 128.570, 75.690], ["M9", 128.570, 78.190], ["M9", 128.570, 80.690],
    ["M9", 178.570, 70.690], ["M9", 178.570, 73.190], ["M9", 178.570, 75.690], ["M9", 178.570, 78.190], ["M9", 178.570, 80.690],
    ["M9", 228.570, 70.690], ["M9", 228.570, 73.190], ["M9", 228.570, 75.690], ["M9", 228.570, 78.190], ["M9", 228.570, 80.690],
    ["M9", 28.570, 120.690], ["M9", 28.570, 123.190], ["M9", 28.570, 125.690], ["M9", 28.570, 128.190], ["M9", 28.570, 130.690],
    ["M9", 78.570, 120.690], ["M9", 78.570, 123.190], ["M9", 78.570, 125.690], ["M9", 78.570, 128.190], ["M9", 78.570, 130.690],
    ["M9", 128.570, 120.690], ["M9", 128.570, 123.190], ["M9", 128.570, 125.690], ["M9", 128.570, 128.190], ["M9", 128.570, 130.690],
    ["M9", 178.570, 120.690], ["M9", 178.570, 123.190], ["M9", 178.570, 125.690], ["M9", 178.570, 128.190], ["M9", 178.570, 130.690],
    ["M9", 228.570, 120.690], ["M9", 228.570, 123.190], ["M9", 228.570, 125.690], ["M9", 228.570, 128.190], ["M9", 228.570, 130.690],
    ["M9", 28.570, 170.690], ["M9", 28.570, 173.190], ["M9", 28.570, 175.690], ["M9", 28.570, 178.190], ["M9", 28.570, 180.690],
    ["M9", 78.570, 170.690], ["M9", 78.570, 173.190], ["M9", 78.570, 175.690], ["M9", 78.570, 178.190], ["M9", 78.570, 180.690],
    ["M9", 128.570, 170.690], ["M9", 128.570, 173.190], ["M9", 128.570, 175.690], ["M9", 128.570, 178.190], ["M9", 128.570, 180.690],
    ["M9", 178.570, 170.690], ["M9", 178.570, 173.190], ["M9", 178.570, 175.690], ["M9", 178.570, 178.190], ["M9", 178.570, 180.690],
    ["M9", 228.570, 170.690], ["M9", 228.570, 173.190], ["M9", 228.570, 175.690], ["M9", 228.570, 178.190], ["M9", 228.570, 180.690],
    ["M9", 28.570, 220.690], ["M9", 28.570, 223.190], ["M9", 28.570, 225.690], ["M9", 28.570, 228.190], ["M9", 28.570, 230.690],
    ["M9", 78.570, 220.690], ["M9", 78.570, 223.190], ["M9", 78.570, 225.690], ["M9", 78.570, 228.190], ["M9", 78.570, 230.690],
    ["M9", 128.570, 220.690], ["M9", 128.570, 223.190], ["M9", 128.570, 225.690], ["M9", 128.570, 228.190], ["M9", 128.570, 230.690],
    ["M9", 178.570, 220.690], ["M9", 178.570, 223.190], ["M9", 178.570, 225.690], ["M9", 178.570, 228.190], ["M9", 178.570, 230.690],
    ["M9", 228.570, 220.690], ["M9", 228.570, 223.190], ["M9", 228.570, 225.690], ["M9", 228.570, 228.190], ["M9", 228.570, 230.690],
]
sources.VSS = [
    ["M9", 16.070, 8.190], ["M9", 16.070, 10.690], ["M9", 16.070, 13.190], ["M9", 16.070, 15.690], ["M9", 16.070, 18.190],
    ["M9", 66.070, 8.190], ["M9", 66.070, 10.690], ["M9", 66.070, 13.190], ["M9", 66.070, 15.690], ["M9", 66.070, 18.190],
    ["M9", 116.070, 8.190], ["M9", 116.070, 10.690], ["M9", 116.070, 13.190], ["M9", 116.070, 15.690], ["M9", 116.070, 18.190],
    ["M9", 166.070, 8.190], ["M9", 166.070, 10.690], ["M9", 166.070, 13.190], ["M9", 166.070, 15.690], ["M9", 166.070, 18.190],
    ["M9", 216.070, 8.190], ["M9", 216.070, 10.690], ["M9", 216.070, 13.190], ["M9", 216.070, 15.690], ["M9", 216.070, 18.190],
    ["M9", 16.070, 58.190], ["M9", 16.070, 60.690], ["M9", 16.070, 63.190], ["M9", 16.070, 65.690], ["M9", 16.070, 68.190],
    ["M9", 66.070, 58.190], ["M9", 66.070, 60.690], ["M9", 66.070, 63.190], ["M9", 66.070, 65.690], ["M9", 66.070, 68.190],
    ["M9", 116.070, 58.190], ["M9", 116.070, 60.690], ["M9", 116.070, 63.190], ["M9", 116.070, 65.690], ["M9", 116.070, 68.190],
    ["M9", 166.070, 58.190], ["M9", 166.070, 60.690], ["M9", 166.070, 63.190], ["M9", 166.070, 65.690], ["M9", 166.070, 68.190],
    ["M9", 216.070, 58.190], ["M9", 216.070, 60.690], ["M9", 216.070, 63.190], ["M9", 216.070, 65.690], ["M9", 216.070, 68.190],
    ["M9", 16.070, 108.190], ["M9", 16.070, 110.690], ["M9", 16.070, 113.190], ["M9", 16.070, 115.690], ["M9", 16.070, 118.190],
    ["M9", 66.070, 108.190], ["M9", 66.070, 110.690], ["M9", 66.070, 113.190], ["M9", 66.070, 115.690], ["M9", 66.070, 118.190],
    ["M9", 116.070, 108.190], ["M9", 116.070, 110.690], ["M9", 116.070, 113.190], ["M9", 116.070, 115.690], ["M9", 116.070, 118.190],
    ["M9", 166.070, 108.190], ["M9", 166.070, 110.690], ["M9", 166.070, 113.190], ["M9", 166.070, 115.690], ["M9", 166.070, 118.190],
    ["M9", 216.070, 108.190], ["M9", 216.070, 110.690], ["M9", 216.070, 113.190], ["M9", 216.070, 115.690], ["M9", 216.070, 118.190],
    ["M9", 16.070, 158.190], ["M9", 16.070, 160.690], ["M9", 16.070, 163.190], ["M9", 16.070, 165.690], ["M9", 16.070, 168.190],
    ["M9", 66.070, 158.190], ["M9", 66.070, 160.690], ["M9", 66.070, 163.190], ["M9", 66.070, 165.690], ["M9", 66.070, 168.190],
    ["M9", 116.070, 158.190], ["M9", 116.070, 160.690], ["M9", 116.070, 163.190], ["M9", 116.070, 165.690], ["M9", 116.070, 168.190],
    ["M9", 166.070, 158.190], ["M9", 166.070, 160.690], ["M9", 166.070, 163.190], ["M9", 166.070, 165.690], ["M9", 166.070, 168.190],
    ["M9", 216.070, 158.190], ["M9", 216.070, 160.690], ["M9", 216.070, 163.190], ["M9", 216.070, 165.690], ["M9", 216.070, 168.190],
    ["M9", 16.070, 208.190], ["M9", 16.070, 210.690], ["M9", 16.070, 213.190], ["M9", 16.070, 215.690], ["M9", 16.070, 218.190],
    ["M9", 66.070, 208.190], ["M9", 66.070, 210.690], ["M9", 66.070, 213.190], ["M9", 66.070, 215.690], ["M9", 66.070, 218.190],
    ["M9", 116.070, 208.190], ["M9", 116.070, 210.690], ["M9", 116.070, 213.190], ["M9", 116.070, 215.690], ["M9", 116.070, 218.190],
    ["M9", 166.070, 208.190], ["M9", 166.070, 210.690], ["M9", 166.070, 213.190], ["M9", 166.070, 215.690], ["M9", 166.070, 218.190],
    ["M9", 216.070, 208.190], ["M9", 216.070, 210.690], ["M9", 216.070, 213.190], ["M9", 216.070, 215.690], ["M9", 216.070, 218.190],
]
