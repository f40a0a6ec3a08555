#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abutment.py    Mesh pins of two abutted cores, on both axes
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Side of the second instance that faces the first, and the first one's side
AXES = {
    "east-west": ("w", "e"),
    "north-south": ("s", "n"),
}


# Result file for the exit criteria, set from --result
result_path = None


def write_result(verdict, message, **figures):
    if result_path:
        os.makedirs(os.path.dirname(result_path) or ".", exist_ok=True)
        with open(result_path, "w") as handle:
            json.dump({"check": "abutment", "verdict": verdict, "message": message, **figures}, handle, indent=2)
            handle.write("\n")


def fail(message, **figures):
    write_result("FAIL", message, **figures)
    print(f"abutment: FAIL: {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.shapes = []


# ---------------------------------------------------------------------------
# Pin shapes from the abstract LEF, or from the DEF's PINS
# ---------------------------------------------------------------------------

def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        fail(f"{path}: macro {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
    shift_x, shift_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = found.group(1), found.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        pin = Pin(name, direction.group(1) if direction else "")
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            if "LAYER" in words[:-1]:
                layer = words[words.index("LAYER") + 1]
            elif len(words) >= 5 and words[0] == "RECT":
                numbers = [float(word) for word in words[-4:]]
                pin.shapes.append((layer, numbers[0] + shift_x, numbers[1] + shift_y,
                                   numbers[2] + shift_x, numbers[3] + shift_y))
        pins[name] = pin
    return float(size.group(1)), float(size.group(2)), pins


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if min(x for x, y in corners) != 0 or min(y for x, y in corners) != 0:
        fail(f"{path}: the outline does not start at the origin")
    width = max(x for x, y in corners) / scale
    height = max(y for x, y in corners) / scale

    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = Pin(words[1], "")
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        # Each port: its shapes, then its location and orientation
        shapes = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                rest = words[position + 2:]
                if rest and rest[0] == "MASK":
                    rest = rest[2:]
                numbers = [int(item) for item in rest[:10] if re.fullmatch(r"-?\d+", item)][:4]
                if len(numbers) != 4:
                    fail(f"{path}: can't read the shape of pin {pin.name}")
                shapes.append((layer, numbers))
                position += 2
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[position + 2]), int(words[position + 3]), words[position + 5]
                for layer, (x1, y1, x2, y2) in shapes:
                    first = orient(x1, y1, orientation)
                    second = orient(x2, y2, orientation)
                    pin.shapes.append((layer,
                                       (x + min(first[0], second[0])) / scale, (y + min(first[1], second[1])) / scale,
                                       (x + max(first[0], second[0])) / scale, (y + max(first[1], second[1])) / scale))
                shapes = []
                position += 6
            else:
                position += 1
        if shapes:
            fail(f"{path}: pin {pin.name} has shapes but no location")
        pins[pin.name] = pin
    return width, height, pins


# ---------------------------------------------------------------------------
# Pairing
# ---------------------------------------------------------------------------

def partner(name, side, other):
    match = re.fullmatch(rf"mesh_{side}_(in|out)_(\w+?)(\[\d+\])?", name)
    if not match:
        return None
    flipped = "out" if match.group(1) == "in" else "in"
    return f"mesh_{other}_{flipped}_{match.group(2)}{match.group(3) or ''}"


def edge_shapes(pin, axis, edge):
    # Shapes that touch the edge at coordinate edge, as (layer, start, end) along it
    found = []
    for layer, x1, y1, x2, y2 in pin.shapes:
        low, high, start, end = (x1, x2, y1, y2) if axis == "east-west" else (y1, y2, x1, x2)
        if abs((high if edge > 0 else low) - edge) < 1e-6:
            found.append((layer, round(start, 4), round(end, 4)))
    return found


def check_axis(axis, width, height, pins):
    near_side, far_side = AXES[axis]
    far = width if axis == "east-west" else height

    # The first instance sits at the origin and the second beside it, so the
    # second one's facing pins are judged in its own frame at the near edge
    facing = sorted(name for name in pins if name.startswith(f"mesh_{near_side}_"))
    opposite = sorted(name for name in pins if name.startswith(f"mesh_{far_side}_"))
    if not facing:
        fail(f"no mesh_{near_side}_* pins")

    connected = {}
    problems = []
    used = set()
    for name in facing:
        other_name = partner(name, near_side, far_side)
        pin = pins[name]
        other = pins.get(other_name)
        if other is None:
            problems.append(f"{name}: no partner pin {other_name}")
            continue
        used.add(other_name)
        if {pin.direction, other.direction} != {"INPUT", "OUTPUT"}:
            problems.append(f"{name} ({pin.direction}) faces {other_name} ({other.direction})")
            continue
        near_shapes = edge_shapes(pin, axis, 0.0)
        far_shapes = edge_shapes(other, axis, far)
        if not near_shapes or not far_shapes:
            missing = name if not near_shapes else other_name
            problems.append(f"{name} - {other_name}: {missing} does not reach its edge")
            continue
        common = set(near_shapes) & set(far_shapes)
        if not common:
            problems.append(f"{name} {near_shapes[0][0]} at {near_shapes[0][1]:.3f} - "
                            f"{other_name} {far_shapes[0][0]} at {far_shapes[0][1]:.3f}: layer or offset differs")
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        layer = sorted(common)[0][0]
        connected.setdefault((group, re.sub(r"\[\d+\]$", "", other_name), layer), []).append(sorted(common)[0][1])
    for name in opposite:
        if name not in used:
            problems.append(f"{name}: no partner on the neighbour")

    # Pins that are no pair must not touch across the edge. A supply pin
    # meeting its own name continues the grid, as intended.
    near_all = [(name, shape) for name in pins for shape in edge_shapes(pins[name], axis, 0.0)]
    far_all = [(name, shape) for name in pins for shape in edge_shapes(pins[name], axis, far)]
    for near_name, (layer, start, end) in near_all:
        for far_name, (far_layer, far_start, far_end) in far_all:
            if layer == far_layer and start < far_end and far_start < end and near_name != far_name and \
               partner(near_name, near_side, far_side) != far_name:
                problems.append(f"{near_name} touches {far_name} on {layer}, which is no pair")

    pair_count = sum(len(offsets) for offsets in connected.values())
    print(f"{axis}: {pair_count} pairs connect, {len(problems)} problems")
    for (group, other_group, layer), offsets in sorted(connected.items()):
        print(f"  {group:<20} - {other_group:<20} {len(offsets):3d} on {layer}, "
              f"{min(offsets):.3f} to {max(offsets):.3f} um along the edge")
    for problem in problems:
        print(f"  MISS {problem}")
    return {"facing": len(facing), "pairs": pair_count, "problems": len(problems)}


def main():
    parser = argparse.ArgumentParser(description="Check that the mesh pins of abutted cores meet.")
    parser.add_argument("--lef", default="build/nc_core/views/nc_core.lef")
    parser.add_argument("--def", dest="def_file", default="build/nc_core/placed.def",
                        help="pins taken from here while the LEF is missing")
    parser.add_argument("--macro", default="nc_core")
    parser.add_argument("--result", default="build/checks/abutment.json",
                        help="verdict and pair counts, written on every outcome")
    args = parser.parse_args()

    # A run that stops early leaves a failed result, never an older pass
    global result_path
    result_path = args.result
    write_result("FAIL", "the check did not finish")

    if os.path.exists(args.lef):
        width, height, pins = read_lef(args.lef, args.macro)
        source = f"abstract {args.lef}"
    elif os.path.exists(args.def_file):
        width, height, pins = read_def(args.def_file)
        source = f"pins of {args.def_file}, since {args.lef} does not exist"
    else:
        fail(f"neither {args.lef} nor {args.def_file} exists")
    print(f"abutment: {args.macro} from {source}, outline {width:.3f} x {height:.3f} um, {len(pins)} pins")

    axes = {axis: check_axis(axis, width, height, pins) for axis in AXES}
    problems = sum(counts["problems"] for counts in axes.values())
    figures = {"source": source, "outline_um": [width, height], "axes": axes}
    if problems:
        fail(f"{problems} mesh pin problems", **figures)
    write_result("PASS", "every facing mesh pin meets its partner", **figures)
    print("abutment: PASS")


if __name__ == "__main__":
    main()
