#!/usr/bin/env python3
"""Spare-flop coverage of each clock domain."""

import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import DOMAINS, REGISTER, Netlist, Results, read_def, read_lef  # noqa: E402
from spare_rule import COLUMNS, SPARE_PREFIX, spare_use  # noqa: E402

# Longest distance from a register to a spare flop of its domain, from the spare-cell plan
COVERAGE_LIMIT_UM = 60.0
LOCATION_TOLERANCE_UM = 0.01


def read_inventory(path):
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    reader = csv.DictReader(lines)
    return reader.fieldnames or [], list(reader)


def centre(design, macros, name):
    entry = design.components[name]
    macro = macros[entry["master"]]
    return (entry["x"] / design.units + macro.width / 2, entry["y"] / design.units + macro.height / 2)


def main():
    parser = argparse.ArgumentParser(description="Measure how far each register stands from a spare flop of its clock domain.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--inventory", required=True, help="spare-cell inventory")
    args = parser.parse_args()

    missing = [path for path in args.lef + [args.def_path, args.inventory] if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"spare coverage: FAIL: {path} is missing")
        print(f"0 passed, {len(missing)} failed")
        return 1

    results = Results()
    print("spare coverage: reading LEF", flush=True)
    macros, _, _ = read_lef(args.lef)
    print(f"spare coverage: reading {args.def_path}", flush=True)
    design = read_def(args.def_path)
    netlist = Netlist(design, macros)
    columns, inventory = read_inventory(args.inventory)
    print(f"spare coverage: {len(inventory)} spares in {args.inventory}", flush=True)
    absent = [column for column in COLUMNS if column not in columns]
    results.check("inventory", "columns", not absent,
                  f"{len(columns)} columns" + (f", without {', '.join(absent)}" if absent else ""))
    if absent:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # The inventory must describe the layout as it stands
    stale = []
    for row in inventory:
        entry = design.components.get(row["name"])
        if entry is None:
            stale.append(f"{row['name']} is not in the layout")
            continue
        if entry["master"] != row["cell"]:
            stale.append(f"{row['name']} is {entry['master']} in the layout, {row['cell']} in the inventory")
            continue
        x, y = centre(design, macros, row["name"])
        if abs(x - float(row["x_um"])) > LOCATION_TOLERANCE_UM or abs(y - float(row["y_um"])) > LOCATION_TOLERANCE_UM:
            stale.append(f"{row['name']} stands at ({x:.3f}, {y:.3f}) um, the inventory gives ({row['x_um']}, {row['y_um']})")
            continue
        state, serves = spare_use(design, macros, row["name"])
        if (state, serves) != (row["state"], sorted(row["serves"].split())):
            stale.append(f"{row['name']} is {state}{' serving ' + ' '.join(serves) if serves else ''} in the layout, "
                         f"{row['state']}{' serving ' + row['serves'] if row['serves'] else ''} in the inventory")
    listed = {row["name"] for row in inventory}
    unlisted = sorted(name for name in design.components if name.startswith(SPARE_PREFIX) and name not in listed)
    stale += [f"{name} is not in the inventory" for name in unlisted]
    used = [row for row in inventory if row["state"] == "used"]
    results.check("inventory", "layout", bool(inventory) and not stale,
                  f"{len(inventory)} spares listed, {len(used)} used"
                  + (f", {len(stale)} differ from the layout, such as: {stale[0]}" if stale else ""))

    # Spare flops by the domain whose tree clocks them, the used ones apart
    spare_flops = defaultdict(list)
    used_flops = defaultdict(list)
    wrong_domain = []
    for row in inventory:
        if row["function"] != "flop" or row["name"] not in design.components:
            continue
        domain = netlist.domain_name(netlist.clock_domain(row["name"]))
        if domain != row["domain"]:
            wrong_domain.append(f"{row['name']} is clocked from {domain}, listed in {row['domain']}")
            continue
        if row["state"] == "unused":
            spare_flops[domain].append((row["island"], centre(design, macros, row["name"])))
        else:
            used_flops[domain].append(row["name"])
    results.check("inventory", "domains", not wrong_domain,
                  f"{sum(len(v) for v in spare_flops.values()) + sum(len(v) for v in used_flops.values())} "
                  "spare flops clocked by their own domain's tree"
                  + (f", {len(wrong_domain)} not, such as: {wrong_domain[0]}" if wrong_domain else ""))
    left_out = sorted(name for names in used_flops.values() for name in names)
    results.note("coverage", f"{len(left_out)} of the {len(used)} used spares are flops, left out of the figures"
                 + (f" ({', '.join(left_out[:4])}{', ...' if len(left_out) > 4 else ''})" if left_out else ""))

    # Registers of the logic by domain, with the spare flops that a change used
    registers = defaultdict(list)
    outside = defaultdict(int)
    for name, entry in design.components.items():
        if (name.startswith(SPARE_PREFIX) and name not in left_out) or not REGISTER.match(entry["master"]):
            continue
        domain = netlist.domain_name(netlist.clock_domain(name))
        if domain in DOMAINS:
            registers[domain].append((name, centre(design, macros, name)))
        else:
            outside[domain] += 1
    for label, count in sorted(outside.items()):
        results.note("coverage", f"{count} registers clocked from {label}, outside the three domains, are not counted")

    # Longest distance from a register to the nearest spare flop of its domain
    for domain in DOMAINS:
        flops = spare_flops.get(domain, [])
        if not registers.get(domain) or not flops:
            results.check("coverage", domain, False,
                          f"{len(registers.get(domain, []))} registers and {len(flops)} spare flops in the domain")
            continue
        worst = (-1.0, "", "")
        for name, (x, y) in registers[domain]:
            distance, island = min((abs(x - fx) + abs(y - fy), island) for island, (fx, fy) in flops)
            if distance > worst[0]:
                worst = (distance, name, island)
        islands = len({island for island, _ in flops})
        results.check("coverage", domain, worst[0] <= COVERAGE_LIMIT_UM,
                      f"{worst[0]:.1f} um at most (limit {COVERAGE_LIMIT_UM:.0f}), from {worst[1]} to island {worst[2]}; "
                      f"{len(registers[domain])} registers, {len(flops)} unused spare flops in {islands} islands"
                      + (f", {len(used_flops[domain])} used left out" if used_flops.get(domain) else ""))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
