# ----------------------------------------------------------------------------
# timing_model_compare.py
# Block timing model against flat timing by port group
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PS = 5.0
SESSION_TIMEOUT_S = 1200
CHECK_TCL = Path(__file__).resolve().parent / "timing_model_check.tcl"

# Port groups: name, direction, port pattern, checks that must have paths.
# Test mode and scan enable are held by case analysis in the functional mode.
GROUPS = [
    ("s_llr in",      "input",  r"s_llr_(tdata\[\d+\]|tvalid|tlast)", ("setup", "hold")),
    ("m_dec_tready",  "input",  r"m_dec_tready",                       ("setup", "hold")),
    ("s_cfg in",      "input",  r"s_cfg_\w+(\[\d+\])?",                ("setup", "hold")),
    ("scan_in 0-14",  "input",  r"scan_in\[([0-9]|1[0-4])\]",          ("setup", "hold")),
    ("scan_in 15",    "input",  r"scan_in\[15\]",                      ("setup", "hold")),
    ("test, scan_en", "input",  r"test_mode|scan_en",                  ()),
    ("resets",        "input",  r"core_rst_n|cfg_rst_n",               ()),
    ("s_llr_tready",  "output", r"s_llr_tready",                       ("setup", "hold")),
    ("m_dec out",     "output", r"m_dec_(tdata\[\d+\]|tvalid|tlast|tuser)", ("setup", "hold")),
    ("s_cfg out",     "output", r"s_cfg_\w+(\[\d+\])?",                ("setup", "hold")),
    ("scan_out 0-14", "output", r"scan_out\[([0-9]|1[0-4])\]",         ("setup", "hold")),
    ("scan_out 15",   "output", r"scan_out\[15\]",                     ("setup", "hold")),
]
CLOCKS = ("core_clk", "cfg_clk")

# The SDC bounds the resets by set_max_delay -ignore_clock_latency, a wire
# bound with hold false, while the model folds the clock latency into a setup
# arc. Their figures are printed but never compared.
NOT_COMPARED = {"core_rst_n", "cfg_rst_n"}
NOT_COMPARED_REASON = ("asynchronous input bounded as a wire by set_max_delay -ignore_clock_latency, "
                       "which a timing model's setup arc cannot carry")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(side, corner, scratch, threads, settings):
    results = scratch / f"{side}_{corner}.txt"
    log = scratch / f"{side}_{corner}.log"
    results.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "TIMING_MODEL_SIDE": side,
        "TIMING_MODEL_CORNER": corner,
        "TIMING_MODEL_RESULTS": str(results),
        **settings,
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(CHECK_TCL)]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{side} {corner} session timed out after {SESSION_TIMEOUT_S} s (log {log})")
    if status != 0:
        fault = [line for line in log.read_text().splitlines() if "FAIL" in line or "Error" in line]
        reason = fault[-1].strip() if fault else f"exit {status}"
        raise CheckError(f"{side} {corner} session failed: {reason} (log {log})")
    return results


def read_results(path, side, corner):
    if not path.is_file():
        raise CheckError(f"no results {path}")
    ports = {}
    slacks = {}
    clocks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"session {side} {corner}":
        raise CheckError(f"{path} is not the {side} session at {corner}")
    if lines[-1] != "end":
        raise CheckError(f"{path} is incomplete")
    number = re.compile(r"-?\d+\.\d+")
    for index, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) == 3 and words[0] == "port" and words[2] in ("input", "output"):
            ports[words[1]] = words[2]
        elif len(words) == 5 and words[0] == "slack" and words[2] in ("setup", "hold") \
                and number.fullmatch(words[3]):
            slacks[(words[1], words[2])] = (float(words[3]), words[4])
        elif len(words) == 6 and words[0] == "clock" and words[2] in ("min", "max") \
                and words[3] in ("rise", "fall") and number.fullmatch(words[4]):
            clocks[(words[1], words[2], words[3])] = float(words[4])
        else:
            raise CheckError(f"{path}:{index}: unparsed line: {line}")
    return ports, slacks, clocks


# ----------------------------------------------------------------------------
# Clock tree paths of the model
# ----------------------------------------------------------------------------

def timing_groups(body):
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth and position < len(body):
            depth += {"{": 1, "}": -1}.get(body[position], 0)
            position += 1
        if depth:
            raise CheckError("unbalanced timing group in the model")
        groups.append(body[match.end():position - 1])
    return groups


def clock_tree_paths(liberty):
    if not liberty.is_file():
        raise CheckError(f"no Liberty {liberty}")
    text = liberty.read_text()
    figures = {}
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            raise CheckError(f"{liberty} has no pin {clock}")
        end = text.find("pin(", start + 1)
        body = text[start:end if end > 0 else len(text)]
        for group in timing_groups(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            sense = re.search(r"timing_sense\s*:\s*(\w+)\s*;", group)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if not sense or sense.group(1) != "positive_unate":
                continue
            side = kind.group(1)[:3]
            for edge in ("rise", "fall"):
                value = re.search(r"cell_%s\(scalar\)\s*\{\s*values\(\"([-0-9.eE+]+)\"\);" % edge, group)
                if not value:
                    raise CheckError(f"{liberty}: {clock} {kind.group(1)} has no scalar cell_{edge}")
                figures[(clock, side, edge)] = float(value.group(1))
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                if (clock, side, edge) not in figures:
                    raise CheckError(f"{liberty}: {clock} has no {side}_clock_tree_path cell_{edge}")
    return figures


# ----------------------------------------------------------------------------
# Comparison at one corner
# ----------------------------------------------------------------------------

def group_of(name, direction):
    for group, group_direction, pattern, _ in GROUPS:
        if group_direction == direction and re.fullmatch(pattern, name):
            return group
    return None


def figure(found):
    return f"{found[0]:10.2f}" if found else f"{'none':>10s}"


def compare(corner, liberty, min_liberty, flat, model, report):
    flat_ports, flat_slacks, flat_clocks = flat
    model_ports, model_slacks, model_clocks = model
    faults = []
    rows = []

    if flat_ports != model_ports:
        missing = sorted(set(flat_ports) - set(model_ports))
        extra = sorted(set(model_ports) - set(flat_ports))
        turned = sorted(p for p in set(flat_ports) & set(model_ports) if flat_ports[p] != model_ports[p])
        raise CheckError(f"ports differ: missing in model {missing[:4]}, extra {extra[:4]}, direction {turned[:4]}")

    members = {}
    for name, direction in flat_ports.items():
        if name in CLOCKS:
            continue
        group = group_of(name, direction)
        if group is None:
            raise CheckError(f"port {name} belongs to no group")
        members.setdefault(group, []).append(name)
    absent = sorted(NOT_COMPARED - set(flat_ports))
    if absent:
        raise CheckError(f"uncompared ports {absent} are not ports of the block")

    # Slack at each port, then the worst of each group
    for group, direction, _, required in GROUPS:
        names = sorted(members.get(group, []))
        if not names:
            raise CheckError(f"group {group} matches no port")
        excluded = [name for name in names if name in NOT_COMPARED]
        if excluded:
            if excluded != names:
                raise CheckError(f"group {group} mixes compared and uncompared ports")
            for check in ("setup", "hold"):
                ours = [model_slacks[(n, check)][0] for n in names if (n, check) in model_slacks]
                theirs = [flat_slacks[(n, check)][0] for n in names if (n, check) in flat_slacks]
                for name in names:
                    line = f"{corner} {name:20s} {check:5s} {figure(model_slacks.get((name, check)))} " \
                           f"{figure(flat_slacks.get((name, check)))}"
                    report.append(f"{line}  not compared")
                rows.append((group, check, min(ours, default=None), min(theirs, default=None), None,
                             "not compared"))
            continue
        for check in ("setup", "hold"):
            worst = {"model": None, "flat": None}
            largest = None
            untimed = 0
            for name in names:
                ours = model_slacks.get((name, check))
                theirs = flat_slacks.get((name, check))
                for side, found in (("model", ours), ("flat", theirs)):
                    if found and (worst[side] is None or found[0] < worst[side]):
                        worst[side] = found[0]
                line = f"{corner} {name:20s} {check:5s} {figure(ours)} {figure(theirs)}"
                if ours and theirs:
                    difference = ours[0] - theirs[0]
                    report.append(f"{line} {difference:+8.2f}  {theirs[1]}")
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, name)
                elif ours or theirs:
                    lacking = "flat" if ours else "model"
                    report.append(f"{line}  no path in the {lacking} session")
                    faults.append((float("inf"), f"{name} {check} has no path in the {lacking} session"))
                else:
                    report.append(f"{line}  untimed in both")
                    untimed += 1

            if worst["model"] is None and worst["flat"] is None:
                timed = check in required
                rows.append((group, check, None, None, None, "no path" if timed else "untimed in both"))
                if timed:
                    faults.append((float("inf"), f"{group} {check} has no path in either session"))
            elif largest is None:
                rows.append((group, check, worst["model"], worst["flat"], None, "no port timed in both"))
            else:
                # A group's worst slack never differs more than its worst port
                note = f"{largest[1]} {largest[0]:+.2f}"
                if untimed:
                    note += f", {untimed} ports untimed in both"
                rows.append((group, check, worst["model"], worst["flat"], worst["model"] - worst["flat"], note))
                if abs(largest[0]) > LIMIT_PS:
                    faults.append((abs(largest[0]), f"{group} {check} {largest[0]:+.1f} ps at {largest[1]}"))

    # Insertion: the model's pin arrival plus its clock tree path, against
    # the earliest and latest arrival at the block's registers
    # Both libraries carry the tool's clock tree paths, so they must agree
    trees = clock_tree_paths(liberty)
    for key, value in clock_tree_paths(min_liberty).items():
        if abs(value - trees[key]) > 0.005:
            raise CheckError(f"{key[0]} {key[1]}_clock_tree_path cell_{key[2]} is {value:.2f} in "
                             f"{min_liberty.name} and {trees[key]:.2f} in {liberty.name}")
    for clock in CLOCKS:
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                key = (clock, side, edge)
                if key not in flat_clocks or key not in model_clocks:
                    raise CheckError(f"no {side} {edge} arrival of {clock}")
                ours = model_clocks[key] + trees[key]
                difference = ours - flat_clocks[key]
                rows.append((f"{clock} insertion", f"{side} {edge}", ours, flat_clocks[key], difference,
                             f"tree path {trees[key]:.2f}"))
                if abs(difference) > LIMIT_PS:
                    faults.append((abs(difference), f"{clock} {side} {edge} insertion {difference:+.1f} ps"))

    return rows, [text for _, text in sorted(faults, key=lambda fault: -fault[0])]


def print_table(corner, liberty, rows):
    print(f"Timing model {liberty} and its min library against flat timing at {corner} "
          f"(model minus flat, limit {LIMIT_PS:.0f} ps)")
    print(f"{'group':18s} {'check':9s} {'model ps':>10s} {'flat ps':>10s} {'diff ps':>9s}  worst port difference")
    for group, check, ours, theirs, difference, note in rows:
        cells = [f"{v:10.2f}" if v is not None else f"{'none':>10s}" for v in (ours, theirs)]
        shown = f"{difference:+9.2f}" if difference is not None else f"{'':9s}"
        print(f"{group:18s} {check:9s} {cells[0]} {cells[1]} {shown}  {note}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty model with flat timing")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--view", nargs=5, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "MIN_LIBERTY", "SDC", "SPEF"))
    args = parser.parse_args()

    args.scratch.mkdir(parents=True, exist_ok=True)
    failed = []
    for corner, liberty, min_liberty, sdc, spef in args.view:
        liberty = Path(liberty)
        report = []
        try:
            if corner not in ("ss", "ff"):
                raise CheckError(f"corner {corner} is neither ss nor ff")
            for needed in (args.netlist, liberty, Path(min_liberty), Path(sdc), Path(spef)):
                if not needed.is_file():
                    raise CheckError(f"no file {needed}")
            flat_file = run_session("flat", corner, args.scratch, args.threads, {
                "TIMING_MODEL_SDC": sdc,
                "TIMING_MODEL_NETLIST": str(args.netlist),
                "TIMING_MODEL_SPEF": spef,
            })
            model_file = run_session("model", corner, args.scratch, args.threads, {
                "TIMING_MODEL_SDC": sdc,
                "TIMING_MODEL_LIB": str(liberty),
                "TIMING_MODEL_MIN_LIB": min_liberty,
            })
            flat = read_results(flat_file, "flat", corner)
            model = read_results(model_file, "model", corner)
            rows, faults = compare(corner, liberty, Path(min_liberty), flat, model, report)
        except CheckError as error:
            print(f"{corner}: FAIL {error}")
            failed.append(f"{corner} {error}")
            continue

        print_table(corner, liberty, rows)
        for name in sorted(NOT_COMPARED):
            print(f"{name}: not compared: {NOT_COMPARED_REASON}")
        ports = args.scratch / f"ports_{corner}.txt"
        ports.write_text("\n".join(report) + "\n")
        print(f"per-port figures in {ports}")
        for fault in faults:
            print(f"  {fault}")
        if faults:
            print(f"{corner}: FAIL {len(faults)} differences over {LIMIT_PS:.0f} ps")
            failed.append(f"{corner} {len(faults)} over {LIMIT_PS:.0f} ps ({', '.join(faults[:3])})")
        else:
            print(f"{corner}: PASS")
        print()

    if failed:
        print(f"timing_model: FAIL {'; '.join(failed)}")
        return 1
    corners = ", ".join(view[0] for view in args.view)
    print(f"timing_model: PASS {corners} within {LIMIT_PS:.0f} ps of flat timing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"timing_model: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
