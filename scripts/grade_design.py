#!/usr/bin/env python3
"""Design description of a speed grade."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the specification's grade")
    parser.add_argument("--clock", required=True, help="port of the clock whose period the grade sets")
    parser.add_argument("--period-ps", type=int, required=True, help="the grade's period of that clock in ps")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Set the clock's target to the grade's period, and the bench's period to the even
    # number of ps at or below it
    # The bench times each half period on a 1 ps grid, so an odd period such as 909 ps
    # would run 1 ps slow (910 ps) and miss the grade's throughput. 908 ps runs it 0.1%
    # fast instead.
    matches = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(matches) != 1:
        sys.exit(f"grade_design: {args.design} has {len(matches)} clocks on port {args.clock}, expected one")
    bench_period_ps = args.period_ps - args.period_ps % 2
    matches[0]["period_ns"] = round(bench_period_ps / 1000.0, 6)
    matches[0]["target_ns"] = round(args.period_ps / 1000.0, 6)
    print(f"grade_design: {args.clock} target {args.period_ps} ps, bench period {bench_period_ps} ps", file=sys.stderr)

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
