#!/usr/bin/env python3
"""Group near-critical buffer_clk paths by unit and kind, and show the worst of each group."""

import argparse
import collections
import re
import sys

# Kinds of path, tried in this order on the startpoint and endpoint names
COUNTERS = re.compile(r"\.(enqueued|dequeued|dropped_\w+|ecc_\w+|free_min|\w*_count|count_q|\w*counter\w*)\[")
MACROS = re.compile(r"u_macro|fakeram|fakeregfile")
SYNCHRONIZERS = re.compile(r"_sync\.|first_stage|second_stage")
RESETS = re.compile(r"reset|_rst")
POINTERS = re.compile(r"u_queue_mgr\.(head|second|tail|count|link|length|free)\w*")


def fail(message):
    print(f"grade_paths: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    if "." not in name and "/" not in name:
        return "ports"
    parts = name.split(".")
    if parts[0] == "u_ring_node" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if parts[0].startswith("u_") else "top"


def kind_of(start, end, start_clock, lines):
    instances = " ".join(lines)
    if start_clock != "buffer_clk":
        return "crossing"
    if unit_of(start) == "ports" or unit_of(end) == "ports":
        return "port path"
    if MACROS.search(start):
        return "macro read"
    if MACROS.search(end):
        return "macro write"
    if SYNCHRONIZERS.search(end):
        return "crossing"
    if RESETS.search(start):
        return "reset"
    if POINTERS.search(end):
        return "pointer update"
    if COUNTERS.search(end):
        return "counter"
    if POINTERS.search(start):
        return "pointer update"
    if unit_of(end) == "u_scheduler" or unit_of(start) == "u_scheduler":
        return "scheduler"
    return "other"


def read_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        start_clock = re.search(r"^Startpoint: .*\n\s+\(.*clocked by (\S+)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            fail("a path without startpoint, endpoint or slack")
        clock = start_clock.group(1) if start_clock else "input"
        if unit_of(start.group(1)) == "ports":
            clock = "buffer_clk"
        lines = [line for line in block.splitlines() if re.match(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] ", line)]
        paths.append({"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
                      "clock": clock, "block": block, "stages": len(lines)})

    # Keep the worst path to each endpoint, which may be reported once for each path group
    worst = {}
    for path in paths:
        if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
            worst[path["end"]] = path
    return list(worst.values())


PORT_GROUPS = [("slot grant in", r"^pm_slot_grant"), ("releases in", r"^rel_"), ("dq_ready in", r"^dq_ready"),
               ("drain bus out", r"^pm_wr_"), ("descriptors out", r"^dq_(valid|ptr|hdr)"), ("lanes", r"^lane"),
               ("ring", r"^ring_"), ("test inputs", r"^(test_mode|scan_en|scan_in)")]


def port_group(path):
    for name in (path["start"], path["end"]):
        if unit_of(name) == "ports":
            for group, pattern in PORT_GROUPS:
                if re.match(pattern, name):
                    return group
            return "other port"
    return None


def path_rows(text):
    rows = []
    for line in text.splitlines():
        match = re.match(r"^\s*(\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+)", line)
        if match:
            rows.append({"output": bool(match.group(1)),
                         "delay": float(match.group(2)), "time": float(match.group(3)), "pin": match.group(5)})
    return rows


def split_path(path):
    """Break a full_clock_expanded path into its parts, in ps."""
    block = path["block"]
    launch_text, capture_text = block.split("data arrival time", 1)
    figure = {}
    for name, pattern in [("uncertainty", r"clock uncertainty"), ("setup", r"library (setup|recovery) time"),
                          ("output_external", r"output external delay"), ("input_external", r"input external delay"),
                          ("crpr", r"clock reconvergence pessimism")]:
        match = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+(\^ |v )?" + pattern, block, re.M)
        figure[name] = abs(float(match.group(1))) if match else 0.0
    figure["period"] = float(re.search(r"^\s+(-?[\d.]+)\s+data required time", capture_text, re.M).group(1))
    launch = path_rows(launch_text)
    capture = path_rows(capture_text)

    # The launch clock ends at the startpoint's clock pin; a port path starts at its port
    own_pins = [i for i, row in enumerate(launch) if row["pin"].startswith(path["start"] + "/")]
    if own_pins and unit_of(path["start"]) != "ports":
        first = own_pins[0]
        launch_latency = launch[first]["time"]
        data = launch[first + 1:]
        clock_to_q = data[0]["delay"] if data else 0.0
        data = data[1:]
    else:
        # An input is launched from its reference clock pin plus the external delay
        port_rows = [i for i, row in enumerate(launch) if row["pin"] == path["start"]]
        if not port_rows:
            fail(f"no row of the input port {path['start']} in its path")
        first = port_rows[0]
        launch_latency = launch[first]["time"] - launch[first]["delay"] - figure["input_external"]
        clock_to_q = 0.0
        data = launch[first:]

    # The capture clock runs from its edge to the endpoint's clock pin
    edge = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture_text, re.M)
    capture_pins = [row for row in capture if re.search(r"/(CLK|clk)$", row["pin"])]
    capture_latency = capture_pins[-1]["time"] - float(edge.group(2)) if edge and capture_pins else 0.0
    figure.update({
        "launch_latency": launch_latency,
        "clock_to_q": clock_to_q,
        "logic": sum(row["delay"] for row in data if row["output"]),
        "wire": sum(row["delay"] for row in data if not row["output"]),
        "capture_latency": capture_latency,
    })
    return figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="full path report of the near-critical endpoints")
    parser.add_argument("--full", action="store_true", help="print the worst path of each group in full")
    parser.add_argument("--split", metavar="NOMINAL", help="the same report without derates: split the worst path of each kind")
    args = parser.parse_args()

    paths = read_paths(open(args.report).read())
    if not paths:
        print("grade_paths: no endpoint within the margin")
        return
    groups = collections.defaultdict(list)
    for path in paths:
        path["unit"] = unit_of(path["end"])
        path["kind"] = kind_of(path["start"], path["end"], path["clock"], [])
        groups[(path["unit"], path["kind"])].append(path)

    print(f"grade_paths: {len(paths)} endpoints, {sum(p['slack'] < 0 for p in paths)} missing, in {len(groups)} groups")
    print(f"{'unit':34s} {'kind':15s} {'endpoints':>9s} {'worst ps':>9s}  worst path")
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        print(f"{key[0]:34s} {key[1]:15s} {len(members):9d} {worst['slack']:9.1f}  {worst['start']} -> {worst['end']} ({worst['stages']} stages)")
    if args.split:
        nominal = {p["end"]: p for p in read_paths(open(args.split).read())}
        kinds = collections.defaultdict(list)
        for path in paths:
            kind = port_group(path) or path["kind"]
            if path["kind"] == "port path" and kind:
                kind = "port: " + kind
            kinds[kind].append(path)
        print(f"\n{'kind':26s} {'slack':>7s} {'OCV':>6s} {'clk-Q':>6s} {'logic':>6s} {'wire':>6s} {'setup':>6s} {'uncert':>6s} "
              f"{'skew':>6s} {'extern':>6s}  worst path")
        for kind, members in sorted(kinds.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            figure = split_path(worst)
            ocv = nominal[worst["end"]]["slack"] - worst["slack"] if worst["end"] in nominal else float("nan")
            skew = figure["capture_latency"] + figure["crpr"] - figure["launch_latency"]
            external = figure["input_external"] + figure["output_external"]
            print(f"{kind:26s} {worst['slack']:7.1f} {ocv:6.1f} {figure['clock_to_q']:6.1f} {figure['logic']:6.1f} "
                  f"{figure['wire']:6.1f} {figure['setup']:6.1f} {figure['uncertainty']:6.1f} {skew:6.1f} {external:6.1f}"
                  f"  {worst['start']} -> {worst['end']}")
    if args.full:
        for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            print(f"\n==== {key[0]}, {key[1]}: worst of {len(members)}\n{worst['block'].rstrip()}")


if __name__ == "__main__":
    main()
