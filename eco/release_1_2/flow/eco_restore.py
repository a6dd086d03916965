# ----------------------------------------------------------------------------
# eco_restore.py
# Base database's placement status and supply pins
# ----------------------------------------------------------------------------

# A database read from DEF loses what DEF cannot carry: LOCKED cells come
# back FIRM, the supply pins are made before every other pin, and the supply
# nets are marked wildcard-connected. Each is set back as the base database
# has it, so the views of a metal-only change equal the base's.

import sys

import odb

base_path, eco_path, out_path = sys.argv[1:4]


def block_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


base_db, base = block_of(base_path)
eco_db, eco = block_of(eco_path)

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------

restored = 0
for inst in eco.getInsts():
    start = base.findInst(inst.getName())
    if start is None:
        sys.exit(f"eco_restore: {inst.getName()} is not in the base database")
    if inst.getPlacementStatus() != start.getPlacementStatus():
        inst.setPlacementStatus(start.getPlacementStatus())
        restored += 1
print(f"eco_restore: placement status of {restored} cells set back")

# ----------------------------------------------------------------------------
# Supply pins, in the base's order
# ----------------------------------------------------------------------------

# The table reuses freed slots, so the new pins are made, under other names
# and in the base's order, before the old ones go. A pin lists its boxes
# last made first.
supply = [bterm.getName() for bterm in base.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
replaced = []
for name in supply:
    old = eco.findBTerm(name)
    if old is None:
        sys.exit(f"eco_restore: no supply pin {name}")
    net = old.getNet()
    bterm = odb.dbBTerm.create(net, name + "_eco")
    bterm.setSigType(old.getSigType())
    bterm.setIoType(old.getIoType())
    bterm.setSpecial()
    for old_pin in old.getBPins():
        bpin = odb.dbBPin.create(bterm)
        for box in reversed(list(old_pin.getBoxes())):
            odb.dbBox.create(bpin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        bpin.setPlacementStatus(old_pin.getPlacementStatus())
    if not base.findNet(net.getName()).isWildConnected():
        net.clearWildConnected()
    replaced.append((old, bterm, name))

for old, bterm, name in replaced:
    odb.dbBTerm.destroy(old)
    bterm.rename(name)
print(f"eco_restore: supply pins {', '.join(supply)} made again in the base's order")

odb.write_db(eco_db, out_path)
