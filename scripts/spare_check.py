# ----------------------------------------------------------------------------
# spare_check.py
# Spare cell groups held to their plan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import traceback

import numpy
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import rdec_plan as plan  # noqa: E402
import spare_plan as spare  # noqa: E402

BUFFER = re.compile(r"^(BUF|INV|HB)")
CHUNK  = 4096

# ----------------------------------------------------------------------------
# Bounds of the plan (Specification, section 11.7), um
# ----------------------------------------------------------------------------

# A group spreads to 4.3 um in the legalization after the clock tree. The
# farthest logic cells are port buffers on the north edge, near its east end
# and beside the first posterior bank, so every kind reaches about as far.
GROUP_RADIUS_UM = 8.0
MAX_DISTANCE_UM = 36.0


def fail(message):
    print(f"spare_check: FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"spare_check: FAIL {kind.__name__}: {value}")


sys.excepthook = crashed


# Usage errors end in a FAIL line as well
class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


parser = Arguments()
parser.add_argument("database", nargs="?")
parser.add_argument("--used", action="append", default=[], metavar="CHANGES",
                    help="change list of a metal-only ECO, one connect command a line")
args = parser.parse_args()

path = args.database
if path is None:
    fail("give one database")
if not os.path.isfile(path):
    fail(f"no database {path}")
for name in args.used:
    if not os.path.isfile(name):
        fail(f"no change list {name}")

# OpenDB aborts the process on a damaged database, out of reach of any
# handler, so the check runs in a child and its death becomes a FAIL line.
sys.stdout.flush()
child = os.fork()
if child:
    status = os.waitstatus_to_exitcode(os.waitpid(child, 0)[1])
    if status < 0:
        fail(f"OpenDB ended the check with signal {-status} on {path}")
    sys.exit(status)

db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{path} holds no block")
dbu = block.getDbUnitsPerMicron()
group_count = int(plan.settings()["SPARE_GROUPS"])
mix = {role: (cell, kind) for role, cell, kind in spare.cells()}
kind_of = {role: kind for role, (_, kind) in mix.items()}
faults = []


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
# Change lists
# ----------------------------------------------------------------------------

listed = {}
for name in args.used:
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{name} line {number}"
            if len(words) == 2 and words[0] == "reroute":
                if block.findNet(words[1]) is None:
                    fail(f"{where}: no net {words[1]}")
                continue
            if len(words) != 3 or words[0] != "connect" or "/" not in words[1]:
                fail(f"{where}: unparsed line '{line.strip()}'")
            inst_name, pin = words[1].rsplit("/", 1)
            inst = block.findInst(inst_name)
            if inst is None:
                fail(f"{where}: no instance {inst_name}")
            if inst.findITerm(pin) is None:
                fail(f"{where}: {inst_name} has no pin {pin}")
            if block.findNet(words[2]) is None:
                fail(f"{where}: no net {words[2]}")
            if listed.setdefault((inst_name, pin), words[2]) != words[2]:
                fail(f"{where}: {words[1]} is listed on {listed[(inst_name, pin)]} as well")
used = {inst_name for inst_name, _ in listed}

# ----------------------------------------------------------------------------
# Spares and logic
# ----------------------------------------------------------------------------

# Global placement leaves some cells over the macros, where no legal place
# exists and the detailed placement moves them out, so a cell whose centre
# lies on a macro is left out of the reach. A legal placement has none.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def on_macro(point):
    return any(box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()
               for box in macro_boxes)


groups = {}
logic_names = []
logic_points = []
over_macros = 0
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith(spare.PREFIX):
        match = spare.NAME.match(name)
        if match is None or match.group(2) not in mix or \
                name != spare.instance_name(int(match.group(1)), match.group(2)):
            faults.append(f"{name} is no cell of the spare mix")
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    elif master.getType() == "CORE":
        if on_macro(centre(inst)):
            over_macros += 1
            continue
        logic_names.append(name)
        logic_points.append(centre(inst))

missing = sorted(set(range(group_count)) - set(groups))
extra = sorted(set(groups) - set(range(group_count)))
if missing or extra:
    faults.append(f"{len(groups)} groups against SPARE_GROUPS {group_count}"
                  + "".join(f", g{index:02d} missing" for index in missing)
                  + "".join(f", g{index:02d} unplanned" for index in extra))

# Clock tree: the port net and every net behind buffers and inverters
clock_nets = set()
port = block.findBTerm(spare.CLOCK)
todo = [port.getNet()] if port else []
if not todo or todo[0] is None:
    faults.append(f"no net on port {spare.CLOCK}")
while todo:
    net = todo.pop()
    if net is None or net.getId() in clock_nets:
        continue
    clock_nets.add(net.getId())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
            todo += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]

# Macro halos, which no spare may enter
halo = round(float(plan.settings()["MACRO_HALO_UM"]) * dbu)
halos = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halos.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

# ----------------------------------------------------------------------------
# Groups: mix, places, ties, pins
# ----------------------------------------------------------------------------

centres = {}
radius = 0.0
for index in sorted(groups):
    cells = groups[index]
    tie_name = spare.tie_net(index)

    for role, (cell, kind) in mix.items():
        name = spare.instance_name(index, role)
        inst = cells.get(role)
        if inst is None:
            faults.append(f"{name} is missing")
            continue
        if inst.getMaster().getName() != cell:
            faults.append(f"{name} is {inst.getMaster().getName()}, planned {cell}")
        if not inst.isPlaced():
            faults.append(f"{name} is not placed")
        box = inst.getBBox()
        for macro, x0, y0, x1, y1 in halos:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                faults.append(f"{name} lies in the halo of {macro}")
        if kind != "flop" and not inst.isDoNotTouch():
            faults.append(f"{name} has no dont_touch")

    placed = {role: centre(inst) for role, inst in cells.items() if inst.isPlaced()}
    if not placed:
        continue
    middle = numpy.median(numpy.array(list(placed.values())), axis=0)
    centres[index] = middle / dbu
    for role, point in placed.items():
        distance = (abs(point[0] - middle[0]) + abs(point[1] - middle[1])) / dbu
        radius = max(radius, distance)
        if distance > GROUP_RADIUS_UM:
            faults.append(f"{cells[role].getName()} lies {distance:.2f} um from its group centre, "
                          f"over {GROUP_RADIUS_UM:g} um")

    # Tie net: its own tie cell drives it, and only this group's spare inputs load it
    net = block.findNet(tie_name)
    members = {inst.getName() for role, inst in cells.items() if role != "tie"}
    if net is None:
        faults.append(f"no tie net {tie_name}")
    else:
        if not net.isDoNotTouch():
            faults.append(f"{tie_name} has no dont_touch")
        for bterm in net.getBTerms():
            faults.append(f"{tie_name} reaches port {bterm.getName()}")
        drivers = []
        for iterm in net.getITerms():
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                drivers.append(pin)
            elif listed.get((iterm.getInst().getName(), iterm.getMTerm().getName())) == tie_name:
                continue
            elif not iterm.isInputSignal() or iterm.getInst().getName() not in members:
                faults.append(f"{tie_name} loads {pin}, outside its group's spares")
        if drivers != [f"{spare.instance_name(index, 'tie')}/L"]:
            faults.append(f"{tie_name} is driven by {', '.join(drivers) or 'nothing'}")

    # Spare pins
    for role, inst in cells.items():
        if role == "tie":
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            on = net.getName() if net else "no net"
            key = (inst.getName(), iterm.getMTerm().getName())
            if key in listed:
                if on != listed[key]:
                    faults.append(f"{pin} is on {on}, its change list gives {listed[key]}")
            elif iterm.isInputSignal():
                if kind_of[role] == "flop" and key[1] == "CLK":
                    if net is None or net.getId() not in clock_nets:
                        faults.append(f"{pin} is on {on}, off the {spare.CLOCK} tree")
                elif on != tie_name:
                    faults.append(f"{pin} is on {on}, not {tie_name}")
            elif inst.getName() not in used and net is not None and \
                    (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                faults.append(f"free spare output {pin} is on {on}")

# ----------------------------------------------------------------------------
# Reach: logic cell to nearest free spare of each kind
# ----------------------------------------------------------------------------

free = {kind: [] for kind in spare.KINDS}
free_by_cell = {role: [] for role in kind_of if kind_of[role] in spare.KINDS}
for cells in groups.values():
    for role, inst in cells.items():
        kind = kind_of[role]
        if kind in free and inst.getName() not in used and inst.isPlaced():
            free[kind].append(centre(inst))
            free_by_cell[role].append(centre(inst))

logic = numpy.array(logic_points, dtype=numpy.int64).reshape(-1, 2)
if not len(logic):
    faults.append("no logic cells")


def farthest(points):
    """Largest distance from a logic cell to the nearest of points, and that cell."""
    targets = numpy.array(points, dtype=numpy.int64).reshape(-1, 2)
    nearest = numpy.empty(len(logic), dtype=numpy.int64)
    for start in range(0, len(logic), CHUNK):
        part = logic[start:start + CHUNK]
        nearest[start:start + CHUNK] = (numpy.abs(part[:, None, 0] - targets[None, :, 0])
                                        + numpy.abs(part[:, None, 1] - targets[None, :, 1])).min(axis=1)
    worst = int(nearest.argmax())
    return nearest[worst] / dbu, logic_names[worst]


reach = {}
for kind in spare.KINDS:
    if not free[kind] or not len(logic):
        faults.append(f"no free {kind} spare to measure")
        continue
    reach[kind] = farthest(free[kind])

    # The bound is the plan's for a released database. After a metal fix the
    # figure tells what the fix left and is not judged.
    if reach[kind][0] > MAX_DISTANCE_UM and not args.used:
        faults.append(f"logic cell {reach[kind][1]} lies {reach[kind][0]:.1f} um from the nearest "
                      f"free {kind} spare, over {MAX_DISTANCE_UM:g} um")

# A kind holds several functions, so each cell of the mix is shown on its own
reach_by_cell = {role: farthest(points) for role, points in free_by_cell.items() if points and len(logic)}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"spare_check: {path}")
print(f"  {'group':<6}{'x um':>9}{'y um':>9}" + "".join(f"{kind:>{len(kind) + 2}}" for kind in spare.KINDS)
      + "  used")
for index in sorted(groups):
    cells = groups[index]
    x, y = centres.get(index, (float("nan"), float("nan")))
    counts = {kind: 0 for kind in spare.KINDS}
    for role, inst in cells.items():
        if kind_of[role] in counts and inst.getName() not in used:
            counts[kind_of[role]] += 1
    taken = [role for role, inst in cells.items() if inst.getName() in used]
    print(f"  g{index:02d}   {x:9.2f}{y:9.2f}" + "".join(f"{counts[kind]:>{len(kind) + 2}}" for kind in spare.KINDS)
          + f"  {','.join(taken) or '-'}")

print()
print(f"  {'kind':<10}{'cells':>7}{'free':>7}{'used':>7}{'reach um':>10}{'bound um':>10}  farthest logic cell")
for kind in spare.KINDS:
    total = sum(1 for cells in groups.values() for role in cells if kind_of[role] == kind)
    distance, far = reach.get(kind, (float("nan"), "-"))
    print(f"  {kind:<10}{total:7d}{len(free[kind]):7d}{total - len(free[kind]):7d}"
          f"{distance:10.2f}{MAX_DISTANCE_UM:10g}  {far}")
print("  by cell   " + ", ".join(f"{role} {distance:.1f}" for role, (distance, _) in reach_by_cell.items())
      + " um")
print(f"  group radius {radius:.2f} um, bound {GROUP_RADIUS_UM:g} um, "
      f"{len(logic)} logic cells ({over_macros} over macros left out), {len(used)} instances in change lists")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for message in faults[:40]:
    print(f"  fault {message}")
if len(faults) > 40:
    print(f"  and {len(faults) - 40} more faults")
if faults:
    fail(faults[0] + (f" (and {len(faults) - 1} more faults)" if len(faults) > 1 else ""))
spares_free = sum(len(points) for points in free.values())
spares_used = sum(1 for cells in groups.values() for inst in cells.values() if inst.getName() in used)
print(f"spare_check: PASS {len(groups)} groups, {spares_free} spares free and {spares_used} used, "
      f"radius {radius:.2f} of {GROUP_RADIUS_UM:g} um, reach "
      + ", ".join(f"{kind} {reach[kind][0]:.1f} of {MAX_DISTANCE_UM:g} um" for kind in spare.KINDS)
      + (" (after the change lists, not judged)" if args.used else ""))
sys.stdout.flush()
