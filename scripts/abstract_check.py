#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_check.py    Core abstract LEF against the routed layout
# ---------------------------------------------------------------------------
# Runs under the Python that has KLayout's module ($PYTHON_EXE).

import argparse
import glob
import json
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    db = None

CUT_SPACINGS = 2        # access cut bound along the edge, in minimum spacings
SAMPLES = 3             # locations quoted per failure
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []
        self.failed = 0

    def result(self, name, good, detail):
        print("%-5s %-24s %s" % ("PASS" if good else "FAIL", name, detail), flush=True)
        self.results.append({"check": name, "verdict": "PASS" if good else "FAIL", "detail": detail})
        if not good:
            self.failed += 1

    def cannot(self, name, reason):
        self.result(name, False, "cannot run: %s" % reason)


class Grid:
    """Microns and DEF units to the layout's database units."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.per_micron = 1.0 / dbu

    def microns(self, word):
        try:
            value = float(word) * self.per_micron
        except ValueError:
            raise CheckError("number expected, found %r" % word)
        if abs(value - round(value)) > 1e-6:
            raise CheckError("%s um is off the %g um grid" % (word, self.dbu))
        return int(round(value))

    def um(self, value):
        return value * self.dbu

    def um2(self, area):
        return area * self.dbu * self.dbu

    def point(self, x, y):
        return "(%.3f, %.3f)" % (self.um(x), self.um(y))

    def box(self, box):
        return "%s-%s" % (self.point(box.left, box.bottom), self.point(box.right, box.top))


def samples(grid, region):
    boxes = [polygon.bbox() for polygon in region.each_merged()]
    boxes.sort(key=lambda box: (box.left, box.bottom))
    text = ", ".join(grid.box(box) for box in boxes[:SAMPLES])
    return text + (" ..." if len(boxes) > SAMPLES else "")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("%s: %s" % (path, error.strerror))
        self.path = path
        self.words = [m.group(0) for m in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text)
                      if m.group(0)[0] != "#"]
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def next(self):
        if self.done():
            raise CheckError("%s ends early" % self.path)
        self.index += 1
        return self.words[self.index - 1]

    def peek(self):
        return None if self.done() else self.words[self.index]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def block(self, name):
        """Words up to END name, which is consumed."""
        start = self.index
        while True:
            if self.next() == "END" and self.peek() == name:
                self.index += 1
                return self.words[start:self.index - 2]

    def fail(self, what):
        raise CheckError("%s: %s (word %d)" % (self.path, what, self.index))


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INOUT"
        self.use = "SIGNAL"
        self.shapes = []        # (layer, polygon)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.foreign = None
        self.pins = {}
        self.obstructions = []  # (layer, polygon)
        self.rule_widths = {}   # obstruction layer: DESIGNRULEWIDTH, um


def read_geometry(tokens, grid, rule_widths=None):
    shapes = []
    layer = None
    while True:
        key = tokens.next()
        if key == "END":
            return shapes
        words = tokens.statement()
        if key == "LAYER":
            layer = words[0]
            if len(words) == 3 and words[1] == "DESIGNRULEWIDTH" and rule_widths is not None:
                rule_widths[layer] = float(words[2])
            elif len(words) == 3 and words[1] == "SPACING":
                pass
            elif len(words) != 1:
                tokens.fail("LAYER %s is not handled" % " ".join(words))
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail("%s before any LAYER" % key)
            if words and words[0] == "MASK":
                words = words[2:]
            if words and words[0] == "ITERATE":
                tokens.fail("ITERATE is not handled")
            values = [grid.microns(word) for word in words]
            if key == "RECT":
                if len(values) != 4:
                    tokens.fail("RECT needs four numbers")
                shapes.append((layer, db.Polygon(db.Box(*values))))
            else:
                if len(values) < 6 or len(values) % 2:
                    tokens.fail("POLYGON needs three points or more")
                shapes.append((layer, db.Polygon([db.Point(values[i], values[i + 1])
                                                  for i in range(0, len(values), 2)])))
        elif key in ("WIDTH", "CLASS"):
            continue
        else:
            tokens.fail("%s in a port or OBS is not handled" % key)


def read_pin(tokens, grid):
    pin = Pin(tokens.next())
    while True:
        key = tokens.next()
        if key == "END":
            if tokens.next() != pin.name:
                tokens.fail("END of pin %s expected" % pin.name)
            return pin
        if key == "PORT":
            pin.shapes.extend(read_geometry(tokens, grid))
            continue
        words = tokens.statement()
        if key == "DIRECTION":
            pin.direction = " ".join(words)
        elif key == "USE":
            pin.use = words[0]
        elif key.startswith("ANTENNA") or key in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"):
            continue
        else:
            tokens.fail("%s in pin %s is not handled" % (key, pin.name))


def read_macro(tokens, grid):
    macro = Macro(tokens.next())
    while True:
        key = tokens.next()
        if key == "END":
            if tokens.next() != macro.name:
                tokens.fail("END of macro %s expected" % macro.name)
            return macro
        if key == "PIN":
            pin = read_pin(tokens, grid)
            if pin.name in macro.pins:
                macro.pins[pin.name].shapes.extend(pin.shapes)
            else:
                macro.pins[pin.name] = pin
            continue
        if key == "OBS":
            macro.obstructions.extend(read_geometry(tokens, grid, macro.rule_widths))
            continue
        if key == "DENSITY":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
            continue
        words = tokens.statement()
        if key == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE w BY h expected")
            macro.size = (grid.microns(words[0]), grid.microns(words[2]))
        elif key == "ORIGIN":
            macro.origin = (grid.microns(words[0]), grid.microns(words[1]))
        elif key == "FOREIGN":
            offset = tuple(grid.microns(word) for word in words[1:3]) if len(words) >= 3 else (0, 0)
            macro.foreign = (words[0], offset)
        elif key in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"):
            continue
        else:
            tokens.fail("%s in macro %s is not handled" % (key, macro.name))


def read_lef(path, grid):
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        key = tokens.next()
        if key == "MACRO":
            macro = read_macro(tokens, grid)
            macros[macro.name] = macro
        elif key in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.block(key)
        elif key in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            tokens.block(tokens.next())
        elif key == "END" and tokens.peek() == "LIBRARY":
            break
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN"):
            tokens.statement()
        else:
            tokens.fail("%s is not handled" % key)
    return macros


class Layer:
    def __init__(self, name, kind, spacing, width=None):
        self.name = name
        self.kind = kind
        self.spacing = spacing  # um, or None
        self.width = width      # least width, um, or None
        self.numbers = None     # GDS layer number
        self.below = None       # metal names around a cut
        self.above = None


def layer_rules(words):
    kind = None
    spacing = None
    width = None
    for index, word in enumerate(words):
        start = index == 0 or words[index - 1] == ";"
        if start and word == "TYPE" and kind is None:
            kind = words[index + 1]
        if start and word == "WIDTH" and width is None and words[index + 2:index + 3] == [";"]:
            width = float(words[index + 1])
        if start and word == "SPACING" and spacing is None and words[index + 2:index + 3] == [";"]:
            spacing = float(words[index + 1])
    if spacing is None and "SPACINGTABLE" in words:
        table = words[words.index("SPACINGTABLE"):]
        if "WIDTH" in table:
            spacing = float(table[table.index("WIDTH") + 2])
    return kind, spacing, width


def read_tech(path, grid):
    tokens = Tokens(path)
    layers = []
    vias = {}
    while not tokens.done():
        key = tokens.next()
        if key == "LAYER":
            name = tokens.next()
            kind, spacing, width = layer_rules(tokens.block(name))
            layers.append(Layer(name, kind, spacing, width))
        elif key == "VIA":
            name = tokens.next()
            words = tokens.block(name)
            shapes = []
            layer = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                elif word == "RECT" and layer:
                    values = [w for w in words[index + 1:index + 7] if w != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    shapes.append((layer, db.Box(*[grid.microns(v) for v in values[:4]])))
            vias[name] = shapes
        elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            tokens.block(tokens.next())
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
            tokens.block(key)
        elif key == "END" and tokens.peek() == "LIBRARY":
            break
        else:
            tokens.statement()
    return layers, vias


def read_layer_map(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    if "layer_map(" in text:
        entries = []
        for call in re.findall(r"layer_map\((.*?)\)", text, re.S):
            entries += re.findall(r"'([^']*)'", call)
    else:
        entries = [line.split("#")[0] for line in text.splitlines() if line.split("#")[0].strip()]
    numbers = {}
    for entry in entries:
        match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if not match:
            raise CheckError("%s: layer map entry not understood: %r" % (path, entry))
        numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not numbers:
        raise CheckError("%s holds no layer map" % path)
    return numbers


# ---------------------------------------------------------------------------
# DEF, read as a stream up to the end of SPECIALNETS
# ---------------------------------------------------------------------------

ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FN": (2, True)}


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.special = False
        self.direction = "INOUT"
        self.use = "SIGNAL"
        self.shapes = []        # (layer, box)
        self.placed = True

    @property
    def supply(self):
        return self.special or self.use in SUPPLY_USES


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.vias = {}          # name -> [(layer, box)]
        self.components = []    # (instance, master, x, y, orient)
        self.pins = {}
        self.blockages = []     # (layer or PLACEMENT, polygon)
        self.wiring = {}        # net -> layer -> [box]


def orientation(name, where):
    if name not in ORIENTATIONS:
        raise CheckError("orientation %s of %s is not handled" % (name, where))
    return ORIENTATIONS[name]


def def_points(words, start, scale):
    """Points ( x y ) from words[start], as long as they follow."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        points.append((int(words[index + 1]) * scale, int(words[index + 2]) * scale))
        index += 4
    return points, index


def generated_via(words, scale):
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            values[key] = words[start:index]
        else:
            index += 1
    if "PATTERN" in values:
        raise CheckError("via PATTERN is not handled")
    cut_width, cut_height = (int(v) * scale for v in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(v) * scale for v in values["CUTSPACING"])
    enclosure = [int(v) * scale for v in values["ENCLOSURE"]]
    rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
    origin = [int(v) * scale for v in values.get("ORIGIN", ["0", "0"])]
    offset = [int(v) * scale for v in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    shapes = []
    for layer, reach_x, reach_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        left = origin[0] + shift_x - width // 2 - reach_x
        lower = origin[1] + shift_y - height // 2 - reach_y
        shapes.append((layer, db.Box(left, lower, left + width + 2 * reach_x, lower + height + 2 * reach_y)))
    return shapes


def read_vias(design, words, scale):
    name = words[1]
    if "VIARULE" in words:
        design.vias[name] = generated_via(words[2:], scale)
        return
    shapes = []
    for index, word in enumerate(words):
        if word == "RECT":
            points, _ = def_points(words, index + 2, scale)
            shapes.append((words[index + 1], db.Box(points[0][0], points[0][1], points[1][0], points[1][1])))
        elif word == "POLYGON":
            raise CheckError("DEF via %s: POLYGON is not handled" % name)
    design.vias[name] = shapes


def read_component(design, words, scale):
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            design.components.append((words[1], words[2], int(words[index + 2]) * scale,
                                      int(words[index + 3]) * scale, words[index + 5]))
            return
    design.components.append((words[1], words[2], None, None, None))


def read_pin_statement(design, words, scale):
    pin = DefPin(words[1])
    ports = [[]]
    places = [None]
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following == "NET":
            pin.net = words[index + 2]
        elif word == "+" and following == "SPECIAL":
            pin.special = True
        elif word == "+" and following == "DIRECTION":
            pin.direction = words[index + 2]
        elif word == "+" and following == "USE":
            pin.use = words[index + 2]
        elif word == "+" and following == "PORT":
            if ports[-1] or places[-1]:
                ports.append([])
                places.append(None)
        elif word == "+" and following == "LAYER":
            layer = words[index + 2]
            while words[index] != "(":
                index += 1
            points, index = def_points(words, index, scale)
            ports[-1].append((layer, db.Box(points[0][0], points[0][1], points[1][0], points[1][1])))
            continue
        elif word == "+" and following in PLACEMENTS:
            points, _ = def_points(words, index + 2, scale)
            places[-1] = (points[0], orientation(words[index + 6], "pin " + pin.name))
        elif word == "+" and following in ("POLYGON", "VIA"):
            raise CheckError("DEF pin %s: %s is not handled" % (pin.name, following))
        index += 1
    for shapes, place in zip(ports, places):
        if not shapes:
            continue
        if place is None:
            pin.placed = False
            continue
        (x, y), (rotation, mirror) = place
        move = db.Trans(rotation, mirror, x, y)
        pin.shapes.extend((layer, box.transformed(move)) for layer, box in shapes)
    design.pins[pin.name] = pin


def read_blockage(design, words, scale):
    kind = words[1]
    if kind == "LAYER":
        kind = words[2]
    elif kind != "PLACEMENT":
        raise CheckError("DEF blockage %s is not handled" % kind)
    for index, word in enumerate(words):
        if word == "RECT":
            points, _ = def_points(words, index + 1, scale)
            design.blockages.append((kind, db.Polygon(db.Box(points[0][0], points[0][1],
                                                             points[1][0], points[1][1]))))
        elif word == "POLYGON":
            points, _ = def_points(words, index + 1, scale)
            design.blockages.append((kind, db.Polygon([db.Point(x, y) for x, y in points])))


def wire_box(start, end, width):
    """Special wiring ends flush with its points unless an extension is given."""
    (x1, y1, reach1), (x2, y2, reach2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, reach1), (x2, reach2) = (x2, reach2), (x1, reach1)
        return db.Box(x1 - reach1, y1 - half, x2 + reach2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, reach1), (y2, reach2) = (y2, reach2), (y1, reach1)
        return db.Box(x1 - half, y1 - reach1, x1 + half, y2 + reach2)
    raise CheckError("diagonal special wire from (%d %d) is not handled" % (x1, y1))


def read_special_net(design, words, scale, tech_vias):
    net = words[1]
    layers = design.wiring.setdefault(net, {})
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2 + (following == "SHIELD")
            layer, width, last = words[index], int(words[index + 1]) * scale, None
            index += 2
        elif word == "NEW":
            layer, width, last = words[index + 1], int(words[index + 2]) * scale, None
            index += 3
        elif word == "+" and following in ("SHAPE", "MASK"):
            index += 3
        elif word == "MASK":
            index += 2
        elif word == "+" and following == "STYLE":
            raise CheckError("special net %s: STYLE is not handled" % net)
        elif word == "+" and following in ("RECT", "POLYGON"):
            if following == "POLYGON":
                raise CheckError("special net %s: POLYGON is not handled" % net)
            shape_layer = words[index + 2]
            points, index = def_points(words, index + 3, scale)
            layers.setdefault(shape_layer, []).append(
                db.Box(points[0][0], points[0][1], points[1][0], points[1][1]))
        elif word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1]) * scale
            y = last[1] if words[index + 2] == "*" else int(words[index + 2]) * scale
            if words[index + 3] != ")":
                extension = int(words[index + 3]) * scale
                index += 5
            else:
                extension = 0
                index += 4
            point = (x, y, extension)
            if last is not None and width:
                layers.setdefault(layer, []).append(wire_box(last, point, width))
            last = point
        elif word == "+":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        elif last is not None and layer is not None:
            via = design.vias.get(word) or tech_vias.get(word)
            if via is None:
                raise CheckError("special net %s: via %s not defined" % (net, word))
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if following == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]) * scale, int(words[index + 7]) * scale
                index += 8
            else:
                index += 1
            for column in range(columns):
                for row in range(rows):
                    shift = db.Trans(last[0] + column * step_x, last[1] + row * step_y)
                    for via_layer, box in via:
                        layers.setdefault(via_layer, []).append(box.transformed(shift))
        else:
            raise CheckError("special net %s: %s not understood" % (net, word))


def read_def(path, grid, tech_vias):
    design = Design()
    wanted = {"DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"}
    seen = set()
    closed = set()
    section = None
    words = []
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            if section is None:
                parts = line.split()
                if not parts:
                    continue
                key = parts[0]
                if key == "DESIGN":
                    design.name = parts[1]
                elif key == "UNITS":
                    design.units = int(parts[3])
                    exact = 1.0 / (grid.dbu * design.units)
                    if abs(exact - round(exact)) > 1e-9:
                        raise CheckError("DEF units %d are not a multiple of the layout grid" % design.units)
                    scale = int(round(exact))
                elif key == "DIEAREA":
                    if scale is None:
                        raise CheckError("DIEAREA before UNITS")
                    points, _ = def_points(parts, 1, scale)
                    if len(points) != 2:
                        raise CheckError("DIEAREA is not a rectangle")
                    design.die = db.Box(points[0][0], points[0][1], points[1][0], points[1][1])
                    seen.add(key)
                elif key in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                    if scale is None:
                        raise CheckError("%s before UNITS" % key)
                    section = key
                    seen.add(key)
                elif key == "END" and parts[1:2] == ["DESIGN"]:
                    break
                continue
            parts = line.replace(";", " ; ").split()
            if not parts:
                continue
            if parts[0] == "END" and parts[1:2] == [section]:
                closed.add(section)
                section, words = None, []
                if "SPECIALNETS" in closed and seen >= wanted | {"BLOCKAGES"}:
                    break
                continue
            for part in parts:
                if part != ";":
                    words.append(part)
                    continue
                if words and words[0] == "-":
                    if section == "VIAS":
                        read_vias(design, words, scale)
                    elif section == "COMPONENTS":
                        read_component(design, words, scale)
                    elif section == "PINS":
                        read_pin_statement(design, words, scale)
                    elif section == "BLOCKAGES":
                        read_blockage(design, words, scale)
                    elif section == "SPECIALNETS" and tech_vias is not None:
                        read_special_net(design, words, scale, tech_vias)
                words = []
    missing = wanted - seen
    if missing:
        raise CheckError("%s has no %s" % (path, ", ".join(sorted(missing))))
    open_sections = seen - closed - {"DIEAREA"}
    if open_sections:
        raise CheckError("%s ends inside %s" % (path, ", ".join(sorted(open_sections))))
    return design


# ---------------------------------------------------------------------------
# Layout and layer stack
# ---------------------------------------------------------------------------

class Gds:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError("%s not found" % path)
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError("%s: %s" % (path, error))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index

    def on_number(self, number):
        return [index for (layer, datatype), index in sorted(self.indexes.items()) if layer == number]

    def shapes(self, indexes, region=None):
        if not indexes:
            return db.Region()
        if region is None:
            return db.Region(db.RecursiveShapeIterator(self.layout, self.top, indexes))
        return db.Region(db.RecursiveShapeIterator(self.layout, self.top, indexes, region, True))


class Stack:
    def __init__(self, tech_layers, numbers):
        self.layers = {layer.name: layer for layer in tech_layers}
        ordered = [layer for layer in tech_layers if layer.kind in ("ROUTING", "CUT")]
        for layer in ordered:
            if layer.name in numbers:
                layer.numbers = numbers[layer.name][0]
        self.metals = [layer.name for layer in ordered if layer.kind == "ROUTING" and layer.numbers is not None]
        self.cuts = []
        for position in range(1, len(ordered) - 1):
            below, cut, above = ordered[position - 1:position + 2]
            if cut.kind == "CUT" and cut.numbers is not None and below.name in self.metals \
                    and above.name in self.metals:
                cut.below, cut.above = below.name, above.name
                self.cuts.append(cut.name)
        if not self.metals or not self.cuts:
            raise CheckError("no routing or cut layer of the technology LEF is in the layer map")

    def number(self, name):
        return self.layers[name].numbers


def regions_by_layer(shapes):
    regions = {}
    for layer, shape in shapes:
        regions.setdefault(layer, db.Region()).insert(shape)
    for region in regions.values():
        region.merge()
    return regions


def region_of(shapes):
    region = db.Region()
    for shape in shapes:
        region.insert(shape)
    return region


def placed_views(report, gds, design, macros):
    """LEF shapes of the macros whose cells the GDS leaves empty, as placed."""
    shapes = []
    outlines = []
    counts = {}
    missing = set()
    for instance, master, x, y, orient in design.components:
        cell = gds.layout.cell(master)
        if cell is not None and not cell.bbox().empty():
            continue
        if master not in macros:
            missing.add(master)
            continue
        if x is None:
            raise CheckError("%s (%s) is not placed" % (instance, master))
        macro = macros[master]
        if macro.size is None:
            raise CheckError("LEF macro %s has no SIZE" % master)
        rotation, mirror = orientation(orient, instance)
        turn = db.Trans(rotation, mirror, 0, 0)
        outline = db.Box(0, 0, macro.size[0], macro.size[1]).transformed(turn)
        place = db.Trans(x - outline.left, y - outline.bottom) * turn
        if macro.origin:
            place = place * db.Trans(macro.origin[0], macro.origin[1])
        outlines.append(db.Box(0, 0, macro.size[0], macro.size[1]).transformed(
            db.Trans(x - outline.left, y - outline.bottom) * turn))
        for pin in macro.pins.values():
            shapes.extend((layer, polygon.transformed(place)) for layer, polygon in pin.shapes)
        shapes.extend((layer, polygon.transformed(place)) for layer, polygon in macro.obstructions)
        counts[master] = counts.get(master, 0) + 1
    if missing:
        raise CheckError("no layout in the GDS and no --macro-lef for %s" % ", ".join(sorted(missing)))
    detail = ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items()))
    report.result("views of empty cells", True, detail or "none: every placed cell has its layout")
    return shapes, outlines


def own_regions(design):
    """Metal of each net as the DEF gives it: pin shapes and special wiring."""
    own = {}
    for net, layers in design.wiring.items():
        for layer, boxes in layers.items():
            own.setdefault(net, {}).setdefault(layer, db.Region()).insert(region_of(boxes))
    for pin in design.pins.values():
        for layer, box in pin.shapes:
            own.setdefault(pin.net, {}).setdefault(layer, db.Region()).insert(box)
    for layers in own.values():
        for region in layers.values():
            region.merge()
    return own


def pin_net(design, name):
    pin = design.pins.get(name)
    return pin.net if pin else None


def find_keepout(design, stack):
    placement = region_of(polygon for kind, polygon in design.blockages if kind == "PLACEMENT").merged()
    if placement.is_empty():
        raise CheckError("the DEF has no placement blockage")
    keepout = placement.dup()
    layers = []
    for metal in stack.metals:
        blocked = region_of(polygon for kind, polygon in design.blockages if kind == metal).merged()
        if not (blocked & placement).is_empty():
            keepout &= blocked
            layers.append(metal)
    if keepout.is_empty() or not layers:
        raise CheckError("no placement blockage of the DEF is also a routing blockage")
    return keepout.merged(), placement, layers


def exempt_layers(stack, keepout_layers):
    metals = [metal for metal in stack.metals if metal not in keepout_layers]
    cuts = [cut for cut in stack.cuts
            if stack.layers[cut].below in metals and stack.layers[cut].above in metals]
    return metals, cuts


def side_of(die, box):
    sides = []
    if box.left <= die.left:
        sides.append("W")
    if box.right >= die.right:
        sides.append("E")
    if box.bottom <= die.bottom:
        sides.append("S")
    if box.top >= die.top:
        sides.append("N")
    return "".join(sides) or "-"


# ---------------------------------------------------------------------------
# 1 Every shape under an obstruction or a pin of its own net
# ---------------------------------------------------------------------------

def check_cover(report, grid, gds, stack, abstract, design, placed, own, summary):
    obstructions = regions_by_layer(abstract.obstructions)
    pins = regions_by_layer((layer, polygon) for pin in abstract.pins.values() for layer, polygon in pin.shapes)
    extent = gds.top.bbox() + design.die
    for region in list(obstructions.values()) + list(pins.values()) + list(placed.values()):
        extent += region.bbox()
    extent = extent.enlarged(1000, 1000)

    holes = {}
    for metal in stack.metals:
        covered = obstructions.get(metal, db.Region()).dup()
        for pin in abstract.pins.values():
            net = pin_net(design, pin.name)
            mine = own.get(net, {}).get(metal, db.Region())
            for layer, polygon in pin.shapes:
                if layer == metal:
                    covered += db.Region(polygon) & mine
        holes[metal] = db.Region(extent) - covered

    die = db.Region(design.die)
    uncovered = {}
    for metal in stack.metals:
        indexes = gds.on_number(stack.number(metal))
        if not indexes and metal not in placed:
            report.result("1 cover " + metal, False, "no shapes on layer %d in the GDS" % stack.number(metal))
            continue
        count = gds.shapes(indexes).count() + placed.get(metal, db.Region()).count()
        near = gds.shapes(indexes, holes[metal]) + (placed.get(metal, db.Region()) & holes[metal])
        loose = (near & holes[metal]).merged()
        foreign = loose & pins.get(metal, db.Region())
        bare = loose - foreign
        outside = loose - die
        uncovered[metal] = grid.um2(loose.area())
        detail = "%d shapes, %.4f um2 under nothing, %.4f um2 under another net's pin" % (
            count, grid.um2(bare.area()), grid.um2(foreign.area()))
        if not loose.is_empty():
            detail += ", %.4f um2 of it outside the outline, at %s" % (grid.um2(outside.area()), samples(grid, loose))
        report.result("1 cover " + metal, loose.is_empty(), detail)

    for cut in stack.cuts:
        layer = stack.layers[cut]
        indexes = gds.on_number(layer.numbers)
        if not indexes and cut not in placed:
            report.result("1 cover " + cut, False, "no shapes on layer %d in the GDS" % layer.numbers)
            continue
        count = gds.shapes(indexes).count()
        either = (holes[layer.below] + holes[layer.above]).merged()
        near = gds.shapes(indexes, either) + (placed.get(cut, db.Region()) & either)
        low = (near & holes[layer.below]).merged()
        high = (near & holes[layer.above]).merged()
        detail = "%d cuts, %.4f um2 open on %s, %.4f um2 open on %s" % (
            count, grid.um2(low.area()), layer.below, grid.um2(high.area()), layer.above)
        if not (low + high).is_empty():
            detail += ", at %s" % samples(grid, low + high)
        report.result("1 cover " + cut, low.is_empty() and high.is_empty(), detail)
    summary["uncovered_um2"] = uncovered


# ---------------------------------------------------------------------------
# 2 Nothing of the core in the keep-out below the supply layers
# ---------------------------------------------------------------------------

def check_keepout_layout(report, grid, gds, stack, numbers, keepout, placement, exempt, placed_shapes, outlines):
    free_numbers = {stack.number(name) for name in exempt}
    outline_layers = {numbers[name] for name in ("BOUNDARY", "DIEAREA") if name in numbers}
    mapped = set(numbers.values())
    box = keepout.bbox()
    found = []
    skipped = []
    clear = 0
    for (number, datatype), index in sorted(gds.indexes.items()):
        inside = gds.shapes([index], db.Region(box)) & keepout
        if inside.is_empty():
            clear += 1
            continue
        label = "%d/%d" % (number, datatype)
        if number in free_numbers:
            continue
        if (number, datatype) in outline_layers:
            skipped.append("%s (outline)" % label)
        elif (number, datatype) not in mapped and (gds.shapes([index]) ^ placement).is_empty():
            skipped.append("%s (unmapped, the DEF placement blockage itself)" % label)
        else:
            found.append("%s %.4f um2 at %s" % (label, grid.um2(inside.area()), samples(grid, inside)))
    detail = "%s, %d layers clear, %s cross it" % (grid.box(box), clear, " ".join(exempt))
    if skipped:
        detail += ", not counted: " + ", ".join(skipped)
    if found:
        detail = "%d layers inside %s: %s" % (len(found), grid.box(box), "; ".join(found[:6]))
    report.result("2 keep-out layout", not found, detail)

    views = []
    for layer, polygon in placed_shapes:
        if layer in exempt:
            continue
        if not (db.Region(polygon) & keepout).is_empty():
            views.append("%s %s" % (layer, grid.box(polygon.bbox())))
    for outline in outlines:
        if not (db.Region(outline) & keepout).is_empty():
            views.append("outline %s" % grid.box(outline))
    report.result("2 keep-out macro views", not views,
                  "%d LEF shapes and %d outlines clear" % (len(placed_shapes), len(outlines)) if not views
                  else "%d inside: %s" % (len(views), "; ".join(views[:4])))


# ---------------------------------------------------------------------------
# 3 Openings of the abstract: the keep-out and the pin access cuts
# ---------------------------------------------------------------------------

def cut_bound(die, box, margin):
    bound = db.Region()
    if box.left <= die.left:
        bound.insert(db.Box(die.left, box.bottom - margin, box.right, box.top + margin))
    if box.right >= die.right:
        bound.insert(db.Box(box.left, box.bottom - margin, die.right, box.top + margin))
    if box.bottom <= die.bottom:
        bound.insert(db.Box(box.left - margin, die.bottom, box.right + margin, box.top))
    if box.top >= die.top:
        bound.insert(db.Box(box.left - margin, box.bottom, box.right + margin, die.top))
    if bound.is_empty():
        bound.insert(box)
    return bound


def check_openings(report, grid, stack, abstract, design, keepout, keepout_layers, exempt, summary):
    die = design.die
    obstructions = regions_by_layer(abstract.obstructions)
    openings = {}
    for metal in keepout_layers:
        spacing = stack.layers[metal].spacing
        if spacing is None:
            report.cannot("3 openings " + metal, "no minimum spacing for %s in the technology LEF" % metal)
            continue
        margin = CUT_SPACINGS * grid.microns("%.6f" % spacing)
        pins = [(pin.name, polygon.bbox()) for pin in abstract.pins.values() if pin.use not in SUPPLY_USES
                for layer, polygon in pin.shapes if layer == metal]
        pieces = (db.Region(die) - obstructions.get(metal, db.Region()) - keepout).merged()
        stray = db.Region()
        wide = db.Region()
        count = 0
        for piece in pieces.each():
            count += 1
            frame = piece.bbox()
            touching = [box for name, box in pins if frame.touches(box) and piece.touches(box)]
            if not touching:
                stray.insert(piece)
                continue
            bound = db.Region()
            for box in touching:
                bound += cut_bound(die, box, margin)
            wide += db.Region(piece) - bound
        openings[metal] = count
        detail = "%d openings, %d signal pins, %d beside no pin, %.4f um2 beyond the cut bound" % (
            count, len(pins), stray.count(), grid.um2(wide.area()))
        if not stray.is_empty():
            detail += ", beside no pin at %s" % samples(grid, stray)
        if not wide.is_empty():
            detail += ", beyond the bound at %s" % samples(grid, wide)
        report.result("3 openings " + metal, stray.is_empty() and wide.is_empty(), detail)
    summary["openings"] = openings

    for metal in exempt:
        if metal not in stack.metals:
            continue
        pins = region_of(polygon for pin in abstract.pins.values() for layer, polygon in pin.shapes
                         if layer == metal)
        gaps = (db.Region(die) - obstructions.get(metal, db.Region()) - pins).merged()
        detail = "outline covered by obstructions and pins" if gaps.is_empty() else \
            "%d gaps, %.4f um2, at %s" % (gaps.count(), grid.um2(gaps.area()), samples(grid, gaps))
        report.result("3 closed " + metal, gaps.is_empty(), detail)

    blocked = []
    for layer, region in sorted(obstructions.items()):
        if layer in exempt:
            continue
        inside = region & keepout
        if not inside.is_empty():
            blocked.append("%s %.4f um2" % (layer, grid.um2(inside.area())))
    for pin in abstract.pins.values():
        for layer, polygon in pin.shapes:
            if layer not in exempt and not (db.Region(polygon) & keepout).is_empty():
                blocked.append("pin %s on %s" % (pin.name, layer))
    report.result("3 keep-out open", not blocked,
                  "no obstruction or pin below %s in %s" % (" ".join(exempt), grid.box(keepout.bbox()))
                  if not blocked else "; ".join(blocked[:8]))

    closed = []
    for pin in abstract.pins.values():
        if pin.use in SUPPLY_USES:
            continue
        for layer, polygon in pin.shapes:
            inside = db.Region(polygon) & obstructions.get(layer, db.Region())
            if not inside.is_empty():
                closed.append("%s on %s %.4f um2" % (pin.name, layer, grid.um2(inside.area())))
    report.result("3 signal pins open", not closed,
                  "no signal pin under an obstruction" if not closed
                  else "%d obstructed: %s" % (len(closed), "; ".join(closed[:4])))


# ---------------------------------------------------------------------------
# 4 Pins against the final DEF
# ---------------------------------------------------------------------------

def check_pins(report, grid, abstract, design, own, summary):
    die = design.die
    expected = {name: pin for name, pin in design.pins.items() if not pin.supply}
    given = {name: pin for name, pin in abstract.pins.items() if pin.use not in SUPPLY_USES}
    wrong = []
    for name in sorted(set(expected) - set(given)):
        wrong.append("%s missing" % name)
    for name in sorted(set(given) - set(expected)):
        wrong.append("%s not a signal pin of the DEF" % name)
    unplaced = sorted(name for name, pin in expected.items() if not pin.placed or not pin.shapes)
    for name in unplaced:
        wrong.append("%s has no placed shape in the DEF" % name)
    for name in sorted(set(expected) & set(given)):
        want = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in expected[name].shapes)
        have = []
        for layer, polygon in given[name].shapes:
            if not polygon.is_box():
                wrong.append("%s has a polygon on %s" % (name, layer))
            box = polygon.bbox()
            have.append((layer, box.left, box.bottom, box.right, box.top))
        have.sort()
        if want != have:
            wrong.append("%s %s against %s" % (
                name, " ".join("%s %s" % (s[0], grid.box(db.Box(*s[1:]))) for s in have) or "no shape",
                " ".join("%s %s" % (s[0], grid.box(db.Box(*s[1:]))) for s in want)))
            continue
        sides = {side_of(die, box) for layer, box in expected[name].shapes}
        if "-" in sides:
            wrong.append("%s touches no edge" % name)
        if given[name].direction.split()[0] != expected[name].direction:
            wrong.append("%s is %s, the DEF says %s" % (name, given[name].direction, expected[name].direction))
    report.result("4 signal pins", not wrong,
                  "%d pins, same name, layer, rectangle, side and direction" % len(expected) if not wrong
                  else "%d of %d wrong: %s" % (len(wrong), len(expected), "; ".join(wrong[:5])))
    summary["signal_pins"] = len(expected)

    supply = {name: pin for name, pin in abstract.pins.items() if pin.use in SUPPLY_USES}
    wrong = []
    shapes = 0
    for name, pin in sorted(supply.items()):
        source = design.pins.get(name)
        if source is None or not source.supply:
            wrong.append("%s is no supply pin of the DEF" % name)
            continue
        if source.use in SUPPLY_USES and source.use != pin.use:
            wrong.append("%s is %s, the DEF says %s" % (name, pin.use, source.use))
        for layer, polygon in pin.shapes:
            shapes += 1
            off = db.Region(polygon) - own.get(source.net, {}).get(layer, db.Region())
            if not off.is_empty():
                wrong.append("%s %s %s off its net by %.4f um2" % (name, layer, grid.box(polygon.bbox()),
                                                                   grid.um2(off.area())))
    for name, source in sorted(design.pins.items()):
        if source.supply and name not in supply:
            wrong.append("%s missing" % name)
    report.result("4 supply pins", not wrong,
                  "%d pins, %d shapes, every one on its own net's DEF wiring or pin" % (len(supply), shapes)
                  if not wrong else "%d wrong: %s" % (len(wrong), "; ".join(wrong[:5])))
    summary["supply_pins"] = len(supply)
    summary["supply_shapes"] = shapes

    lost = []
    for name, source in sorted(design.pins.items()):
        if not source.supply or name not in supply:
            continue
        drawn = regions_by_layer(supply[name].shapes)
        for layer, box in source.shapes:
            missing = db.Region(box) - drawn.get(layer, db.Region())
            if not missing.is_empty():
                lost.append("%s %s %s" % (name, layer, grid.box(box)))
    count = sum(len(source.shapes) for source in design.pins.values() if source.supply)
    report.result("4 DEF supply shapes", not lost,
                  "%d shapes, every one under a pin of its net" % count if not lost
                  else "%d of %d not in the abstract: %s" % (len(lost), count, "; ".join(lost[:4])))


# ---------------------------------------------------------------------------
# 5 Outline
# ---------------------------------------------------------------------------

def check_outline(report, grid, gds, abstract, design):
    die = design.die
    width, height = die.width(), die.height()
    if abstract.size is None:
        report.result("5 size", False, "the abstract has no SIZE")
    else:
        report.result("5 size", abstract.size == (width, height), "SIZE %.3f BY %.3f, DIEAREA %.3f x %.3f um" % (
            grid.um(abstract.size[0]), grid.um(abstract.size[1]), grid.um(width), grid.um(height)))
    expected = (-die.left, -die.bottom)
    origin = abstract.origin if abstract.origin is not None else (0, 0)
    report.result("5 origin", origin == expected, "ORIGIN %s%s, DIEAREA from %s" % (
        grid.point(*origin), "" if abstract.origin is not None else " (absent, taken as 0 0)",
        grid.point(die.left, die.bottom)))
    if abstract.foreign is None:
        report.result("5 foreign cell", False, "the abstract has no FOREIGN")
    else:
        name, offset = abstract.foreign
        report.result("5 foreign cell", name == gds.top.name and offset == (0, 0),
                      "FOREIGN %s %s, GDS top cell %s" % (name, grid.point(*offset), gds.top.name))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check_rule_widths(report, tech_layers, abstract):
    """Each obstructed routing layer is read at its least width."""
    routing = {layer.name: layer for layer in tech_layers if layer.kind == "ROUTING"}
    layers = sorted({layer for layer, _ in abstract.obstructions if layer in routing},
                    key=lambda name: list(routing).index(name))
    if not layers:
        raise CheckError("the abstract obstructs no routing layer")
    for name in layers:
        least = routing[name].width
        if least is None:
            report.cannot("6 rule width %s" % name, "the technology LEF gives %s no WIDTH" % name)
            continue
        given = abstract.rule_widths.get(name)
        report.result("6 rule width %s" % name, given is not None and abs(given - least) < 5e-4,
                      "DESIGNRULEWIDTH %s, least width %.3f um" % ("none" if given is None else "%.3f um" % given,
                                                                    least))


def guarded(report, name, function, *arguments):
    try:
        return function(*arguments)
    except CheckError as error:
        report.cannot(name, str(error))
    except Exception as error:
        report.cannot(name, "%s: %s" % (type(error).__name__, error))
    return None


def default_layer_map(tech_lef):
    platform = os.path.dirname(os.path.dirname(os.path.abspath(tech_lef)))
    found = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if len(found) != 1:
        raise CheckError("no single KLayout technology file under %s; give --layer-map" % platform)
    return found[0]


def run(args, report, summary):
    for path in [args.lef, args.gds, args.def_file, args.tech_lef] + (args.macro_lef or []):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckError("%s not found or not readable" % path)

    layer_map = args.layer_map or default_layer_map(args.tech_lef)
    numbers = read_layer_map(layer_map)
    gds = Gds(args.gds)
    grid = Grid(gds.layout.dbu)
    tech_layers, tech_vias = read_tech(args.tech_lef, grid)
    stack = Stack(tech_layers, numbers)
    print("layers   %s, cuts %s, from %s" % (" ".join(stack.metals), " ".join(stack.cuts), layer_map))

    macros = {}
    for path in args.macro_lef or []:
        macros.update(read_lef(path, grid))
    design = read_def(args.def_file, grid, tech_vias)
    abstracts = read_lef(args.lef, grid)
    if design.name not in abstracts:
        raise CheckError("%s has no macro %s" % (args.lef, design.name))
    abstract = abstracts[design.name]
    if gds.top.name != design.name:
        raise CheckError("GDS top cell %s is not the DEF's design %s" % (gds.top.name, design.name))
    print("inputs   %s, %d pins, %d obstruction shapes; %d DEF pins; read in %.0f s" % (
        args.lef, len(abstract.pins), len(abstract.obstructions), len(design.pins), time.time() - summary["start"]))

    placed_shapes, outlines = placed_views(report, gds, design, macros)
    placed = regions_by_layer(placed_shapes)
    own = own_regions(design)
    keepout, placement, keepout_layers = find_keepout(design, stack)
    exempt_metals, exempt_cuts = exempt_layers(stack, keepout_layers)
    exempt = exempt_metals + exempt_cuts
    print("keep-out %s, blocked for placement and %s" % (grid.box(keepout.bbox()), " ".join(keepout_layers)))

    guarded(report, "1 cover", check_cover, report, grid, gds, stack, abstract, design, placed, own, summary)
    guarded(report, "2 keep-out", check_keepout_layout, report, grid, gds, stack, numbers, keepout, placement,
            exempt, placed_shapes, outlines)
    guarded(report, "3 openings", check_openings, report, grid, stack, abstract, design, keepout,
            keepout_layers, exempt, summary)
    guarded(report, "4 pins", check_pins, report, grid, abstract, design, own, summary)
    guarded(report, "5 outline", check_outline, report, grid, gds, abstract, design)
    guarded(report, "6 rule width", check_rule_widths, report, tech_layers, abstract)


def main():
    parser = argparse.ArgumentParser(description="Check the core's abstract LEF against its routed layout.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the core")
    parser.add_argument("--gds", required=True, help="routed layout, cells merged")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--macro-lef", action="append", help="LEF of a macro left empty in the GDS")
    parser.add_argument("--layer-map", help="KLayout technology file or NAME : L/D lines")
    parser.add_argument("--result", help="JSON verdict for the exit criteria")
    args = parser.parse_args()

    report = Report()
    summary = {"start": time.time()}
    if db is None:
        report.cannot("inputs", "KLayout's Python module is not importable by %s" % sys.executable)
    else:
        try:
            run(args, report, summary)
        except CheckError as error:
            report.cannot("inputs", str(error))
        except Exception as error:
            report.cannot("inputs", "%s: %s" % (type(error).__name__, error))
    seconds = time.time() - summary.pop("start")
    if not report.results:
        report.cannot("inputs", "no check ran")

    openings = summary.get("openings", {})
    uncovered = summary.get("uncovered_um2", {})
    print("summary  %s signal pins and %s supply pins (%s shapes) compared; openings %s; "
          "uncovered um2 %s; %.0f s" % (
              summary.get("signal_pins", "no"), summary.get("supply_pins", "no"), summary.get("supply_shapes", 0),
              " ".join("%s %d" % item for item in openings.items()) or "not counted",
              " ".join("%s %.4f" % item for item in uncovered.items()) or "not measured", seconds))
    verdict = "FAIL" if report.failed else "PASS"
    print("abstract check %s: %d checks, %d failed" % (verdict, len(report.results), report.failed))

    if args.result:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
            with open(args.result, "w") as handle:
                json.dump({"check": "abstract", "verdict": verdict, "abstract": args.lef, "seconds": round(seconds),
                           "results": report.results, **summary}, handle, indent=2)
                handle.write("\n")
        except OSError as error:
            print("abstract check FAIL: result not written: %s" % error)
            return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
