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
# A via is taken as a square of at least this half side around its point, which is wider than every cut and
# enclosure of the kit's own vias, so a via right on a window edge is given to both windows. Vias that the DEF defines
# get their own size when it is larger.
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


def via_sizes(text):
    """Half side of each via that the DEF defines, from its rectangles or its cut array and enclosures."""
    sizes = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if match is None:
        return sizes
    for part in match.group(1).split(";"):
        words = part.split()
        if len(words) < 2 or words[0] != "-":
            continue
        half = 0
        for at, word in enumerate(words):
            if word == "RECT":
                half = max([half] + [abs(int(words[at + offset])) for offset in (3, 4, 7, 8)])
        if "CUTSIZE" in words:
            at = words.index("CUTSIZE")
            width, height = int(words[at + 1]), int(words[at + 2])
            rows, columns = 1, 1
            if "ROWCOL" in words:
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:][:2])
            space_x, space_y = 0, 0
            if "CUTSPACING" in words:
                space_x, space_y = (int(value) for value in words[words.index("CUTSPACING") + 1:][:2])
            enclosure = 0
            if "ENCLOSURE" in words:
                enclosure = max(int(value) for value in words[words.index("ENCLOSURE") + 1:][:4])
            half = max(half, (columns * width + (columns - 1) * space_x) // 2 + enclosure,
                       (rows * height + (rows - 1) * space_y) // 2 + enclosure)
        sizes[words[1]] = half
    return sizes


def statements(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        return frozenset()
    return frozenset(" ".join(part.split()) for part in match.group(1).split(";") if part.strip())


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such DEF")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if units is None or die is None or design is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA")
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

    # Pins and power wiring are not mapped to windows, so a change to them stops the comparison.
    fixed = {name: statements(text, name) for name in ("PINS", "SPECIALNETS")}
    vias = {name: half / scale for name, half in via_sizes(text).items()}
    box = tuple(int(die.group(group)) / scale for group in range(1, 5))
    return {"path": path, "design": design.group(1), "scale": scale, "die": box, "components": components,
            "nets": nets, "fixed": fixed, "vias": vias}


# CHANGES
def compare(old, new):
    if old["die"] != new["die"] or old["scale"] != new["scale"]:
        fail(f"{old['path']} and {new['path']} differ in die or units")
    if old["design"] != new["design"]:
        fail(f"{old['path']} holds {old['design']} and {new['path']} holds {new['design']}")
    for name in old["fixed"]:
        differ = old["fixed"][name] ^ new["fixed"][name]
        if differ:
            fail(f"{old['path']} and {new['path']} differ in {len(differ)} statements of {name}, "
                 f"which are not mapped to windows")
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


def item_box(item, widths, vias, scale):
    if item[0] == "via":
        x, y = item[2] / scale, item[3] / scale
        half = max(VIA_HALF_UM, vias.get(item[1], 0.0))
        return (x - half, y - half, x + half, y + half)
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

    def every(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def place(self, x, y):
        column = min(max(int((x - self.die[0]) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.height), 0), self.rows - 1)
        return column, row


def net_changes(before, after, widths, vias, scale):
    """Pieces of a net's wires and vias that are in one DEF only, compared as merged shapes, so that a wire split
    at a new branch point counts as unchanged."""
    shapes = ({}, {})
    for side, items in enumerate((before, after)):
        for item in items:
            key = item[1]
            box = tuple(round(value * scale) for value in item_box(item, widths, vias, scale))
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


def change_pieces(old, new, cells, nets, sizes, widths):
    """Boxes in the level's own coordinates of every changed cell and every changed piece of wiring."""
    scale = new["scale"]
    vias = dict(old["vias"], **new["vias"])
    pieces = []
    for change, name, placed in cells:
        pieces.append((cell_box(placed, sizes, scale), "cell", name, change))
    for name, repinned, _, _ in nets:
        before = old["nets"].get(name, (frozenset(), frozenset()))[1]
        after = new["nets"].get(name, (frozenset(), frozenset()))[1]
        for sign, box in net_changes(before, after, widths, vias, scale):
            pieces.append((box, "net", name, (sign, repinned)))
    return pieces


def entry(named, window):
    return named.setdefault(window, {"cells": {}, "nets": {}, "bank": {}})


def name_piece(named, window, kind, name, detail):
    if kind == "cell":
        entry(named, window)["cells"][name] = detail
        return
    sign, repinned = detail
    counts = entry(named, window)["nets"].setdefault(name, {"added": 0, "removed": 0, "pins": repinned})
    counts[sign] += 1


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


# BANK INSTANCES
# DEF orientations as KLayout's rotation in quarter turns and mirror at the x axis, which is applied first.
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def bank_instances(top, bank, sizes):
    """Each instance of the bank in the top DEF with the transformation from bank to top coordinates in um. The
    placement point is the lower left corner of the placed cell's outline, whatever the orientation."""
    macro = bank["design"]
    die = db.DBox(*bank["die"])
    if macro in sizes and any(abs(a - b) > 0.001 for a, b in zip(sizes[macro], (die.width(), die.height()))):
        fail(f"the LEF gives {macro} {sizes[macro][0]:.3f} x {sizes[macro][1]:.3f} um, {bank['path']} a die of "
             f"{die.width():.3f} x {die.height():.3f} um")
    found = []
    for name, (cell, place) in sorted(top["components"].items()):
        if cell != macro:
            continue
        if place is None or place[2] not in ORIENTS:
            fail(f"{top['path']}: {name} is not placed in a known orientation")
        rotation, mirror = ORIENTS[place[2]]
        turned = die.transformed(db.DTrans(rotation, mirror, 0.0, 0.0))
        x, y = place[0] / top["scale"], place[1] / top["scale"]
        trans = db.DTrans(rotation, mirror, x - turned.left, y - turned.bottom)
        found.append({"name": name, "orient": place[2], "at": (x, y), "trans": trans})
    if not found:
        fail(f"{top['path']}: no instance of {macro}")
    return found


def check_instances(instances, layout, gds, bank):
    """Every bank instance of the DEF must have one in the top GDS with the same transformation, and no other."""
    macro = bank["design"]
    corners = [db.DPoint(bank["die"][0], bank["die"][1]), db.DPoint(bank["die"][2], bank["die"][1]),
               db.DPoint(bank["die"][0], bank["die"][3])]
    placed = []
    for instance in layout.top_cell().each_inst():
        if instance.cell.name != macro:
            continue
        if instance.is_regular_array():
            fail(f"{gds}: {macro} is placed as an array")
        placed.append(instance.dcplx_trans)
    for instance in instances:
        for trans in placed:
            if all((instance["trans"] * point).distance(trans * point) < 0.001 for point in corners):
                instance["gds"] = trans
                break
        else:
            fail(f"{instance['name']}: the DEF places {macro} {instance['orient']} at {instance['at'][0]:.3f} "
                 f"{instance['at'][1]:.3f}, and no {macro} of {gds} is placed so")
    if len(placed) != len(instances):
        fail(f"{gds} places {macro} {len(placed)} times, the DEF {len(instances)} times")


# CLIPS
def clip_folders(folders):
    found = []
    for folder in folders:
        drc = folder if os.path.basename(os.path.normpath(folder)) == "drc" else os.path.join(folder, "drc")
        if not os.path.isdir(drc):
            fail(f"{folder}: no drc folder")
        found.append(drc)
    return found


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


# GDS
def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such GDS")
    layout = db.Layout()
    layout.read(path)
    return layout


def masters(layout):
    found = {}
    for cell in layout.each_cell():
        if cell.cell_index() != layout.top_cell().cell_index():
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            found[cell.name] = (shapes, str(cell.bbox()))
    return found


def gds_changes(old, new, skip=()):
    """Boxes in um where the two layouts' top cells differ in a placed cell or in drawn area, with the cells below
    them compared by name, shape count and size. Shapes are compared as merged area by layer, so that a wire that is
    only lengthened or split counts where it changed and not along its whole length."""
    unit = new.dbu
    old_masters = masters(old)
    new_masters = masters(new)
    differ = sorted(name for name in set(old_masters) & set(new_masters) - set(skip)
                    if old_masters[name] != new_masters[name])
    if differ:
        fail(f"cells of the same name differ between the layouts: {' '.join(differ[:10])}")

    def placed(layout):
        found = {}
        for instance in layout.top_cell().each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), instance.size())
            found[key] = instance.bbox()
        return found

    def layers(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()}

    changes = []
    before, after = placed(old), placed(new)
    for sign, keys, source in (("added", after.keys() - before.keys(), after),
                               ("removed", before.keys() - after.keys(), before)):
        changes += [(f"instances {sign}", source[key]) for key in keys]
    old_layers, new_layers = layers(old), layers(new)
    for layer in sorted(set(old_layers) | set(new_layers)):
        regions = []
        for layout, found in ((old, old_layers), (new, new_layers)):
            region = db.Region()
            if layer in found:
                region = db.Region(layout.top_cell().shapes(found[layer]))
            regions.append(region)
        for sign, region in (("added", regions[1] - regions[0]), ("removed", regions[0] - regions[1])):
            changes += [(f"shapes {sign}", polygon.bbox()) for polygon in region.each()]
    return [(kind, (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)) for kind, box in changes]


def count_windows(changes, windows):
    found = {}
    for kind, box in changes:
        for window in windows(box):
            counts = found.setdefault(window, {})
            counts[kind] = counts.get(kind, 0) + 1
    return found


def map_box(box, trans):
    moved = db.DBox(*box).transformed(trans)
    return (moved.left, moved.bottom, moved.right, moved.top)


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


def level_layout(level, gds, merge):
    """The layout that a level's draws ran on, with the merged GDS in place, and the grid of its die boundary."""
    full = Layout(gds, merge, top=level)
    if BOUNDARY not in full.layers:
        fail(f"{gds}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    for path in merge:
        name = os.path.splitext(os.path.basename(path))[0]
        if full.layout.cell(name) is None or full.layout.cell(name).bbox().empty():
            fail(f"{gds}: no cell {name} with shapes after merging {path}")
    unit = full.layout.dbu
    boundary = full.top.bbox_per_layer(full.layers[BOUNDARY])
    return full, Grid((boundary.left * unit, boundary.bottom * unit, boundary.right * unit, boundary.top * unit))


def match_draws(draws, full, grid, hashes, cache_path, jobs, level):
    """Matches every clip of the draws to its window of the whole grid. Each draw gets the set of its windows."""
    every = grid.every()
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
        for path, result in zip(fresh, match_clips(fresh, grid, targets, jobs)):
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
    matched = {"fresh": len(fresh), "taken": len(keys) - len(fresh), "moved": moved, "reaches": reaches}
    return shapes, reached, matched


def level_main(options):
    level = options.level
    gds = options.gds or f"build/{level}/final/{level}.gds"
    merge = options.merge or LEVEL_MERGE.get(level, [])
    hashes = {path: digest(path) for path in [gds] + merge}
    full, grid = level_layout(level, gds, merge)
    every = grid.every()

    draws = [level_draw(folder, level, hashes, grid) for folder in options.folders]

    cache_path = options.cache or f"build/drc_grid/{level}_clips.json"
    shapes, reached, matched = match_draws(draws, full, grid, hashes, cache_path, options.jobs, level)
    fresh, moved, reaches = matched["fresh"], matched["moved"], matched["reaches"]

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
    print(f"clips matched in this run: {fresh}; taken from {cache_path}: {matched['taken']}")
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as handle:
            handle.write("\n".join(head + body) + "\n")
    else:
        print("\n".join(body))


# ECO WINDOWS
def beside(path):
    return os.path.splitext(path)[0] + ".gds"


def cell_digest(layout, name):
    """A digest of one cell's own shapes and placements, which does not depend on the order they were written in."""
    cell = layout.cell(name)
    if cell is None:
        return None
    items = [f"{instance.cell.name} {instance.cplx_trans} {instance.size()}" for instance in cell.each_inst()]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


def change_counts(cells, nets):
    counts = {}
    for change, _, _ in cells:
        counts[change] = counts.get(change, 0) + 1
    return (f"cells: {counts.get('added', 0)} added, {counts.get('removed', 0)} removed, "
            f"{counts.get('moved', 0) // 2} moved; nets changed: {len(nets)}")


def window_list(windows):
    return " ".join(map(window_name, sorted(windows))) or "none"


def cross_lines(found, named, grid_name):
    lines = []
    for window in sorted(found):
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(found[window].items()))
        lines.append(f"{window_name(window)} {counts}")
    lines.append(f"GDS top cells differ in {len(found)} windows of the {grid_name} grid; not named from the DEF: "
                 f"{window_list(set(found) - set(named))}; named but equal in the GDS: "
                 f"{window_list(set(named) - set(found))}")
    return lines


def change_lines(named, window):
    lines = [f"    cells {part}" for part in cell_groups(named[window]["cells"])]
    if named[window]["nets"]:
        lines.append(f"    nets {' '.join(net_text(named[window]['nets']))}")
    return lines


def eco_main(options):
    old = read_def(options.old)
    new = read_def(options.new)
    level = new["design"]
    gds = options.gds or beside(options.new)
    old_gds = options.old_gds or beside(options.old)
    bank = None
    merge = options.merge or LEVEL_MERGE.get(level, [])
    if options.bank_old or options.bank_new:
        if not (options.bank_old and options.bank_new):
            fail("--bank-old and --bank-new go together")
        bank = {"old": read_def(options.bank_old), "new": read_def(options.bank_new)}
        bank["gds"] = options.bank_gds or beside(options.bank_new)
        bank["old_gds"] = options.bank_old_gds or beside(options.bank_old)
        merge = [bank["gds"]]

    # DEF CHANGES
    grid = Grid(new["die"])
    sizes, widths = read_lef(lef_paths(options.lef))
    cells, nets = compare(old, new)
    named = {}
    for box, kind, name, detail in change_pieces(old, new, cells, nets, sizes, widths):
        for window in grid.windows(box):
            name_piece(named, window, kind, name, detail)
    own_named = set(named)
    if bank is None and not (cells or nets):
        fail(f"{old['path']} and {new['path']} hold the same cells and nets")

    # BANK CHANGES
    # Each piece is cut to the bank windows that it reaches before it is mapped, so that a bank window lists only
    # the top windows that its own part of the change lands in.
    if bank:
        bank_cells, bank_nets = compare(bank["old"], bank["new"])
        if not (cells or nets or bank_cells or bank_nets):
            fail(f"{old['path']} and {new['path']} hold the same cells and nets, and so do "
                 f"{bank['old']['path']} and {bank['new']['path']}")
        bank_grid = Grid(bank["new"]["die"])
        instances = bank_instances(new, bank["new"], sizes)
        bank["named"] = {}
        pieces = change_pieces(bank["old"], bank["new"], bank_cells, bank_nets, sizes, widths)
        for box, kind, name, detail in pieces:
            for origin in bank_grid.windows(box):
                name_piece(bank["named"], origin, kind, name, detail)
                frame = bank_grid.box(origin)
                part = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
                for instance in instances:
                    for window in grid.windows(map_box(part, instance["trans"])):
                        entry(named, window)["bank"].setdefault(instance["name"], set()).add(origin)
                        bank["named"][origin]["bank"].setdefault(instance["name"], set()).add(window)
    mapped_named = {window for window in named if named[window]["bank"]}

    # The draws are read before the GDS because a draw of another layout makes the cross-check pointless.
    hashes = {path: digest(path) for path in [gds] + merge}
    draws = [level_draw(folder, level, hashes, grid) for folder in options.folders]

    # LAYOUT CROSS-CHECK
    old_layout, new_layout = read_gds(old_gds), read_gds(gds)
    if old_layout.dbu != new_layout.dbu:
        fail(f"{old_gds} and {gds} differ in units")
    macro = bank["new"]["design"] if bank else None
    own_found = count_windows(gds_changes(old_layout, new_layout, [macro] if bank else []), grid.windows)
    if bank:
        check_instances(instances, new_layout, gds, bank["new"])
        bank_old_layout, bank_new_layout = read_gds(bank["old_gds"]), read_gds(bank["gds"])
        bank_changes = gds_changes(bank_old_layout, bank_new_layout)
        bank_found = count_windows(bank_changes, bank_grid.windows)
        mapped_found = count_windows([(kind, map_box(box, instance["gds"])) for kind, box in bank_changes
                                      for instance in instances], grid.windows)

    # DRAWS
    reached = {}
    if draws:
        full, drawn_grid = level_layout(level, gds, merge)
        if (drawn_grid.columns, drawn_grid.rows) != (grid.columns, grid.rows) or \
                any(abs(a - b) > 0.001 for a, b in zip(drawn_grid.die, grid.die)):
            fail(f"{gds}: the die boundary gives another grid than {new['path']}")
        cache_path = options.cache or f"build/drc_eco/{level}_clips.json"
        _, reached, _ = match_draws(draws, full, grid, hashes, cache_path, options.jobs, level)

    # REPORT
    source = f"{old['path']}, {new['path']} and {gds}"
    if bank:
        source += f", with the bank from {bank['old']['path']}, {bank['new']['path']} and {bank['gds']}"
    lines = [f"# generated by scripts/eco_windows.py from {source}"]
    lines.append(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um "
                 f"over the die {grid.die[2] - grid.die[0]:.3f} x {grid.die[3] - grid.die[1]:.3f} um")
    lines.append(f"{level} {change_counts(cells, nets)}")
    lines.append(f"{level} nets: {' '.join(name for name, *_ in nets) or 'none'}")
    if bank:
        lines.append(f"{macro} grid: {bank_grid.columns} x {bank_grid.rows} windows of {bank_grid.width:.4f} x "
                     f"{bank_grid.height:.4f} um")
        lines.append(f"{macro} {change_counts(bank_cells, bank_nets)}")
        lines.append(f"{macro} nets: {' '.join(name for name, *_ in bank_nets) or 'none'}")
    for path, sha in hashes.items():
        lines.append(f"draws must have run on {path}: sha256 {sha[:16]}")

    lines += ["", "LAYOUT CROSS-CHECK"]
    lines += cross_lines(own_found, own_named, level)
    if bank:
        lines += [f"{macro}:"] + cross_lines(bank_found, bank["named"], macro)
        lines.append(f"{macro} changes mapped through the placements of {gds}: {len(mapped_found)} windows of the "
                     f"{level} grid; not mapped from the DEFs: {window_list(set(mapped_found) - mapped_named)}; "
                     f"mapped from the DEFs only: {window_list(mapped_named - set(mapped_found))}")
        held = cell_digest(new_layout, macro)
        same = "equal to" if held == cell_digest(bank_new_layout, macro) else "unlike"
        lines.append(f"{gds} holds a {macro} cell {same} the one of {bank['gds']} in its own shapes and "
                     f"placements; the draws are read with {bank['gds']} merged over it")

        lines += ["", "BANK INSTANCES"]
        for instance in instances:
            lines.append(f"{instance['name']} {instance['orient']} at {instance['at'][0]:.3f} "
                         f"{instance['at'][1]:.3f}, placed as {instance['gds']} in {gds}")
        lines += ["", "BANK WINDOWS"]
        for origin in sorted(bank["named"]):
            lines.append(f"{window_name(origin)} {box_text(bank_grid.box(origin))}")
            lines += change_lines(bank["named"], origin)
            for name, windows in sorted(bank["named"][origin]["bank"].items()):
                lines.append(f"    {name}: {window_list(windows)}")

    lines += ["", "CHANGED WINDOWS"]
    for window in sorted(named):
        lines.append(f"{window_name(window)} {box_text(grid.box(window))}")
        lines += change_lines(named, window)
        for name, origins in sorted(named[window]["bank"].items()):
            lines.append(f"    {name} {macro} {window_list(origins)}")

    lines += ["", "DRAWS"]
    lines.append(f"{'draw':<10} {'clips':>5} {'verdict':<7} {'drc':<5} {'judged':>6} {'stock':>7} {'seconds':>7} "
                 f"{'changed':>7}")
    for draw in draws:
        seconds = "-" if draw["seconds"] is None else f"{draw['seconds']:.0f}"
        lines.append(f"{draw['name']:<10} {len(draw['clips']):>5} {draw['verdict']:<7} {draw['drc']:<5} "
                     f"{str(draw['judged']):>6} {str(draw['stock']):>7} {seconds:>7} "
                     f"{len(draw['windows'] & set(named)):>7}  {draw['folder']}")
    if not draws:
        lines.append("none")

    lines += ["", "COVERAGE"]
    for window in sorted(named):
        names = [name.replace("seed ", "") for name in reached.get(window, [])]
        lines.append(f"{window_name(window)}: {' '.join(names) or 'not drawn'}")
    undrawn = [window for window in sorted(named) if window not in reached]
    lines.append(f"reached: {len(named) - len(undrawn)} of {len(named)} changed windows in {len(draws)} draws")
    lines.append(f"not yet reached: {window_list(undrawn)}")
    write_report(lines, options.out)

    problems = []
    extra = set(own_found) - own_named
    if extra:
        problems.append(f"the GDS changed in windows that the DEF does not name: {window_list(extra)}")
    if bank:
        extra = set(bank_found) - set(bank["named"])
        if extra:
            problems.append(f"the {macro} GDS changed in windows that its DEF does not name: {window_list(extra)}")
        extra = set(mapped_found) - mapped_named
        if extra:
            problems.append(f"the {macro} GDS changed in {level} windows that are not mapped from its DEF: "
                            f"{window_list(extra)}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


# REPORT
def write_report(lines, path):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", default="build/tl1_top/final/tl1_top.def", help="DEF before the ECO")
    parser.add_argument("--new", help="DEF after the ECO, or of the layout that --grid-check reads")
    parser.add_argument("--gds", help="the layout that the draws ran on, by default the GDS beside --new, or the "
                        "level's final GDS with --level")
    parser.add_argument("--old-gds", help="GDS before the ECO, by default the one beside --old")
    parser.add_argument("--bank-old", help="the bank's DEF before the ECO, whose changes are mapped into the top")
    parser.add_argument("--bank-new", help="the bank's DEF after the ECO")
    parser.add_argument("--bank-old-gds", help="the bank's GDS before the ECO, by default the one beside --bank-old")
    parser.add_argument("--bank-gds", help="the bank's GDS after the ECO, which the top's draws merged, by default "
                        "the one beside --bank-new")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for cell sizes")
    parser.add_argument("--cache", help="clip results kept between runs, by default build/drc_eco/LEVEL_clips.json, "
                        "or build/drc_grid/LEVEL_clips.json with --level")
    parser.add_argument("--level", choices=["tl1_bank", "tl1_top"], help="match every clip of the draws to its "
                        "window of this level's grid instead of naming an ECO's windows")
    parser.add_argument("--merge", action="append", default=[], help="GDS merged into the level's GDS, unless the "
                        "bank's GDS is given")
    parser.add_argument("--jobs", type=int, default=1, help="processes that match new clips")
    parser.add_argument("--grid-check", metavar="FOLDER", help="test the grid on every clip of one run and stop")
    parser.add_argument("--out", help="write the results here too")
    parser.add_argument("folders", nargs="*", help="sign-off output folders of DRC draws")
    options = parser.parse_args()
    if options.level:
        level_main(options)
        return
    if not options.new:
        parser.error("--new is needed unless --level is given")

    # The grid check needs only the layout that was drawn and its die.
    if options.grid_check:
        options.gds = options.gds or beside(options.new)
        grid = Grid(read_def(options.new)["die"])
        if not os.path.isfile(options.gds):
            fail(f"{options.gds}: no such GDS")
        full = Layout(options.gds)
        lines = [f"# generated by scripts/eco_windows.py --grid-check {options.grid_check} on {options.gds}"]
        lines.append(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um")
        good = grid_check(options.grid_check, full, grid, lines)
        write_report(lines, options.out)
        sys.exit(0 if good else 1)
    eco_main(options)


if __name__ == "__main__":
    main()
