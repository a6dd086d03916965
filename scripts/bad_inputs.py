# ----------------------------------------------------------------------------
# bad_inputs.py
# Small faulty inputs that each own check must fail
# ----------------------------------------------------------------------------

# Run with openroad -python, which provides odb for the layout inputs.

import os
import sys

import odb

folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/bad"
os.makedirs(folder, exist_ok=True)
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def write(name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def module(ports, body):
    declarations = "".join(f"  {kind} {name};\n" for kind, name in ports)
    names = ", ".join(name.split()[-1] for _, name in ports)
    return f"module rdec ({names});\n{declarations}{body}endmodule\n"


# ----------------------------------------------------------------------------
# Scan: 16 chains of three flops, one flop of chain 5 with its enable tied low
# ----------------------------------------------------------------------------

body = ""
for chain in range(16):
    clock = "cfg_clk" if chain == 15 else "core_clk"
    net = f"scan_in[{chain}]"
    for position in range(3):
        enable = "1'b0" if (chain, position) == (5, 1) else "scan_en"
        body += (f"  SDFHx1_ASAP7_75t_L flop_{chain}_{position} (.CLK({clock}), .D(1'b0), "
                 f".SE({enable}), .SI({net}), .QN(q_{chain}_{position}));\n")
        net = f"q_{chain}_{position}"
    body += f"  assign scan_out[{chain}] = {net};\n"
wires = "".join(f"  wire q_{c}_{p};\n" for c in range(16) for p in range(3))
write("scan_enable_tied.v", module(
    [("input", "core_clk"), ("input", "cfg_clk"), ("input", "core_rst_n"), ("input", "cfg_rst_n"),
     ("input", "test_mode"), ("input", "scan_en"), ("input", "[15:0] scan_in"), ("output", "[15:0] scan_out")],
    wires + body))

# ----------------------------------------------------------------------------
# Four-state: a valid from a flop that no reset reaches
# ----------------------------------------------------------------------------

write("valid_without_reset.v", module(
    [("input", "core_clk"), ("input", "cfg_clk"), ("input", "core_rst_n"), ("input", "cfg_rst_n"),
     ("output", "m_dec_tvalid"), ("output", "s_llr_tready")],
    "  wire state_n;\n"
    "  DFFHQNx1_ASAP7_75t_L state (.CLK(core_clk), .D(state_n), .QN(state_n));\n"
    "  assign m_dec_tvalid = state_n;\n"
    "  TIEHIx1_ASAP7_75t_L ready_tie (.H(s_llr_tready));\n"))

# ----------------------------------------------------------------------------
# SLVT share: two of three cells
# ----------------------------------------------------------------------------

write("slvt_heavy.v", module(
    [("input", "a"), ("output", "y")],
    "  wire b, c;\n"
    "  INVx1_ASAP7_75t_SL first (.A(a), .Y(b));\n"
    "  INVx1_ASAP7_75t_SL second (.A(b), .Y(c));\n"
    "  BUFx2_ASAP7_75t_L third (.A(c), .Y(y));\n"))

# A netlist cut short in the middle of an instance
write("garbled.v", module([("input", "a"), ("output", "y")],
                          "  INVx1_ASAP7_75t_L first (.A(a), .Y(y));\n  BUFx2_ASAP7_75t_L (.A(\n"))

# ----------------------------------------------------------------------------
# Fan-out: one register reaches 70 flops through a buffer
# ----------------------------------------------------------------------------

body = "  wire source_q, fanout;\n"
body += "  DFFHQNx1_ASAP7_75t_L source (.CLK(core_clk), .D(d), .QN(source_q));\n"
body += "  BUFx2_ASAP7_75t_L spread (.A(source_q), .Y(fanout));\n"
for index in range(70):
    body += f"  DFFHQNx1_ASAP7_75t_L sink_{index} (.CLK(core_clk), .D(fanout), .QN(q[{index}]));\n"
write("wide_fanout.v", module([("input", "core_clk"), ("input", "d"), ("output", "[69:0] q")], body))

# ----------------------------------------------------------------------------
# Layout: a square die, and flops clocked straight from the port
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
library = odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"))
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "rdec")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 40 * dbu, 40 * dbu))
block.setCoreArea(odb.Rect(2 * dbu, 2 * dbu, 38 * dbu, 38 * dbu))
site = library.getSites()[0]
rows = 100
for row in range(rows):
    odb.dbRow_create(block, f"row_{row}", site, 2 * dbu, 2 * dbu + row * site.getHeight(),
                     "R0" if row % 2 == 0 else "MX", "HORIZONTAL", 600, site.getWidth())
clocks = {}
for name in ("core_clk", "cfg_clk"):
    net = odb.dbNet_create(block, name)
    odb.dbBTerm_create(net, name).setIoType("INPUT")
    clocks[name] = net
flop = library.findMaster("DFFHQNx1_ASAP7_75t_L")
for index in range(20):
    inst = odb.dbInst_create(block, flop, f"flop_{index}")
    inst.setLocation(2 * dbu + index * flop.getWidth(), 2 * dbu)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("CLK").connect(clocks["core_clk" if index < 18 else "cfg_clk"])
odb.write_db(db, os.path.join(folder, "square_untreed.odb"))

# ----------------------------------------------------------------------------
# Layout: cells over 55 % of the core, inside the old 52 to 56 % window
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
library = odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"))
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "rdec")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 40 * dbu, 40 * dbu))
block.setCoreArea(odb.Rect(2 * dbu, 2 * dbu, 38 * dbu, 38 * dbu))
core_area = 36.0 * 36.0
buffer = library.findMaster("BUFx2_ASAP7_75t_L")
size = buffer.getWidth() * buffer.getHeight() / dbu / dbu
count = round(0.555 * core_area / size)
utilization = 100.0 * count * size / core_area
if not 55.2 <= utilization <= 55.8:
    sys.exit(f"bad_inputs: utilization_55_5.odb would hold {utilization:.2f} %")
per_row = int(36 * dbu // buffer.getWidth())
for index in range(count):
    inst = odb.dbInst_create(block, buffer, f"cell_{index}")
    inst.setLocation(2 * dbu + (index % per_row) * buffer.getWidth(),
                     2 * dbu + (index // per_row) * buffer.getHeight())
    inst.setPlacementStatus("PLACED")
odb.write_db(db, os.path.join(folder, "utilization_55_5.odb"))

print(f"bad inputs written to {folder}")
