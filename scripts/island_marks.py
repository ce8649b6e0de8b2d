#!/usr/bin/env python3
"""Drawing commands that frame the spare-cell islands and mark a change on a picture of the die."""

import argparse
import csv
import os
import struct
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import parse_routing  # noqa: E402

MARGIN_UM = 1.5
USED_RADIUS_PX = 2


def die_area(def_path):
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                return units, [value / units for value in values[:4]]
    raise SystemExit(f"island marks: no DIEAREA in {def_path}")


def picture_size(png_path):
    with open(png_path, "rb") as picture:
        header = picture.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"island marks: {png_path} is not a PNG picture")
    return struct.unpack(">II", header[16:24])


def read_net_names(path):
    with open(path) as source:
        names = {words[1] for words in (line.split() for line in source) if words[:1] == ["net"] and len(words) > 1}
    if not names:
        raise SystemExit(f"island marks: no nets in {path}")
    return names


def net_wires(def_path, names):
    """Wire segments of the named nets, in DEF units."""
    wires = []
    inside = False
    statement = []
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and statement[1] in names:
                index = 2
                while index < len(statement) and statement[index] == "(":
                    index += 4
                parse_routing(statement[index:], False, wires, statement[1])
            statement = []
    return [(start, end) for net, kind, layer, start, end, special in wires if kind == "wire"]


def main():
    parser = argparse.ArgumentParser(description="Print ImageMagick drawing commands that frame the spare-cell islands, "
                                                 "mark the used spares and trace the nets of a change.")
    parser.add_argument("def_path", help="DEF of the pictured layout")
    parser.add_argument("inventory", help="spare-cell inventory")
    parser.add_argument("picture", help="PNG of the whole die")
    parser.add_argument("--nets", help="list of a change's nets, one 'net NAME' line each")
    args = parser.parse_args()

    units, (x0, y0, x1, y1) = die_area(args.def_path)
    width, height = picture_size(args.picture)
    boxes = defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    used = []
    with open(args.inventory) as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            x, y = float(row["x_um"]), float(row["y_um"])
            box = boxes[row["island"]]
            boxes[row["island"]] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            if row["state"] == "used":
                used.append((x, y))
    if not boxes:
        raise SystemExit(f"island marks: no spares in {args.inventory}")

    # Map microns to pixels, y pointing down
    def pixel(x, y):
        return (x - x0) / (x1 - x0) * width, (y1 - y) / (y1 - y0) * height

    commands = []
    for left, bottom, right, top in boxes.values():
        px0, py0 = pixel(left - MARGIN_UM, top + MARGIN_UM)
        px1, py1 = pixel(right + MARGIN_UM, bottom - MARGIN_UM)
        commands.append(f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}")

    # Trace the change's wires, then dot the used spares over them
    # Each wire is drawn twice, black and wide under yellow and thin, so that it stands
    # out from the layout's own yellow.
    segments = []
    if args.nets:
        names = read_net_names(args.nets)
        segments = net_wires(args.def_path, names)
        if not segments:
            raise SystemExit(f"island marks: no wires of the {len(names)} nets of {args.nets} in {args.def_path}")
        lines = []
        for start, end in segments:
            sx, sy = pixel(start[0] / units, start[1] / units)
            ex, ey = pixel(end[0] / units, end[1] / units)
            lines.append(f"line {sx:.1f},{sy:.1f} {ex:.1f},{ey:.1f}")
        commands += ["stroke black stroke-width 3"] + lines + ["stroke yellow stroke-width 1"] + lines
    if used:
        commands.append("stroke black fill red stroke-width 1")
        for x, y in used:
            px, py = pixel(x, y)
            commands.append(f"circle {px:.1f},{py:.1f} {px + USED_RADIUS_PX:.1f},{py:.1f}")
    print(" ".join(commands))
    print(f"island marks: {len(boxes)} islands framed, {len(used)} used spares marked, "
          f"{len(segments)} wire segments of changed nets drawn", file=sys.stderr)


if __name__ == "__main__":
    main()
