#!/usr/bin/env python3
"""Faulty copies of a Liberty view"""

import argparse
import re
import sys


def group_name(line):
    match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
    return (match.group(1), match.group(2)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--unclock", help="pin whose clock attribute is dropped")
    parser.add_argument("--shift-setup", nargs=2, metavar=("PIN", "PS"), help="add PS to every setup value of PIN")
    args = parser.parse_args()

    text = open(args.source).read().split("\n")
    unit_match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', "\n".join(text))
    if not unit_match:
        print(f"liberty case: no time unit in {args.source}")
        return 1
    scale = 1.0 if unit_match.group(1) == "ps" else 1e-3

    # Walk the groups, keeping the open ones on a stack
    stack = []
    timing_type = None
    in_values = False
    dropped = 0
    shifted = 0
    out = []
    for line in text:
        header = group_name(line)
        inside_pin = [name for kind, name in stack if kind in ("pin", "bus")]
        pin = inside_pin[-1] if inside_pin else None
        if args.unclock and pin == args.unclock and re.match(r"\s*clock\s*:\s*true", line):
            dropped += 1
            continue
        if header:
            stack.append(header)
            if header[0] == "timing":
                timing_type = None
        elif args.shift_setup and pin in (args.shift_setup[0], args.shift_setup[0] + "[0]"):
            match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)\"?", line)
            if match:
                timing_type = match.group(1)
            if timing_type and timing_type.startswith("setup") and (in_values or "values" in line):
                delta = float(args.shift_setup[1]) * scale
                line = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delta:.6g}", line)
                shifted += 0 if in_values else 1
                in_values = ")" not in line
        out.append(line)
        opened = line.count("{") - (1 if header else 0)
        closed = line.count("}")
        for _ in range(max(0, closed - opened)):
            if stack:
                stack.pop()

    open(args.out, "w").write("\n".join(out))
    print(f"liberty case: {dropped} clock attributes dropped, {shifted} setup tables moved, into {args.out}")
    if (args.unclock and not dropped) or (args.shift_setup and not shifted):
        print("liberty case: the named pin or table was not found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
