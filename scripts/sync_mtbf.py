#!/usr/bin/env python3
"""MTBF of each synchronizer from its settling time and the flop's settling constants."""

import argparse
import csv
import math
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# Highest rate at which each kind of crossing's source changes, in Hz
# A Gray pointer changes one bit for each cell, so the whole pointer changes at
# most once every two cycles of the side that counts it. The block states, the
# ring's request and acknowledge toggles and scan_en change far more slowly.
SOURCE_RATES = [
    (r"u_write_pointer_sync$", "fabric cells, one per two fabric_clk cycles", lambda grade_ps: 1e12 / 1600),
    (r"u_read_pointer_sync$", "drained cells, one per two buffer_clk cycles", lambda grade_ps: 1e12 / (2 * grade_ps)),
    (r"block_sync$|request_sync$|acknowledge_sync$|scan_en_sync$", "taken as 10 MHz", lambda grade_ps: 10e6),
    (r"reset_sync$", "taken as 10 MHz", lambda grade_ps: 10e6),
]


def fail(message):
    print(f"sync_mtbf: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settling", help="CSV of synchronizer bits and settling times")
    parser.add_argument("--tau-ps", type=float, required=True, help="settling time constant of the first-stage flop")
    parser.add_argument("--window-ps", type=float, required=True, help="its metastability window")
    parser.add_argument("--buffer-period-ps", type=float, required=True, help="the grade's buffer_clk period")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.settling)))
    if not rows:
        fail(f"{args.settling} lists no synchronizer")
    groups = {}
    for row in rows:
        if not row["period_ps"]:
            continue
        key = row["synchronizer"]
        settling = float(row["settling_ps"])
        if key not in groups or settling < groups[key][1]:
            groups[key] = (row["clock"], settling, float(row["period_ps"]))

    print(f"{'synchronizer':40s} {'clock':10s} {'settling ps':>11s} {'source rate':>12s} {'MTBF years':>11s}  source")
    for name, (clock, settling, period) in sorted(groups.items(), key=lambda item: item[1][1]):
        rate = None
        for pattern, text, function in SOURCE_RATES:
            if re.search(pattern, name):
                rate = function(args.buffer_period_ps)
                source = text
                break
        if rate is None:
            fail(f"no source rate for {name}")
        clock_hz = 1e12 / period
        mtbf = math.exp(settling / args.tau_ps) / (args.window_ps * 1e-12 * clock_hz * rate) / SECONDS_PER_YEAR
        print(f"{name:40s} {clock:10s} {settling:11.1f} {rate / 1e6:9.1f} MHz {mtbf:11.3g}  {source}")


if __name__ == "__main__":
    main()
