#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract.py    Abstract LEF of the core, to its plan
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

GENERATOR = "flow/core/abstract.py"
SIGNAL_TOP = 7          # M1 to M7 carry signals, M8 and M9 the supply


def fail(message):
    print(f"abstract: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_facts(path):
    facts = {"layers": {}, "widths": {}, "keepout": defaultdict(db.Region), "pins": [], "straps": defaultdict(db.Region)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            if kind == "units":
                facts["units"] = int(values[0])
            elif kind == "die":
                facts["die"] = db.Box(*map(int, values))
            elif kind == "layer":
                facts["layers"][values[0]] = (int(values[1]), int(values[2]))
                facts["widths"][values[0]] = int(values[3])
            elif kind == "keepout":
                facts["keepout"][values[0]].insert(db.Box(*map(int, values[1:])))
            elif kind == "pin":
                facts["pins"].append((values[0], values[1], db.Box(*map(int, values[2:]))))
            elif kind == "strap":
                facts["straps"][values[1]].insert(db.Box(*map(int, values[2:])))
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    for key in ("units", "die"):
        if key not in facts:
            fail(f"{path} gives no {key}")
    if not facts["pins"] or not facts["keepout"] or not facts["straps"]:
        fail(f"{path} lacks pins, keep-out or straps")
    return facts


def read_plain(path, macro, units):
    """Header, pin blocks and obstructions of the writer's abstract."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {macro}")
    header = [line for line in text[:match.start()].splitlines() if line.strip() and not line.startswith("#")]
    body = match.group(1)
    pins = re.findall(r"^  PIN (\S+)\s*$.*?^  END \1\s*$", body, re.S | re.M)
    blocks = {found.group(1): found.group(0)
              for found in re.finditer(r"^  PIN (\S+)\s*$.*?^  END \1\s*$", body, re.S | re.M)}
    if len(blocks) != len(pins):
        fail(f"{path}: pin blocks can't be told apart")

    obstructions = defaultdict(db.Region)
    section = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    layer = None
    for line in (section.group(1).splitlines() if section else []):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            obstructions[layer].insert(db.Box(x1, y1, x2, y2))
        else:
            fail(f"{path}: obstruction line not understood: {line.strip()}")
    return header, blocks, obstructions


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

def access_cut(pin, die, spacing):
    """The opening beside a pin: its own depth, one spacing wider each side."""
    if pin.bottom <= die.bottom or pin.top >= die.top:
        wide = db.Box(pin.left - spacing, pin.bottom, pin.right + spacing, pin.top)
    elif pin.left <= die.left or pin.right >= die.right:
        wide = db.Box(pin.left, pin.bottom - spacing, pin.right, pin.top + spacing)
    else:
        fail(f"pin at {pin} reaches no edge of the outline")
    return db.Region(wide) - db.Region(pin)


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            fail(f"shape {polygon} is not a rectangle")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def micron(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect_line(box, units):
    return "      RECT " + " ".join(micron(value, units) for value in (box.left, box.bottom, box.right, box.top)) + " ;"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the core's abstract from the writer's output and the layout facts.")
    parser.add_argument("--plain", required=True, help="writer's abstract without bloat")
    parser.add_argument("--facts", required=True, help="facts written by flow/core/abstract.tcl")
    parser.add_argument("--macro", default="nc_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    units = facts["units"]
    die = facts["die"]
    outline = db.Region(die)
    header, blocks, written = read_plain(args.plain, args.macro, units)

    # Keep-out: the same square on every signal layer
    keepout = None
    for name, (level, _) in facts["layers"].items():
        if 1 <= level <= SIGNAL_TOP:
            square = facts["keepout"].get(name)
            if square is None or square.is_empty():
                fail(f"no keep-out on {name}")
            if keepout is not None and not (square ^ keepout).is_empty():
                fail(f"the keep-out on {name} differs from the one below it")
            keepout = square.merged()

    # Signal pins and their cuts
    pins = defaultdict(db.Region)
    cuts = defaultdict(db.Region)
    for name, layer, box in facts["pins"]:
        if name not in blocks:
            fail(f"pin {name} of the database is not in the writer's abstract")
        level, spacing = facts["layers"][layer]
        if level > SIGNAL_TOP:
            fail(f"signal pin {name} on {layer}")
        pins[layer].insert(box)
        cuts[layer] += access_cut(box, die, spacing)

    # Obstructions, solid inside the outline, as written outside it
    obstructions = {}
    for layer, found in written.items():
        outside = found - outline
        if layer in facts["layers"]:
            level = facts["layers"][layer][0]
            if level <= SIGNAL_TOP:
                inside = outline - keepout - cuts[layer] - pins[layer]
            else:
                inside = outline - facts["straps"][layer]
        else:
            inside = outline - keepout
        obstructions[layer] = inside + outside
    for name, (level, _) in facts["layers"].items():
        if 1 <= level <= 9 and name not in obstructions:
            fail(f"the writer's abstract has no obstruction on {name}")

    # Straps as supply pins over their whole length
    for net in ("VDD", "VSS"):
        if net not in blocks:
            fail(f"the writer's abstract has no pin {net}")
    straps = {net: defaultdict(list) for net in ("VDD", "VSS")}
    with open(args.facts) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "strap":
                straps[words[1]][words[2]].append(db.Box(*map(int, words[3:])))
    for net in ("VDD", "VSS"):
        given = set()
        layer = None
        for line in blocks[net].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                given.add((layer, tuple(round(float(value) * units) for value in words[1:5])))
        lines = ["    PORT"]
        for layer in sorted(straps[net]):
            boxes = [box for box in rectangles(db.Region(straps[net][layer]))
                     if (layer, (box.left, box.bottom, box.right, box.top)) not in given]
            if boxes:
                lines.append(f"      LAYER {layer} ;")
                lines += ["  " + rect_line(box, units) for box in boxes]
        lines.append("    END")
        block = blocks[net]
        closing = f"  END {net}"
        blocks[net] = block[:block.rindex(closing)] + "\n".join(lines) + "\n" + closing

    # Abstract
    out = [f"# Abstract of {args.macro}, generated by {GENERATOR} from the routed database, do not edit"]
    out += header
    out += ["", f"MACRO {args.macro}", "  CLASS BLOCK ;", f"  FOREIGN {args.macro} 0 0 ;", "  ORIGIN 0 0 ;",
            f"  SIZE {micron(die.width(), units)} BY {micron(die.height(), units)} ;"]
    for name in blocks:
        out.append(blocks[name])
    out.append("  OBS")
    for layer in sorted(obstructions, key=lambda name: (facts["layers"].get(name, (0, 0))[0], name)):
        # An obstruction stands for wires of the layer's least width, so the
        # chip's router keeps the spacing of those wires to it, not that of
        # wide metal
        if layer in facts["widths"]:
            out.append(f"    LAYER {layer} DESIGNRULEWIDTH {micron(facts['widths'][layer], units)} ;")
        else:
            out.append(f"    LAYER {layer} ;")
        out += [rect_line(box, units) for box in rectangles(obstructions[layer])]
    out += ["  END", f"END {args.macro}", "", "END LIBRARY", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    openings = sum(cuts[layer].count() for layer in cuts)
    print(f"abstract: {args.out}: {len(blocks)} pins, {len(obstructions)} obstructed layers, "
          f"{openings} access cuts, keep-out {keepout.bbox()} open on M1 to M{SIGNAL_TOP}")


if __name__ == "__main__":
    main()
