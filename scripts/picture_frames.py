#!/usr/bin/env python3
"""Frames of every spare cluster on the top's picture, the top's own and each bank copy's, marked where an ECO uses
one of its gates."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import bank_instances, cell_box, lef_paths, map_box, read_def, read_lef  # noqa: E402

MARGIN = 1.5


def used_clusters(report):
    used = set()
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "use":
                for cell in words[2:]:
                    used.add("_".join(cell.split("_")[:2]))
    if not used:
        sys.exit(f"FAIL {report}: no use line")
    return used


def clusters(layout, sizes):
    frames = {}
    for name, entry in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        cluster = "_".join(name.split("_")[:2])
        box = cell_box(entry, sizes, layout["scale"])
        if cluster in frames:
            old = frames[cluster]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        frames[cluster] = box
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes, _ = read_lef(lef_paths(options.lef))
    top = read_def(options.top)
    bank = read_def(options.bank)
    lines = []
    used = used_clusters(options.top_report)
    for cluster, box in sorted(clusters(top, sizes).items()):
        lines.append((cluster, box, cluster in used))
    used = used_clusters(options.bank_report)
    for instance in bank_instances(top, bank, sizes):
        for cluster, box in sorted(clusters(bank, sizes).items()):
            lines.append((f"{instance['name']}/{cluster}", map_box(box, instance["trans"]), cluster in used))

    with open(options.out, "w") as handle:
        for name, box, in_use in lines:
            grown = (box[0] - MARGIN, box[1] - MARGIN, box[2] + MARGIN, box[3] + MARGIN)
            handle.write(f"{name} {grown[0]:.3f} {grown[1]:.3f} {grown[2]:.3f} {grown[3]:.3f} "
                         f"{'used' if in_use else 'free'}\n")
    print(f"{len(lines)} frames, {sum(1 for line in lines if line[2])} of clusters in use, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
