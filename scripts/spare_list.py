#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_list.py    Spare cells of a DEF, for the hand-off
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
INPUTS = {
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "inv": ("A",),
    "buf": ("A",),
    "bufx4": ("A",),
    "aoi21": ("A1", "A2", "B"),
    "oai21": ("A1", "A2", "B"),
    "xor2": ("A", "B"),
    "ao22": ("A1", "A2", "B1", "B2"),
    "sdff": ("D",),
}


def fail(message):
    print(f"spare_list: FAIL: {message}")
    sys.exit(1)


def sections(text):
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section")
        found[name] = match.group(1)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    parts = sections(text)

    # Spare instances with cell and place
    cells = {}
    for entry in parts["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not SPARE.match(words[1]):
            continue
        place = re.search(r"\+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"spare {words[1]} has no place")
        cells[words[1]] = {
            "cell": words[2],
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
            "orient": place.group(3),
            "pins": {},
        }
    if not cells:
        fail(f"{path} holds no spare cell")

    # Net of every spare pin
    for entry in parts["NETS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            inst = inst.replace("\\", "")
            if inst in cells:
                cells[inst]["pins"][pin] = net
    return cells


def state(name, entry):
    cluster, kind, _ = SPARE.match(name).groups()
    if kind in ("tielo", "tiehi"):
        return "tie"
    if kind not in INPUTS:
        fail(f"spare {name} is of no known kind")
    tie = f"spare_c{cluster}_tie"
    pins = entry["pins"]

    # Free: every logic input on the cluster's tie net, and a gate's output open
    if any(pins.get(pin) != tie for pin in INPUTS[kind]):
        return "used"
    if kind != "sdff" and "Y" in pins:
        return "used"
    return "free"


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF with cell, place and state")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_def(args.def_file)
    counts = {"free": 0, "used": 0, "tie": 0}
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "cell", "x_um", "y_um", "orient", "state"])
        for name in sorted(cells):
            entry = cells[name]
            spare_state = state(name, entry)
            counts[spare_state] += 1
            writer.writerow([args.level, name, entry["cell"], f"{entry['x']:.3f}", f"{entry['y']:.3f}",
                             entry["orient"], spare_state])
    print(f"spare_list: {args.level}: {len(cells)} spare cells, {counts['free']} free, "
          f"{counts['used']} used, {counts['tie']} tie cells, {args.out}")


if __name__ == "__main__":
    main()
