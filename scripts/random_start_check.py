#!/usr/bin/env python3
"""Verdict of one bench run from a random start."""

import argparse
import re
import sys

SHOWN_FAILURES = 20


def read_run(path, pattern):
    failures = []
    bench_line = None
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    for index, line in enumerate(lines):
        if pattern.search(line):
            location = re.search(r"([A-Za-z0-9_]+\.sv:[0-9]+)", line)
            context = lines[index + 1].strip() if index + 1 < len(lines) else ""
            failures.append((location.group(1) if location else line, line.strip(), context))
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            bench_line = line.strip()
    return failures, bench_line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--pattern", required=True, help="regular expression of a failed RTL check")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--label", default="random-start")
    parser.add_argument("--expect", nargs="*", default=[],
                        help="FILE.sv:LINE of checks that must fire; the run must then fail on them")
    args = parser.parse_args()

    failures, bench_line = read_run(args.log, re.compile(args.pattern))
    locations = sorted({location for location, _, _ in failures})

    # Show what fired
    print(f"{args.label}: {len(failures)} failed checks at {len(locations)} places, "
          f"exit {args.status}, bench: {bench_line or 'no verdict'}")
    for _, line, context in failures[:SHOWN_FAILURES]:
        print(f"  | {line}")
        if context and not re.search(args.pattern, context):
            print(f"  |   {context}")
    if len(failures) > SHOWN_FAILURES:
        print(f"  | ... {len(failures) - SHOWN_FAILURES} more in {args.log}")

    # A run that did not reach the bench's verdict judges nothing
    if bench_line is None:
        print(f"{args.label}: FAILED, the run ended without the bench's verdict (see {args.log})")
        return 1

    # Expect the named checks, and no failure of the bench's own
    if args.expect:
        missing = [location for location in args.expect if location not in locations]
        if not failures:
            print(f"{args.label}: FAILED, no check fired")
            return 1
        if missing:
            print(f"{args.label}: FAILED, these checks did not fire: {' '.join(missing)}")
            return 1
        if not bench_line.startswith("BENCH PASS"):
            print(f"{args.label}: FAILED, the bench failed on its own checks too")
            return 1
        print(f"{args.label}: failed as expected, on {' '.join(locations)}")
        return 0

    # Pass only a clean run
    if failures:
        print(f"{args.label}: FAILED, checks fired at {' '.join(locations)}")
        return 1
    if not bench_line.startswith("BENCH PASS"):
        print(f"{args.label}: FAILED, the bench failed on its own checks")
        return 1
    if args.status != 0:
        print(f"{args.label}: FAILED, the simulation exited {args.status} with nothing that explains it")
        return 1
    print(f"{args.label}: passed, no check fired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
