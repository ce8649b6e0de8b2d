#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

from spare_rule import SPARE_PREFIX, spare_use

# Targets of the specification's floorplan
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
KEEPOUT_DEPTH_UM = 30.0
KEEPOUT_HEIGHT_UM = 20.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
CHANNEL_UM = 14.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = ["M9"]
CHAIN_COUNT = 16
DOMAINS = ["fabric", "buffer", "ring"]
CLOCK_ROOTS = {"u_fabric_occ": "fabric", "u_buffer_occ": "buffer", "u_ring_clock_mux": "ring"}
CLOCK_PORTS = {"fabric_clk": "fabric", "buffer_clk": "buffer", "ring_clk": "ring", "scan_clk": "scan"}
SCAN_ENABLE_FANOUT = 32

# Port sides and layers, first match wins
PIN_RULES = [
    (r"lane[0-3]_(valid|data|hdr|credit)", "west", ["M4", "M6"]),
    (r"(pm|dq|rel)_\w+", "east", ["M4", "M6"]),
    (r"(fabric|buffer|ring|scan)_clk", "north", ["M5", "M7"]),
    (r"(fabric|buffer|ring)_rst_n", "north", ["M5", "M7"]),
    (r"ring_(in|out)_\w+", "north", ["M5", "M7"]),
    (r"test_mode|scan_en|scan_in|scan_out", "north", ["M5", "M7"]),
]

REGISTER = re.compile(r"^(DFF|SDF|DH|DL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|CKBUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, group, item, ok, detail):
        print(f"{group}: {item}: {'pass' if ok else 'FAIL'}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, group, text):
        print(f"{group}: note: {text}", flush=True)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = []


def read_lef(paths):
    macros = {}
    vias = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        via = None
        site = None
        in_port = False
        in_properties = False
        with opener(path, "rt") as lef:
            for raw in lef:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if in_properties:
                    in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is None and via is None and site is None:
                    if key == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif key == "MACRO":
                        macro = Macro(words[1])
                        macros[macro.name] = macro
                    elif key == "VIA":
                        via = words[1]
                        vias[via] = []
                    elif key == "SITE":
                        site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) > 1 and words[1] == site:
                        site = None
                    continue
                if via is not None:
                    if key == "LAYER":
                        vias[via].append(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                    continue
                if pin is None:
                    if key == "CLASS":
                        macro.lef_class = " ".join(w for w in words[1:] if w != ";")
                    elif key == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                        macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                    continue
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif key == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif key == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and in_port and macro.pins[pin]["use"] == "SIGNAL":
                    x1, y1, x2, y2 = (float(w) for w in words[1:5])
                    macro.pin_boxes.append((x1, y1, x2, y2))
    return macros, vias, sites


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.vias = {}
        self.wires = []


ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTING_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def parse_routing(words, special, wires, net_name):
    """Collect the wire segments and vias of a net's routing statements."""
    layer = None
    last = None
    routing = False
    expect_layer = False
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in ROUTING_STARTS:
                routing = True
                expect_layer = True
                last = None
                index += 2
                continue
            if routing and keyword in ROUTING_OPTIONS:
                index += 3
                continue
            if keyword == "RECT" and special:
                # a special net's own rectangle: + RECT layer ( x y ) ( x y )
                start = (int(words[index + 4]), int(words[index + 5]))
                end = (int(words[index + 8]), int(words[index + 9]))
                wires.append((net_name, "wire", words[index + 2], start, end, special))
                index += 11
                continue
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            expect_layer = True
            last = None
            index += 1
            continue
        if expect_layer:
            layer = word
            expect_layer = False
            index += 1
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                index += 1
            continue
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            point = (last[0] if x == "*" and last else int(x), last[1] if y == "*" and last else int(y))
            if last is not None and not virtual and point != last:
                wires.append((net_name, "wire", layer, last, point, special))
            last = point
            virtual = False
            index += 3
            while words[index] != ")":
                index += 1
            index += 1
            continue
        if word == "RECT":
            # a patch around the last point: skip its four offsets
            index += 7
            continue
        if word == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "DO":
            # a via array: DO columns BY rows STEP x y
            index += 7
            continue
        if re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", word):
            index += 1
            continue
        if last is not None:
            wires.append((net_name, "via", word, last, last, special))
        index += 1


def read_def(path, with_routing=False):
    design = Design()
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    statement = []
    with opener(path, "rt") as source:
        for raw in source:
            words = raw.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "UNITS":
                    design.units = float(words[3])
                elif key == "DIEAREA":
                    values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    xs = values[0::2]
                    ys = values[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    design.rows.append(words)
                elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"):
                    section = key
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            if section == "SPECIALNETS" and not with_routing:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            handle(design, section, statement, with_routing)
            statement = []
    return design


def handle(design, section, words, with_routing):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry["status"] = word
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
        design.components[name] = entry
    elif section == "PINS":
        entry = {"net": name, "direction": "", "use": "SIGNAL", "layers": [], "x": None, "y": None, "orient": "N"}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                coords = [int(words[index + k]) for k in (3, 4, 7, 8)]
                entry["layers"].append((words[index + 1], coords))
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
            index += 1
        design.pins[name] = entry
    elif section == "BLOCKAGES":
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                box = [int(words[index + k]) for k in (2, 3, 6, 7)]
                design.blockages.append((kind, layer, tuple(box)))
    elif section == "VIAS":
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word == "RECT":
                layers.append(words[index + 1])
        design.vias[name] = layers
    elif section in ("NETS", "SPECIALNETS"):
        index = 2
        connections = []
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if section == "NETS":
            design.nets[name] = connections
            for component, pin in connections:
                if component == "PIN":
                    design.port_net[pin] = name
                else:
                    design.pin_net[(component, pin)] = name
        if with_routing:
            parse_routing(words[index:], section == "SPECIALNETS", design.wires, name)


# Geometry

def orient_point(orient, x, y, width, height):
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def component_box(design, macros, name):
    entry = design.components[name]
    macro = macros.get(entry["master"])
    if macro is None:
        return None
    width, height = placed_size(entry["orient"], macro.width, macro.height)
    x = entry["x"] / design.units
    y = entry["y"] / design.units
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def die_um(design):
    return tuple(v / design.units for v in design.die)


def core_um(design, sites):
    boxes = []
    for words in design.rows:
        site = words[2]
        x = int(words[3]) / design.units
        y = int(words[4]) / design.units
        count_x = int(words[7])
        count_y = int(words[9])
        step_x = int(words[11]) / design.units
        step_y = int(words[12]) / design.units
        site_width, site_height = sites.get(site, (step_x, step_y))
        width = (count_x - 1) * step_x + site_width if count_x > 0 else 0
        height = (count_y - 1) * step_y + site_height if count_y > 0 else 0
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def keepout_um(design):
    die = die_um(design)
    middle = (die[1] + die[3]) / 2
    return (die[0], middle - KEEPOUT_HEIGHT_UM / 2, die[0] + KEEPOUT_DEPTH_UM, middle + KEEPOUT_HEIGHT_UM / 2)


# Checks

def check_utilization(results, design, macros, sites):
    group = "utilization"
    core = core_um(design, sites)
    if core is None:
        results.check(group, "core", False, "the floorplan DEF has no rows")
        return
    keepout = intersection(keepout_um(design), core)
    free = area(core) - area(keepout)
    cells = 0.0
    macro_area = 0.0
    unknown = set()
    scan_flops = 0
    for entry in design.components.values():
        master = entry["master"]

        # count a scan flop at the area of the flop that it replaced
        twin = re.fullmatch(r"SDFHx([123])_(ASAP7_75t_\w+)", master)
        if twin:
            master = f"DFFHQNx{twin.group(1)}_{twin.group(2)}"
            scan_flops += 1
        macro = macros.get(master)
        if macro is None:
            unknown.add(master)
            continue
        if macro.lef_class.startswith("BLOCK"):
            macro_area += macro.width * macro.height
        elif macro.lef_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells += macro.width * macro.height
    if unknown:
        results.check(group, "masters", False, f"no LEF for {', '.join(sorted(unknown)[:5])}")
        return
    if scan_flops:
        results.note(group, f"{scan_flops} scan flops counted at the area of the flops they replaced")
    utilization = 100.0 * (cells + macro_area) / free
    detail = (f"{utilization:.1f}% = ({cells:.0f} um2 cells + {macro_area:.0f} um2 macros) / "
              f"({area(core):.0f} um2 core - {area(keepout):.0f} um2 keep-out), target {UTILIZATION_PCT:.0f} "
              f"+-{UTILIZATION_TOLERANCE:.0f}")
    results.check(group, "floorplan", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, detail)


def check_outline(results, design):
    group = "outline"
    die = die_um(design)
    width = die[2] - die[0]
    height = die[3] - die[1]
    results.check(group, "aspect", abs(height / width - 2.0) < 0.02,
                  f"die {width:.2f} x {height:.2f} um, height / width {height / width:.3f}, target 2")


def check_keepout(results, design, macros, routed, lef_vias):
    group = "keepout"
    keepout = keepout_um(design)
    units = design.units
    box_text = f"({keepout[0]:.1f}, {keepout[1]:.1f}) to ({keepout[2]:.1f}, {keepout[3]:.1f})"

    # blockages that hold the tools off it
    placement = [b for kind, layer, b in design.blockages if kind == "PLACEMENT"]
    placement = [tuple(v / units for v in b) for b in placement]
    results.check(group, "placement blockage", any(covers(b, keepout) for b in placement),
                  f"a placement blockage must cover {box_text}")
    for layer in KEEPOUT_LAYERS:
        boxes = [tuple(v / units for v in b) for kind, name, b in design.blockages if kind == "LAYER" and name == layer]
        results.check(group, f"routing blockage {layer}", any(covers(b, keepout) for b in boxes),
                      f"a {layer} blockage must cover {box_text}")

    # cells inside it
    inside = []
    for name, entry in design.components.items():
        if entry["status"] == "UNPLACED":
            continue
        box = component_box(design, macros, name)
        if box is not None and overlap(box, keepout):
            inside.append(name)
    results.check(group, "cells", not inside,
                  f"{len(inside)} cells inside {box_text}" + (f", such as {inside[0]}" if inside else ""))

    # wires and vias below M6 inside it
    if routed is None:
        results.note(group, "no routed DEF given, so wires in the keep-out were not checked")
        return
    low_layers = set(KEEPOUT_LAYERS) | {"V1", "V2", "V3", "V4", "V5"}
    hits = []
    for net, kind, layer, start, end, special in routed.wires:
        if kind == "via":
            layers = set(routed.vias.get(layer, []) or lef_vias.get(layer, []))
            if not layers & low_layers:
                continue
        elif layer not in low_layers:
            continue
        x1 = min(start[0], end[0]) / units
        x2 = max(start[0], end[0]) / units
        y1 = min(start[1], end[1]) / units
        y2 = max(start[1], end[1]) / units
        if x1 < keepout[2] and x2 > keepout[0] and y1 < keepout[3] and y2 > keepout[1]:
            hits.append(f"{net} on {layer}")
    results.check(group, "routing below M6", not hits,
                  f"{len(hits)} wires or vias below M6 inside it" + (f", such as {hits[0]}" if hits else ""))


def pin_center(design, entry):
    if entry["x"] is None or not entry["layers"]:
        return None
    layer, (x1, y1, x2, y2) = entry["layers"][0]
    cx = (x1 + x2) / 2
    cy = (y1 + y2) / 2
    if entry["orient"] in ("S", "FS"):
        cy = -cy
    if entry["orient"] in ("S", "FN"):
        cx = -cx
    if entry["orient"] in ("E", "W", "FE", "FW"):
        cx, cy = cy, cx
    return ((entry["x"] + cx) / design.units, (entry["y"] + cy) / design.units)


def check_pins(results, design):
    group = "pins"
    die = die_um(design)
    keepout = keepout_um(design)
    lane_y = defaultdict(list)
    wrong = []
    signal_pins = 0
    for name, entry in sorted(design.pins.items()):
        base = name.split("[")[0].replace("\\", "")
        if entry["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        rule = next((r for r in PIN_RULES if re.fullmatch(r[0], base)), None)
        if rule is None:
            wrong.append(f"{name} is not a port of the specification")
            continue
        center = pin_center(design, entry)
        if center is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = center
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != rule[1] or distances[side] > 1.0:
            wrong.append(f"{name} on the {side} edge, expected {rule[1]}")
        layers = [layer for layer, box in entry["layers"]]
        if any(layer not in rule[2] for layer in layers):
            wrong.append(f"{name} on {', '.join(layers)}, expected {' or '.join(rule[2])}")
        lane = re.fullmatch(r"lane([0-3])_\w+", base)
        if lane:
            lane_y[int(lane.group(1))].append((y, name))
        if base == "fabric_clk" and x >= (die[0] + die[2]) / 2:
            wrong.append(f"{name} east of centre, expected west")
        if base == "buffer_clk" and x <= (die[0] + die[2]) / 2:
            wrong.append(f"{name} west of centre, expected east")
    results.check(group, "sides and layers", not wrong,
                  f"{signal_pins} signal pins, {len(wrong)} misplaced" + (": " + "; ".join(wrong[:8]) if wrong else ""))

    # lanes 0 and 1 north of the keep-out, 2 and 3 south, in order
    order = []
    for lane in range(4):
        ys = lane_y.get(lane, [])
        if not ys:
            order.append(f"lane {lane} has no pins")
            continue
        low = min(ys)
        high = max(ys)
        if lane <= 1 and low[0] < keepout[3]:
            order.append(f"{low[1]} is not north of the keep-out")
        if lane >= 2 and high[0] > keepout[1]:
            order.append(f"{high[1]} is not south of the keep-out")
        if lane > 0 and lane_y.get(lane - 1) and high[0] >= min(lane_y[lane - 1])[0]:
            order.append(f"{high[1]} lies north of {min(lane_y[lane - 1])[1]}")
    results.check(group, "lane order", not order, "north to south 0, 1, 2, 3" + (": " + "; ".join(order[:4]) if order else ""))


def check_supply(results, design):
    group = "supply"
    pins = [(name, entry) for name, entry in design.pins.items() if entry["use"] in ("POWER", "GROUND")]
    wrong = [f"{name} on {layer}" for name, entry in pins for layer, box in entry["layers"] if layer not in SUPPLY_PIN_LAYERS]
    results.check(group, "pins", bool(pins) and not wrong,
                  f"{len(pins)} supply pins" + ("; " + "; ".join(wrong[:4]) if wrong else f", on {' or '.join(SUPPLY_PIN_LAYERS)}"))


def facing(macro, orient):
    """The edge of the placed macro that its signal pins lie on."""
    if not macro.pin_boxes:
        return None
    xs = []
    ys = []
    for x1, y1, x2, y2 in macro.pin_boxes:
        px, py = orient_point(orient, (x1 + x2) / 2, (y1 + y2) / 2, macro.width, macro.height)
        xs.append(px)
        ys.append(py)
    width, height = placed_size(orient, macro.width, macro.height)
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    distances = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
    return min(distances, key=distances.get)


def check_macros(results, design, macros, sites):
    group = "macros"
    banks = []
    link = []
    free = []
    for name, entry in design.components.items():
        master = entry["master"]
        plain = name.replace("\\", "")
        if master == "fakeregfile_128x64":
            banks.append(name)
        elif master == "fakeram7_2048x39" and "u_link_ram" in plain:
            link.append(name)
        elif master == "fakeram7_2048x39" and "u_free_ram" in plain:
            free.append(name)
    results.check(group, "count", len(banks) == 4 and len(link) == 1 and len(free) == 1,
                  f"{len(banks)} front-buffer banks, {len(link)} link memory, {len(free)} free memory")
    wanted = [(name, "east") for name in banks] + [(name, "west") for name in link] + [(name, "east") for name in free]
    for name, side in wanted:
        entry = design.components[name]
        macro = macros[entry["master"]]
        upright = entry["orient"] in ("N", "S", "FN", "FS")
        face = facing(macro, entry["orient"])
        results.check(group, name.replace("\\", ""), upright and face == side and entry["status"] in ("FIXED", "FIRM", "PLACED"),
                      f"{entry['orient']}, pins face {face}, expected upright facing {side}")

    # front-buffer column just east of the keep-out
    keepout = keepout_um(design)
    if len(banks) == 4:
        boxes = [component_box(design, macros, name) for name in banks]
        lefts = {round(b[0], 3) for b in boxes}
        column = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        die = die_um(design)
        results.check(group, "front-buffer column", len(lefts) == 1 and min(lefts) >= keepout[2],
                      f"banks start at x {', '.join(f'{v:.2f}' for v in sorted(lefts))} um, keep-out ends at {keepout[2]:.1f}")
        results.check(group, "front-buffer centred", abs(column - (die[1] + die[3]) / 2) <= 5.0,
                      f"column centre y {column:.1f} um, die centre {(die[1] + die[3]) / 2:.1f}")

    # pointer macros side by side, channel to the east edge
    if link and free:
        core = core_um(design, sites)
        link_box = component_box(design, macros, link[0])
        free_box = component_box(design, macros, free[0])
        results.check(group, "pointer macros side by side", link_box[2] <= free_box[0] and overlap(
            (0, link_box[1], 1, link_box[3]), (0, free_box[1], 1, free_box[3])),
            f"link memory x {link_box[0]:.2f} to {link_box[2]:.2f}, free memory x {free_box[0]:.2f} to {free_box[2]:.2f}")
        channel = core[2] - free_box[2]
        results.check(group, "channel", channel >= CHANNEL_UM,
                      f"{channel:.2f} um from the free memory to the core's east edge, at least {CHANNEL_UM:.0f}")


# Scan chains

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = macros.get(design.components.get(component, {}).get("master"))
                if master is None or pin not in master.pins:
                    continue
                direction = master.pins[pin]["direction"]
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                elif direction == "INPUT":
                    self.loads[net].append((component, pin))
        self.clock_cache = {}

    def master(self, component):
        return self.design.components[component]["master"]

    def net(self, component, pin):
        return self.design.pin_net.get((component, pin))

    def clock_domain(self, component):
        net = self.net(component, "CLK")
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        domain = "undriven"
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                domain = "undriven"
                break
            if driver[0] == "PIN":
                domain = "port:" + driver[1]
                break
            plain = driver[0].replace("\\", "")
            root = next((d for r, d in CLOCK_ROOTS.items() if re.match(r + r"[./]", plain)), None)
            if root:
                domain = root
                break
            macro = self.macros[self.master(driver[0])]
            inputs = [p for p, info in macro.pins.items() if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
            clocks = [p for p in inputs if macro.pins[p]["use"] == "CLOCK"]
            follow = clocks[0] if clocks else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                domain = "logic:" + driver[0]
                break
            net = self.net(driver[0], follow)
        self.clock_cache[start] = domain
        return domain

    def domain_name(self, label):
        if label.startswith("port:") and label[5:] in CLOCK_PORTS:
            return CLOCK_PORTS[label[5:]]
        return label

    def is_logic(self, component):
        macro = self.macros.get(self.master(component))
        return macro is not None and macro.lef_class == "CORE" and not REGISTER.match(macro.name)

    def source_registers(self, component, pin, depth):
        found = set()
        pins = [(component, pin)]
        for _ in range(depth + 1):
            following = []
            for comp, name in pins:
                driver = self.driver.get(self.net(comp, name))
                if driver is None or driver[0] == "PIN":
                    continue
                if REGISTER.match(self.master(driver[0])):
                    found.add(driver[0])
                elif self.is_logic(driver[0]):
                    macro = self.macros[self.master(driver[0])]
                    following += [(driver[0], p) for p, info in macro.pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            pins = following
        return found

    def forward(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in self.design.nets.get(current, []):
                if component == "PIN":
                    if self.design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        reached.append(("PIN", pin, inversions))
                    continue
                master = self.design.components.get(component, {}).get("master", "")
                if pin == "SI" and SCAN_FLOP.match(master):
                    reached.append((component, pin, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    stack.append((self.net(component, "Y"), inversions + (1 if INVERTER.match(master) else 0)))
        return reached

    def backward_to_port(self, component, pin):
        """The input port that reaches a pin through buffers and inverters alone, with the inversions."""
        net = self.net(component, pin)
        inversions = 0
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "PIN":
                return driver[1], inversions
            master = self.master(driver[0])
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None, inversions
            net = self.net(driver[0], "A")
        return None, inversions


def read_chains(path):
    chains = {}
    with open(path) as description:
        for line in description:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains[int(words[1])] = {"domain": words[2], "length": int(words[3]), "inverted": int(words[4]), "cells": []}
            elif words[0] == "cell":
                chains[int(words[1])]["cells"].append(words[3])
    return chains


def check_chains(results, design, macros, chain_path):
    group = "chains"
    netlist = Netlist(design, macros)
    chains = read_chains(chain_path)
    results.check(group, "count", sorted(chains) == list(range(CHAIN_COUNT)),
                  f"{len(chains)} chains in the description, {CHAIN_COUNT} expected")

    # registers left out of the chains
    scan_flops = {name for name, entry in design.components.items() if SCAN_FLOP.match(entry["master"])}
    plain = []
    for name, entry in design.components.items():
        if REGISTER.match(entry["master"]) and not SCAN_FLOP.match(entry["master"]):
            label = netlist.clock_domain(name)
            if not label.startswith("port:") and not entry["master"].startswith("DFFASR"):
                plain.append(f"{name} ({entry['master']}, {label})")
    results.check(group, "unscanned registers", not plain,
                  f"{len(plain)} registers in a scan domain have no scan twin" + (f", such as {plain[0]}" if plain else ""))

    # trace every chain from its scan input
    chained = set()
    lengths = defaultdict(list)
    for index in sorted(chains):
        chain = chains[index]
        problems = []
        start_net = design.port_net.get(f"scan_in[{index}]") or design.port_net.get(f"scan_in\\[{index}\\]")
        reached = netlist.forward(start_net)
        order = []
        inversions = 0
        for _ in range(len(scan_flops) + 1):
            flops = [r for r in reached if r[0] != "PIN"]
            ports = [r for r in reached if r[0] == "PIN"]
            if len(flops) > 1:
                problems.append(f"after {len(order)} flops the chain forks to {len(flops)} scan inputs")
                break
            if not flops:
                scan_out = [p for p in ports if p[1].replace("\\", "") == f"scan_out[{index}]"]
                if scan_out:
                    inversions += scan_out[0][2]
                else:
                    problems.append(f"after {len(order)} flops the chain reaches no scan input and not scan_out[{index}]")
                break
            component, pin, steps = flops[0]
            if component in order:
                problems.append(f"the chain loops at {component}")
                break
            order.append(component)
            inversions += steps + 1
            reached = netlist.forward(netlist.net(component, "QN"))
        chained.update(order)
        lengths[chain["domain"]].append(len(order))
        if order != chain["cells"]:
            mismatch = next((k for k, (a, b) in enumerate(zip(order, chain["cells"])) if a != b), min(len(order), len(chain["cells"])))
            problems.append(f"the netlist's order differs from the description at position {mismatch}")
        if len(order) != chain["length"]:
            problems.append(f"{len(order)} flops traced, {chain['length']} described")
        if not problems and inversions % 2 != chain["inverted"]:
            problems.append(f"{inversions} inversions on the way, described as {'inverting' if chain['inverted'] else 'not inverting'}")
        domains = {netlist.domain_name(netlist.clock_domain(flop)) for flop in order}
        if chain["domain"] not in DOMAINS:
            problems.append(f"its domain {chain['domain']} is none of {', '.join(DOMAINS)}")
        elif domains != {chain["domain"]}:
            problems.append(f"flops of {', '.join(sorted(domains))}, described as {chain['domain']}")
        if order:
            last = order[-1]
            sources = netlist.source_registers(last, "D", 3)
            foreign = [s for s in sources if netlist.domain_name(netlist.clock_domain(s)) != chain["domain"]]
            if foreign:
                problems.append(f"it ends on {last}, which takes data from {foreign[0]} of another domain")
        results.check(group, f"chain {index}", not problems,
                      f"{chain['domain']}, {len(order)} flops" + (": " + "; ".join(problems) if problems else ""))

    # unused spare flops stay out of the chains, with scan enable and scan input tied low
    # A spare flop that a change used is a scan flop of the logic and must stand in the
    # chain list, which the tracing above then holds to the netlist.
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    used = {name for name in spares if spare_use(design, macros, name)[0] == "used"}
    unused = spares - used
    listed = {cell for chain in chains.values() for cell in chain["cells"]}
    loose = []
    for name in sorted(unused):
        for pin in ("SE", "SI", "D"):
            driver = netlist.driver.get(netlist.net(name, pin))
            if driver is None or driver[0] == "PIN" or not netlist.master(driver[0]).startswith("TIELO"):
                loose.append(f"{name}/{pin}")
    unlisted = sorted(used - listed)
    results.check(group, "spare flops", not (unused & chained) and not loose and not unlisted,
                  f"{len(unused)} unused spare flops outside the chains with D, SE and SI tied low, "
                  f"{len(used)} used, {len(used & listed)} of them in the chain list"
                  + (f"; {sorted(unused & chained)[0]} is in a chain" if unused & chained else "")
                  + (f"; {loose[0]} is not tied low" if loose else "")
                  + (f"; {unlisted[0]} is used but not in the chain list" if unlisted else ""))

    logic_flops = scan_flops - unused
    missing = logic_flops - chained
    results.check(group, "coverage", not missing,
                  f"{len(chained)} of {len(logic_flops)} scan flops of the logic in a chain" + (f", {sorted(missing)[0]} in none" if missing else ""))
    spread = {domain: (min(values), max(values)) for domain, values in lengths.items() if values}
    uneven = [f"{d} {lo} to {hi}" for d, (lo, hi) in spread.items() if hi - lo > 2]
    results.check(group, "balance", not uneven,
                  ", ".join(f"{d} {lo} to {hi} flops" for d, (lo, hi) in sorted(spread.items())))

    # scan enable reaches every scan flop of the logic through buffers alone
    fanout = defaultdict(int)
    wrong = []
    for flop in logic_flops:
        fanout[netlist.net(flop, "SE")] += 1
        port, inversions = netlist.backward_to_port(flop, "SE")
        if port != "scan_en" or inversions % 2:
            wrong.append(flop)
    largest = max(fanout.values()) if fanout else 0
    results.check(group, "scan enable", not wrong and largest <= SCAN_ENABLE_FANOUT,
                  f"largest scan enable net drives {largest} flops, at most {SCAN_ENABLE_FANOUT}"
                  + (f"; {len(wrong)} flops not fed from scan_en through buffers or inverter pairs, such as {wrong[0]}"
                     if wrong else ""))


# Routing layers

def check_layers(results, settings, routed):
    group = "layers"
    if settings:
        found = []
        for path in settings:
            with open(path) as source:
                for line in source:
                    match = re.search(r"set_routing_layers\b.*-signal\s+\$?\{?(\w+)\}?-\$?\{?(\w+)\}?", line)
                    if match:
                        found.append((path, match.group(1), match.group(2)))
        ok = bool(found) and all(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] for _, low, high in found)
        results.check(group, "flow settings", ok,
                      "; ".join(f"{p}: {lo} to {hi}" for p, lo, hi in found) if found else "no set_routing_layers -signal in the flow's settings")
    else:
        results.note(group, "no flow settings given, so the router's layer range was not checked")
    if routed is None:
        results.note(group, "no routed DEF given, so the signal wires' layers were not checked")
        return
    high = [f"{net} on {layer}" for net, kind, layer, start, end, special in routed.wires
            if not special and kind == "wire" and layer not in SIGNAL_LAYERS]
    results.check(group, "signal wires", not high,
                  f"{len(high)} signal wires above M7" + (f", such as {high[0]}" if high else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--floorplan-def", help="DEF written at the floorplan, before scan")
    parser.add_argument("--placed-def", required=True, help="DEF written after placement and the scan stitch")
    parser.add_argument("--routed-def", help="DEF written after routing")
    parser.add_argument("--chains", help="scan chain description")
    parser.add_argument("--chain-def", help="DEF whose connections the chain check traces, by default the placed DEF")
    parser.add_argument("--settings", nargs="*", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--only", nargs="*", help="groups to run: outline utilization keepout pins supply macros chains layers")
    args = parser.parse_args()

    missing = [path for path in args.lef + [args.placed_def, args.floorplan_def, args.routed_def, args.chains, args.chain_def] + args.settings
               if path and not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"floorplan check: FAIL: {path} is missing")
        print(f"0 passed, {len(missing)} failed")
        return 1

    groups = args.only or ["outline", "utilization", "keepout", "pins", "supply", "macros", "chains", "layers"]
    results = Results()

    print("floorplan check: reading LEF", flush=True)
    macros, vias, sites = read_lef(args.lef)
    print(f"floorplan check: reading {args.placed_def}", flush=True)
    placed = read_def(args.placed_def)
    routed = None
    if args.routed_def and ("keepout" in groups or "layers" in groups):
        print(f"floorplan check: reading {args.routed_def}", flush=True)
        routed = read_def(args.routed_def, with_routing=True)

    if "outline" in groups:
        check_outline(results, placed)
    if "utilization" in groups:
        if args.floorplan_def:
            print(f"floorplan check: reading {args.floorplan_def}", flush=True)
            check_utilization(results, read_def(args.floorplan_def), macros, sites)
        else:
            results.check("utilization", "floorplan", False, "no floorplan DEF given")
    if "keepout" in groups:
        check_keepout(results, placed, macros, routed, vias)
    if "pins" in groups:
        check_pins(results, placed)
    if "supply" in groups:
        check_supply(results, placed)
    if "macros" in groups:
        check_macros(results, placed, macros, sites)
    if "chains" in groups:
        chain_design = placed
        if args.chain_def and routed is not None and args.chain_def == args.routed_def:
            chain_design = routed
        elif args.chain_def and args.chain_def != args.placed_def:
            print(f"floorplan check: reading {args.chain_def}", flush=True)
            chain_design = read_def(args.chain_def)
        if args.chains:
            check_chains(results, chain_design, macros, args.chains)
        else:
            results.check("chains", "description", False, "no chain description given")
    if "layers" in groups:
        check_layers(results, args.settings, routed)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
