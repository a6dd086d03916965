# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan plan
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import rdec_plan as plan  # noqa: E402
import spare_plan  # noqa: E402

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print("check_floorplan: give one placed database")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
settings = plan.settings()
failures = []
notes = []


def fail(message):
    failures.append(message)


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

aspect = die.dx() / die.dy()
if not 1.49 <= aspect <= 1.51:
    fail(f"die aspect {aspect:.4f} outside 1.49 to 1.51")
if float(settings["TARGET_UTIL"]) != 0.54:
    fail(f"flow sizes the core for {settings['TARGET_UTIL']} utilization, the plan for 0.54")

core_area = um(core.dx()) * um(core.dy())
used = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
        continue
    if not inst.isPlaced():
        unplaced += 1
    used += um(master.getWidth()) * um(master.getHeight())
utilization = used / core_area
if unplaced:
    fail(f"{unplaced} instances are not placed")
if utilization > 0.54:
    fail(f"placed utilization {utilization:.3f} over 0.54")

# ----------------------------------------------------------------------------
# Macros: orientation, pin face, edge, tracks, keep-outs
# ----------------------------------------------------------------------------

roles = plan.macro_roles(block)
halo = float(settings["MACRO_HALO_UM"])
margin = int(round(halo * dbu))
hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0, 100)]


def contains(outer, x0, y0, x1, y1):
    return outer.xMin() <= x0 and outer.yMin() <= y0 and outer.xMax() >= x1 and outer.yMax() >= y1


def pin_face(inst):
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    centre = sum(xs) / len(xs)
    return "west" if centre < (box.xMin() + box.xMax()) / 2 else "east"


boxes = {}
for role, inst in roles.items():
    edge, orient, face = plan.MACRO_PLAN[role]
    box = inst.getBBox()
    boxes[role] = box
    if inst.getOrient() != orient:
        fail(f"{role} {inst.getName()} is {inst.getOrient()}, planned {orient}")
    if pin_face(inst) != face:
        fail(f"{role} {inst.getName()} pins face {pin_face(inst)}, planned {face}")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail(f"{role} {inst.getName()} is not fixed")
    if edge == "south" and box.yMin() != core.yMin():
        fail(f"{role} {inst.getName()} not flush with the south core edge")
    if edge == "north" and box.yMax() != core.yMax():
        fail(f"{role} {inst.getName()} not flush with the north core edge")
    if not contains(core, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        fail(f"{role} {inst.getName()} lies outside the core")
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            shape = iterm.getBBox()
            centre = (shape.yMin() + shape.yMax()) // 2
            if (centre - int(round(plan.M4_OFFSET * dbu))) % int(round(plan.M4_PITCH * dbu)):
                fail(f"{role} {inst.getName()} pin {iterm.getMTerm().getName()} off the M4 tracks")
                break
    keepout = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    clipped = (max(keepout[0], core.xMin()), max(keepout[1], core.yMin()),
               min(keepout[2], core.xMax()), min(keepout[3], core.yMax()))
    if not any(contains(blockage, *clipped) for blockage in hard):
        fail(f"{role} {inst.getName()} has no hard keep-out of {halo} um")

names = list(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        a, b = boxes[first], boxes[second]
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{first} overlaps {second}")

# Standard cells stay off the macros, and out of the halos once legalized
site = int(round(plan.SITE_WIDTH * dbu))
row = int(round(plan.ROW_HEIGHT * dbu))
legal = True
on_macro = 0
in_halo = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    if (cell.xMin() - core.xMin()) % site or (cell.yMin() - core.yMin()) % row:
        legal = False
    x = (cell.xMin() + cell.xMax()) // 2
    y = (cell.yMin() + cell.yMax()) // 2
    for box in boxes.values():
        if box.xMin() + dbu < x < box.xMax() - dbu and box.yMin() + dbu < y < box.yMax() - dbu:
            on_macro += 1
        elif cell.xMin() < box.xMax() + margin and box.xMin() - margin < cell.xMax() and \
                cell.yMin() < box.yMax() + margin and box.yMin() - margin < cell.yMax():
            in_halo += 1
if legal and (on_macro or in_halo):
    fail(f"{on_macro + in_halo} legalized cells on macros or inside their keep-outs")
if not legal:
    notes.append(f"placement not legalized, {on_macro} cells still over macros")

# ----------------------------------------------------------------------------
# Pins: side and layer by interface
# ----------------------------------------------------------------------------

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side, layer = plan.pin_side(name)
    pins = list(bterm.getBPins())
    if side is None or not pins:
        fail(f"port {name} has no planned side or no pin")
        continue
    for bpin in pins:
        for box in bpin.getBoxes():
            found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
            if not found[side]:
                fail(f"port {name} is not on the {side} edge")
            if box.getTechLayer().getName() != layer:
                fail(f"port {name} on {box.getTechLayer().getName()}, planned {layer}")

# ----------------------------------------------------------------------------
# Routing layers and supply straps
# ----------------------------------------------------------------------------

top = plan.SIGNAL_LAYERS[1]
for script in ("global_place.tcl", "repair.tcl", "detail_place.tcl"):
    with open(os.path.join(ROOT, "flow", script)) as handle:
        text = handle.read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", text)
    if not layers:
        fail(f"flow/{script} sets no routing layers")
    for low, high, clock_low, clock_high in layers:
        if (low, high) != plan.SIGNAL_LAYERS or (clock_low, clock_high) != plan.CLOCK_LAYERS:
            fail(f"flow/{script} routes on {low}-{high} and clocks on {clock_low}-{clock_high}")

if float(settings["PDN_M7_PITCH"]) > 20.0:
    fail(f"M7 supply straps {settings['PDN_M7_PITCH']} um apart, over 20")

straps = {"VDD": [], "VSS": []}
for net_name in straps:
    net = block.findNet(net_name)
    if net is None:
        fail(f"no supply net {net_name}")
        continue
    bterm = net.get1stBTerm()
    if bterm is None or not list(bterm.getBPins()):
        fail(f"{net_name} has no block pin")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7":
                continue
            straps[net_name].append((box.xMin(), box.xMax()))
    if not straps[net_name]:
        fail(f"{net_name} has no M7 straps")

for role, box in boxes.items():
    if not role.startswith("posterior"):
        continue
    for net_name, spans in straps.items():
        if not any(x0 >= box.xMin() and x1 <= box.xMax() for x0, x1 in spans):
            fail(f"{role} has no {net_name} M7 strap across it")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = int(settings["SCAN_CHAINS"])
scan_flops = {inst.getName(): inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")}
# Spare flops stay off the chains by plan; the spare check holds them
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"DFF", inst.getMaster().getName()) and not plan.SCAN_EXCLUDE.search(inst.getName())
         and not inst.getName().startswith(spare_plan.PREFIX)]
if plain:
    fail(f"{len(plain)} flops without scan, first {plain[0]}")

enable = block.findBTerm("scan_en")
enable_net = enable.getNet() if enable else None
for inst in scan_flops.values():
    se = inst.findITerm("SE").getNet()
    if se is None:
        fail(f"{inst.getName()} has no scan enable")
        break


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def through_buffers(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    pins, ports, seen, todo = [], [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in scan_flops and iterm.getMTerm().getName() == "SI":
                pins.append(iterm)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        todo.append(out.getNet())
    return pins, ports


visited = set()
lengths = []
for index in range(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        fail(f"chain {index} has no scan ports")
        continue
    net = scan_in.getNet()
    clocks = set()
    length = 0
    while True:
        loads, ports = through_buffers(net)
        if len(loads) != 1:
            if loads or f"scan_out[{index}]" not in ports:
                fail(f"chain {index} breaks after {length} flops at {net.getName()} {ports}")
            break
        inst = loads[0].getInst()
        if inst.getName() in visited:
            fail(f"chain {index} meets {inst.getName()} twice")
            break
        visited.add(inst.getName())
        clocks.add(clock_port(inst))
        length += 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {index} stops at {inst.getName()} with QN open")
            break
    if len(clocks) > 1:
        fail(f"chain {index} mixes clocks {sorted(clocks, key=str)}")
    expected = "cfg_clk" if index == plan.CFG_CHAIN else "core_clk"
    if clocks and clocks != {expected}:
        fail(f"chain {index} runs on {sorted(clocks, key=str)}, planned {expected}")
    lengths.append(length)

missing = len(scan_flops) - len(visited)
if missing:
    fail(f"{missing} scan flops on no chain")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

print(f"check_floorplan: {sys.argv[1]}")
print(f"  die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.4f}")
print(f"  utilization {utilization:.3f}, {len(scan_flops)} scan flops in {len(lengths)} chains "
      f"of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
for message in notes:
    print(f"  note: {message}")
for message in failures:
    print(f"  FAIL {message}")
print("check_floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
