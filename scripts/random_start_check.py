#!/usr/bin/env python3
"""Verdict of one bench run from a random start."""

import argparse
import os
import re
import sys
from collections import Counter

SHOWN_FAILURES = 20


def closing(text, start):
    """Index just past the parenthesis that closes the one at start, or -1."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.find('"', index + 1)
            if index < 0:
                return -1
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return -1


def source_checks(path):
    """Line of each assertion in a source file and the name that keys it."""
    with open(path, errors="replace") as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    checks = []
    for match in re.finditer(r"(?:\b(?P<label>\w+)\s*:\s*)?\b(?P<assert>assert)\b(?P<property>\s+property\b)?\s*\(", text):
        line = text.count("\n", 0, match.start("assert")) + 1
        end = closing(text, match.end() - 1)
        if end < 0:
            continue
        body = text[match.end():end - 1]

        # Drop the clock and the disable condition of a concurrent assertion
        if match.group("property"):
            clock = re.match(r"\s*@\s*\(", body)
            if clock:
                body = body[closing(body, clock.end() - 1):]
            disable = re.match(r"\s*disable\s+iff\s*\(", body)
            if disable:
                body = body[closing(body, disable.end() - 1):]

        # Prefer the message, then the label, then the expression
        action = re.match(r'\s*else\s+\$(?:error|fatal|warning|info)\s*\(\s*"((?:[^"\\]|\\.)*)"', text[end:])
        if action:
            name = action.group(1)
        elif match.group("label"):
            name = match.group("label")
        else:
            name = " ".join(body.split())
        checks.append((line, name))
    return checks


def read_run(path, pattern, unnamed):
    failures = []
    bench_line = None
    sources = {}
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    for index, line in enumerate(lines):
        found = pattern.search(line)
        if found:
            source = found.group("path")
            name = found.group("message").strip()

            # An assertion without a message is named from its source
            if unnamed.search(name):
                if source not in sources:
                    sources[source] = dict(source_checks(source)) if os.path.exists(source) else {}
                name = sources[source].get(int(found.group("line")), f"line {found.group('line')}")

            key = f"{os.path.basename(source)}: {name}"
            context = lines[index + 1].strip() if index + 1 < len(lines) else ""
            failures.append((key, line.strip(), context))
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            bench_line = line.strip()
    return failures, bench_line


def read_expectation(path, sources):
    """Checks that must fire, each unique in its own source file."""
    expected = []
    faults = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            file_name, separator, name = line.partition(": ")
            if not separator:
                faults.append(f"{line!r} is not FILE.sv: NAME")
                continue
            source = os.path.join(sources, file_name)
            if not os.path.exists(source):
                faults.append(f"{source} does not exist")
                continue
            count = Counter(check_name for _, check_name in source_checks(source))[name]
            if count != 1:
                faults.append(f"{file_name} has {count} checks named {name!r}")
            expected.append(line)
    return expected, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--pattern", required=True,
                        help="regular expression of a failed RTL check, with groups path, line and message")
    parser.add_argument("--unnamed", required=True,
                        help="regular expression of the message of an assertion without one of its own")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--label", default="random-start")
    parser.add_argument("--expect", help="file of checks that must fire, one 'FILE.sv: NAME' a line")
    parser.add_argument("--sources", help="folder of the RTL that the run simulated, with --expect")
    args = parser.parse_args()

    pattern = re.compile(args.pattern)
    failures, bench_line = read_run(args.log, pattern, re.compile(args.unnamed))
    fired = sorted({key for key, _, _ in failures})

    # Show what fired
    print(f"{args.label}: {len(failures)} failed checks, {len(fired)} distinct, "
          f"exit {args.status}, bench: {bench_line or 'no verdict'}")
    for _, line, context in failures[:SHOWN_FAILURES]:
        print(f"  | {line}")
        if context and not pattern.search(context):
            print(f"  |   {context}")
    if len(failures) > SHOWN_FAILURES:
        print(f"  | ... {len(failures) - SHOWN_FAILURES} more in {args.log}")

    # A run that did not reach the bench's verdict judges nothing
    if bench_line is None:
        print(f"{args.label}: FAILED, the run ended without the bench's verdict (see {args.log})")
        return 1

    # Expect exactly the listed checks, and no failure of the bench's own
    if args.expect:
        expected, faults = read_expectation(args.expect, args.sources or ".")
        if faults:
            print(f"{args.label}: FAILED, the expectation {args.expect} is unusable:")
            for fault in faults:
                print(f"  {fault}")
            return 1
        missing = [key for key in expected if key not in fired]
        unexpected = [key for key in fired if key not in expected]
        if missing:
            print(f"{args.label}: FAILED, these checks did not fire:")
            for key in missing:
                print(f"  {key}")
        if unexpected:
            print(f"{args.label}: FAILED, these checks fired but are not expected:")
            for key in unexpected:
                print(f"  {key}")
        if missing or unexpected:
            return 1
        if not bench_line.startswith("BENCH PASS"):
            print(f"{args.label}: FAILED, the bench failed on its own checks too")
            return 1
        if args.status == 0:
            print(f"{args.label}: FAILED, the simulation exited 0 although checks fired")
            return 1
        print(f"{args.label}: failed as expected, on all {len(expected)} checks of {args.expect}:")
        for key in expected:
            print(f"  {key}")
        return 0

    # Pass only a clean run
    if failures:
        print(f"{args.label}: FAILED, these checks fired:")
        for key in fired:
            print(f"  {key}")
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
