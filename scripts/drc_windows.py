"""Windows of the sampled DRC deck that sign-off runs covered, by level.

Reads the window clips that sign-off leaves in each run's drc folder and counts the distinct windows over all
the folders given, against the die's window count that the run's report states.
"""
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


def windows(folder):
    """Each clip keeps the cells and wires that cross its edge whole, so a window is named by the median of its
    layers' bounding boxes, which the same window gives alike in every draw."""
    boxes = set()
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        edges = [[], [], [], []]
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            box = region.bbox().to_dtype(layout.dbu)
            if region.is_empty() or box == top.dbbox():
                continue
            for side, value in enumerate((box.left, box.bottom, box.right, box.top)):
                edges[side].append(value)
        if not edges[0]:
            print(f"FAIL {path}: no shapes")
            sys.exit(1)
        boxes.add(tuple(round(sorted(side)[len(side) // 2], 1) for side in edges))
    return boxes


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
    options = parser.parse_args()
    union = set()
    total = None
    for folder in options.folders:
        ran, die = die_windows(folder)
        found = windows(folder)
        if len(found) != ran:
            print(f"FAIL {folder}: {len(found)} window clips, the report says {ran}")
            sys.exit(1)
        if total is not None and die != total:
            print(f"FAIL {folder}: {die} windows on the die, {total} in the other runs")
            sys.exit(1)
        total = die
        print(f"{folder}: {ran} of {die} windows")
        union |= found
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
