#!/usr/bin/env python3
"""Picks DRC seeds for windows that no draw has reached yet. Sign-off cuts every clip of a draw within its first
minute or two and then runs the deck for half an hour, so a seed can be judged by its clips and stopped: this lists,
for each screened seed folder, which of the wanted windows its clips hold, and a greedy choice of seeds that hold
them all."""
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import Layout, Window, level_layout, window_name  # noqa: E402


def parse_window(text):
    column, row = text.strip("()").split(",")
    return int(column), int(row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--merge", action="append", default=[])
    parser.add_argument("--want", required=True, help="windows as (column,row), separated by spaces")
    parser.add_argument("--clips", type=int, required=True, help="clips that a finished cut holds")
    parser.add_argument("folders", nargs="+", help="screened draws, each with drc/window*.gds")
    options = parser.parse_args()

    full, grid = level_layout(options.level, options.gds, options.merge)
    wanted = [parse_window(text) for text in options.want.split()]
    targets = {window: Window(full, grid.box(window)) for window in wanted}
    holds = {}
    for folder in options.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(clips) != options.clips:
            print(f"SKIP {folder}: {len(clips)} clips, not {options.clips}")
            continue
        found = set()
        for path in clips:
            clip = Layout(path)
            found.update(window for window, target in targets.items() if target.held_by(clip))
        holds[folder] = found
        print(f"{folder}: {len(found)} wanted windows: {' '.join(map(window_name, sorted(found)))}")

    left = set(wanted)
    chosen = []
    while left and holds:
        folder = max(sorted(holds), key=lambda name: len(holds[name] & left))
        gain = holds[folder] & left
        if not gain:
            break
        chosen.append(folder)
        left -= gain
        print(f"choose {folder}: {len(gain)} more, {len(left)} left")
    print(f"chosen: {' '.join(chosen)}")
    print(f"left: {' '.join(map(window_name, sorted(left))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
