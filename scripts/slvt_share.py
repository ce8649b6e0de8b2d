#!/usr/bin/env python3
"""SLVT share of the placed cells."""

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0

# Taps, fill and decaps are not counted, as in the specification's cell count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count_flavors(path):
    flavors = Counter()
    others = Counter()
    opener = gzip.open if path.endswith(".gz") else open
    in_components = False
    with opener(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if not in_components or words[0] != "-":
                continue
            master = words[2]
            if PHYSICAL.match(master):
                continue
            match = FLAVOR.search(master)
            if match:
                flavors[match.group(1)] += 1
            else:
                others[master] += 1
    return flavors, others


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells to the specification's limit.")
    parser.add_argument("def_file", help="DEF of the placed or routed design")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt share: reading {args.def_file}", flush=True)
    flavors, others = count_flavors(args.def_file)
    cells = sum(flavors.values())
    if cells == 0:
        print("slvt share: FAIL: the DEF holds no standard cells")
        print("0 passed, 1 failed")
        return 1

    # Report each flavor
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    for flavor in ("L", "R", "SL", "SRAM"):
        if flavors[flavor]:
            print(f"  {names[flavor]:<5} {flavors[flavor]:8d} {100.0 * flavors[flavor] / cells:6.1f}%")
    macros = sum(others.values())
    print(f"  {macros} macros and other cells without a flavor are not counted")

    share = 100.0 * flavors["SL"] / cells
    ok = share <= args.limit
    print(f"slvt share: {'pass' if ok else 'FAIL'}: {flavors['SL']} of {cells} cells, {share:.1f}%, at most {args.limit:.0f}%")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
