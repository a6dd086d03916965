# ----------------------------------------------------------------------------
# spare_bad_inputs.py
# Faulty spare groups that the spare check must fail
# ----------------------------------------------------------------------------

import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import spare_plan as spare  # noqa: E402

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


# OpenDB aborts on connecting, disconnecting or destroying anything marked
# dont_touch, so each fault clears the mark first and sets it again on a
# cell that stays, to leave exactly one fault in each database.

# ----------------------------------------------------------------------------
# Group 0 deleted with its tie net
# ----------------------------------------------------------------------------

db, block = load()
tie_net = block.findNet(spare.tie_net(0))
tie_net.setDoNotTouch(False)
for role, _, _ in spare.cells():
    inst = block.findInst(spare.instance_name(0, role))
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
odb.dbNet_destroy(tie_net)
odb.write_db(db, os.path.join(folder, "spare_group_deleted.odb"))

# ----------------------------------------------------------------------------
# Free inverter output on a net that drives logic
# ----------------------------------------------------------------------------

db, block = load()
for net in block.getNets():
    pins = [iterm for iterm in net.getITerms() if not iterm.getInst().getName().startswith(spare.PREFIX)]
    if net.getSigType() == "SIGNAL" and not net.isDoNotTouch() and not net.getBTerms() and \
            any(pin.isOutputSignal() for pin in pins) and any(pin.isInputSignal() for pin in pins):
        break
inst = block.findInst(spare.instance_name(0, "inv0"))
inst.setDoNotTouch(False)
inst.findITerm("Y").connect(net)
inst.setDoNotTouch(True)
odb.write_db(db, os.path.join(folder, "spare_output_on_logic.odb"))
print(f"{inst.getName()}/Y joined to {net.getName()}")

# ----------------------------------------------------------------------------
# NAND2 moved 30 um toward the core centre
# ----------------------------------------------------------------------------

db, block = load()
inst = block.findInst(spare.instance_name(0, "nand2"))
x, y = inst.getLocation()
core = block.getCoreArea()
step = 30 * block.getDbUnitsPerMicron()
inst.setLocation(x + step if x < (core.xMin() + core.xMax()) // 2 else x - step, y)
odb.write_db(db, os.path.join(folder, "spare_moved.odb"))

print(f"spare bad inputs written to {folder}")
