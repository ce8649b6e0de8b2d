#!/usr/bin/env python3
"""GDS view against the LEF outline"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    faults = []

    size = re.search(r"MACRO\s+" + re.escape(args.macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read(), re.S)
    if not size:
        print(f"gds: FAIL: no SIZE of {args.macro} in {args.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # Read the layout and find its one top cell
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {args.gds}: {layout.cells()} cells, top {', '.join(tops)}, {layout.dbu * 1000:g} nm a unit")
    if tops != [args.macro]:
        faults.append(f"top cells {tops}, expected {args.macro} alone")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        print(f"gds: {args.macro} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
            faults.append(f"outline {box.width():.3f} x {box.height():.3f} um from {box.left:.3f} {box.bottom:.3f}, LEF {width:.3f} x {height:.3f}")

        # Count the placed cells by the kind of their master
        masters = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            masters[name] = masters.get(name, 0) + instance.size()
        empty = sorted(name for name in masters if layout.cell(layout.cell_by_name(name)).is_empty())
        print(f"gds: {sum(masters.values())} placed cells of {len(masters)} masters, empty masters: {', '.join(empty) or 'none'}")
        unexpected = [name for name in empty if not name.startswith(("fakeram7_", "fakeregfile_"))]
        if unexpected:
            faults.append(f"masters without a drawn view: {', '.join(unexpected)}")

    for fault in faults:
        print(f"gds: FAIL: {fault}")
    if faults:
        return 1
    print(f"gds: one top cell {args.macro} on the LEF's {width:.3f} x {height:.3f} um outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
