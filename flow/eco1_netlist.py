#!/usr/bin/env python3
"""ECO logic netlist, from Yosys JSON to a Tcl list for flow/eco1.tcl."""

import argparse
import json
import sys


# Name a bit by its port, or by its most readable wire
def bit_names(module):
    names = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            names[bit] = ("port", name if len(bits) == 1 else f"{name}[{index}]")
    for name, wire in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        bits = wire["bits"]
        for index, bit in enumerate(bits):
            if bit not in names:
                names[bit] = ("net", name if len(bits) == 1 else f"{name}[{index}]")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("tcl")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    module = json.load(open(arguments.json))["modules"][arguments.top]
    names = bit_names(module)

    # List each cell with its master and its pins' nets
    lines = []
    for name, cell in sorted(module["cells"].items()):
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1 or bits[0] not in names:
                print(f"eco1 netlist: {name}/{pin} is tied or wide, which the insertion does not handle")
                return 1
            kind, net = names[bits[0]]
            pins.append(f"{{{pin} {kind} {{{net}}}}}")
        lines.append(f"  {{{{{name}}} {cell['type']} {{{' '.join(pins)}}}}}")
    with open(arguments.tcl, "w") as file:
        file.write("set eco_cells {\n" + "\n".join(lines) + "\n}\n")
    print(f"eco1 netlist: {len(lines)} cells written to {arguments.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
