#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py
# Hand-off folder and manifest of the rdec block
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = {
    "ss": "SS, 0.63 V, 100 C",
    "ff": "FF, 0.77 V, 0 C",
}

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: FAIL no commit for the manifest ({error})")
    return head + ("-modified" if status.strip() else "")


def view_list(views):
    entries = [
        ("rdec.gds", "-", "layout, memory macros as empty cells"),
        ("rdec.lef", "-", "abstract: pins, M7 supply straps, M1 to M7 obstructed"),
        ("rdec.v", "-", "routed netlist without fill and tap cells"),
        ("rdec_phys.v", "-", "routed netlist with fill and tap cells"),
    ]
    for corner in ("ss", "ff"):
        entries.append((f"rdec_{corner}.lib", corner, "timing model, func mode, late clock to output "
                        "(read with -max); no arc passes a memory pin"))
        entries.append((f"rdec_{corner}_min.lib", corner, "timing model, func mode, early clock to output "
                        "(read with -min)"))
        entries.append((f"rdec_{corner}.spef", corner, "extracted parasitics"))
    for mode in ("func", "capture", "shift"):
        for corner in ("ss", "ff"):
            grade = ", 1.0 GHz grade" if mode == "func" else ""
            entries.append((f"rdec_{mode}_{corner}.sdc", corner,
                            f"{mode} mode{grade}, standalone, mean clock arrival resolved"))
    for corner in ("ss", "ff"):
        entries.append((f"rdec_func_1g1_{corner}.sdc", corner,
                        "func mode, 1.1 GHz grade, standalone, mean clock arrival resolved"))
    return [(os.path.join(views, name), name, corner, note) for name, corner, note in entries]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--model", nargs="+", required=True)
    args = parser.parse_args()

    files = view_list(args.views)
    for path in args.model:
        files.append((path, os.path.join("model", os.path.basename(path)), "-", "bit-exact reference model"))

    missing = [source for source, _, _, _ in files if not os.path.isfile(source)]
    if missing:
        sys.exit("handoff: FAIL missing " + " ".join(missing))

    commit = commit_of(os.path.dirname(os.path.abspath(__file__)))
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "model"))

    rows = []
    for source, name, corner, note in files:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), sha256(target), CORNERS.get(corner, "-"), note))

    # Manifest
    lines = [
        "rdec hand-off views",
        "",
        f"commit  {commit}",
        f"run     {args.run}",
        "",
        "The memory macros have a typical view only and are timed at SS and FF",
        "with a 10% derate, so timing through their pins inside the block, their",
        "share of power and the static drop are estimates.",
        "ASAP7 has one extraction rule set, so the two SPEF files hold the same",
        "parasitics.",
        "",
        f"{'file':<24} {'bytes':>11}  {'sha256':<64}  {'corner':<30}  note",
    ]
    for name, size, digest, corner, note in rows:
        lines.append(f"{name:<24} {size:>11}  {digest}  {corner:<30}  {note}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {len(rows)} files and MANIFEST.txt to {args.out} (commit {commit}, run {args.run})")


if __name__ == "__main__":
    main()
