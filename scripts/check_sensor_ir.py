#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from check_common import fail_now, read_text, report, tally

SUPPLY = 0.7
LIMIT = 1.0
SENSOR = "u_sensor"



# SENSOR VIEW
def read_view(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == "tl1_sensor"
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in ("VDD", "VSS"):
            pins.setdefault(pin, []).append((layer, *map(float, words[1:5])))
    if size is None or set(pins) != {"VDD", "VSS"}:
        fail_now(f"{path} has no tl1_sensor with VDD and VSS pins")
    return size, pins


# PLACEMENT
def place(def_path, size, pins):
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    found = re.search(rf"^\s*- {SENSOR} tl1_sensor\s[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if units is None or found is None:
        fail_now(f"{def_path} has no placed {SENSOR} of tl1_sensor")
    dbu = float(units.group(1))
    x = int(found.group(1)) / dbu
    y = int(found.group(2)) / dbu
    orient = found.group(3)
    width, height = size
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orient not in flips:
        fail_now(f"{SENSOR} is placed {orient}; only N, FN, FS and S are handled")
    mirror_x, mirror_y = flips[orient]
    placed = {}
    for net, rects in pins.items():
        for layer, x0, y0, x1, y1 in rects:
            if mirror_x:
                x0, x1 = width - x1, width - x0
            if mirror_y:
                y0, y1 = height - y1, height - y0
            placed.setdefault(net, []).append((layer, x + x0, y + y0, x + x1, y + y1))
    return (x, y, x + width, y + height), orient, placed


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def inside(x, y, box, margin=1e-4):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/signoff_full_top", help="sign-off output folder")
parser.add_argument("--ir", help="IR output (default OUT/ir)")
parser.add_argument("--def", dest="def_path", help="layout of the IR run (default OUT/layout/final.def)")
parser.add_argument("--sensor-lef", default="views/tl1_sensor.lef")
options = parser.parse_args()
ir_dir = options.ir or os.path.join(options.out, "ir")
def_path = options.def_path or os.path.join(options.out, "layout", "final.def")

size, pins = read_view(options.sensor_lef)
outline, orient, pin_shapes = place(def_path, size, pins)
print(f"sensor IR check: {ir_dir}, {def_path}")
print(f"{SENSOR} at ({outline[0]:.3f} {outline[1]:.3f}) ({outline[2]:.3f} {outline[3]:.3f}) {orient}")

# DROP AT THE SENSOR PINS
# The solver's rows of the sensor are used first. Without them the nodes on the sensor's own supply pins count,
# which are found by layer and place. No row at all is a failure.
columns = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail_now(f"cannot read {path}")
    rows = []
    with open(path, newline="") as handle:
        table = csv.DictReader(handle)
        if not columns <= set(table.fieldnames or []):
            fail_now(f"{path} lacks the columns {', '.join(sorted(columns))}")
        for row in table:
            try:
                row["x"] = float(row["X location"])
                row["y"] = float(row["Y location"])
                row["volts"] = float(row["Voltage"])
            except ValueError:
                fail_now(f"{path} line {table.line_num} is not a number: {row}")
            rows.append(row)

    own = [row for row in rows if row["Instance"].replace("\\", "") == SENSOR]
    found_by = f"of {SENSOR}"
    if not own:
        own = [row for row in rows
               if any(row["Layer"] == layer and inside(row["x"], row["y"], box) for layer, *box in pin_shapes[net])]
        found_by = f"on the sensor's {net} pins"
    name = f"sensor_ir_{net.lower()}"
    if not own:
        report(name, False, f"no row of {SENSOR} and no node on its {net} pins in {path}")
        continue
    stray = [row for row in own if not inside(row["x"], row["y"], outline)]
    drops = [((SUPPLY - row["volts"]) if net == "VDD" else row["volts"]) / SUPPLY * 100 for row in own]
    worst = max(range(len(own)), key=drops.__getitem__)
    row = own[worst]
    detail = (f"{drops[worst]:.3f}% drop ({row['volts']:.6f} V) at {row['Layer']} ({row['x']:.3f} {row['y']:.3f}), "
              f"worst of {plural(len(own), 'row')} {found_by} (at most {LIMIT:.1f}% of {SUPPLY} V)")
    if stray:
        detail += f"; {plural(len(stray), 'row')} off the sensor, first at ({stray[0]['x']:.3f} {stray[0]['y']:.3f})"
    report(name, drops[worst] <= LIMIT and not stray, detail)

# RESULT
print(f"sensor IR check: {tally['passed']} passed, {tally['failed']} failed")
sys.exit(1 if tally["failed"] else 0)
