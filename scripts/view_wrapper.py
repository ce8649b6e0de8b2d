#!/usr/bin/env python3
"""Wrapper netlist around the block's timing view"""

import sys

from netlist_ports import port_declarations


def main():
    netlist, module, out = sys.argv[1:4]
    try:
        declarations = port_declarations(netlist, module)
    except ValueError as error:
        print(f"wrapper: {error}")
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
