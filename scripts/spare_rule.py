#!/usr/bin/env python3
"""Used and unused spare cells."""

import argparse
import csv
import os
import re
import sys
from types import SimpleNamespace

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_((fabric|buffer|ring)_[a-z]+_[0-9]+)_([a-z]+[0-9]*)_[0-9]+$")
SUPPLY_USES = ("POWER", "GROUND")
COLUMNS = ["name", "cell", "function", "domain", "island", "x_um", "y_um", "orient", "inputs", "state", "serves"]


# Rule

def is_tie(macro):
    """A cell whose signal pins are all outputs holds its nets at a constant."""
    directions = {info["direction"] for info in macro.pins.values() if info["use"] not in SUPPLY_USES}
    return directions == {"OUTPUT"}


def driven_by_logic(design, macros, net):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return True
            continue
        macro = macros.get(design.components.get(component, {}).get("master"))
        if macro is not None and macro.pins.get(pin, {}).get("direction") == "OUTPUT" and not is_tie(macro):
            return True
    return False


def has_load(design, macros, net, name, holding):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                return True
            continue
        if component == name or (holding and component.startswith(SPARE_PREFIX)):
            continue
        macro = macros.get(design.components.get(component, {}).get("master"))
        if macro is not None and macro.pins.get(pin, {}).get("direction") == "INPUT":
            return True
    return False


def spare_use(design, macros, name):
    """State of one spare, and the nets that it drives when used.

    A spare is used when an input other than its clock is driven by an input port or by
    a cell that is not a tie, or when an output has a load. An input on a tie, a supply
    or no net leaves it unused, so that a cut tie stays a fault for the scan check to
    find. The loads of a tie spare on other spares' inputs are its holding duty and do
    not count.
    """
    macro = macros[design.components[name]["master"]]
    holding = is_tie(macro)
    used = False
    driven = []
    for pin, info in macro.pins.items():
        net = design.pin_net.get((name, pin))
        if net is None or info["use"] in SUPPLY_USES:
            continue
        if info["direction"] == "INPUT" and info["use"] != "CLOCK":
            used = used or driven_by_logic(design, macros, net)
        elif info["direction"] == "OUTPUT":
            driven.append(net)
            used = used or has_load(design, macros, net, name, holding)
    return ("used", sorted(driven)) if used else ("unused", [])


# Connections that the router lists

def read_connections(path):
    """Spares, the nets at their pins and the cells and ports on those nets."""
    design = SimpleNamespace(name="", stage="", components={}, nets={}, pin_net={}, pins={})
    macros = {}
    spares = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "design":
                design.name = words[1]
            elif kind == "stage":
                design.stage = words[1]
            elif kind == "master":
                pins = {words[index]: {"direction": words[index + 1], "use": words[index + 2]} for index in range(2, len(words), 3)}
                macros[words[1]] = SimpleNamespace(name=words[1], pins=pins)
            elif kind == "spare":
                name, master, x, y, orient = words[1:6]
                design.components[name] = {"master": master}
                spares.append({"name": name, "cell": master, "x_um": x, "y_um": y, "orient": orient})
            elif kind == "cell":
                design.components[words[1]] = {"master": words[2]}
            elif kind == "port":
                design.pins[words[1]] = {"direction": words[2]}
            elif kind == "net":
                connections = list(zip(words[3::2], words[4::2]))
                design.nets[words[1]] = connections
                for component, pin in connections:
                    if component != "PIN":
                        design.pin_net[(component, pin)] = words[1]
            else:
                raise SystemExit(f"spare rule: {path}:{number}: unknown record {kind}")
    unknown = sorted({entry["master"] for entry in design.components.values()} - set(macros))
    if unknown:
        raise SystemExit(f"spare rule: {path} gives no pins for {', '.join(unknown)}")
    return design, macros, spares


def dictionary_order(name):
    """Order names as Tcl's lsort -dictionary does: case aside, numbers by value."""
    return [int(part) if index % 2 else part.lower() for index, part in enumerate(re.split(r"([0-9]+)", name))]


# Inventory

def inventory_rows(design, macros, spares):
    rows = []
    for spare in sorted(spares, key=lambda entry: dictionary_order(entry["name"])):
        name = spare["name"]
        match = SPARE_NAME.match(name)
        if not match:
            raise SystemExit(f"spare inventory: {name} does not follow the spares' naming")
        island, domain, function = match.groups()
        pins = macros[spare["cell"]].pins
        inputs = [f"{pin}={design.pin_net[(name, pin)]}" for pin, info in pins.items()
                  if info["direction"] == "INPUT" and (name, pin) in design.pin_net]
        state, serves = spare_use(design, macros, name)
        rows.append({**spare, "function": "holding_tie" if function == "tie" else function, "domain": domain,
                     "island": island, "inputs": " ".join(inputs), "state": state, "serves": " ".join(serves)})
    return rows


def write_inventory(path, design, rows):
    with open(path, "w") as out:
        out.write(f"# Spare cells of {design.name}, written by flow/spare_inventory.tcl (make spare-inventory)\n")
        out.write(f"# from the database of stage {design.stage}. Locations are cell centres in um; inputs name their nets.\n")
        out.write("# State used marks a spare that drives a load or a flop whose D has left its tie, "
                  "and serves names the net that it drives.\n")
        out.write(",".join(COLUMNS) + "\n")
        for row in rows:
            out.write(",".join(row[column] for column in COLUMNS) + "\n")


# Expected states

def check_states(rows, path):
    with open(path) as source:
        expected = {row["name"]: row for row in csv.DictReader(line for line in source if not line.startswith("#"))}
    failed = 0
    found = {row["name"] for row in rows}
    for row in rows:
        want = expected.get(row["name"])
        got = row["state"] + (f" serving {row['serves']}" if row["serves"] else "")
        if want is None:
            ok, detail = False, f"{got}, not in {path}"
        else:
            wanted = want["state"] + (f" serving {want['serves']}" if want["serves"] else "")
            ok = (row["state"], row["serves"].split()) == (want["state"], sorted(want["serves"].split()))
            detail = f"{got}, expected {wanted}" + (f" ({want['case']})" if want.get("case") else "")
        print(f"rule: {row['name']}: {'pass' if ok else 'FAIL'}: {detail}", flush=True)
        failed += not ok
    for name in sorted(set(expected) - found):
        print(f"rule: {name}: FAIL: expected {expected[name]['state']}, not among the spares")
        failed += 1
    passed = len(rows) + len(set(expected) - found) - failed
    print(f"{passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Tell used spares from unused ones by their connections.")
    parser.add_argument("--connections", required=True, help="spare connections that flow/spare_inventory.tcl lists")
    parser.add_argument("--inventory", help="spare inventory to write")
    parser.add_argument("--expect", help="expected states to hold the spares to (name,state,serves,case)")
    args = parser.parse_args()
    if not args.inventory and not args.expect:
        parser.error("give --inventory, --expect or both")

    missing = [path for path in (args.connections, args.expect) if path and not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"spare rule: FAIL: {path} is missing")
        return 1

    design, macros, spares = read_connections(args.connections)
    if not spares:
        raise SystemExit(f"spare inventory: no spare cells in {args.connections}")
    rows = inventory_rows(design, macros, spares)

    if args.inventory:
        write_inventory(args.inventory, design, rows)
        used = sum(row["state"] == "used" for row in rows)
        print(f"spare inventory: {len(rows)} spares written to {args.inventory}, {used} of them used")
    if args.expect:
        return 1 if check_states(rows, args.expect) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
