#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py
# Routed ECO nets spliced into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import sys


def section(lines, name):
    head = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    tail = next(i for i in range(head, len(lines)) if lines[i].startswith("END " + name))
    return head, tail


def net_entries(lines):
    """Net name to (first, last) line of its NETS entry."""
    head, tail = section(lines, "NETS")
    entries = {}
    index = head + 1
    while index < tail:
        if not lines[index].lstrip().startswith("- "):
            raise SystemExit(f"eco_splice: line {index + 1} starts no net")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[lines[first].split()[1]] = (first, index)
        index += 1
    return entries


def via_names(lines):
    head, tail = section(lines, "VIAS")
    return {line.split()[1] for line in lines[head + 1:tail] if line.lstrip().startswith("- ")}


def text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def routed(entry):
    return "+ ROUTED" in entry or "+ FIXED" in entry or "+ COVER" in entry


def pins(entry):
    return entry.count("( ")


# Connections in any order, then the wiring and properties as written
def normal(entry):
    tokens = entry.split()
    end = tokens.index("+") if "+" in tokens else len(tokens) - 1
    connections = sorted(" ".join(tokens[i:i + 4]) for i in range(2, end, 4))
    return connections, tokens[end:]


def supply(entry):
    return ("+ USE POWER" in entry or "+ USE GROUND" in entry) and not routed(entry)


def used_vias(entry):
    tokens = entry.split()
    skip = {"(", "NEW", "RECT", "MASK", "+", ";", "VIRTUAL"}
    return {word for before, word in zip(tokens, tokens[1:]) if before == ")" and word not in skip}


def read(path):
    with open(path) as file:
        return file.readlines()


def read_nets(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


# Names are matched without their escapes, which DEF and OpenDB may write apart
def key(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Comparison of untouched and touched nets
# ----------------------------------------------------------------------------

def compare(patched, final, touched, spliced=None):
    faults = []
    patched_nets = {key(name): span for name, span in net_entries(patched).items()}
    final_nets = {key(name): span for name, span in net_entries(final).items()}
    spliced_nets = {key(name): span for name, span in net_entries(spliced).items()} if spliced else {}
    # A supply net read from SPECIALNETS alone is written there alone
    for name in set(patched_nets) ^ set(final_nets):
        entry = text(patched, patched_nets[name]) if name in patched_nets else text(final, final_nets[name])
        if not supply(entry):
            faults.append(f"net {name} is in only one of the DEFs")
    head = section(patched, "NETS")[0]
    if final[:section(final, "NETS")[0]] != patched[:head]:
        faults.append("the DEF ahead of its nets differs from the patched DEF")
    changed = 0
    for name, span in patched_nets.items():
        if name in touched or name not in final_nets:
            continue
        if normal(text(patched, span)) != normal(text(final, final_nets[name])):
            changed += 1
            if changed <= 10:
                faults.append(f"untouched net {name} differs")
    for name in touched:
        if name not in final_nets:
            faults.append(f"touched net {name} is missing")
            continue
        entry = text(final, final_nets[name])
        if pins(entry) > 1 and not routed(entry):
            faults.append(f"touched net {name} has no wiring")
        if spliced and text(spliced, spliced_nets[name]) != entry:
            faults.append(f"touched net {name} differs from the spliced DEF")
    untouched = len(patched_nets) - len(touched)
    print(f"eco_splice: {untouched} untouched nets, {changed} changed; {len(touched)} touched nets")
    return faults


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(patched, routed_def, touched):
    patched_nets = {key(name): span for name, span in net_entries(patched).items()}
    routed_nets = {key(name): span for name, span in net_entries(routed_def).items()}
    new_vias = via_names(routed_def) - via_names(patched)
    replace = {}
    for name in sorted(touched):
        if name not in patched_nets:
            raise SystemExit(f"eco_splice: touched net {name} is not in the patched DEF")
        old = text(patched, patched_nets[name])
        # A trimmed net keeps the wiring that it has in the patched DEF
        if routed(old) or pins(old) < 2:
            continue
        if name not in routed_nets:
            raise SystemExit(f"eco_splice: touched net {name} is not in the routed DEF")
        new = text(routed_def, routed_nets[name])
        if not routed(new):
            raise SystemExit(f"eco_splice: touched net {name} is not routed")
        old_pins, old_rest = normal(old)
        new_pins, new_rest = normal(new)
        if new_pins != old_pins or new_rest[:len(old_rest) - 1] != old_rest[:-1]:
            raise SystemExit(f"eco_splice: touched net {name} has other pins or properties in the routed DEF")
        missing = used_vias(new) & new_vias
        if missing:
            raise SystemExit(f"eco_splice: net {name} uses vias that the patched DEF lacks: {sorted(missing)}")
        replace[patched_nets[name][0]] = (patched_nets[name][1], routed_def[routed_nets[name][0]:routed_nets[name][1] + 1])
    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, lines = replace[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    print(f"eco_splice: {len(replace)} nets spliced, {len(touched) - len(replace)} touched nets kept as patched")
    return out


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--patched", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--spliced")
    args = parser.parse_args()

    touched = {key(name) for name in read_nets(args.nets)}
    patched = read(args.patched)
    if args.command == "splice":
        final = splice(patched, read(args.routed), touched)
        with open(args.out, "w") as file:
            file.writelines(final)
        faults = compare(patched, final, touched)
    else:
        spliced = read(args.spliced) if args.spliced else None
        faults = compare(patched, read(args.final), touched, spliced)
    for fault in faults:
        print(f"eco_splice: {fault}")
    if faults:
        sys.exit(1)
    print("eco_splice: PASS")


if __name__ == "__main__":
    main()
