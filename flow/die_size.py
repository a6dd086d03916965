# ----------------------------------------------------------------------------
# die_size.py
# Outline from the synthesized netlist and the plan's rule
# ----------------------------------------------------------------------------

import math
import os
import sys

import openroad

import rdec_plan as plan

netlist, out_tcl = sys.argv[1], sys.argv[2]
settings = plan.settings()

tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readVerilog(netlist)
design.link(os.environ["DESIGN_TOP"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def master_area(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master.getWidth() * master.getHeight() / dbu / dbu
    raise SystemExit(f"die_size: no master {name}")


# ----------------------------------------------------------------------------
# Netlist content
# ----------------------------------------------------------------------------

cell_area = 0.0
macro_area = 0.0
flops = 0
driven_macro_inputs = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        for iterm in inst.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getSigType() != "SIGNAL" or iterm.isClocked():
                continue
            net = iterm.getNet()
            if net is None:
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith("TIE"):
                continue
            driven_macro_inputs += 1
        continue
    cell_area += area
    if master.isSequential() and "DFF" in master.getName():
        flops += 1

# ----------------------------------------------------------------------------
# Routed estimate over the target utilization
# ----------------------------------------------------------------------------

buffer_area = master_area("BUFx2_ASAP7_75t_L")
scan_delta = master_area("SDFHx1_ASAP7_75t_L") - master_area("DFFHQNx1_ASAP7_75t_L")
tap_area = master_area("TAPCELL_ASAP7_75t_L")

growth = float(settings["ROUTED_GROWTH"])
hold_per_input = float(settings["HOLD_BUFFERS"])
utilization = float(settings["TARGET_UTIL"])
aspect = float(settings["ASPECT"])
margin = float(settings["CORE_MARGIN_UM"])

# Shift paths take about one hold buffer for three flops
scan_area = flops * scan_delta
macro_hold = driven_macro_inputs * hold_per_input * buffer_area
shift_hold = flops / 3 * buffer_area
logic = growth * (cell_area + scan_area) + macro_hold + shift_hold


def core_needed(core_w, core_h):
    rows = core_h / plan.ROW_HEIGHT
    taps = rows * (core_w / 25.0 + 2) * tap_area
    return (logic + taps + macro_area) / utilization


# Die is ASPECT:1; the core is the die less the margin on every side
core_area = core_needed(210.0, 140.0)
height = (-(aspect - 1) * margin + math.sqrt(((aspect - 1) * margin) ** 2 + 4 * aspect * core_area)) / (2 * aspect)

# Row count 4 mod 8 puts macros mirrored about x, flush with the top core edge,
# on M4 tracks; of the two such counts around the height, take the nearer
rows = int(round(height / plan.ROW_HEIGHT))
below = rows - (rows - 4) % 8
above = below + 8
rows = below if height / plan.ROW_HEIGHT - below <= above - height / plan.ROW_HEIGHT else above
rule_rows = rows
# A kept outline: DIE_ROWS fixes the row count, and the rule's own count is
# printed beside it
if os.environ.get("DIE_ROWS"):
    rows = int(os.environ["DIE_ROWS"])
    if rows % 8 != 4:
        raise SystemExit(f"die_size: DIE_ROWS {rows} is not 4 mod 8")
core_h = rows * plan.ROW_HEIGHT
die_h = core_h + 2 * margin
die_w = round(aspect * die_h / plan.SITE_WIDTH) * plan.SITE_WIDTH
core_w = die_w - 2 * margin
ratio = die_w / die_h

print("Outline")
print(f"  synthesized cell area   {cell_area:10.1f} um2")
print(f"  flops                   {flops:10d}")
print(f"  scan swap area          {scan_area:10.1f} um2")
print(f"  driven macro inputs     {driven_macro_inputs:10d}")
print(f"  macro hold buffers      {macro_hold:10.1f} um2")
print(f"  shift hold buffers      {shift_hold:10.1f} um2")
print(f"  macro area              {macro_area:10.1f} um2")
print(f"  core area needed        {core_needed(core_w, core_h):10.1f} um2")
print(f"  rows by the rule        {rule_rows:10d}")
print(f"  core                    {core_w:10.3f} x {core_h:.3f} um ({rows} rows)")
print(f"  utilization estimate    {100.0 * utilization * core_needed(core_w, core_h) / (core_w * core_h):10.1f} %")
print(f"  die                     {die_w:10.3f} x {die_h:.3f} um, aspect {ratio:.4f}")

if not 1.49 <= ratio <= 1.51:
    raise SystemExit(f"die_size: aspect {ratio:.4f} outside 1.49 to 1.51")

with open(out_tcl, "w") as handle:
    handle.write(f"set die_area  {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
    handle.write(f"set core_area {{{margin:.3f} {margin:.3f} {die_w - margin:.3f} {die_h - margin:.3f}}}\n")
