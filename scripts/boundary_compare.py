#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# boundary_compare.py    Liberty view arcs against the netlist's own timing
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

LIMIT_PS = 10.0
GROUPS = {"setup": "input setup", "hold": "input hold", "max": "clock to output, late", "min": "clock to output, early"}


# Result file for the exit criteria, set in main
result_path = None
result_stamp = {}


def write_result(verdict, message, **figures):
    if result_path:
        with open(result_path, "w") as handle:
            json.dump({"check": "boundary", **result_stamp, "limit_ps": LIMIT_PS, "verdict": verdict,
                       "message": message, **figures}, handle, indent=2)
            handle.write("\n")


def fail(message, **figures):
    write_result("FAIL", message, **figures)
    print(f"boundary_compare: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        fail(f"missing {path} (boundary_models.tcl writes it)")
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"(setup|hold|max|min)_(rise|fall)", words[1]):
                fail(f"{path} line {number} can't be read: {line.strip()}")
            if words[2] == "none":
                value = None
            else:
                try:
                    value = float(words[2])
                except ValueError:
                    fail(f"{path} line {number} can't be read: {line.strip()}")
            arcs[(words[0], words[1])] = value
    if not arcs:
        fail(f"{path} holds no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare a level's Liberty view with its netlist's timing.")
    parser.add_argument("--level", default="nc_tile")
    parser.add_argument("--corner", default="ss", choices=("ss", "tt", "ff"))
    parser.add_argument("--dir", default="build/checks/boundary")
    args = parser.parse_args()

    stem = os.path.join(args.dir, f"{args.level}_{args.corner}")

    # A run that stops early leaves a failed result, never an older pass
    global result_path, result_stamp
    os.makedirs(args.dir, exist_ok=True)
    result_path = stem + "_result.json"
    result_stamp = {"level": args.level, "corner": args.corner}
    write_result("FAIL", "the comparison did not finish")

    netlist = read_table(stem + "_netlist.txt")
    view = read_table(stem + "_view.txt")

    misses = []
    worst = {}
    for key in sorted(set(netlist) | set(view)):
        port, check = key
        if key not in netlist or key not in view:
            misses.append(f"{port} {check}: only in the {'view' if key in view else 'netlist'}")
            continue
        if (netlist[key] is None) != (view[key] is None):
            misses.append(f"{port} {check}: an arc in the {'view' if netlist[key] is None else 'netlist'} only")
            continue
        if netlist[key] is None:
            continue
        difference = view[key] - netlist[key]
        group = check.split("_")[0]
        bus = re.sub(r"\[\d+\]$", "", port)
        if abs(difference) > LIMIT_PS:
            misses.append(f"{port} {check}: view {view[key]:.1f} ps, netlist {netlist[key]:.1f} ps")
        if (group, bus) not in worst or abs(difference) > abs(worst[(group, bus)][0]):
            worst[(group, bus)] = (difference, port, check, view[key], netlist[key])

    print(f"boundary_compare: {args.level} at {args.corner}, view against netlist, limit {LIMIT_PS:.0f} ps")
    print(f"  {'arc':<24} {'port':<20} {'view':>8} {'netlist':>8} {'diff':>7}")
    for group in GROUPS:
        for (kind, bus), (difference, port, check, view_value, netlist_value) in sorted(worst.items()):
            if kind == group:
                print(f"  {GROUPS[group]:<24} {port + ' ' + check.split('_')[1]:<20} {view_value:8.1f} "
                      f"{netlist_value:8.1f} {difference:7.1f}")
    for miss in misses[:20]:
        print(f"  MISS {miss}")
    arcs = len(set(netlist) | set(view))
    largest = max(worst.values(), key=lambda entry: abs(entry[0]), default=None)
    figures = {"arcs": arcs, "misses": len(misses),
               "worst_ps": round(abs(largest[0]), 2) if largest else None,
               "worst_arc": f"{largest[1]} {largest[2]}" if largest else None}
    if misses:
        fail(f"{len(misses)} of {arcs} arcs disagree", **figures)
    write_result("PASS", f"{len(netlist)} arcs within {LIMIT_PS:.0f} ps", **figures)
    print(f"boundary_compare: PASS: {len(netlist)} arcs within {LIMIT_PS:.0f} ps")


if __name__ == "__main__":
    main()
