#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys

from equiv_netlist import parse_instance, read_netlist

REGISTER = re.compile(r"^(SDFH|DFFHQN)")
AND_GATE = re.compile(r"^AND2(x\d+_ASAP7_75t_\w+)$")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description="Swap the AND gate in front of one register bit for an OR gate.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="start of the register's instance name")
    arguments = parser.parse_args()

    statements = read_netlist(arguments.netlist)
    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        instance = parse_instance(statement)
        if instance is None:
            continue
        instances[index] = instance
        for pin, net in instance[2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = index

    # Find the first bit of the register whose D pin an AND gate drives
    registers = sorted(
        (name.lstrip("\\"), index)
        for index, (cell, name, pins) in instances.items()
        if REGISTER.match(cell) and name.lstrip("\\").startswith(arguments.register)
    )
    if not registers:
        sys.exit(f"equiv fault: no register bit named {arguments.register}*")
    print(f"equiv fault: {len(registers)} register bits named {arguments.register}*")
    for register, index in registers:
        gate = drivers.get(instances[index][2].get("D"))
        if gate is not None and AND_GATE.match(instances[gate][0]):
            break
    else:
        sys.exit(f"equiv fault: no bit of {arguments.register}* is driven straight from an AND gate")

    # Swap the gate for an OR gate of the same size and threshold
    cell, name, pins = instances[gate]
    swapped = "OR2" + AND_GATE.match(cell).group(1)
    statement = statements[gate]
    statements[gate] = statement.replace(cell, swapped, 1)
    if statements[gate] == statement or parse_instance(statements[gate]) != (swapped, name, pins):
        sys.exit(f"equiv fault: could not rewrite {name}")
    print(f"equiv fault: {name} {cell} -> {swapped}, driving D of {register}")

    with open(arguments.output, "w") as handle:
        handle.write("".join(statements))
    print(f"equiv fault: wrote {arguments.output}")


if __name__ == "__main__":
    main()
