#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--sensor-centre", nargs=2, type=float, default=[125.776, 121.744])
parser.add_argument("--die", nargs=2, type=float, default=[252.288, 243.540])
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=10.0)
parser.add_argument("--points", type=int, default=5)
args = parser.parse_args()

# BUMPS
# Each rail has a bump on a 50 um grid, with one VDD bump 6.25 um north-east of the sensor's centre and one VSS bump
# 6.25 um south-west of it. A bump is fed into its M9 strap at points spread over the pad's height.
centre_x, centre_y = args.sensor_centre
width, height = args.die
offsets = {"VDD": 6.25, "VSS": -6.25}
step = args.pad / (args.points - 1)

print("[power]")
for net, offset in offsets.items():
    first_x = (centre_x + offset) % args.pitch
    first_y = (centre_y + offset) % args.pitch
    xs = [first_x + args.pitch * i for i in range(int((width - first_x) // args.pitch) + 1)]
    ys = [first_y + args.pitch * j for j in range(int((height - first_y) // args.pitch) + 1)]
    print(f"sources.{net} = [")
    for y in ys:
        for x in xs:
            points = [f'["M9", {x:.3f}, {y - args.pad / 2 + step * k:.3f}]' for k in range(args.points)]
            print("    " + ", ".join(points) + ",")
    print("]")
