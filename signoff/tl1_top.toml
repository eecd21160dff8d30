include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"

[files]
synth = "build/tl1_top/synth/tl1_top.v"
def = "build/tl1_top/final/tl1_top.def"
gds = "build/tl1_top/final/tl1_top.gds"

# ALARM HOLD
# The onset goal stands in the locked limits.
[[goal]]
figure = "bench_alarm_hold_cycles"          # resume after the alarm falls, less release 1.1's: exactly 16
min = 16
max = 16

# THROUGHPUT
# Off the bank-balanced stream, with every hit within 9 cycles. The random-bank rate is read over 20,000 cycles,
# since on 4,000 the draw moves it by about 0.02.
[[goal]]
figure = "bench_take_random_quads_per_cycle"              # four ports on random banks
min = 2.6

[[goal]]
figure = "bench_beside_parked_port0_quads_per_cycle"      # a port on a bank of its own beside a parked miss
min = 1.0

[[goal]]
figure = "bench_beside_contention_port0_quads_per_cycle"  # the same beside two ports contending in another bank
min = 1.0

[[goal]]
figure = "bench_own_bank_valve_port0_quads_per_cycle"         # the same beside a starved bank
min = 1.0

[[goal]]
figure = "bench_own_bank_valve_misses_port0_quads_per_cycle"  # the same while port 3 misses one read in eight
min = 1.0

[[goal]]
figure = "bench_contention_4_ports_quads_per_cycle"       # one bank's reads a cycle with four ports on it
min = 0.99

[[goal]]
figure = "bench_late_read_wait_cycles"                    # a late read beside three streams to its bank
max = 16

[[goal]]
figure = "bench_late_bound_wait_cycles"                   # a read that turns late at its head, over starts and gaps
max = 16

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
# (125.776, 121.744). Each bump feeds its M9 strap at five points over a 10 um pad.
[power]
sources.VDD = [
    ["M9", 32.026, 22.994], ["M9", 32.026, 25.494], ["M9", 32.026, 27.994], ["M9", 32.026, 30.494], ["M9", 32.026, 32.994],
    ["M9", 82.026, 22.994], ["M9", 82.026, 25.494], ["M9", 82.026, 27.994], ["M9", 82.026, 30.494], ["M9", 82.026, 32.994],
    ["M9", 132.026, 22.994], ["M9", 132.026, 25.494], ["M9", 132.026, 27.994], ["M9", 132.026, 30.494], ["M9", 132.026, 32.994],
    ["M9", 182.026, 22.994], ["M9", 182.026, 25.494], ["M9", 182.026, 27.994], ["M9", 182.026, 30.494], ["M9", 182.026, 32.994],
    ["M9", 232.026, 22.994], ["M9", 232.026, 25.494], ["M9", 232.026, 27.994], ["M9", 232.026, 30.494], ["M9", 232.026, 32.994],
    ["M9", 32.026, 72.994], ["M9", 32.026, 75.494], ["M9", 32.026, 77.994], ["M9", 32.026, 80.494], ["M9", 32.026, 82.994],
    ["M9", 82.026, 72.994], ["M9", 82.026, 75.494], ["M9", 82.026, 77.994], ["M9", 82.026, 80.494], ["M9", 82.026, 82.994],
    ["M9", 132.026, 72.994], ["M9", 132.026, 75.494], ["M9", 132.026, 77.994], ["M9", 132.026, 80.494], ["M9", 132.026, 82.994],
    ["M9", 182.026, 72.994], ["M9", 182.026, 75.494], ["M9", 182.026, 77.994], ["M9", 182.026, 80.494], ["M9", 182.026, 82.994],
    ["M9", 232.026, 72.994], ["M9", 232.026, 75.494], ["M9", 232.026, 77.994], ["M9", 232.026, 80.494], ["M9", 232.026, 82.994],
    ["M9", 32.026, 122.994], ["M9", 32.026, 125.494], ["M9", 32.026, 127.994], ["M9", 32.026, 130.494], ["M9", 32.026, 132.994],
    ["M9", 82.026, 122.994], ["M9", 82.026, 125.494], ["M9", 82.026, 127.994], ["M9", 82.026, 130.494], ["M9", 82.026, 132.994],
    ["M9", 132.026, 122.994], ["M9", 132.026, 125.494], ["M9", 132.026, 127.994], ["M9", 132.026, 130.494], ["M9", 132.026, 132.994],
    ["M9", 182.026, 122.994], ["M9", 182.026, 125.494], ["M9", 182.026, 127.994], ["M9", 182.026, 130.494], ["M9", 182.026, 132.994],
    ["M9", 232.026, 122.994], ["M9", 232.026, 125.494], ["M9", 232.026, 127.994], ["M9", 232.026, 130.494], ["M9", 232.026, 132.994],
    ["M9", 32.026, 172.994], ["M9", 32.026, 175.494], ["M9", 32.026, 177.994], ["M9", 32.026, 180.494], ["M9", 32.026, 182.994],
    ["M9", 82.026, 172.994], ["M9", 82.026, 175.494], ["M9", 82.026, 177.994], ["M9", 82.026, 180.494], ["M9", 82.026, 182.994],
    ["M9", 132.026, 172.994], ["M9", 132.026, 175.494], ["M9", 132.026, 177.994], ["M9", 132.026, 180.494], ["M9", 132.026, 182.994],
    ["M9", 182.026, 172.994], ["M9", 182.026, 175.494], ["M9", 182.026, 177.994], ["M9", 182.026, 180.494], ["M9", 182.026, 182.994],
    ["M9", 232.026, 172.994], ["M9", 232.026, 175.494], ["M9", 232.026, 177.994], ["M9", 232.026, 180.494], ["M9", 232.026, 182.994],
    ["M9", 32.026, 222.994], ["M9", 32.026, 225.494], ["M9", 32.026, 227.994], ["M9", 32.026, 230.494], ["M9", 32.026, 232.994],
    ["M9", 82.026, 222.994], ["M9", 82.026, 225.494], ["M9", 82.026, 227.994], ["M9", 82.026, 230.494], ["M9", 82.026, 232.994],
    ["M9", 132.026, 222.994], ["M9", 132.026, 225.494], ["M9", 132.026, 227.994], ["M9", 132.026, 230.494], ["M9", 132.026, 232.994],
    ["M9", 182.026, 222.994], ["M9", 182.026, 225.494], ["M9", 182.026, 227.994], ["M9", 182.026, 230.494], ["M9", 182.026, 232.994],
    ["M9", 232.026, 222.994], ["M9", 232.026, 225.494], ["M9", 232.026, 227.994], ["M9", 232.026, 230.494], ["M9", 232.026, 232.994],
]
sources.VSS = [
    ["M9", 19.526, 10.494], ["M9", 19.526, 12.994], ["M9", 19.526, 15.494], ["M9", 19.526, 17.994], ["M9", 19.526, 20.494],
    ["M9", 69.526, 10.494], ["M9", 69.526, 12.994], ["M9", 69.526, 15.494], ["M9", 69.526, 17.994], ["M9", 69.526, 20.494],
    ["M9", 119.526, 10.494], ["M9", 119.526, 12.994], ["M9", 119.526, 15.494], ["M9", 119.526, 17.994], ["M9", 119.526, 20.494],
    ["M9", 169.526, 10.494], ["M9", 169.526, 12.994], ["M9", 169.526, 15.494], ["M9", 169.526, 17.994], ["M9", 169.526, 20.494],
    ["M9", 219.526, 10.494], ["M9", 219.526, 12.994], ["M9", 219.526, 15.494], ["M9", 219.526, 17.994], ["M9", 219.526, 20.494],
    ["M9", 19.526, 60.494], ["M9", 19.526, 62.994], ["M9", 19.526, 65.494], ["M9", 19.526, 67.994], ["M9", 19.526, 70.494],
    ["M9", 69.526, 60.494], ["M9", 69.526, 62.994], ["M9", 69.526, 65.494], ["M9", 69.526, 67.994], ["M9", 69.526, 70.494],
    ["M9", 119.526, 60.494], ["M9", 119.526, 62.994], ["M9", 119.526, 65.494], ["M9", 119.526, 67.994], ["M9", 119.526, 70.494],
    ["M9", 169.526, 60.494], ["M9", 169.526, 62.994], ["M9", 169.526, 65.494], ["M9", 169.526, 67.994], ["M9", 169.526, 70.494],
    ["M9", 219.526, 60.494], ["M9", 219.526, 62.994], ["M9", 219.526, 65.494], ["M9", 219.526, 67.994], ["M9", 219.526, 70.494],
    ["M9", 19.526, 110.494], ["M9", 19.526, 112.994], ["M9", 19.526, 115.494], ["M9", 19.526, 117.994], ["M9", 19.526, 120.494],
    ["M9", 69.526, 110.494], ["M9", 69.526, 112.994], ["M9", 69.526, 115.494], ["M9", 69.526, 117.994], ["M9", 69.526, 120.494],
    ["M9", 119.526, 110.494], ["M9", 119.526, 112.994], ["M9", 119.526, 115.494], ["M9", 119.526, 117.994], ["M9", 119.526, 120.494],
    ["M9", 169.526, 110.494], ["M9", 169.526, 112.994], ["M9", 169.526, 115.494], ["M9", 169.526, 117.994], ["M9", 169.526, 120.494],
    ["M9", 219.526, 110.494], ["M9", 219.526, 112.994], ["M9", 219.526, 115.494], ["M9", 219.526, 117.994], ["M9", 219.526, 120.494],
    ["M9", 19.526, 160.494], ["M9", 19.526, 162.994], ["M9", 19.526, 165.494], ["M9", 19.526, 167.994], ["M9", 19.526, 170.494],
    ["M9", 69.526, 160.494], ["M9", 69.526, 162.994], ["M9", 69.526, 165.494], ["M9", 69.526, 167.994], ["M9", 69.526, 170.494],
    ["M9", 119.526, 160.494], ["M9", 119.526, 162.994], ["M9", 119.526, 165.494], ["M9", 119.526, 167.994], ["M9", 119.526, 170.494],
    ["M9", 169.526, 160.494], ["M9", 169.526, 162.994], ["M9", 169.526, 165.494], ["M9", 169.526, 167.994], ["M9", 169.526, 170.494],
    ["M9", 219.526, 160.494], ["M9", 219.526, 162.994], ["M9", 219.526, 165.494], ["M9", 219.526, 167.994], ["M9", 219.526, 170.494],
    ["M9", 19.526, 210.494], ["M9", 19.526, 212.994], ["M9", 19.526, 215.494], ["M9", 19.526, 217.994], ["M9", 19.526, 220.494],
    ["M9", 69.526, 210.494], ["M9", 69.526, 212.994], ["M9", 69.526, 215.494], ["M9", 69.526, 217.994], ["M9", 69.526, 220.494],
    ["M9", 119.526, 210.494], ["M9", 119.526, 212.994], ["M9", 119.526, 215.494], ["M9", 119.526, 217.994], ["M9", 119.526, 220.494],
    ["M9", 169.526, 210.494], ["M9", 169.526, 212.994], ["M9", 169.526, 215.494], ["M9", 169.526, 217.994], ["M9", 169.526, 220.494],
    ["M9", 219.526, 210.494], ["M9", 219.526, 212.994], ["M9", 219.526, 215.494], ["M9", 219.526, 217.994], ["M9", 219.526, 220.494],
]
