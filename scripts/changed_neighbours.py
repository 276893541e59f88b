# =============================================================================
# changed_neighbours.py  -  Changed nets' wires beside one net of an ECO layout
# =============================================================================
#
# Run as: openroad -python -exit scripts/changed_neighbours.py FINAL.odb
#             VICTIM_PIN CHANGED_LIST...
# VICTIM_PIN is INSTANCE/PIN of the net's driver, for example wire10633/Y.
# CHANGED_LIST are the ECO's net lists (build/eco1/e1_patch.nets and each
# round's e3_repair_N.nets). Prints the victim net's segments and, for each
# listed net with a segment on the same layer within 0.2 um of one of the
# victim's, the layer, the gap across and the length side by side (both in
# database units; 1000 a um). Fails when the pin, its net or a listed file
# is missing, or when the victim has no wire.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

import odb

from route_nets import wire_shapes

GAP_LIMIT = 200


def segments(net):
    """The net's wire segments and patches as (layer, x1, y1, x2, y2)."""
    wire = net.getWire()
    if wire is None:
        return []
    return [shape[1:] for shape in wire_shapes(wire) if shape[0] == "R"]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: changed_neighbours.py FINAL.odb INSTANCE/PIN CHANGED_LIST...")
    final_path, victim_pin = sys.argv[1:3]
    changed = set()
    for path in sys.argv[3:]:
        with open(path) as handle:
            changed.update(line.strip() for line in handle if line.strip())

    db = odb.dbDatabase.create()
    odb.read_db(db, final_path)
    block = db.getChip().getBlock()
    inst_name, pin_name = victim_pin.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None or inst.findITerm(pin_name) is None or inst.findITerm(pin_name).getNet() is None:
        sys.exit(f"changed_neighbours: no net on {victim_pin}")
    victim = inst.findITerm(pin_name).getNet()
    victim_segments = segments(victim)
    if not victim_segments:
        sys.exit(f"changed_neighbours: {victim.getName()} has no wire")
    print(f"victim {victim.getName()} segments {len(victim_segments)}")
    for segment in victim_segments:
        print("victim segment", *segment)

    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            continue
        for layer, x0, y0, x1, y1 in segments(net):
            for victim_layer, a0, b0, a1, b1 in victim_segments:
                if layer != victim_layer:
                    continue
                gap_x = max(a0 - x1, x0 - a1, 0)
                gap_y = max(b0 - y1, y0 - b1, 0)
                if max(gap_x, gap_y) > GAP_LIMIT or (gap_x > 0 and gap_y > 0):
                    continue
                side = min(x1, a1) - max(x0, a0) if gap_y > 0 else min(y1, b1) - max(y0, b0)
                if side <= 0:
                    continue
                print(f"neighbour {name} {layer} gap {max(gap_x, gap_y)} side_by_side {side}")


main()
