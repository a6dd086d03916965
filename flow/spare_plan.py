# ----------------------------------------------------------------------------
# spare_plan.py
# Spare cell groups: mix, names and ties
# ----------------------------------------------------------------------------

import re

PREFIX = "spare_"
VT     = "R"
CLOCK  = "core_clk"

# Name, cell, kind. Two rows of a group, west to east. The tie cell drives
# every spare input of its group but the flop's clock.
ROWS = (
    (("inv0",  "INVx2",    "inverter"),
     ("inv1",  "INVx2",    "inverter"),
     ("buf",   "BUFx2",    "inverter"),
     ("nand2", "NAND2x1",  "gate2"),
     ("nor2",  "NOR2x1",   "gate2"),
     ("and2",  "AND2x2",   "gate2"),
     ("xnor2", "XNOR2x1",  "gate2")),
    (("ao21",  "AO21x1",   "complex"),
     ("oa21",  "OA21x2",   "complex"),
     ("aoi22", "AOI22x1",  "complex"),
     ("oa211", "OA211x2",  "complex"),
     ("dff",   "DFFHQNx1", "flop"),
     ("tie",   "TIELOx1",  "tie")),
)
KINDS = ("inverter", "gate2", "complex", "flop")
NAME  = re.compile(r"^spare_g(\d+)_([a-z0-9]+)$")


def cells():
    """(name, lib cell, kind) of one group, in placement order."""
    return [(name, f"{cell}_ASAP7_75t_{VT}", kind) for row in ROWS for name, cell, kind in row]


def instance_name(group, name):
    return f"{PREFIX}g{group:02d}_{name}"


def tie_net(group):
    return f"{PREFIX}g{group:02d}_tie_lo"


