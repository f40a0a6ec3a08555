#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mark_spares.py    Marks spare clusters and decap on a layout picture
# ---------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"mark_spares: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the decap widths")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and components):
        fail(f"{args.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / dbu
    height = (int(die.group(4)) - int(die.group(2))) / dbu

    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(w), float(h))

    clusters = {}
    decaps = []
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, master, x, y in re.findall(pattern, components.group(1)):
        x = int(x) / dbu
        y = int(y) / dbu
        spare = re.match(r"spare_(c\d+)_", name)
        if spare:
            clusters.setdefault(spare.group(1), []).append((x, y))
        elif master.startswith("DECAP"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            decaps.append((x, y) + sizes[master])
    if not clusters:
        fail("no spare cell in the DEF")

    # The die fills the picture less its margin, found by trimming
    trim = subprocess.run(["convert", args.picture, "-trim", "info:"], capture_output=True, text=True, check=True)
    box = re.search(r" (\d+)x(\d+) \d+x\d+\+(\d+)\+(\d+)", trim.stdout)
    if not box:
        fail(f"no trim box in: {trim.stdout.strip()}")
    box_width, box_height, left, top = (int(value) for value in box.groups())
    scale_x = box_width / width
    scale_y = box_height / height

    # The marks go to the converter as one vector drawing on its input,
    # since one argument for each decap would exceed the command line
    picture = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    picture_width, picture_height = picture.stdout.split()
    lines = [f"viewbox 0 0 {picture_width} {picture_height}", "fill deepskyblue", "stroke none"]
    for x, y, w, h in decaps:
        x0 = left + x * scale_x
        y1 = top + (height - y) * scale_y
        lines.append(f"rectangle {x0:.1f},{y1 - max(h * scale_y, 1):.1f} {x0 + max(w * scale_x, 1):.1f},{y1:.1f}")

    # Each cluster as a red square around its cells
    lines += ["fill none", "stroke red", "stroke-width 2"]
    for points in clusters.values():
        xs = [left + x * scale_x for x, y in points]
        ys = [top + (height - y) * scale_y for x, y in points]
        size = max(4.0, (max(xs) - min(xs)) / 2 + 2)
        cx = (min(xs) + max(xs)) / 2
        cy = (min(ys) + max(ys)) / 2
        lines.append(f"rectangle {cx - size:.1f},{cy - size:.1f} {cx + size:.1f},{cy + size:.1f}")

    subprocess.run(["convert", args.picture, "(", "-background", "none", "mvg:-", ")", "-composite", args.out],
                   input="\n".join(lines) + "\n", text=True, check=True)
    print(f"mark_spares: {len(clusters)} spare clusters in red, {len(decaps)} decap cells in blue, {args.out}")


if __name__ == "__main__":
    main()
