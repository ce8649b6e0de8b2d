#!/usr/bin/env python3
"""Liberty view against the routed block, port by port"""

import argparse
import sys

# Figure, column, and the sign that makes a larger view figure pessimistic
FIGURES = [("setup", 3, 1), ("hold", 4, 1), ("clock-to-output max", 5, 1), ("clock-to-output min", 6, -1)]


def read_table(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        rows[words[0]] = words
    if not rows:
        raise ValueError(f"{path} has no ports")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="port timing read from the Liberty view")
    parser.add_argument("block", help="port timing of the routed block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimism-ps", type=float, required=True, help="how far the view may be optimistic")
    parser.add_argument("--pessimism-ps", type=float, required=True, help="how far the view may be pessimistic")
    args = parser.parse_args()

    model = read_table(args.model)
    block = read_table(args.block)
    faults = []
    for port in sorted(set(model) ^ set(block)):
        faults.append(f"{port} is timed on one side only")

    # Compare each figure over the ports that both sides time
    # A view figure is pessimistic where it asks more setup or hold of the top, or gives
    # a later latest or an earlier earliest output than the block has.
    for figure, column, sign in FIGURES:
        differences = []
        for port in sorted(set(model) & set(block)):
            if model[port][column] == "-" and block[port][column] == "-":
                continue
            if "-" in (model[port][column], block[port][column]):
                faults.append(f"{port} {figure}: timed on one side only")
                continue
            view_ps = float(model[port][column])
            block_ps = float(block[port][column])
            differences.append((sign * (view_ps - block_ps), port, view_ps, block_ps, model[port][2]))
        if not differences:
            continue
        optimistic = min(differences)
        pessimistic = max(differences)
        mean = sum(entry[0] for entry in differences) / len(differences)
        print(f"liberty {args.corner}: {figure:20s} {len(differences):4d} port bits, view pessimistic by {mean:+.2f} ps on average, "
              f"from {optimistic[0]:+.2f} ps at {optimistic[1]} to {pessimistic[0]:+.2f} ps at {pessimistic[1]}")
        beyond = [entry for entry in differences if entry[0] < -args.optimism_ps or entry[0] > args.pessimism_ps]
        for difference, port, view_ps, block_ps, clock in beyond[:10]:
            kind = "optimistic" if difference < 0 else "pessimistic"
            faults.append(f"{port} {figure}: view {view_ps:.2f} ps, block {block_ps:.2f} ps, {kind} by {abs(difference):.2f} ps against {clock}")
        if len(beyond) > 10:
            faults.append(f"{figure}: {len(beyond) - 10} more port bits beyond the bounds")

    for fault in faults:
        print(f"liberty {args.corner}: FAIL: {fault}")
    if faults:
        return 1
    print(f"liberty {args.corner}: every figure of {len(model)} port bits within {args.optimism_ps:g} ps optimistic "
          f"and {args.pessimism_ps:g} ps pessimistic of the routed block")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"liberty: FAIL: {error}")
        sys.exit(1)
