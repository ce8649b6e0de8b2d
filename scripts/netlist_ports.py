"""Port declarations of one module in a flat Verilog netlist"""

import re


def port_declarations(path, module):
    """Return (direction, range, name) for each port, in netlist order"""
    declarations = []
    inside = False
    for line in open(path):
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
        raise ValueError(f"no ports of {module} in {path}")
    return declarations


def port_bits(path, module):
    """Return the bit-level port names, such as lane0_data[5]"""
    bits = []
    for _, width, name in port_declarations(path, module):
        if not width:
            bits.append(name)
            continue
        high, low = (int(value) for value in width.strip("[]").split(":"))
        bits.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return bits
