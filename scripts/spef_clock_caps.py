#!/usr/bin/env python3
# =============================================================================
# spef_clock_caps.py  -  Clock nets' total capacitance in two SPEF files
# =============================================================================
#
# Usage: scripts/spef_clock_caps.py BEFORE.spef AFTER.spef
# Reads each file's name map and the total capacitance of every *D_NET, keeps
# the clock nets (names starting clknet_ or delaynet_, as the flow's clock
# tree names them), and prints each clock net whose total differs between the
# two files, in fF with the file's capacitance unit, then a count. Fails when
# a file has no name map, no clock net, another set of clock nets than the
# other file, or a *C_UNIT other than PF or FF.

import re
import sys

CLOCK = re.compile(r"^(clknet_|delaynet_)")


def clock_caps(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factor = {"PF": 1000.0, "FF": 1.0}.get(scale.upper())
                if factor is None:
                    sys.exit(f"spef_clock_caps: {path}: capacitance unit {scale} not read")
                unit = float(value) * factor
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, index, total = line.split()[:3]
                name = names.get(index, index)
                if CLOCK.match(name):
                    caps[name] = float(total)
    if not names:
        sys.exit(f"spef_clock_caps: {path}: no name map")
    if unit is None:
        sys.exit(f"spef_clock_caps: {path}: no *C_UNIT")
    if not caps:
        sys.exit(f"spef_clock_caps: {path}: no clock net")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_clock_caps.py BEFORE.spef AFTER.spef")
    before = clock_caps(sys.argv[1])
    after = clock_caps(sys.argv[2])
    if set(before) != set(after):
        sys.exit(f"spef_clock_caps: the clock nets differ ({len(before)} against {len(after)})")
    changed = 0
    for name in sorted(before):
        if before[name] != after[name]:
            changed += 1
            print(f"{name} {before[name]:.4f} -> {after[name]:.4f} fF ({after[name] - before[name]:+.4f})")
    print(f"clock nets: {len(before)}; total capacitance changed on {changed}")


main()
