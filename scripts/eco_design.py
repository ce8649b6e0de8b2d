#!/usr/bin/env python3
"""Design description of the patched sources of an ECO."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the start")
    parser.add_argument("sources", help="folder that holds the patched copies of rtl/ and tb/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every RTL and bench file at its copy
    def moved(path):
        copy = os.path.join(args.sources, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: no copy of {path} in {args.sources}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
