#!/usr/bin/env python3
"""Compares the bank cell that a top GDS carries with a bank GDS: its own shapes, layer by layer, and the cells that it
places. The standard cells below it come from the top's stream and are not compared."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--bank", required=True, help="the bank GDS that the top must carry")
    parser.add_argument("--cell", default="tl1_bank")
    options = parser.parse_args()

    layouts = []
    for path in (options.top, options.bank):
        if not os.path.isfile(path):
            print(f"FAIL {path}: missing")
            return 1
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(options.cell):
            print(f"FAIL {path}: no cell {options.cell}")
            return 1
        layouts.append(layout)
    top, bank = layouts

    instances = sum(1 for _ in top.top_cell().each_inst() if _.cell.name == options.cell)
    if instances == 0:
        print(f"FAIL {options.top}: {options.cell} is not placed in the top cell")
        return 1
    differences = []
    top_cell = top.cell(options.cell)
    bank_cell = bank.cell(options.cell)
    layers = {}
    for layout, side in ((top, 0), (bank, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for (layer, datatype), (top_index, bank_index) in sorted(layers.items()):
        first = db.Region(top_cell.shapes(top_index)) if top_index is not None else db.Region()
        second = db.Region(bank_cell.shapes(bank_index)) if bank_index is not None else db.Region()
        if top.dbu != bank.dbu:
            print(f"FAIL the layouts differ in database unit: {top.dbu} and {bank.dbu}")
            return 1
        extra = (first ^ second).count()
        if extra:
            differences.append(f"{layer}/{datatype}: {extra} polygons differ")
    placed = []
    for layout, cell in ((top, top_cell), (bank, bank_cell)):
        placed.append(sorted((instance.cell.name, str(instance.trans), instance.size()) for instance in cell.each_inst()))
    if placed[0] != placed[1]:
        differences.append(f"placed cells: {len(set(placed[0]) ^ set(placed[1]))} differ")
    same = not differences
    verdict = "PASS" if same else "FAIL"
    relation = "equals" if same else "differs from"
    print(f"{verdict} the {options.cell} cell of {options.top}, placed {instances} times, {relation} "
          f"{options.bank} in its own shapes and placed cells ({len(placed[0])} cell and via instances, {len(layers)} layers)"
          + ("" if same else ": " + "; ".join(differences[:5])))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
