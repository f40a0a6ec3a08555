#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py    Pin order document of the core from its LEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

SIDES = ("N", "E", "S", "W")
SIDE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}
FACING = {"N": "S", "S": "N", "E": "W", "W": "E"}
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 1e-4             # um
GENERATOR = "scripts/pin_order.py"


def fail(message):
    print(f"pin_order: FAIL: {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []     # (layer, x1, y1, x2, y2)


# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------

def read_lef(path, macro):
    if not os.path.exists(path):
        fail(f"missing LEF {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
    if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
        fail(f"{path}: macro {macro} has its ORIGIN away from 0 0")

    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin = Pin(found.group(1))
        layer = None
        words = found.group(2).replace(";", " ; ").split()
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                if ";" not in words[index:]:
                    fail(f"{path}: pin {pin.name} has a RECT without its ';'")
                statement = words[index + 1:words.index(";", index)]
                numbers = statement[2:] if statement[:1] == ["MASK"] else statement
                try:
                    x1, y1, x2, y2 = (float(number) for number in numbers)
                except ValueError:
                    fail(f"{path}: pin {pin.name} has a shape that can't be read: RECT {' '.join(statement)}")
                if layer is None:
                    fail(f"{path}: pin {pin.name} has a shape before any LAYER")
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("POLYGON", "VIA"):
                fail(f"{path}: pin {pin.name} has a {word} shape, which this script does not read")
        if not pin.shapes:
            fail(f"{path}: pin {pin.name} has no shapes")
        pins[pin.name] = pin
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(pins):
        fail(f"{path}: read {len(pins)} of {declared} pins")
    return float(size.group(1)), float(size.group(2)), pins


# ---------------------------------------------------------------------------
# Shapes at the outline
# ---------------------------------------------------------------------------

def edge_shapes(pin, width, height):
    """(side, layer, start, end) of each shape that reaches the outline."""
    found = []
    for layer, x1, y1, x2, y2 in pin.shapes:
        reaches = {"N": abs(y2 - height) < TOLERANCE, "S": abs(y1) < TOLERANCE,
                   "E": abs(x2 - width) < TOLERANCE, "W": abs(x1) < TOLERANCE}
        for side in SIDES:
            if reaches[side]:
                start, end = (x1, x2) if side in ("N", "S") else (y1, y2)
                found.append((side, layer, round(start, 4), round(end, 4)))
    return sorted(set(found))


def partner(name):
    match = re.fullmatch(r"mesh_([nesw])_(in|out)_(\w+?)(\[\d+\])?", name)
    if not match:
        return None
    side = FACING[match.group(1).upper()].lower()
    flipped = "out" if match.group(2) == "in" else "in"
    return f"mesh_{side}_{flipped}_{match.group(3)}{match.group(4) or ''}"


def neighbour_shapes(shapes, side, layer, start, end):
    """Names of the neighbour's shapes that meet this one across the edge."""
    return [(name, other_start, other_end) for name, other_layer, other_start, other_end in shapes[FACING[side]]
            if other_layer == layer and other_start < end and start < other_end]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def pitch_of(centres):
    steps = Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
    if not steps:
        return "---"
    step, count = steps.most_common(1)[0]
    return f"{step:.3f}" if count == len(centres) - 1 else f"{step:.3f}, gaps"


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 78) + [""]


def write_document(path, macro, lef_name, width, height, signals, supplies):
    counts = Counter(row[2] for row in signals)
    per_side = ", ".join(f"{counts[side]} on the {SIDE_NAMES[side]}" for side in SIDES[:-1])
    lines = [
        "..",
        "   " + "-" * 75,
        f"   {os.path.basename(path)}    Generated by {GENERATOR}, do not edit",
        "   " + "-" * 75,
        "",
        "=========================",
        "Acrylic-NC Core Pin Order",
        "=========================",
        "",
        "1 Outline",
        "=========",
        "",
    ]
    lines += paragraph(f"""
        {macro} is {width:.3f} x {height:.3f} um with its origin at the southwest corner.
        The pins are read from its abstract LEF ({lef_name}). An offset is measured from
        the origin to the centre of the pin along its side, which is x on the north and
        south sides and y on the east and west sides. Widths are taken along the side.""")
    lines += ["2 Signal Pins", "=============", ""]
    lines += paragraph(f"""
        The {len(signals)} signal pins are listed in this table, the north side first and
        then clockwise, each side in rising offset. There are {per_side} and
        {counts[SIDES[-1]]} on the {SIDE_NAMES[SIDES[-1]]}. A link pin meets the pin in the
        last column on the neighbour that abuts its side. The chip connects the pins that
        meet none.""")
    lines += table(("Pin", "Dir", "Side", "Layer", "Offset (um)", "Width (um)", "Neighbour pin"),
                   signals, "llllrrl")
    lines += ["", "3 Supply Pins", "=============", ""]
    lines += paragraph("""
        The supply shapes that reach the outline are listed in this table, one row for
        each net, layer and side. The last column counts the shapes that meet the same
        net at the same offset on the abutted neighbour.""")
    lines += table(("Net", "Layer", "Side", "Shapes", "First (um)", "Last (um)", "Pitch (um)", "Width (um)",
                    "Meeting"), supplies, "lllrrrrrr")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pin order of the core from its abstract LEF.")
    parser.add_argument("--lef", default="build/nc_core/views/nc_core.lef")
    parser.add_argument("--macro", default="nc_core")
    parser.add_argument("--out", default="doc/pin_order.rst")
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)

    # Every shape at the outline, by side
    shapes = defaultdict(list)
    reach = {}
    for pin in pins.values():
        reach[pin.name] = edge_shapes(pin, width, height)
        for side, layer, start, end in reach[pin.name]:
            shapes[side].append((pin.name, layer, start, end))

    problems = []

    # Signal pins: one shape on one side, and the pin it meets
    signals = []
    for pin in pins.values():
        if pin.use in SUPPLY_USES:
            continue
        if len(reach[pin.name]) != 1:
            sides = sorted({side for side, _, _, _ in reach[pin.name]})
            problems.append(f"{pin.name} reaches the outline {len(reach[pin.name])} times "
                            f"({', '.join(sides) or 'nowhere'}), not once")
            continue
        side, layer, start, end = reach[pin.name][0]
        met = neighbour_shapes(shapes, side, layer, start, end)
        expected = partner(pin.name)
        if expected is None:
            if met:
                problems.append(f"{pin.name} meets {met[0][0]} on the {SIDE_NAMES[side]} neighbour, which is no pair")
            neighbour = "---"
        elif expected not in pins:
            problems.append(f"{pin.name} has no partner pin {expected}")
            continue
        elif [name for name, _, _ in met] != [expected] or (met[0][1], met[0][2]) != (start, end):
            names = ", ".join(name for name, _, _ in met) or "nothing"
            problems.append(f"{pin.name} on {layer} at {(start + end) / 2:.3f} meets {names} "
                            f"on the {SIDE_NAMES[side]} neighbour, not {expected} at the same offset")
            continue
        else:
            neighbour = expected
        signals.append((pin.name, pin.direction.lower(), side, layer, f"{(start + end) / 2:.3f}",
                        f"{end - start:.3f}", neighbour))

    # Supply shapes: grouped, and only their own net across the edge
    groups = defaultdict(list)
    for pin in pins.values():
        if pin.use not in SUPPLY_USES:
            continue
        for side, layer, start, end in reach[pin.name]:
            met = neighbour_shapes(shapes, side, layer, start, end)
            for name, _, _ in met:
                if name != pin.name:
                    problems.append(f"{pin.name} on {layer} at {(start + end) / 2:.3f} meets {name} "
                                    f"on the {SIDE_NAMES[side]} neighbour")
            meets = any(name == pin.name and (other_start, other_end) == (start, end)
                        for name, other_start, other_end in met)
            groups[(pin.name, layer, side)].append(((start + end) / 2, end - start, meets))
    if not groups:
        problems.append("no supply shape reaches the outline")

    if problems:
        for problem in problems[:20]:
            print(f"  MISS {problem}")
        fail(f"{len(problems)} pin problems in {args.lef}")

    order = {side: index for index, side in enumerate(SIDES)}
    signals.sort(key=lambda row: (order[row[2]], float(row[4]), row[0]))
    supplies = []
    for (net, layer, side), entries in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], order[item[0][2]])):
        centres = sorted(centre for centre, _, _ in entries)
        widths = sorted({round(size, 3) for _, size, _ in entries})
        supplies.append((net, layer, side, len(entries), f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                         pitch_of(centres), " ".join(f"{size:.3f}" for size in widths),
                         sum(meets for _, _, meets in entries)))

    write_document(args.out, args.macro, os.path.basename(args.lef), width, height, signals, supplies)
    print(f"pin_order: {len(signals)} signal pins and {len(supplies)} supply groups of {args.macro} "
          f"({width:.3f} x {height:.3f} um) written to {args.out}")


if __name__ == "__main__":
    main()
