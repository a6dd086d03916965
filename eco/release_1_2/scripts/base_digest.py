# ----------------------------------------------------------------------------
# base_digest.py
# Digest of a database's base layers
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import traceback

import odb


def fail(message):
    print(f"base_digest: FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"base_digest: FAIL {kind.__name__}: {value}")


sys.excepthook = crashed


def base_lines(block):
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        x, y = inst.getLocation()
        yield "inst %s %s %d %d %s %s" % (inst.getName(), inst.getMaster().getName(), x, y,
                                          inst.getOrient(), inst.getPlacementStatus())
    fills = []
    for fill in block.getFills():
        box = odb.Rect()
        fill.getRect(box)
        fills.append("fill %s %d %d %d %d" % (fill.getTechLayer().getName(), box.xMin(), box.yMin(),
                                              box.xMax(), box.yMax()))
    yield from sorted(fills)


def digest(path, moved):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {path}")
    block = db.getChip().getBlock()

    # Bad input for the check itself: one cell one site to the right
    if moved:
        inst = block.findInst(moved)
        if inst is None:
            fail(f"no instance {moved}")
        x, y = inst.getLocation()
        inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)

    text = hashlib.sha256()
    counts = {"inst": 0, "fill": 0}
    for line in base_lines(block):
        text.update(line.encode() + b"\n")
        counts[line.split()[0]] += 1
    return text.hexdigest(), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--expect", help="file with the digest that the database must give")
    parser.add_argument("--move", help="move this instance before the digest")
    args = parser.parse_args()

    value, counts = digest(args.odb, args.move)
    print(f"base_digest: {value}  {counts['inst']} instances, {counts['fill']} fill shapes  {args.odb}")
    if args.expect:
        expected = open(args.expect).read().split()[0]
        if value != expected:
            fail(f"expected {expected} from {args.expect}")
        print(f"base_digest: PASS equal to {args.expect}")


main()
