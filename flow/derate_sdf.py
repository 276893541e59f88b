#!/usr/bin/env python3
# =============================================================================
# derate_sdf.py  -  Fold the sign-off derates into an SDF of the final layout
# =============================================================================
#
# write_timing_model sets the constraints' derates aside, so a view written
# from plain delays carries no on-chip variation. This script writes the
# delays that the flat sign-off times with: every early (min) delay times the
# early derate and every late (max) delay times the late derate, with the
# macros' own factors for the macros' cells. Timing checks carry no derate
# in the constraints. The flat session times a setup check with its late
# value (the second) and a hold check with its early value (the first), but
# after read_sdf the timer takes a hold check's second value (seen at
# u_stream_loader/in_valid: 5.55 ps read back against 6.13 flat). Each
# SETUP line therefore carries its late value in both places and each HOLD
# line its early value; WIDTH and PERIOD lines are copied as they are.
#
# A cell can hold several arcs between the same two pins, one for each
# condition of its other inputs (OA211x2 from B to Y: the unconditional arc
# and three COND arcs). The flat timer times a path through every such arc
# and keeps the worst, but after read_sdf the timer gave each of them the
# value of the unconditional IOPATH line (seen at u_lut_builder/_17263_ on
# signoff_10's layout at TT: 36.10 ps in place of the COND arc's 36.72 on
# the path from query_valid to the ready flop, which made the view of
# query_in 0.58 ps better than the layout). Every IOPATH line of such a group
# therefore carries the group's worst values, value by value: the lowest
# early and the highest late delay. The checks are grouped alike, by their
# two pins with the conditions left out: a SETUP group carries its highest
# late value, a HOLD group its highest early value.
#
# The flat constraints drive every input port with a buffer, whose delay
# into the routed net OpenSTA puts on the wires that leave the port. A top
# computes that driver's delay into the view's pin capacitance itself
# (flow/driver_probe.tcl, --drivers), so it is taken off each such wire,
# rise and fall, early and late, before the derate. The cells behind keep the
# delays that the driver's slope gave them in the flat session.
#
# write_sdf escapes every hierarchy divider in an instance's name
# (u_core_reset\/_3_), and read_sdf then finds no instance inside a module
# (STA-0195). A divider that follows a module instance's path (--modules, one
# path a line) is written plain; one inside a leaf's own name, as in the
# clock buffers named after their nets, stays escaped.
#
# Every line that holds a delay value must be an IOPATH, an INTERCONNECT or
# one of the checks above; any other line with a value stops the script.

import argparse
import fnmatch
import re
import sys

VALUE = re.compile(r"\(([-0-9.eE+]*):([-0-9.eE+]*):([-0-9.eE+]*)\)")
CHECKS = ("(SETUP", "(HOLD", "(WIDTH", "(PERIOD")
# A value, or an empty one: "()" where an arc has no such transition
SLOT = re.compile(r"\(\)|\(([-0-9.eE+]*):([-0-9.eE+]*):([-0-9.eE+]*)\)")
IOPATH = re.compile(r"^\(IOPATH\s+(\((?:posedge|negedge)\s+[^()\s]+\)|[^()\s]+)\s+([^()\s]+)\s")


def parse(text):
    """A balanced s-expression of one line as nested lists of atoms."""
    stack = [[]]
    for token in re.findall(r"\(|\)|[^()\s]+", text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                return None
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    return stack[0][0] if len(stack) == 1 and len(stack[0]) == 1 else None


def arc_key(instance, stripped):
    """The group of an IOPATH, SETUP or HOLD line: its instance, kind and
    pins, with conditions left out; None for any other line."""
    if stripped.startswith("(IOPATH"):
        match = IOPATH.match(stripped)
        return (instance, "IOPATH", match.group(1), match.group(2)) if match else False
    if stripped.startswith(("(SETUP", "(HOLD")):
        tree = parse(stripped)
        if tree is None or len(tree) < 4:
            return False
        specs = []
        for spec in tree[1:-1]:
            while isinstance(spec, list) and spec and spec[0] == "COND":
                spec = spec[-1]
            specs.append(repr(spec))
        return (instance, tree[0], *specs)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--macro", nargs=3, action="append", default=[],
                        metavar=("PATTERN", "EARLY", "LATE"))
    parser.add_argument("--drivers", required=True, metavar="FILE")
    parser.add_argument("--modules", required=True, metavar="FILE")
    args = parser.parse_args()

    # The top's driver delay at each input pin: late rise, late fall, early
    # rise, early fall
    drivers = {}
    with open(args.drivers) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 6 or fields[0] != "driver":
                sys.exit(f"derate_sdf: unparsed line in {args.drivers}: {line.strip()}")
            drivers[fields[1]] = [float(value) for value in fields[2:]]
    if not drivers:
        sys.exit(f"derate_sdf: no driver delay in {args.drivers}")
    driven = set()

    with open(args.modules) as source:
        modules = {line.strip().replace("\\", "") for line in source if line.strip()}
    if not modules:
        sys.exit(f"derate_sdf: no module instance in {args.modules}")

    def dividers(line):
        if "\\/" not in line:
            return line
        words = []
        for word in line.split(" "):
            parts = word.split("\\/")
            name = parts[0]
            for part in parts[1:]:
                plain = name.replace("\\", "").lstrip("(")
                name += ("/" if plain in modules else "\\/") + part
            words.append(name)
        return " ".join(words)

    macros = [(pattern, float(early), float(late)) for pattern, early, late in args.macro]

    with open(args.source) as source:
        lines = [dividers(line) for line in source]

    # Each group's worst values, value by value: [lowest early, highest late]
    # of an IOPATH group, [highest early, highest late] of a check group
    worst = {}
    sizes = {}
    instance = None
    for number, line in enumerate(lines, 1):
        stripped = line.lstrip()
        if stripped.startswith("(INSTANCE"):
            instance = stripped
            continue
        key = arc_key(instance, stripped)
        if key is None:
            continue
        if key is False:
            sys.exit(f"derate_sdf: line {number}: unparsed pins: {line.strip()}")
        values = [(float(low) if low else None, float(high) if high else None)
                  for low, typical, high in SLOT.findall(line)]
        if not any(low is not None or high is not None for low, high in values):
            sys.exit(f"derate_sdf: line {number}: no value: {line.strip()}")
        sizes[key] = sizes.get(key, 0) + 1
        if key not in worst:
            worst[key] = [[None, None] for value in values]
        if len(worst[key]) != len(values):
            sys.exit(f"derate_sdf: line {number}: {len(values)} values, {len(worst[key])} on another "
                     f"line of its pins: {line.strip()}")
        # An empty value, or an empty early or late part, adds nothing
        lowest = key[1] == "IOPATH"
        for held, (low, high) in zip(worst[key], values):
            if low is not None:
                held[0] = low if held[0] is None else min(held[0], low) if lowest else max(held[0], low)
            if high is not None:
                held[1] = high if held[1] is None else max(held[1], high)
    folded = sum(1 for size in sizes.values() if size > 1)

    def number_text(value):
        return "" if value is None else f"{value:.6f}"

    counts = {"cell": 0, "macro": 0, "net": 0, "check": 0, "port": 0}
    cell_type = None
    instance = None
    with open(args.target, "w") as target:
        for number, line in enumerate(lines, 1):
            stripped = line.lstrip()
            if stripped.startswith("(CELLTYPE"):
                cell_type = stripped.split('"')[1]
            if stripped.startswith("(INSTANCE"):
                instance = stripped
            key = arc_key(instance, stripped)
            if key:
                # The group's worst values in place of the line's own; an
                # empty value stays empty, as does an empty early or late part
                group = iter(worst[key])

                def worst_value(match):
                    low, high = next(group)
                    if match.group(0) == "()":
                        return "()"
                    low = number_text(low) if match.group(1) else ""
                    high = number_text(high) if match.group(3) else ""
                    return f"({low}:{match.group(2)}:{high})"

                line = SLOT.sub(worst_value, line)
            if not VALUE.search(line):
                target.write(line)
                continue
            if stripped.startswith("(INTERCONNECT"):
                early, late = args.net
                kind = "net"
                fields = stripped.split()
                # A wire from a top-level port: a name without a divider
                if "/" not in fields[1]:
                    port = fields[1]
                    if port not in drivers:
                        sys.exit(f"derate_sdf: line {number}: no driver delay for port {port}")
                    values = VALUE.findall(line)
                    if len(values) != 2:
                        sys.exit(f"derate_sdf: line {number}: not a rise and a fall value: {line.strip()}")
                    late_rise, late_fall, early_rise, early_fall = drivers[port]
                    text = []
                    for (low, typical, high), early_driver, late_driver in \
                            ((values[0], early_rise, late_rise), (values[1], early_fall, late_fall)):
                        text.append(f"({float(low) - early_driver:.6f}::{float(high) - late_driver:.6f})")
                    line = f"{line[:line.index('(', line.index('INTERCONNECT'))]}{' '.join(text)})\n"
                    driven.add(port)
                    counts["port"] += 1
            elif stripped.startswith("(IOPATH"):
                early, late = args.cell
                kind = "cell"
                for pattern, macro_early, macro_late in macros:
                    if fnmatch.fnmatchcase(cell_type or "", pattern):
                        early, late = macro_early, macro_late
                        kind = "macro"
                        break
            elif stripped.startswith(("(SETUP", "(HOLD")):
                hold = stripped.startswith("(HOLD")

                def single(match):
                    low, typical, high = match.groups()
                    if typical or not low or not high:
                        sys.exit(f"derate_sdf: line {number} is not an early and a late value: {line.strip()}")
                    value = low if hold else high
                    return f"({value}::{value})"

                counts["check"] += 1
                target.write(VALUE.sub(single, line))
                continue
            elif stripped.startswith(CHECKS):
                counts["check"] += 1
                target.write(line)
                continue
            else:
                sys.exit(f"derate_sdf: line {number} holds a value of an unknown kind: {line.strip()}")

            def scale(match):
                low, typical, high = match.groups()
                if typical:
                    sys.exit(f"derate_sdf: line {number} has a typical value: {line.strip()}")
                low = f"{float(low) * early:.6f}" if low else ""
                high = f"{float(high) * late:.6f}" if high else ""
                return f"({low}::{high})"

            counts[kind] += 1
            target.write(VALUE.sub(scale, line))
    if counts["cell"] == 0 or counts["net"] == 0:
        sys.exit(f"derate_sdf: no cell or no net delay found in {args.source}")
    if not driven:
        sys.exit(f"derate_sdf: no wire from an input port in {args.source}")
    # A port held by case analysis (scan_mode) has no timed wire
    unwired = sorted(set(drivers) - driven)
    if unwired:
        print(f"derate_sdf: no timed wire from {' '.join(unwired)}")
    if macros and counts["macro"] == 0:
        sys.exit(f"derate_sdf: no delay of a macro matched {[m[0] for m in macros]}")
    print(f"derate_sdf: {counts['cell']} cell, {counts['macro']} macro and {counts['net']} net "
          f"delay lines derated ({counts['port']} wires from ports less the top's driver), "
          f"{counts['check']} check lines copied, {folded} groups of lines between the same pins "
          f"given their worst values, to {args.target}")


if __name__ == "__main__":
    main()
