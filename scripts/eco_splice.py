#!/usr/bin/env python3
"""Splice the routed wires of a metal-only change into its layout."""

import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to the span of its entry."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            start = index
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def split_entry(lines):
    """Split a net entry into its connections and its wiring."""
    text = "".join(lines)
    match = re.search(r"\n\s*\+ ROUTED ", text)
    if match is None:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:match.start()], text[match.start():].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the change before routing")
    parser.add_argument("routed", help="DEF of the scratch copy with the changed nets routed")
    parser.add_argument("nets", help="list of the nets to route (lines 'net NAME')")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.split()[1] for line in handle if line.startswith("net ")]
    with open(args.layout) as handle:
        layout = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    layout_nets = net_entries(layout)
    routed_nets = net_entries(routed)

    # Take each changed net's wiring from the scratch copy
    replacements = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name) if name not in layout_nets else name
        if escaped not in layout_nets:
            sys.exit(f"eco_splice: net {name} is not in {args.layout}")
        if escaped not in routed_nets:
            sys.exit(f"eco_splice: net {name} is not in the NETS of {args.routed}")
        start, end = layout_nets[escaped]
        connections, old_wiring = split_entry(layout[start:end])
        routed_connections, wiring = split_entry(routed[slice(*routed_nets[escaped])])
        if old_wiring:
            sys.exit(f"eco_splice: net {name} still has wires in {args.layout}")
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections.split("+")[0]))
        routed_pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed_connections.split("+")[0]))
        if pins != routed_pins:
            sys.exit(f"eco_splice: net {name} has other pins in {args.routed}")
        pin_count = len(pins)
        if pin_count > 1 and not wiring:
            sys.exit(f"eco_splice: net {name} has {pin_count} pins and no wires in {args.routed}")
        replacements[start] = (end, connections + wiring + " ;\n")
        print(f"eco_splice: {name}: {pin_count} pins, {wiring.count(' NEW ') + (1 if wiring else 0)} wire items")

    with open(args.output, "w") as handle:
        index = 0
        while index < len(layout):
            if index in replacements:
                end, text = replacements[index]
                handle.write(text)
                index = end
            else:
                handle.write(layout[index])
                index += 1
    print(f"eco_splice: {len(replacements)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
