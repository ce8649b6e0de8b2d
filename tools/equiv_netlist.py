#!/usr/bin/env python3
# Layout netlist for the equivalence check

import argparse
import collections
import re
import sys

DECLARATION = re.compile(r"^(\s*)(input|output|inout|wire)(\s+\[[^\]]*\])?\s+(\S+)\s*;\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# Split at semicolons and keep escaped names whole
def split_statements(text):
    statements = []
    start = 0
    for match in re.finditer(r"\\\S*\s|;", text):
        if match.group() == ";":
            statements.append(text[start:match.end()])
            start = match.end()
    statements.append(text[start:])
    return statements


# Read a cell instance as cell, name and nets by pin
def parse_instance(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in KEYWORDS:
        return None
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {}
    for pin in PIN.finditer(body):
        depth = 1
        position = pin.end()
        while depth and position < len(body):
            if body[position] == "\\":
                position = body.index(" ", position) if " " in body[position:] else len(body)
                continue
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        pins[pin.group(1)] = body[pin.end():position - 1].strip()
    return cell, name, pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    statements = split_statements(text)
    modules = sum(1 for statement in statements if re.match(r"\s*module\b", statement))
    if modules != 1:
        sys.exit(f"equiv netlist: {path} holds {modules} modules, a flat netlist is expected")
    return statements


# Turn an output port into an internal wire
def remove_port(statements, port):
    header = next(index for index, statement in enumerate(statements) if re.match(r"\s*module\b", statement))
    names = re.search(r"\((.*)\)", statements[header], re.S)
    ports = [name.strip() for name in names.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv netlist: the netlist has no port {port}")
    ports.remove(port)
    statements[header] = statements[header][:names.start()] + "(" + ",\n    ".join(ports) + ")" + statements[header][names.end():]
    for index, statement in enumerate(statements):
        match = DECLARATION.match(statement)
        if match and match.group(4) == port:
            if match.group(2) != "output":
                sys.exit(f"equiv netlist: {port} is an {match.group(2)}, only outputs are taken off")
            statements[index] = f"{match.group(1)}wire{match.group(3) or ''} {port};"
            return
    sys.exit(f"equiv netlist: no declaration of port {port}")


def main():
    parser = argparse.ArgumentParser(description="Prepare a layout netlist for the equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to make internal")
    arguments = parser.parse_args()

    statements = read_netlist(arguments.netlist)

    # Take the scan outputs off the ports
    for port in arguments.remove_port:
        remove_port(statements, port)
        print(f"equiv netlist: port {port} made internal")

    # Drop cells without connections (taps, fill and decaps)
    dropped = collections.Counter()
    kept = 0
    result = []
    for statement in statements:
        instance = parse_instance(statement)
        if instance and not instance[2]:
            dropped[instance[0]] += 1
            continue
        if instance:
            kept += 1
        result.append(statement)
    for cell, count in sorted(dropped.items()):
        print(f"equiv netlist: dropped {count} {cell} without connections")
    if kept == 0:
        sys.exit("equiv netlist: no cell instance found")

    with open(arguments.output, "w") as handle:
        handle.write("".join(result))
    print(f"equiv netlist: {kept} instances written to {arguments.output}")


if __name__ == "__main__":
    main()
