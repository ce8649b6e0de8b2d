#!/usr/bin/env python3
# Box pins that one release lacks

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist_in")
parser.add_argument("netlist_out")
parser.add_argument("--pin", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--box", action="append", required=True)
parser.add_argument("--count", type=int, required=True)
args = parser.parse_args()

netlist = open(args.netlist_in).read()

# Find each instance of a box and the net on the pin
box_names = "|".join(re.escape(box) for box in args.box)
instance = re.compile(r"^  (%s) (\\\S+ |\w+) *\((.*?)^  \);\n" % box_names, re.M | re.S)
pin = re.compile(r",\n\s*\.%s\(([^()]*)\)\n" % re.escape(args.pin))
removed = 0


def drop_pin(match):
    global removed
    body = match.group(3)
    found = pin.search(body)
    if not found:
        sys.exit(f"equiv-releases: FAILED, {match.group(2).strip()} has no pin {args.pin}")
    if found.group(1).strip() != args.net:
        sys.exit(f"equiv-releases: FAILED, {match.group(2).strip()}.{args.pin} is on "
                 f"{found.group(1).strip()}, not on {args.net}")
    removed += 1
    return match.group(0).replace(found.group(0), "\n", 1)


netlist = instance.sub(drop_pin, netlist)
if removed != args.count:
    sys.exit(f"equiv-releases: FAILED, {removed} box instances carry {args.pin}, "
             f"{args.count} expected")

open(args.netlist_out, "w").write(netlist)
print(f"equiv-releases: took {args.pin} off {removed} box instances, all on {args.net}")
