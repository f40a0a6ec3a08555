#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_bad.py    Faulty copies of the core abstract
# ---------------------------------------------------------------------------
# Runs under the Python that has KLayout's module ($PYTHON_EXE).

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_check as check  # noqa: E402

HOLE = 0.4              # um, side of the square holes
CLEARANCE = 5.0         # um from every pin and from the keep-out
WIRE_LAYERS = ("M4", "M3")
STRAY_LAYER = "M4"
CELL_LAYER = "M1"
WIDTH_LAYER = "M4"     # layer whose design rule width the width copy drops
STRAY_STEP = 7.0        # um between the places tried for the stray hole
TRIES = 2000            # places tried per hole, nearest the centre first
LEF_STEP = "0.001"      # um, the abstract's database unit

SHAPE = re.compile(r"^(\s*)(RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?((?:-?[\d.]+\s+)+);\s*$")


def fail(message):
    print("abstract_bad: FAIL: %s" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Shapes of the abstract, line by line
# ---------------------------------------------------------------------------

class Line:
    def __init__(self, index, indent, layer, pin, polygon):
        self.index = index
        self.indent = indent
        self.layer = layer
        self.pin = pin
        self.obstruction = pin is None
        self.polygon = polygon
        self.supply = False


def shape_lines(lines, grid):
    found = []
    supplies = set()
    layer = None
    pin = None
    in_port = False
    in_obs = False
    for index, text in enumerate(lines):
        words = text.split()
        if not words:
            continue
        key = words[0]
        if key == "PIN":
            pin = words[1]
        elif key == "USE" and pin and words[1] in check.SUPPLY_USES:
            supplies.add(pin)
        elif key == "PORT":
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1:
            in_port = in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            match = SHAPE.match(text)
            if not match or not (in_port or in_obs):
                fail("line %d not understood: %s" % (index + 1, text.strip()))
            values = [grid.microns(word) for word in match.group(3).split()]
            if match.group(2) == "RECT":
                polygon = db.Polygon(db.Box(*values))
            else:
                polygon = db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
            found.append(Line(index, match.group(1), layer, None if in_obs else pin, polygon))
        elif key in ("PATH", "VIA") and (in_port or in_obs):
            fail("line %d: %s is not handled" % (index + 1, key))
    for line in found:
        line.supply = line.pin in supplies
    return found


def micron_text(grid, value):
    return ("%.4f" % grid.um(value)).rstrip("0").rstrip(".")


def rect_lines(grid, indent, region):
    text = []
    for polygon in region.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if not polygon.is_box():
            fail("a shape left a polygon that is not a rectangle at %s" % grid.box(box))
        text.append("%sRECT  %s ;\n" % (indent, " ".join(micron_text(grid, value) for value in
                                                        (box.left, box.bottom, box.right, box.top))))
    return text


def write_copy(path, lines, changes, note):
    with open(path, "w") as handle:
        handle.write("# %s\n" % note)
        for index, text in enumerate(lines):
            handle.writelines(changes.get(index, [text]))


def cut_hole(grid, shapes, layer, hole):
    changes = {}
    for line in shapes:
        if not line.obstruction or line.layer != layer:
            continue
        region = db.Region(line.polygon)
        if (region & db.Region(hole)).is_empty():
            continue
        changes[line.index] = rect_lines(grid, line.indent, region - db.Region(hole))
    return changes


# ---------------------------------------------------------------------------
# Places chosen from the layout
# ---------------------------------------------------------------------------

def snapped_square(grid, centre, side):
    step = grid.microns(LEF_STEP)
    left = (centre.x - side // 2) // step * step
    bottom = (centre.y - side // 2) // step * step
    return db.Box(left, bottom, left + side, bottom + side)


def usable(hole, obstruction, avoid):
    return (db.Region(hole) - obstruction).is_empty() and (db.Region(hole) & avoid).is_empty()


def over_wire(hole, wire, obstruction, avoid):
    metal = db.Region(hole & wire)
    return not metal.is_empty() and (metal - obstruction).is_empty() and (db.Region(hole) & avoid).is_empty()


def wire_place(gds, grid, numbers, obstructions, avoid, centre, side):
    for layer in WIRE_LAYERS:
        index = gds.indexes.get(numbers[layer])
        if index is None:
            continue
        wires = [shape.bbox() for shape in gds.top.shapes(index).each()
                 if shape.is_box() or shape.is_path() or shape.is_polygon()]
        wires = [box for box in wires if max(box.width(), box.height()) >= 2 * side]
        wires.sort(key=lambda box: box.center().sq_distance(centre))
        for box in wires[:TRIES]:
            hole = snapped_square(grid, box.center(), side)
            if over_wire(hole, box, obstructions.get(layer, db.Region()), avoid):
                return layer, hole, box
    fail("no routed wire on %s under an obstruction away from the pins" % " or ".join(WIRE_LAYERS))


def empty_place(gds, grid, numbers, obstructions, avoid, die, centre, side):
    indexes = gds.on_number(numbers[STRAY_LAYER][0])
    rails = gds.on_number(numbers[CELL_LAYER][0])
    step = grid.microns("%.3f" % STRAY_STEP)
    places = [db.Point(x, y) for x in range(die.left + step, die.right, step)
              for y in range(die.bottom + step, die.top, step)]
    places.sort(key=lambda point: point.sq_distance(centre))
    for point in places[:TRIES]:
        hole = snapped_square(grid, point, side)
        if not usable(hole, obstructions.get(STRAY_LAYER, db.Region()), avoid):
            continue

        # Macros left empty in the GDS have M1 to M4 blocked in their LEF views, so the hole
        # must be over standard cells, where M1 rails are drawn, to stay clear of them.
        area = db.Region(hole)
        if (gds.shapes(rails, area) & area).is_empty():
            continue
        near = db.Region(hole.enlarged(side, side))
        if (gds.shapes(indexes, near) & near).is_empty():
            return hole
    fail("no place on %s without metal, under an obstruction and away from the pins" % STRAY_LAYER)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def layer_map_path(given):
    if given:
        return given
    for root in (os.environ.get("PLATFORM_DIR"), os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")):
        if root:
            found = sorted(glob.glob(os.path.join(root, "KLayout", "*.lyt")))
            if len(found) == 1:
                return found[0]
    fail("no layer map; give --layer-map")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of the core abstract for its check.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the core")
    parser.add_argument("--gds", required=True, help="routed layout, cells merged")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--out", required=True, help="folder for hole.lef, stray.lef, clipped.lef and width.lef")
    parser.add_argument("--layer-map", help="KLayout technology file (default: the platform's)")
    args = parser.parse_args()

    try:
        numbers = check.read_layer_map(layer_map_path(args.layer_map))
        gds = check.Gds(args.gds)
        grid = check.Grid(gds.layout.dbu)
        design = check.read_def(args.def_file, grid, None)
        abstract = check.read_lef(args.lef, grid).get(design.name)
    except check.CheckError as error:
        fail(str(error))
    if abstract is None:
        fail("%s has no macro %s" % (args.lef, design.name))
    for layer in WIRE_LAYERS + (STRAY_LAYER, CELL_LAYER):
        if layer not in numbers:
            fail("%s is not in the layer map" % layer)
    with open(args.lef) as handle:
        lines = handle.readlines()
    shapes = shape_lines(lines, grid)

    obstructions = check.regions_by_layer((line.layer, line.polygon) for line in shapes if line.obstruction)
    margin = grid.microns("%.3f" % CLEARANCE)
    avoid = db.Region()
    for line in shapes:
        if line.pin and not line.supply:
            avoid.insert(line.polygon.bbox().enlarged(margin, margin))
    for kind, polygon in design.blockages:
        avoid.insert(polygon.bbox().enlarged(margin, margin))
    avoid.merge()
    die = design.die
    centre = die.center()
    side = grid.microns("%.3f" % HOLE)
    os.makedirs(args.out, exist_ok=True)

    layer, hole, wire = wire_place(gds, grid, numbers, obstructions, avoid, centre, side)
    path = os.path.join(args.out, "hole.lef")
    note = "Faulty copy of %s: %s obstruction opened at %s over a wire" % (args.lef, layer, grid.box(hole))
    write_copy(path, lines, cut_hole(grid, shapes, layer, hole), note)
    print("%s: %s obstruction opened at %s, over the wire %s" % (path, layer, grid.box(hole), grid.box(wire)))

    hole = empty_place(gds, grid, numbers, obstructions, avoid, die, centre, side)
    path = os.path.join(args.out, "stray.lef")
    note = "Faulty copy of %s: %s obstruction opened at %s, no pin near" % (args.lef, STRAY_LAYER, grid.box(hole))
    write_copy(path, lines, cut_hole(grid, shapes, STRAY_LAYER, hole), note)
    print("%s: %s obstruction opened at %s, over standard cells and no metal, %.0f um or more from every pin" % (
        path, STRAY_LAYER, grid.box(hole), CLEARANCE))

    changes = {}
    clipped = 0
    for line in shapes:
        region = db.Region(line.polygon)
        inside = region & db.Region(die)
        if (region - inside).is_empty():
            continue
        clipped += 1
        changes[line.index] = rect_lines(grid, line.indent, inside) if not inside.is_empty() else []
    if not clipped:
        fail("no shape of %s reaches past the outline, so a clipped copy would equal it" % args.lef)
    path = os.path.join(args.out, "clipped.lef")
    write_copy(path, lines, changes, "Faulty copy of %s: every shape clipped to the outline" % args.lef)
    print("%s: %d shapes clipped to the outline %s" % (path, clipped, grid.box(die)))

    # The obstructions of one layer without their design rule width
    changes = {}
    for index, text in enumerate(lines):
        match = re.match(r"^(\s*)LAYER\s+%s\s+DESIGNRULEWIDTH\s+\S+\s*;" % WIDTH_LAYER, text)
        if match:
            changes[index] = ["%sLAYER %s ;\n" % (match.group(1), WIDTH_LAYER)]
    if not changes:
        fail("%s gives %s no DESIGNRULEWIDTH, so a copy without it would equal it" % (args.lef, WIDTH_LAYER))
    path = os.path.join(args.out, "width.lef")
    write_copy(path, lines, changes, "Faulty copy of %s: %s obstructions without their design rule width" % (
        args.lef, WIDTH_LAYER))
    print("%s: %s obstructions without their design rule width" % (path, WIDTH_LAYER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
