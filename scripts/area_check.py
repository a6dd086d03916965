# ----------------------------------------------------------------------------
# area_check.py
# Utilization of a layout
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database (.odb); an unrouted one gives the figure only")
# The Specification's utilization target, section 15.1: 53 to 55 %
parser.add_argument("--min-pct", type=float, default=53.0)
parser.add_argument("--max-pct", type=float, default=55.0)
parser.add_argument("--judge", action="store_true", help="judge utilization before routing too")
args = parser.parse_args()


def fail(message):
    print(f"area_check: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(args.database):
    fail(f"no database {args.database}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.database)
except Exception as error:
    fail(f"cannot read {args.database}: {error}")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{args.database} holds no block")
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
if die.dx() <= 0 or die.dy() <= 0 or core.dx() <= 0 or core.dy() <= 0:
    fail("die or core area is empty")

# ----------------------------------------------------------------------------
# Area by kind
# ----------------------------------------------------------------------------

# Fill and decap take no part, as in the utilization of the specification
area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        area["macros"] += size
    elif kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        area["taps"] += size
    elif kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        continue
    else:
        area["cells"] += size
    if not inst.isPlaced():
        unplaced += 1
if area["cells"] == 0:
    fail("no standard cells")

core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100.0 * sum(area.values()) / core_area
aspect = die.dx() / die.dy()
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")

print(f"  die         {die.dx() / dbu:10.3f} x {die.dy() / dbu:.3f} um")
print(f"  core        {core_area:10.1f} um2")
for kind, value in area.items():
    print(f"  {kind:<10}  {value:10.1f} um2")
print(f"  stage       {'routed' if routed else 'not routed'}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

faults = []
if unplaced:
    faults.append(f"{unplaced} instances not placed")
low, high = args.min_pct, args.max_pct
if (routed or args.judge) and not low <= utilization <= high:
    faults.append(f"utilization outside {low:g} to {high:g} %")

figure = f"utilization {utilization:.2f} % (target {low:g} to {high:g} %), aspect {aspect:.4f} (judged by signoff)"
if not routed and not args.judge:
    figure += ", utilization informational before routing"
if faults:
    fail(f"{figure}: {'; '.join(faults)}")
print(f"area_check: PASS {figure}")
