#!/usr/bin/env python3
"""Wrapper netlist around the block's timing view"""

import re
import sys


def main():
    netlist, module, out = sys.argv[1:4]
    declarations = []
    inside = False
    for line in open(netlist):
        if re.match(r"\s*module\s+" + re.escape(module) + r"\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
            break
    if not declarations:
        print(f"wrapper: no ports of {module} in {netlist}")
        return 1

    # Instantiate the block once, every port on a top port of the same name
    names = [name for _, _, name in declarations]
    with open(out, "w") as file:
        file.write(f"module {module}_view ({', '.join(names)});\n")
        for direction, width, name in declarations:
            file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {module} u_view (\n    {connections}\n  );\n")
        file.write("endmodule\n")
    print(f"wrapper: {len(names)} ports of {module} into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
