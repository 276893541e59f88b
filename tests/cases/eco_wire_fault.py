# =============================================================================
# eco_wire_fault.py  -  ECO layout with one clock wire removed
# =============================================================================
#
# Run as: openroad -python -exit tests/cases/eco_wire_fault.py IN.odb OUT.odb

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
for net in db.getChip().getBlock().getNets():
    if net.getSigType() == "CLOCK" and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        print(f"eco wire fault: wire of {net.getName()} removed")
        break
odb.write_db(db, sys.argv[2])
