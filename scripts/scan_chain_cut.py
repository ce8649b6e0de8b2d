#!/usr/bin/env python3
"""Scan chain cut."""

import argparse
import re
import sys


def read_chain(path, chain):
    cells = []
    with open(path) as description:
        for line in description:
            words = line.split()
            if len(words) == 4 and words[0] == "cell" and int(words[1]) == chain:
                cells.append(words[3])
    return cells


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut in the middle.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    # Pick the flop in the middle of the chain
    cells = read_chain(args.chains, args.chain)
    if not cells:
        sys.exit(f"scan chain cut: chain {args.chain} is not in {args.chains}")
    victim = cells[len(cells) // 2]
    instance = verilog_name(victim)

    # Tie its scan input low
    with open(args.netlist) as source:
        text = source.read()
    start = text.find(" " + instance + " (")
    if start < 0:
        start = text.find(" " + instance + "(")
    if start < 0:
        sys.exit(f"scan chain cut: {victim} is not in {args.netlist}")
    end = text.find(";", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if count != 1:
        sys.exit(f"scan chain cut: {victim} has no scan input")
    with open(args.output, "w") as target:
        target.write(text[:start] + cut + text[end:])
    print(f"scan chain cut: chain {args.chain} cut at {victim}, position {len(cells) // 2} of {len(cells)}")


if __name__ == "__main__":
    main()
