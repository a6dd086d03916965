# ----------------------------------------------------------------------------
# spare_picture.py
# Layout picture with the spare groups marked
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import odb

import spare_plan as spare

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("--used", action="append", default=[], metavar="CHANGES",
                    help="change list whose spares are marked as used")
args = parser.parse_args()
in_odb, out_png = args.database, args.png
SCALE = 4

# Spares that a change list connects
used = set()
for changes in args.used:
    for line in open(changes):
        match = re.match(r"^connect\s+(spare_g\d\d_\w+)/", line)
        if match:
            used.add(match.group(1))

db = odb.dbDatabase.create()
odb.read_db(db, in_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * SCALE // dbu + 1
height = die.dy() * SCALE // dbu + 1

BACKGROUND = (16, 16, 24)
MACRO      = (70, 110, 170)
LOGIC      = (150, 150, 150)
SPARE      = (255, 40, 40)
USED       = (40, 255, 255)
GROUP      = (255, 220, 0)

pixels = [[BACKGROUND] * width for _ in range(height)]


def pixel_box(box, margin=0):
    x0 = max(0, (box.xMin() - die.xMin()) * SCALE // dbu - margin)
    x1 = min(width - 1, (box.xMax() - die.xMin()) * SCALE // dbu + margin)
    y0 = max(0, (box.yMin() - die.yMin()) * SCALE // dbu - margin)
    y1 = min(height - 1, (box.yMax() - die.yMin()) * SCALE // dbu + margin)
    return x0, y0, x1, y1


def fill(box, colour, margin=0):
    x0, y0, x1, y1 = pixel_box(box, margin)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


def outline(x0, y0, x1, y1, colour):
    for x in range(x0, x1 + 1):
        pixels[height - 1 - y0][x] = colour
        pixels[height - 1 - y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[height - 1 - y][x0] = colour
        pixels[height - 1 - y][x1] = colour


# ----------------------------------------------------------------------------
# Macros, logic, spares
# ----------------------------------------------------------------------------

groups = {}
for inst in block.getInsts():
    master = inst.getMaster()
    match = spare.NAME.match(inst.getName())
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif match:
        groups.setdefault(int(match.group(1)), []).append((inst.getBBox(), inst.getName() in used))
    elif master.getType() == "CORE":
        fill(inst.getBBox(), LOGIC)

# Each group: its cells in red inside a yellow frame 3 um out, used spares
# in cyan and drawn 1 um larger so that they show at this scale
for cells in groups.values():
    for box, taken in cells:
        fill(box, SPARE)
    for box, taken in cells:
        if taken:
            fill(box, USED, SCALE)
    frame = [pixel_box(box, 3 * SCALE) for box, _ in cells]
    outline(min(f[0] for f in frame), min(f[1] for f in frame),
            max(f[2] for f in frame), max(f[3] for f in frame), GROUP)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in pixels)
with open(out_png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"spare_picture: {len(groups)} groups and {len(used)} used spares marked in {out_png} ({width} x {height})")
