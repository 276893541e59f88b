# =============================================================================
# wire_compare.py  -  Rerouted nets between the start and the ECO's layout
# =============================================================================
#
# Run as: openroad -python -exit eco/wire_compare.py START.odb FINAL.odb
#             REPORT CHANGED_LIST... [PATCH.removed]
# Compares the wire of every net that both databases hold, shape for shape.
# Fails when a clock net's wire differs, when a net outside the listed changed
# nets differs, or when a net is gone that no .removed list names.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from route_nets import read_names, wire_shapes


def nets(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    result = {}
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        result[net.getName()] = (net.getSigType(), sorted(wire_shapes(wire)) if wire else [])
    return result


def main():
    start_path, final_path, report_path = sys.argv[1:4]
    changed = set()
    dropped = set()
    for path in sys.argv[4:]:
        (dropped if path.endswith(".removed") else changed).update(read_names(path))

    start = nets(start_path)
    final = nets(final_path)
    rerouted = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    removed = sorted(name for name in start if name not in final)
    added = sorted(name for name in final if name not in start)
    clocks = [name for name in rerouted if start[name][0] == "CLOCK" or final[name][0] == "CLOCK"]
    unlisted = [name for name in rerouted if name not in changed]
    unlisted += [name for name in removed if name not in dropped]

    with open(report_path, "w") as report:
        report.write(f"nets compared: {len(start)} in the start, {len(final)} in the final layout\n")
        report.write(f"nets rerouted: {len(rerouted)}\n")
        report.write(f"nets removed: {len(removed)}\n")
        report.write(f"nets added: {len(added)}\n")
        report.write(f"listed changed nets: {len(changed)}\n")
        report.write(f"clock nets rerouted: {len(clocks)}\n")
        report.write(f"rerouted or removed nets outside the list: {len(unlisted)}\n")
        for name in clocks:
            report.write(f"  clock net rerouted: {name}\n")
        for name in unlisted:
            report.write(f"  not listed: {name}\n")
    print(open(report_path).read(), end="")
    if clocks or unlisted:
        print("wire compare: FAIL")
        sys.exit(1)
    print("wire compare: PASS")


if __name__ == "__main__":
    main()
