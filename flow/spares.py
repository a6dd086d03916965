# ----------------------------------------------------------------------------
# spares.py
# Spare cell groups placed over the logic
# ----------------------------------------------------------------------------

import sys

import odb

import rdec_plan as plan
import spare_plan as spare

in_odb, out_odb, report_name = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, in_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
settings = plan.settings()
group_count = int(settings["SPARE_GROUPS"])
clearance = float(settings["SPARE_CLEARANCE_UM"])


def um(value):
    return int(round(value * dbu))


# ----------------------------------------------------------------------------
# Logic cells and keep-outs
# ----------------------------------------------------------------------------

logic = []
keepouts = []
for inst in block.getInsts():
    if inst.getName().startswith(spare.PREFIX):
        raise SystemExit(f"spares: {inst.getName()} is already placed")
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        keepouts.append((box.xMin() - um(clearance), box.yMin() - um(clearance),
                         box.xMax() + um(clearance), box.yMax() + um(clearance)))
    elif master.getType() == "CORE":
        logic.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))

core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
row_orient = {row.getOrigin()[1]: row.getOrient() for row in rows}

masters = []
for name, cell, kind in spare.cells():
    master = db.findMaster(cell)
    if master is None:
        raise SystemExit(f"spares: no cell {cell}")
    masters.append((name, master, kind))

row_widths = []
start = 0
for row in spare.ROWS:
    row_widths.append(sum(master.getWidth() for _, master, _ in masters[start:start + len(row)]))
    start += len(row)
group_width = max(row_widths)
group_height = len(spare.ROWS) * row_height

# ----------------------------------------------------------------------------
# Groups: equal shares of the logic by recursive bisection
# ----------------------------------------------------------------------------

# Each cut halves the cells along the longer side of their box, so a group
# serves about the same number of logic cells wherever it sits, and the
# groups lie closer together where the logic is dense.
def bisect(cells, count):
    if count == 1:
        return [cells]
    xs = [x for x, _ in cells]
    ys = [y for _, y in cells]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    cells = sorted(cells, key=lambda point: (point[axis], point[1 - axis]))
    first = count // 2
    cut = round(len(cells) * first / count)
    return bisect(cells[:cut], first) + bisect(cells[cut:], count - first)


def footprint(x, y):
    return (x, y, x + group_width, y + group_height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def snapped(x, y):
    """Lower left corner of a group centred near (x, y), on the row and site grid."""
    x0 = x - group_width // 2
    y0 = y - group_height // 2
    x0 = core.xMin() + round((x0 - core.xMin()) / site_width) * site_width
    y0 = core.yMin() + round((y0 - core.yMin()) / row_height) * row_height
    return x0, y0


def legal(box, taken):
    if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
        return False
    if any(overlaps(box, keepout) for keepout in keepouts):
        return False
    return not any(overlaps(box, other) for other in taken)


# The group sits at the mean of its cells, or else at the nearest logic cell
# from which it clears every keep-out and the other groups. A share that
# hugs a macro's pin side takes a place just outside the clearance.
leaves = bisect(logic, group_count)
taken = []
groups = []
for index, cells in enumerate(leaves):
    mean_x = sum(x for x, _ in cells) // len(cells)
    mean_y = sum(y for _, y in cells) // len(cells)
    candidates = sorted(logic, key=lambda point: (point[0] - mean_x) ** 2 + (point[1] - mean_y) ** 2)
    for x, y in [(mean_x, mean_y)] + candidates:
        box = footprint(*snapped(x, y))
        if legal(box, taken):
            break
    else:
        raise SystemExit(f"spares: group {index} finds no free place")
    taken.append(box)
    groups.append((index, box, len(cells), (mean_x, mean_y)))

# ----------------------------------------------------------------------------
# Cells, ties and clock
# ----------------------------------------------------------------------------

clock_net = block.findBTerm(spare.CLOCK).getNet()
if clock_net is None:
    raise SystemExit(f"spares: port {spare.CLOCK} has no net")
supply = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}

created = 0
for index, box, _, _ in groups:
    tie_net = odb.dbNet_create(block, spare.tie_net(index))
    spares = []
    position = 0
    for row_index, row in enumerate(spare.ROWS):
        y = box[1] + row_index * row_height
        x = box[0]
        for _ in row:
            name, master, kind = masters[position]
            position += 1
            inst = odb.dbInst_create(block, master, spare.instance_name(index, name))
            inst.setOrient(row_orient[y])
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += master.getWidth()
            created += 1
            for iterm in inst.getITerms():
                sig_type = iterm.getMTerm().getSigType()
                if sig_type in supply:
                    iterm.connect(supply[sig_type])
            if kind == "tie":
                inst.findITerm("L").connect(tie_net)
                inst.setDoNotTouch(True)
            else:
                spares.append((inst, kind))
    for inst, kind in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if kind == "flop" and iterm.getMTerm().getName() == "CLK":
                iterm.connect(clock_net)
            else:
                iterm.connect(tie_net)
        # The tree builder stops on a flop marked dont_touch
        if kind != "flop":
            inst.setDoNotTouch(True)
    tie_net.setDoNotTouch(True)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(report_name, "w") as report:
    report.write(f"{'group':>5} {'x um':>8} {'y um':>8} {'cells served':>12} {'mean x':>8} {'mean y':>8}\n")
    for index, box, served, (mean_x, mean_y) in groups:
        report.write(f"{index:5d} {box[0] / dbu:8.2f} {box[1] / dbu:8.2f} {served:12d} "
                     f"{mean_x / dbu:8.2f} {mean_y / dbu:8.2f}\n")
print(f"spares: {len(groups)} groups, {created} cells ({created - len(groups)} spares and "
      f"{len(groups)} ties), {len(logic)} logic cells served")

odb.write_db(db, out_odb)
