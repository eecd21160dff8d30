#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_common import fail_now, read_text, report, tally

SLVT_LIMIT = 28.0
ASPECT = (1.27, 1.33)
# One 1.728 um step of the bank width, with the height kept at 1.3:1, moves the start by about 2 points.
START = (51.0, 55.0)
# The requirements set only the start. This ceiling keeps room for repair and routing after it.
FINAL_LIMIT = 70.0



# LEF
def read_lef(path, masters, sites):
    name = None
    site = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "width": 0.0, "height": 0.0}
        elif words[0] == "SITE" and name is None:
            site = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
            name = None
            site = None
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            if name is not None:
                masters[name]["width"], masters[name]["height"] = size
            elif site is not None:
                sites[site] = size
        elif name is None:
            continue
        elif words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:])
        elif words[0] == "PIN":
            # A pin's PORT may carry a CLASS of its own.
            masters[name]["class"] = masters[name]["class"] or ""


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if match is None:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path, masters, sites):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = statements(text, "COMPONENTS")
    if units is None or die is None or components is None:
        fail_now(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    # The core is the box around the rows.
    core = None
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        if site not in sites:
            fail_now(f"{path} uses site {site}, which no LEF defines")
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        x1 = x0 + max(int(across) - 1, 0) * int(step_x) / dbu + sites[site][0]
        y1 = y0 + max(int(up) - 1, 0) * int(step_y) / dbu + sites[site][1]
        core = [x0, y0, x1, y1] if core is None else [min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1)]
    if core is None:
        fail_now(f"{path} has no rows")

    instances = []
    unknown = set()
    for words in components:
        if words[0] != "-" or len(words) < 3:
            continue
        master = words[2]
        if master not in masters:
            unknown.add(master)
            continue
        instances.append((words[1], master))
    if unknown:
        fail_now(f"{path} uses cells that no LEF defines: {', '.join(sorted(unknown)[:5])}")
    return {"die": die, "core": core, "instances": instances}


# NETLIST
def read_netlist(path, masters):
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", read_text(path), re.M):
        if match.group(1) in masters:
            found.append((match.group(2), match.group(1)))
    if not found:
        fail_now(f"{path} has no cell of the kit")
    return found


def kind(masters, master):
    cell_class = masters[master]["class"] or ""
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE SPACER":
        return "filler"
    if cell_class == "CORE WELLTAP":
        return "tap"
    return "cell"


def area(masters, master):
    return masters[master]["width"] * masters[master]["height"]


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def total(masters, names):
    return sum(area(masters, master) for master in names)


def share(part, whole):
    return 100.0 * part / whole if whole > 0 else 100.0


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--bank-def", default="build/tl1_bank/final/tl1_bank.def")
parser.add_argument("--top-def", default="build/tl1_top/final/tl1_top.def")
parser.add_argument("--bank-netlist", default="build/tl1_bank/synth/tl1_bank.v")
parser.add_argument("--top-netlist", default="build/tl1_top/synth/tl1_top.v")
parser.add_argument("--bank-lef", default="build/tl1_bank/views/tl1_bank.lef")
parser.add_argument("--sensor-lef", default="views/tl1_sensor.lef")
options = parser.parse_args()

if "FLOW_HOME" not in os.environ:
    fail_now("FLOW_HOME is not set")
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(kit, f"{memory}.lef") for memory in ("fakeram_256x128", "fakeram7_128x64", "fakeram7_64x28")]
lefs += [options.bank_lef, options.sensor_lef]

masters = {}
sites = {}
for lef in lefs:
    read_lef(lef, masters, sites)
levels = {
    "bank": read_def(options.bank_def, masters, sites),
    "top": read_def(options.top_def, masters, sites),
}
levels["bank"]["netlist"] = read_netlist(options.bank_netlist, masters)
levels["top"]["netlist"] = read_netlist(options.top_netlist, masters)
print(f"cell check: bank {options.bank_def}, {options.bank_netlist}; top {options.top_def}, {options.top_netlist}")

# SLVT SHARE
print("SLVT share counts the logic and tie cells of the kit. It leaves out fillers and decaps (CORE SPACER) "
      "and taps (CORE WELLTAP), whose number follows the free row area and the row count rather than the logic, "
      "and the macros (SRAMs, banks, sensor), which are not standard cells.")
counts = {}
for level in ("bank", "top"):
    kinds = {"cell": [], "filler": [], "tap": [], "macro": []}
    for _, master in levels[level]["instances"]:
        kinds[kind(masters, master)].append(master)
    levels[level]["kinds"] = kinds
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in kinds["cell"])
    cells = len(kinds["cell"])
    counts[level] = (slvt, cells)
    report(f"slvt_{level}", cells > 0 and share(slvt, cells) <= SLVT_LIMIT,
           f"{slvt:,} of {cells:,} cells SLVT, {share(slvt, cells):.1f}% (at most {SLVT_LIMIT:.0f}%; "
           f"left out {len(kinds['filler']):,} fillers and decaps, {len(kinds['tap']):,} taps, "
           f"{len(kinds['macro'])} macros)")

banks = levels["top"]["kinds"]["macro"].count("tl1_bank")
design_slvt = counts["top"][0] + banks * counts["bank"][0]
design_cells = counts["top"][1] + banks * counts["bank"][1]
report("slvt_design", banks == 4 and share(design_slvt, design_cells) <= SLVT_LIMIT,
       f"top and {banks} banks (4 wanted): {design_slvt:,} of {design_cells:,} cells SLVT, "
       f"{share(design_slvt, design_cells):.1f}% (at most {SLVT_LIMIT:.0f}%)")

# UTILIZATION
# The start counts every plain flop at its scan twin and adds the taps, as the floorplan does before placement.
print("Utilization is the cell and tap area over the core less macros. The start is the synthesized netlist "
      "with scan flops, the taps and the macros over the whole core.")
for level in ("bank", "top"):
    layout = levels[level]
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    core_area = box_area(layout["core"])
    kinds = layout["kinds"]
    macro_area = total(masters, kinds["macro"])
    tap_area = total(masters, kinds["tap"])
    cell_area = total(masters, kinds["cell"]) + tap_area
    free_area = core_area - macro_area
    synthesized = [master for _, master in layout["netlist"] if kind(masters, master) != "macro"]
    start_area = total(masters, map(scan_twin, synthesized)) + tap_area + macro_area
    start = share(start_area, core_area)
    final = share(cell_area, free_area) if free_area > 0 else 100.0
    print(f"{level} outline: {width:.3f} x {height:.3f} um, {width * height:,.1f} um2, height {aspect:.3f} times "
          f"the width; core {core_area:,.1f} um2, macros {macro_area:,.1f} um2")
    print(f"{level} start: synthesized cells {total(masters, synthesized):,.1f} um2, "
          f"{total(masters, map(scan_twin, synthesized)):,.1f} um2 with scan flops, taps {tap_area:,.1f} um2, "
          f"{start:.1f}% of the core with the macros, {share(start_area - macro_area, free_area):.1f}% of the core "
          f"less macros")
    if level == "bank":
        report("outline_bank", ASPECT[0] <= aspect <= ASPECT[1],
               f"height {aspect:.3f} times the width (1.3:1, {ASPECT[0]:.2f} to {ASPECT[1]:.2f})")
        report("start_bank", START[0] <= start <= START[1],
               f"{start:.1f}% of the core at the start (53%, {START[0]:.0f} to {START[1]:.0f}%)")
    report(f"utilization_{level}", final <= FINAL_LIMIT,
           f"cells and taps {cell_area:,.1f} um2, {final:.1f}% of the core less macros (at most "
           f"{FINAL_LIMIT:.0f}%), {share(cell_area + macro_area, core_area):.1f}% of the core with the macros")

# RESULT
print(f"cell check: {tally['passed']} passed, {tally['failed']} failed")
sys.exit(1 if tally["failed"] else 0)
