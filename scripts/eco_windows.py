#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
PLATFORM_LEF = "$FLOW_HOME/platforms/asap7/lef"
MACRO_LEFS = ["views/tl1_sensor.lef", "build/tl1_bank/views/tl1_bank.lef"]
# A via is taken as a square of this half side around its point, which is wider than every cut and enclosure of
# the kit, so a via right on a window edge is given to both windows.
VIA_HALF_UM = 0.05


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LEF
def read_lef(paths):
    sizes = {}
    widths = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                    macro = None
                    layer = None
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "WIDTH" and layer is not None and layer not in widths:
                    widths[layer] = float(words[1])
    return sizes, widths


def lef_paths(extra):
    folder = os.path.expandvars(PLATFORM_LEF)
    paths = sorted(glob.glob(os.path.join(folder, "asap7_tech_*.lef")))
    paths += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.lef")))
    paths += [path for path in MACRO_LEFS + extra if os.path.exists(path)]
    if not paths:
        fail(f"no LEF under {folder}")
    return paths


# DEF
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        fail(f"{path}: no {name} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def routing_items(words):
    items = []
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "(":
            end = words.index(")", index)
            coords = words[index + 1:end]
            x = point[0] if coords[0] == "*" else int(coords[0])
            y = point[1] if coords[1] == "*" else int(coords[1])
            if point is not None:
                items.append(("wire", layer, point[0], point[1], x, y))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            items.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
        elif word == "VIRTUAL":
            end = words.index(")", index)
            point = (int(words[index + 2]), int(words[index + 3]))
            index = end + 1
        elif word == "+":
            break
        else:
            items.append(("via", word, point[0], point[1]))
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
    return items


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such DEF")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))

    components = {}
    for words in section(text, "COMPONENTS", path):
        if words[0] != "-":
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        components[words[1]] = (words[2], place)

    nets = {}
    for words in section(text, "NETS", path):
        if words[0] != "-":
            continue
        pins = set()
        index = 2
        while index < len(words) and words[index] == "(":
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        items = set()
        for at, word in enumerate(words):
            if word == "+" and at + 1 < len(words) and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                items.update(routing_items(words[at + 1:]))
        nets[words[1]] = (frozenset(pins), frozenset(items))

    box = tuple(int(die.group(group)) / scale for group in range(1, 5))
    return {"path": path, "scale": scale, "die": box, "components": components, "nets": nets}


# CHANGES
def compare(old, new):
    if old["die"] != new["die"] or old["scale"] != new["scale"]:
        fail(f"{old['path']} and {new['path']} differ in die or units")
    cells = []
    for name in sorted(set(old["components"]) | set(new["components"])):
        before = old["components"].get(name)
        after = new["components"].get(name)
        if before == after:
            continue
        if before is None:
            cells.append(("added", name, after))
        elif after is None:
            cells.append(("removed", name, before))
        else:
            cells.append(("moved", name, before))
            cells.append(("moved", name, after))
    nets = []
    for name in sorted(set(old["nets"]) | set(new["nets"])):
        before = old["nets"].get(name, (frozenset(), frozenset()))
        after = new["nets"].get(name, (frozenset(), frozenset()))
        if before == after:
            continue
        nets.append((name, before[0] != after[0], after[1] - before[1], before[1] - after[1]))
    if not cells and not nets:
        fail(f"{old['path']} and {new['path']} hold the same cells and nets")
    return cells, nets


def cell_box(entry, sizes, scale):
    macro, place = entry
    if place is None:
        fail(f"an unplaced {macro} among the changed cells")
    if macro not in sizes:
        fail(f"no LEF size for {macro}")
    width, height = sizes[macro]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def item_box(item, widths, scale):
    if item[0] == "via":
        x, y = item[2] / scale, item[3] / scale
        return (x - VIA_HALF_UM, y - VIA_HALF_UM, x + VIA_HALF_UM, y + VIA_HALF_UM)
    x1, y1, x2, y2 = (value / scale for value in item[2:6])
    half = widths.get(item[1], 0.0) / 2 if item[0] == "wire" else 0.0
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


# GRID
class Grid:
    """Sign-off splits the die into ceil(side / 10 um) equal windows a side, from the die's lower left corner."""

    def __init__(self, die):
        self.die = die
        self.columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
        self.width = (die[2] - die[0]) / self.columns
        self.height = (die[3] - die[1]) / self.rows

    def box(self, window):
        column, row = window
        left = self.die[0] + column * self.width
        bottom = self.die[1] + row * self.height
        return (left, bottom, left + self.width, bottom + self.height)

    def windows(self, box):
        def span(low, high, origin, pitch, count):
            first = int((low - origin) // pitch)
            last = int(math.ceil((high - origin) / pitch - 1e-9)) - 1
            return range(max(first, 0), min(max(last, first), count - 1) + 1)

        columns = span(box[0], box[2], self.die[0], self.width, self.columns)
        rows = span(box[1], box[3], self.die[1], self.height, self.rows)
        return [(column, row) for column in columns for row in rows]

    def place(self, x, y):
        column = min(max(int((x - self.die[0]) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.height), 0), self.rows - 1)
        return column, row


def net_changes(name, before, after, widths, scale):
    """Pieces of a net's wires and vias that are in one DEF only, compared as merged shapes, so that a wire split
    at a new branch point counts as unchanged."""
    shapes = ({}, {})
    for side, items in enumerate((before, after)):
        for item in items:
            key = item[1]
            box = tuple(round(value * scale) for value in item_box(item, widths, scale))
            shapes[side].setdefault(key, db.Region()).insert(db.Box(*box))
    pieces = []
    for key in set(shapes[0]) | set(shapes[1]):
        old = shapes[0].get(key, db.Region())
        new = shapes[1].get(key, db.Region())
        for sign, region in (("added", new - old), ("removed", old - new)):
            for polygon in region.each():
                box = polygon.bbox()
                pieces.append((sign, (box.left / scale, box.bottom / scale, box.right / scale, box.top / scale)))
    return pieces


def name_windows(old, new, lefs):
    sizes, widths = read_lef(lef_paths(lefs))
    cells, nets = compare(old, new)
    grid = Grid(new["die"])
    scale = new["scale"]
    named = {}

    def entry(window):
        return named.setdefault(window, {"cells": {}, "nets": {}})

    for change, name, placed in cells:
        for window in grid.windows(cell_box(placed, sizes, scale)):
            entry(window)["cells"][name] = change
    for name, repinned, added, removed in nets:
        before = old["nets"].get(name, (frozenset(), frozenset()))[1]
        after = new["nets"].get(name, (frozenset(), frozenset()))[1]
        pieces = net_changes(name, before, after, widths, scale)
        for sign, box in pieces:
            for window in grid.windows(box):
                counts = entry(window)["nets"].setdefault(name, {"added": 0, "removed": 0, "pins": repinned})
                counts[sign] += 1
    return grid, cells, nets, named


def cell_groups(cells):
    groups = {}
    for name, change in sorted(cells.items()):
        key = change
        if re.match(r"(eco_fill_|FILLER_)", name):
            key = f"fill {change}"
        groups.setdefault(key, []).append(name)
    parts = []
    for key in ("added", "removed", "moved", "fill added", "fill removed", "fill moved"):
        names = groups.get(key)
        if not names:
            continue
        if key.startswith("fill"):
            parts.append(f"{key} {len(names)}")
        else:
            parts.append(f"{key} {len(names)}: {' '.join(names)}")
    return parts


def net_text(nets):
    parts = []
    for name, counts in sorted(nets.items()):
        text = f"{name} +{counts['added']}/-{counts['removed']}"
        if counts["pins"]:
            text += " pins"
        parts.append(text)
    return parts


# CLIPS
def clip_folders(folders):
    found = []
    for folder in folders:
        drc = folder if os.path.basename(os.path.normpath(folder)) == "drc" else os.path.join(folder, "drc")
        if not os.path.isdir(drc):
            fail(f"{folder}: no drc folder")
        found.append(drc)
    return found


def run_verdict(drc):
    out = os.path.dirname(os.path.normpath(drc))
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        return {"status": "no report", "seconds": None, "windows": None, "violations": None, "stock": None}
    with open(report) as handle:
        check = json.load(handle)["checks"].get("drc", {})
    windows = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            windows = int(found.group(1))
    figures = check.get("figures", {})
    return {
        "status": check.get("status", "missing"),
        "seconds": check.get("seconds"),
        "windows": windows,
        "violations": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    }


class Layout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def dbox(self, box):
        unit = self.layout.dbu
        return db.Box(*(round(value / unit) for value in box))

    def inside(self, layer, box):
        """Shapes that lie wholly in box, with their own outlines (not merged with their neighbours)."""
        region = db.Region(self.top.begin_shapes_rec_touching(self.layers[layer], self.dbox(box)))
        region.merged_semantics = False
        return region.inside(db.Region(self.dbox(box)))

    def region(self, layer):
        region = db.Region(self.top.begin_shapes_rec(self.layers[layer]))
        region.merged_semantics = False
        return region


CUT_LAYERS = [(number, 0) for number in (18, 21, 25, 35, 45, 55, 65, 75, 85)]


def clip_extent(clip):
    box = db.Box()
    for layer in CUT_LAYERS:
        if layer in clip.layers:
            box += clip.region(layer).bbox()
    if box.empty():
        return None
    unit = clip.layout.dbu
    return (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)


class Window:
    """The shapes of the layout that lie wholly in one window, by layer. A clip is that window when it holds every
    one of them, because a clip keeps whole each shape that reaches into its window."""

    def __init__(self, full, box):
        self.unit = full.layout.dbu
        self.box = full.dbox(box)
        self.frame = db.Region(self.box)
        self.layers = {}
        for layer in full.layers:
            if layer == (235, 0):
                continue
            region = full.inside(layer, box)
            if not region.is_empty():
                self.layers[layer] = (region, region.bbox())
        self.shapes = sum(region.count() for region, _ in self.layers.values())

    def held_by(self, clip):
        if clip.layout.dbu != self.unit:
            fail(f"a clip in units of {clip.layout.dbu} um, the layout in {self.unit} um")
        if not self.shapes:
            return False
        # Layers that the clips never carry (labels, pins, some marker layers) are left out of the test.
        boxes = {}
        for layer, (region, bbox) in self.layers.items():
            if layer not in clip.layers:
                continue
            got = clip.region(layer)
            if not got.bbox().contains(bbox.p1) or not got.bbox().contains(bbox.p2):
                return False
            boxes[layer] = got
        if not boxes:
            return False
        for layer, got in boxes.items():
            if not (self.layers[layer][0] - (got & self.frame)).is_empty():
                return False
        return True


def scan(folders, full, grid, named, cache_path):
    targets = {window: Window(full, grid.box(window)) for window in named}
    cache = {}
    if cache_path and os.path.exists(cache_path):
        with open(cache_path) as handle:
            cache = json.load(handle)
    draws = []
    for drc in clip_folders(folders):
        paths = glob.glob(os.path.join(drc, "window*.gds"))
        paths.sort(key=lambda path: int(re.findall(r"(\d+)\.gds$", path)[0]))
        verdict = run_verdict(drc)
        if verdict["windows"] is not None and verdict["windows"] != len(paths):
            fail(f"{drc}: {len(paths)} clips, the report says {verdict['windows']}")
        covered = {}
        for path in paths:
            stat = os.stat(path)
            key = f"{os.path.abspath(path)}:{stat.st_size}:{int(stat.st_mtime)}"
            if key not in cache:
                cache[key] = check_clip(path, grid, targets)
            result = cache[key]
            for column, row in result["windows"]:
                covered.setdefault((column, row), []).append(os.path.basename(path))
        draws.append({"folder": drc, "clips": len(paths), "verdict": verdict, "covered": covered})
    if cache_path:
        with open(cache_path, "w") as handle:
            json.dump(cache, handle)
    return draws


def check_clip(path, grid, targets):
    clip = Layout(path)
    extent = clip_extent(clip)
    place = None if extent is None else grid.place((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2)
    found = [list(window) for window, target in targets.items() if target.held_by(clip)]
    if len(found) > 1:
        fail(f"{path} holds the whole of {len(found)} windows: {found}")
    return {"place": place, "windows": found}


def grid_check(folder, full, grid, lines):
    """Every clip must hold the whole of exactly one window among its estimated place and the eight around it."""
    drc = clip_folders([folder])[0]
    paths = glob.glob(os.path.join(drc, "window*.gds"))
    paths.sort(key=lambda path: int(re.findall(r"(\d+)\.gds$", path)[0]))
    targets = {}
    good = 0
    moved = 0
    margins = []
    for path in paths:
        clip = Layout(path)
        extent = clip_extent(clip)
        place = grid.place((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2)
        hits = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                window = (place[0] + dx, place[1] + dy)
                if not (0 <= window[0] < grid.columns and 0 <= window[1] < grid.rows):
                    continue
                if window not in targets:
                    targets[window] = Window(full, grid.box(window))
                if targets[window].held_by(clip):
                    hits.append(window)
        status = "ok" if len(hits) == 1 else "MISMATCH"
        good += status == "ok"
        note = ""
        if len(hits) == 1:
            box = grid.box(hits[0])
            margin = max(box[0] - extent[0], extent[2] - box[2], box[1] - extent[1], extent[3] - box[3])
            margins.append(margin)
            note = f", cuts reach {margin:.3f} um past it"
            if hits[0] != place:
                moved += 1
                note += f", estimated at ({place[0]},{place[1]})"
        lines.append(f"{os.path.basename(path)} holds {hits} {status}{note}")
    margins.sort()
    lines.append(f"{good} of {len(paths)} clips hold the whole of exactly one window ({moved} away from the estimate); "
          f"their cut shapes reach {margins[len(margins) // 2]:.3f} um past the window edge in the median clip "
          f"and {margins[-1]:.3f} um at most")
    return good == len(paths)


def gds_changes(old_path, new_path, grid):
    """Windows where the two layouts' top cells differ in a placed cell or a shape, with the cells below them
    compared by name, shape count and size."""
    layouts = []
    for path in (old_path, new_path):
        if not os.path.isfile(path):
            fail(f"{path}: no such GDS")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    old, new = layouts
    unit = new.dbu

    def masters(layout):
        found = {}
        for cell in layout.each_cell():
            if cell.cell_index() != layout.top_cell().cell_index():
                shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
                found[cell.name] = (shapes, str(cell.bbox()))
        return found

    old_masters = masters(old)
    new_masters = masters(new)
    differ = sorted(name for name in set(old_masters) & set(new_masters) if old_masters[name] != new_masters[name])
    if differ:
        fail(f"cells of the same name differ between the layouts: {' '.join(differ[:10])}")

    def placed(layout):
        found = {}
        for instance in layout.top_cell().each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), instance.size())
            found[key] = instance.bbox()
        return found

    def drawn(layout):
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in layout.top_cell().shapes(index).each():
                found[(info.layer, info.datatype, str(shape))] = shape.bbox()
        return found

    windows = {}
    for kind, before, after in (("instances", placed(old), placed(new)), ("shapes", drawn(old), drawn(new))):
        for sign, keys, source in (("added", after.keys() - before.keys(), after),
                                   ("removed", before.keys() - after.keys(), before)):
            for key in keys:
                box = source[key]
                edges = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
                for window in grid.windows(edges):
                    counts = windows.setdefault(window, {})
                    counts[f"{kind} {sign}"] = counts.get(f"{kind} {sign}", 0) + 1
    return windows


# REPORT
def write_report(lines, path):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", default="build/tl1_top/final/tl1_top.def", help="DEF before the ECO")
    parser.add_argument("--new", required=True, help="DEF after the ECO, or of the layout that --grid-check reads")
    parser.add_argument("--gds", help="the layout that the draws ran on, by default the GDS beside --new")
    parser.add_argument("--old-gds", help="GDS before the ECO, by default the one beside --old")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for cell sizes")
    parser.add_argument("--cache", default="build/drc_eco/clip_windows.json", help="clip results kept between runs")
    parser.add_argument("--grid-check", metavar="FOLDER", help="test the grid on every clip of one run and stop")
    parser.add_argument("--out", help="write the results here too")
    parser.add_argument("folders", nargs="*", help="sign-off output folders of DRC draws")
    options = parser.parse_args()
    options.gds = options.gds or os.path.splitext(options.new)[0] + ".gds"
    options.old_gds = options.old_gds or os.path.splitext(options.old)[0] + ".gds"

    # The grid check needs only the layout that was drawn and its die.
    if options.grid_check:
        grid = Grid(read_def(options.new)["die"])
        if not os.path.isfile(options.gds):
            fail(f"{options.gds}: no such GDS")
        full = Layout(options.gds)
        lines = [f"# generated by scripts/eco_windows.py --grid-check {options.grid_check} on {options.gds}"]
        lines.append(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um")
        good = grid_check(options.grid_check, full, grid, lines)
        write_report(lines, options.out)
        sys.exit(0 if good else 1)

    old = read_def(options.old)
    new = read_def(options.new)
    grid, cells, nets, named = name_windows(old, new, options.lef)

    layout_windows = gds_changes(options.old_gds, options.gds, grid)

    lines = [f"# generated by scripts/eco_windows.py from {options.old}, {options.new} and {options.gds}"]
    lines.append(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um "
                 f"over the die {grid.die[2]:.3f} x {grid.die[3]:.3f} um")
    counts = {}
    for change, name, _ in cells:
        counts[change] = counts.get(change, 0) + 1
    lines.append(f"cells: {counts.get('added', 0)} added, {counts.get('removed', 0)} removed, "
                 f"{counts.get('moved', 0) // 2} moved; nets changed: {len(nets)}")
    lines.append(f"nets: {' '.join(name for name, *_ in nets)}")
    lines.append("")
    lines.append("LAYOUT CROSS-CHECK")
    for window in sorted(layout_windows):
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(layout_windows[window].items()))
        lines.append(f"({window[0]},{window[1]}) {counts}")
    extra = sorted(set(layout_windows) - set(named))
    missing = sorted(set(named) - set(layout_windows))
    lines.append(f"GDS top cells differ in {len(layout_windows)} windows; not named from the DEF: "
                 f"{' '.join(map(str, extra)) or 'none'}; named but equal in the GDS: "
                 f"{' '.join(map(str, missing)) or 'none'}")
    lines.append("")
    lines.append("NAMED WINDOWS")
    for window in sorted(named):
        box = grid.box(window)
        lines.append(f"({window[0]},{window[1]}) {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
        for part in cell_groups(named[window]["cells"]):
            lines.append(f"    cells {part}")
        if named[window]["nets"]:
            lines.append(f"    nets {' '.join(net_text(named[window]['nets']))}")

    if options.folders:
        full = Layout(options.gds)
        draws = scan(options.folders, full, grid, named, options.cache)
        lines.append("")
        lines.append("DRAWS")
        for draw in draws:
            verdict = draw["verdict"]
            seconds = "-" if verdict["seconds"] is None else f"{verdict['seconds']:.0f} s"
            windows = " ".join(f"({column},{row})" for column, row in sorted(draw["covered"])) or "none"
            lines.append(f"{draw['folder']}: drc {verdict['status']}, {seconds}, {draw['clips']} clips, "
                         f"{verdict['violations']} judged markers, {verdict['stock']} stock markers; "
                         f"named windows drawn: {windows}")
        lines.append("")
        lines.append("COVERAGE")
        undrawn = []
        for window in sorted(named):
            seen = [f"{os.path.basename(os.path.dirname(draw['folder']))} {clip}"
                    for draw in draws for clip in draw["covered"].get(window, [])]
            if not seen:
                undrawn.append(window)
            lines.append(f"({window[0]},{window[1]}): {', '.join(seen) if seen else 'not drawn'}")
        lines.append(f"undrawn: {' '.join(f'({c},{r})' for c, r in undrawn) or 'none'} "
                     f"({len(undrawn)} of {len(named)})")
    write_report(lines, options.out)
    if extra:
        fail(f"the GDS changed in windows that the DEF does not name: {' '.join(map(str, extra))}")


if __name__ == "__main__":
    main()
