"""Windows of the sampled DRC deck that sign-off runs covered, by level.

Reads the window clips that sign-off leaves in each run's drc folder and counts the distinct windows over all
the folders given, against the die's window count that the run's report states.
"""
import argparse
import csv
import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db


def clip_key(layout):
    """A window gives the same clip in every draw, so each layer's shape count and bounding box name it."""
    top = layout.top_cell()
    key = []
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        box = region.bbox()
        key.append((info.layer, info.datatype, region.count(), box.left, box.bottom, box.right, box.top))
    return tuple(key)


def clip_place(layout):
    """Grid column and row of a clip, from the median centre of its layers' bounding boxes. Cells and wires that
    cross the window's edge are kept whole, so this is approximate for windows with few shapes."""
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10.0 - 1e-9)
    rows = math.ceil(die.height() / 10.0 - 1e-9)
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        box = region.bbox().to_dtype(layout.dbu)
        if region.is_empty() or box == die:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    column = int((sorted(xs)[len(xs) // 2] - die.left) / (die.width() / columns))
    row = int((sorted(ys)[len(ys) // 2] - die.bottom) / (die.height() / rows))
    return min(column, columns - 1), min(row, rows - 1)


def shape_count(key):
    return sum(entry[2] for entry in key)


def windows(folder):
    found = []
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    for path in sorted(paths, key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0])):
        layout = db.Layout()
        layout.read(path)
        key = clip_key(layout)
        if not key:
            print(f"FAIL {path}: no shapes")
            sys.exit(1)
        found.append((key, clip_place(layout), path))
    return found


def die_windows(folder):
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    for note in checks["drc"]["notes"]:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    raise SystemExit(f"FAIL no window count in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs of one level")
    parser.add_argument("--table", help="CSV of each distinct window: place, shapes, draws")
    options = parser.parse_args()
    seen = {}
    total = None
    added = []
    for folder in options.folders:
        ran, die = die_windows(folder)
        found = windows(folder)
        keys = {key for key, _, _ in found}
        if len(found) != ran:
            print(f"FAIL {folder}: {len(found)} window clips, the report says {ran}")
            sys.exit(1)
        if len(keys) != ran:
            print(f"FAIL {folder}: {len(keys)} distinct windows among {ran} clips")
            sys.exit(1)
        if total is not None and die != total:
            print(f"FAIL {folder}: {die} windows on the die, {total} in the other runs")
            sys.exit(1)
        total = die
        new = len(keys - set(seen))
        for key, place, path in found:
            entry = seen.setdefault(key, {"place": place, "first": path, "draws": 0})
            entry["draws"] += 1
        added.append(new)
        print(f"{folder}: {ran} of {die} windows, {new} not in the folders before it, {len(seen)} together")

    # DRAWS BY SHAPE COUNT
    draws = len(options.folders)
    bands = [(0, 5000), (5000, 20000), (20000, 50000), (50000, 100000), (100000, 10**9)]
    for low, high in bands:
        counts = [entry["draws"] for key, entry in seen.items() if low <= shape_count(key) < high]
        if counts:
            print(f"windows of {low} to {high} shapes: {len(counts)} drawn, {statistics.mean(counts):.1f} times "
                  f"in {draws} draws on average")

    # HOW OFTEN EACH WINDOW WAS DRAWN
    counts = [entry["draws"] for entry in seen.values()]
    print(f"drawn in every draw: {counts.count(draws)} windows; in more than half: "
          f"{sum(1 for count in counts if count > draws / 2)}; once: {counts.count(1)}; twice: {counts.count(2)}")
    last = min(10, draws - 1)
    if last > 0:
        before = len(seen) - sum(added[-last:])
        print(f"the last {last} draws added {sum(added[-last:])} windows, with {total - before} not drawn before them")

    if options.table:
        with open(options.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["column", "row", "shapes", "draws", "first clip"])
            for key, entry in sorted(seen.items(), key=lambda item: item[1]["place"]):
                writer.writerow([*entry["place"], shape_count(key), entry["draws"], entry["first"]])
    print(f"together: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")


if __name__ == "__main__":
    main()
