#!/usr/bin/env python3
"""LEF pin sides against the floorplan"""

import argparse
import fnmatch
import re
import sys

from netlist_ports import port_bits

SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


# Read the pin rules of the floorplan script
def braced_words(text):
    return text.strip().strip("{}\"").split()


def resolve_names(argument, script):
    """Port patterns that one -pin_names argument of set_io_pin_constraint stands for."""
    if argument.startswith("$"):
        variable = argument[1:]
        match = re.search(r"^\s*set\s+" + re.escape(variable) + r"\s+\[lmap\s+\w+\s+\[get_ports\s+(\{[^}]*\}|\"[^\"]*\"|\S+)\]", script, re.M)
        if not match:
            raise ValueError(f"no get_ports list for ${variable} in the floorplan script")
        return braced_words(match.group(1))
    if argument.startswith("["):
        words = argument.strip("[]").split()
        name, values = words[0], words[1:]
        match = re.search(r"^proc\s+" + re.escape(name) + r"\s+\{([^}]*)\}\s+\{(.*?)^\}", script, re.M | re.S)
        if not match:
            raise ValueError(f"no procedure {name} in the floorplan script")
        body = match.group(2)
        for parameter, value in zip(match.group(1).split(), values):
            body = body.replace("${" + parameter + "}", value).replace("$" + parameter, value)
        ports = re.search(r"get_ports\s+(\{[^}]*\}|\"[^\"]*\"|\S+)\]", body)
        if not ports:
            raise ValueError(f"procedure {name} names no ports")
        return braced_words(ports.group(1))
    return [argument]


def read_rules(path):
    script = open(path).read()
    placement = re.search(r"^\s*place_pins\b(.*)$", script, re.M)
    if not placement:
        raise ValueError(f"{path} has no place_pins")
    layers = {}
    for option, sides in (("-hor_layers", ("west", "east")), ("-ver_layers", ("north", "south"))):
        match = re.search(option + r"\s+(\{[^}]*\}|\S+)", placement.group(1))
        if not match:
            raise ValueError(f"place_pins in {path} has no {option}")
        for side in sides:
            layers[side] = braced_words(match.group(1))

    rules = []
    pattern = r"^\s*set_io_pin_constraint\s+-pin_names\s+(\[[^\]]*\]|\S+)\s+-region\s+(left|right|top|bottom):"
    for match in re.finditer(pattern, script, re.M):
        side = SIDES[match.group(2)]
        for name in resolve_names(match.group(1), script):
            rules.append((name, side, layers[side]))
    if not rules:
        raise ValueError(f"{path} constrains no pins")
    return rules


# Read the macro's outline and its signal pins
def read_lef(path, macro):
    size = None
    pins = {}
    in_macro = False
    pin = None
    use = None
    layer = None
    shapes = []
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            shapes.append((layer, numbers))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[pin] = shapes
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a SIZE")
    return size, pins


def pin_side(shapes, size):
    x0 = min(rect[0] for _, rect in shapes)
    y0 = min(rect[1] for _, rect in shapes)
    x1 = max(rect[2] for _, rect in shapes)
    y1 = max(rect[3] for _, rect in shapes)
    distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    side = min(distances, key=distances.get)
    return side, distances[side], ((x0 + x1) / 2, (y0 + y1) / 2)


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan script with the pin rules")
    parser.add_argument("--netlist", help="routed netlist, whose ports must all have a pin")
    args = parser.parse_args()

    rules = read_rules(args.floorplan)
    print(f"lef: {len(rules)} pin rules from {args.floorplan}")
    for name, side, layers in rules:
        print(f"lef: rule {name}: {side} edge on {'/'.join(layers)}")
    size, pins = read_lef(args.lef, args.macro)
    print(f"lef: {args.lef}: {args.macro} {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} signal pins")

    faults = []
    counts = {}
    for pin in sorted(pins):
        shapes = pins[pin]
        if not shapes:
            faults.append(f"{pin} has no shape")
            continue
        matching = [rule for rule in rules if fnmatch.fnmatchcase(base_name(pin), rule[0]) or fnmatch.fnmatchcase(pin, rule[0])]
        if not matching:
            faults.append(f"{pin} matches no pin rule of the floorplan")
            continue
        _, expected, layers = matching[0]
        side, distance, centre = pin_side(shapes, size)
        if side != expected or distance > 0.001:
            faults.append(f"{pin} on the {side} edge ({distance:.3f} um in, at {centre[0]:.3f} {centre[1]:.3f}), expected {expected}")
        wrong_layers = sorted({layer for layer, _ in shapes if layer not in layers})
        if wrong_layers:
            faults.append(f"{pin} on {'/'.join(wrong_layers)}, expected {'/'.join(layers)} on the {expected} edge")
        counts.setdefault((side, shapes[0][0]), 0)
        counts[(side, shapes[0][0])] += 1

    if args.netlist:
        ports = port_bits(args.netlist, args.macro)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        for port in missing:
            faults.append(f"port {port} of the netlist has no pin in the LEF")
        for pin in extra:
            faults.append(f"pin {pin} is no port of the netlist")
        print(f"lef: {len(ports)} signal ports in {args.netlist}")

    for (side, layer), count in sorted(counts.items()):
        print(f"lef: {side} edge, {layer}: {count} pins")
    for fault in faults:
        print(f"lef: FAIL: {fault}")
    if faults:
        print(f"lef: {len(faults)} faults")
        return 1
    print(f"lef: every one of {len(pins)} pins on its side and layer")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"lef: FAIL: {error}")
        sys.exit(1)
