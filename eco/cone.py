#!/usr/bin/env python3
# =============================================================================
# cone.py  -  Fan-in cones of the changed registers
# =============================================================================

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("diff_report")
    parser.add_argument("cone_json")
    arguments = parser.parse_args()

    # Changed registers from the equivalence report
    registers = []
    with open(arguments.diff_report) as report:
        for line in report:
            match = re.match(r"\s*Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate$", line.rstrip())
            if match:
                if not match.group(1).endswith("/IQN"):
                    sys.exit(f"cone: {match.group(1)} differs and is not a register")
                registers.append(match.group(1)[: -len("/IQN")])
            elif "Unproven" in line:
                sys.exit(f"cone: unparsed line in the report: {line.strip()}")
    if not registers:
        sys.exit("cone: the report names no unproven register")
    registers = sorted(set(registers))

    design = json.load(open(arguments.netlist_json))
    top = design["modules"]["torne_sas"]
    cells = top["cells"]

    # Driver of each bit
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                drivers[bit] = ("port", label)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                sys.exit(f"cone: no direction for {cell['type']}/{pin}")
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("pin", name, pin)

    # Backward search from each register's D input
    cone = {}
    leaves = {}
    roots = {}
    order = []

    def visit(bit):
        if isinstance(bit, str):
            leaves[bit] = {"constant": bit}
            return
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"cone: bit {bit} has no driver")
        if driver[0] == "port":
            leaves[bit] = {"port": driver[1]}
            return
        name, pin = driver[1], driver[2]
        cell = cells[name]
        if SEQUENTIAL.match(cell["type"]):
            leaves[bit] = {"instance": name, "pin": pin}
            return
        if name in cone:
            return
        cone[name] = cell
        for input_pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][input_pin] == "input":
                for input_bit in bits:
                    visit(input_bit)
        order.append(name)

    sys.setrecursionlimit(100000)
    for register in registers:
        if register not in cells:
            sys.exit(f"cone: register {register} is not in the netlist")
        bits = cells[register]["connections"]["D"]
        roots[register] = bits[0]
        visit(bits[0])

    # Bits become net keys, cells are listed from the leaves up
    output = {
        "registers": [{"name": register, "net": str(roots[register])} for register in registers],
        "leaves": {str(bit): leaf for bit, leaf in sorted(leaves.items(), key=lambda item: str(item[0]))},
        "cells": [
            {
                "name": name,
                "type": cone[name]["type"],
                "pins": {pin: str(bits[0]) for pin, bits in sorted(cone[name]["connections"].items())},
            }
            for name in order
        ],
    }
    json.dump(output, open(arguments.cone_json, "w"), indent=1)
    print(f"cone: {len(registers)} registers, {len(order)} cells, {len(leaves)} leaves")
    for register in registers:
        print(f"cone: register {register}")


if __name__ == "__main__":
    main()
