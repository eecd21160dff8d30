#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import multiprocessing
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
    def __init__(self, path, merge=(), top=None):
        self.layout = db.Layout()
        self.layout.read(path)
        # A merged GDS replaces the cells of the same name rather than adding to them.
        for extra in merge:
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            self.layout.read(extra, options)
        self.top = self.layout.top_cell() if top is None else self.layout.cell(top)
        if self.top is None:
            fail(f"{path}: no cell {top}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.regions = {}

    def dbox(self, box):
        unit = self.layout.dbu
        return db.Box(*(round(value / unit) for value in box))

    def inside(self, layer, box):
        """Shapes that lie wholly in box, with their own outlines (not merged with their neighbours)."""
        region = db.Region(self.top.begin_shapes_rec_touching(self.layers[layer], self.dbox(box)))
        region.merged_semantics = False
        return region.inside(db.Region(self.dbox(box)))

    def region(self, layer):
        if layer not in self.regions:
            region = db.Region(self.top.begin_shapes_rec(self.layers[layer]))
            region.merged_semantics = False
            self.regions[layer] = region
        return self.regions[layer]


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


# LEVEL DRAWS
# The bank's GDS is merged into the top's. The flow's top GDS holds every shape of the standard cells that it shares
# with the bank twice, and the merge leaves them once, which keeps the windows' shape counts true.
LEVEL_MERGE = {"tl1_top": ["build/tl1_bank/final/tl1_bank.gds"]}
BOUNDARY = (235, 0)
SHAPE_BANDS = [(0, 5000), (5000, 20000), (20000, 50000), (50000, 100000), (100000, None)]
SHARED = None


def digest(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such GDS")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def draw_name(out):
    folder = os.path.basename(out)
    seed = re.search(r"seed(\d+)$", folder)
    if seed:
        return f"seed {seed.group(1)}"
    if os.path.basename(os.path.dirname(out)) == "signoff":
        return "signoff"
    return folder


def clip_number(path):
    return int(re.findall(r"(\d+)\.gds$", path)[0])


def level_draw(folder, level, hashes, grid):
    drc = clip_folders([folder])[0]
    out = os.path.dirname(os.path.normpath(drc))
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        fail(f"{out}: no report.json, so the draw has not finished")
    with open(report) as handle:
        data = json.load(handle)
    if data.get("top") != level:
        fail(f"{report}: a run of {data.get('top')}, not of {level}")

    # The draw must have run on the layouts that its clips are matched against.
    inputs = {os.path.basename(name): sha for name, sha in data.get("inputs", {}).items()}
    gds = next(iter(hashes))
    if os.path.basename(gds) not in inputs:
        fail(f"{report}: {os.path.basename(gds)} is not among the run's inputs")
    for path, sha in hashes.items():
        listed = inputs.get(os.path.basename(path), sha)
        if listed != sha:
            fail(f"{report}: the draw ran on another {os.path.basename(path)} "
                 f"(sha256 {listed[:12]}, {path} is {sha[:12]})")

    check = data.get("checks", {}).get("drc")
    if check is None:
        fail(f"{report}: no DRC check")
    ran = die = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            ran, die = int(found.group(1)), int(found.group(2))
    if ran is None:
        fail(f"{report}: no window count in the DRC check's notes")
    if die != grid.columns * grid.rows:
        fail(f"{report}: {die} windows on the die, the grid has {grid.columns} x {grid.rows}")
    paths = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=clip_number)
    if len(paths) != ran:
        fail(f"{drc}: {len(paths)} clips, the report says {ran}")
    figures = check.get("figures", {})
    return {
        "name": draw_name(out),
        "folder": out,
        "clips": paths,
        "verdict": data.get("verdict", "missing"),
        "drc": check.get("status", "missing"),
        "seconds": check.get("seconds"),
        "judged": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    }


def clip_key(path):
    stat = os.stat(path)
    return f"{os.path.realpath(path)}:{stat.st_size}:{stat.st_mtime_ns}"


def match_clip(path, grid, targets):
    """Every window of the grid whose whole content the clip holds. The layers' bounding boxes rule out all but the
    windows around the clip quickly, so the whole grid is searched rather than the place that the extent gives."""
    clip = Layout(path)
    extent = clip_extent(clip)
    place = None if extent is None else grid.place((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2)
    found = [window for window, target in targets.items() if target.held_by(clip)]
    reach = None
    if len(found) == 1 and extent is not None:
        box = grid.box(found[0])
        reach = max(box[0] - extent[0], extent[2] - box[2], box[1] - extent[1], extent[3] - box[3])
    return {"windows": [list(window) for window in found], "place": list(place) if place else None, "reach": reach}


def match_clips(paths, grid, targets, jobs):
    if jobs <= 1 or len(paths) < 2:
        return [match_clip(path, grid, targets) for path in paths]
    # Workers are forked so that they share the windows already cut, which are not picklable.
    global SHARED
    SHARED = (grid, targets)
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return pool.map(match_shared, paths, chunksize=4)


def match_shared(path):
    return match_clip(path, *SHARED)


def window_name(window):
    return f"({window[0]},{window[1]})"


def box_text(box):
    return " ".join(f"{value:.3f}" for value in box)


def level_main(options):
    level = options.level
    gds = options.gds or f"build/{level}/final/{level}.gds"
    merge = options.merge or LEVEL_MERGE.get(level, [])
    hashes = {path: digest(path) for path in [gds] + merge}
    full = Layout(gds, merge, top=level)
    if BOUNDARY not in full.layers:
        fail(f"{gds}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    for path in merge:
        name = os.path.splitext(os.path.basename(path))[0]
        if full.layout.cell(name) is None or full.layout.cell(name).bbox().empty():
            fail(f"{gds}: no cell {name} with shapes after merging {path}")
    unit = full.layout.dbu
    boundary = full.top.bbox_per_layer(full.layers[BOUNDARY])
    grid = Grid((boundary.left * unit, boundary.bottom * unit, boundary.right * unit, boundary.top * unit))
    every = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]

    draws = [level_draw(folder, level, hashes, grid) for folder in options.folders]

    cache_path = options.cache or f"build/drc_grid/{level}_clips.json"
    cache = {}
    if os.path.exists(cache_path):
        with open(cache_path) as handle:
            cache = json.load(handle)
    if cache.get("layout") != hashes or cache.get("grid") != [grid.columns, grid.rows]:
        cache = {"layout": hashes, "grid": [grid.columns, grid.rows], "windows": {}, "clips": {}}

    # Windows are cut from the layout only when there are clips to match
    keys = {path: clip_key(path) for draw in draws for path in draw["clips"]}
    fresh = [path for path, key in keys.items() if key not in cache["clips"]]
    if fresh or len(cache["windows"]) != len(every):
        targets = {window: Window(full, grid.box(window)) for window in every}
        cache["windows"] = {window_name(window): target.shapes for window, target in targets.items()}
        for path, result in zip(fresh, match_clips(fresh, grid, targets, options.jobs)):
            cache["clips"][keys[path]] = result
        os.makedirs(os.path.dirname(os.path.abspath(cache_path)), exist_ok=True)
        with open(cache_path, "w") as handle:
            json.dump(cache, handle)
    shapes = {window: cache["windows"][window_name(window)] for window in every}

    # MATCHES
    problems = []
    reached = {}
    moved = 0
    reaches = []
    for draw in draws:
        draw["windows"] = set()
        for path in draw["clips"]:
            result = cache["clips"][keys[path]]
            found = [tuple(window) for window in result["windows"]]
            if not found:
                problems.append(f"{path} holds no window of the {level} grid")
                continue
            if len(found) > 1:
                problems.append(f"{path} holds the whole of {len(found)} windows of the {level} grid: "
                                f"{' '.join(map(window_name, found))}")
                continue
            window = found[0]
            if window in draw["windows"]:
                problems.append(f"{path} holds {window_name(window)}, which another clip of the draw holds too")
                continue
            draw["windows"].add(window)
            moved += result["place"] is not None and tuple(result["place"]) != window
            if result["reach"] is not None:
                reaches.append(result["reach"])
        draw["new"] = len(draw["windows"] - set(reached))
        for window in sorted(draw["windows"]):
            reached.setdefault(window, []).append(draw["name"])
        draw["together"] = len(reached)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    # TOTALS
    total = len(every)
    clips = sum(len(draw["clips"]) for draw in draws)
    merged = f" with {' '.join(merge)} merged" if merge else ""
    head = [f"# generated by scripts/eco_windows.py --level {level} from {gds}{merged}"]
    for path, sha in hashes.items():
        head.append(f"layout {path}: sha256 {sha[:16]}")
    head.append(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um "
                f"over the die {grid.die[2] - grid.die[0]:.3f} x {grid.die[3] - grid.die[1]:.3f} um")
    head += ["", "TOTALS"]
    head.append(f"reached: {len(reached)} of {total} windows ({100.0 * len(reached) / total:.1f}%) "
                f"in {len(draws)} draws; undrawn: {total - len(reached)}")
    if reaches:
        reaches.sort()
        head.append(f"clips: {clips}, each holding the whole of exactly one window ({moved} away from the estimated "
                    f"place); their cut shapes reach {reaches[len(reaches) // 2]:.3f} um past the window edge in "
                    f"the median clip and {reaches[-1]:.3f} um at most")
    counts = [len(reached.get(window, [])) for window in every]
    head.append(f"drawn in every draw: {counts.count(len(draws))}; in more than half: "
                f"{sum(1 for count in counts if count > len(draws) / 2)}; once: {counts.count(1)}; "
                f"twice: {counts.count(2)}")
    last = min(10, len(draws) - 1)
    if last > 0:
        head.append(f"the last {last} draws added {sum(draw['new'] for draw in draws[-last:])} windows")
    for low, high in SHAPE_BANDS:
        band = [window for window in every if shapes[window] >= low and (high is None or shapes[window] < high)]
        if not band:
            continue
        mean = sum(len(reached.get(window, [])) for window in band) / len(band)
        label = f"{low} shapes or more" if high is None else f"{low} to {high} shapes"
        head.append(f"windows of {label}: {sum(window in reached for window in band)} of {len(band)} reached, "
                    f"{mean:.1f} draws each on average")

    head += ["", "DRAWS"]
    head.append(f"{'draw':<10} {'clips':>5} {'verdict':<7} {'drc':<5} {'judged':>6} {'stock':>7} {'seconds':>7} "
                f"{'new':>4} {'together':>8}")
    for draw in draws:
        seconds = "-" if draw["seconds"] is None else f"{draw['seconds']:.0f}"
        head.append(f"{draw['name']:<10} {len(draw['clips']):>5} {draw['verdict']:<7} {draw['drc']:<5} "
                    f"{str(draw['judged']):>6} {str(draw['stock']):>7} {seconds:>7} {draw['new']:>4} "
                    f"{draw['together']:>8}")

    # WINDOWS
    body = ["", "WINDOWS", f"{'window':<8} {'box (um)':<31} {'shapes':>7} {'draws':>5}  drawn by"]
    for window in every:
        names = [name.replace("seed ", "") for name in reached.get(window, [])]
        body.append(f"{window_name(window):<8} {box_text(grid.box(window)):<31} {shapes[window]:>7} "
                    f"{len(names):>5}  {' '.join(names) or '-'}")
    body += ["", "REACHED"]
    body += [f"{window_name(window)} {box_text(grid.box(window))}" for window in every if window in reached]
    body += ["", "UNDRAWN"]
    body += [f"{window_name(window)} {box_text(grid.box(window))}, {shapes[window]} shapes"
             for window in every if window not in reached]

    print("\n".join(head))
    print(f"clips matched in this run: {len(fresh)}; taken from {cache_path}: {len(keys) - len(fresh)}")
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as handle:
            handle.write("\n".join(head + body) + "\n")
    else:
        print("\n".join(body))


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
    parser.add_argument("--new", help="DEF after the ECO, or of the layout that --grid-check reads")
    parser.add_argument("--gds", help="the layout that the draws ran on, by default the GDS beside --new, or the "
                        "level's final GDS with --level")
    parser.add_argument("--old-gds", help="GDS before the ECO, by default the one beside --old")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for cell sizes")
    parser.add_argument("--cache", help="clip results kept between runs, by default build/drc_eco/clip_windows.json, "
                        "or build/drc_grid/LEVEL_clips.json with --level")
    parser.add_argument("--level", choices=["tl1_bank", "tl1_top"], help="match every clip of the draws to its "
                        "window of this level's grid instead of naming an ECO's windows")
    parser.add_argument("--merge", action="append", default=[], help="GDS merged into the level's GDS")
    parser.add_argument("--jobs", type=int, default=1, help="processes that match new clips with --level")
    parser.add_argument("--grid-check", metavar="FOLDER", help="test the grid on every clip of one run and stop")
    parser.add_argument("--out", help="write the results here too")
    parser.add_argument("folders", nargs="*", help="sign-off output folders of DRC draws")
    options = parser.parse_args()
    if options.level:
        level_main(options)
        return
    if not options.new:
        parser.error("--new is needed unless --level is given")
    options.cache = options.cache or "build/drc_eco/clip_windows.json"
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
