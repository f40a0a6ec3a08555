#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed level
# ---------------------------------------------------------------------------
"""Floorplan and scan targets of a placed nc_core or nc_tile."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

LEVELS = {
    "core": {
        "design": "nc_core",
        "utilization": 0.63,
        "top_layer": "M7",
        "chains": 16,
        "tile_chains": 2,
    },
    "tile": {
        "design": "nc_tile",
        "utilization": 0.69,
        "top_layer": "M5",
        "chains": 2,
    },
}

UTILIZATION_BAND = 0.03      # either side of the starting target
KEEPOUT = 30.0               # southwest square, um
KEEPOUT_LAYERS = ["M%d" % level for level in range(1, 8)]
CHANNEL_LIMIT = 12.0         # plain channels between slices, um
STRIP_HEIGHT = 30.0          # south strip under the slices, um
TOLERANCE = 0.005            # um

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> (direction, [(layer, x1, y1, x2, y2)])
        self.obstructions = {}  # layer -> [(x1, y1, x2, y2)]


def read_lef(paths):
    """Macros by name, and site heights by name."""
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("LEF not found: %s" % path)
        macro = None
        site = None
        pin = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    sites[site] = float(words[3])
                elif site is not None and key == "END":
                    site = None
                elif key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                    in_obs = False
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None and not in_obs:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INOUT", []]
                elif key == "DIRECTION" and pin is not None:
                    macro.pins[pin][0] = words[1]
                elif key == "OBS":
                    in_obs = True
                    pin = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and (pin is not None or in_obs):
                    x1, y1, x2, y2 = (float(w) for w in words[1:5])
                    if in_obs:
                        macro.obstructions.setdefault(layer, []).append((x1, y1, x2, y2))
                    else:
                        macro.pins[pin][1].append((layer, x1, y1, x2, y2))
                elif key == "END":
                    if len(words) > 1 and words[1] == pin:
                        pin = None
                    elif len(words) > 1 and words[1] == macro.name:
                        macro = None
                    elif in_obs and len(words) == 1:
                        in_obs = False
    return macros, sites


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}    # name -> (master, x, y, orient, status)
        self.pins = {}          # name -> (direction, layer, box)
        self.nets = {}          # name -> [(instance or 'PIN', pin)]
        self.blockages = []     # (layer or 'PLACEMENT', box)


def statements(text):
    """Split a DEF section body into statements that start with '-'."""
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def transform(orient, dx, dy):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (-dy, -dx), "FE": (dy, dx),
    }[orient]


def read_def(path):
    if not os.path.exists(path):
        raise CheckError("DEF not found: %s" % path)
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CheckError("%s has no rectangular DIEAREA" % path)
    design.die = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, rows, step_x, step_y = match.groups()
        design.rows.append((int(x) / scale, int(y) / scale, int(count) * int(step_x) / scale, site))

    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale,
                            words[index + 5], word)
        if location is None:
            design.components[name] = (master, None, None, None, "UNPLACED")
        else:
            design.components[name] = (master,) + location

    for words in statements(section(text, "PINS")):
        name = words[0]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        layer = None
        shape = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER" and shape is None:
                layer = words[index + 1]
                shape = tuple(int(words[i]) / scale for i in (index + 3, index + 4, index + 7, index + 8))
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        if shape is None or place is None:
            design.pins[name] = (direction, None, None)
            continue
        x, y, orient = place
        corners = [transform(orient, shape[0], shape[1]), transform(orient, shape[2], shape[3])]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        design.pins[name] = (direction, layer, box)

    for words in statements(section(text, "NETS")):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = connections

    for words in statements(section(text, "BLOCKAGES")):
        kind = words[0]
        layer = words[1] if kind == "LAYER" else "PLACEMENT"
        for index, word in enumerate(words):
            if word == "RECT":
                box = tuple(int(words[i]) / scale for i in (index + 2, index + 3, index + 6, index + 7))
                design.blockages.append((layer, box))
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def component_box(design, macros, name):
    master, x, y, orient, status = design.components[name]
    macro = macros[master]
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + macro.width, y + macro.height)
    return (x, y, x + macro.height, y + macro.width)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and
            outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def is_macro(macros, master):
    return macros[master].kind.startswith("BLOCK")


def bus_bits(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, good, detail):
        print("%-10s %-24s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failed += 1

    def cannot(self, name, reason):
        self.result(name, False, "cannot run: %s" % reason)


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

def cell_area(design, macros):
    cells = 0.0
    blocks = 0.0
    for name, (master, x, y, orient, status) in design.components.items():
        macro = macros[master]
        if is_macro(macros, master):
            blocks += macro.width * macro.height
        elif not macro.kind.startswith("CORE SPACER"):
            cells += macro.width * macro.height
    return cells, blocks


def core_box(design, sites):
    """Bounding box of the placement rows."""
    if not design.rows:
        return design.die
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[0] + r[2] for r in design.rows), max(r[1] + sites.get(r[3], 0.0) for r in design.rows))


def check_utilization(report, level, floorplan, macros, sites, tile_area):
    target = LEVELS[level]["utilization"]
    core = core_box(floorplan, sites)
    cells, blocks = cell_area(floorplan, macros)
    if level == "core":
        tiles = [n for n, c in floorplan.components.items() if c[0] == "nc_tile"]
        sram = sum(area_of(component_box(floorplan, macros, n)) for n, c in floorplan.components.items()
                   if is_macro(macros, c[0]) and c[0] != "nc_tile")
        used = cells + len(tiles) * tile_area + sram
        detail = "(top %.0f + tiles %d x %.0f + SRAM %.0f) / core %.0f um2" % (
            cells, len(tiles), tile_area, sram, area_of(core))
    else:
        used = cells
        detail = "cells %.0f / core %.0f um2" % (cells, area_of(core))
    value = used / area_of(core)
    good = abs(value - target) <= UTILIZATION_BAND + 1e-9
    report.result("utilization", good, "%.1f%% against %.0f%% +- %.0f: %s" % (
        100 * value, 100 * target, 100 * UTILIZATION_BAND, detail))


def tile_cell_area(path, macros):
    tile = read_def(path)
    cells, blocks = cell_area(tile, macros)
    return cells


# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

def check_keepout(report, design, macros):
    square = (design.die[0], design.die[1], design.die[0] + KEEPOUT, design.die[1] + KEEPOUT)
    inside = [n for n, c in design.components.items()
              if c[1] is not None and overlaps(component_box(design, macros, n), square)]
    report.result("keep-out cells", not inside,
                  "%d cells in the %.0f x %.0f um keep-out%s" % (
                      len(inside), KEEPOUT, KEEPOUT, (": " + ", ".join(sorted(inside)[:5])) if inside else ""))
    missing = []
    for layer in KEEPOUT_LAYERS + ["PLACEMENT"]:
        if not any(l == layer and covers(box, square) for l, box in design.blockages):
            missing.append(layer)
    report.result("keep-out blockages", not missing,
                  "blocked on M1-M7 and placement" if not missing else "no blockage on " + " ".join(missing))


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def edge_of(design, box):
    x1, y1, x2, y2 = design.die
    if box[0] <= x1 + TOLERANCE:
        return "W"
    if box[2] >= x2 - TOLERANCE:
        return "E"
    if box[1] <= y1 + TOLERANCE:
        return "S"
    if box[3] >= y2 - TOLERANCE:
        return "N"
    return None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_pin_rules(report, design, rules, pairs):
    """rules: name -> (edge, allowed layers, group); pairs: [(a, b, axis)]."""
    wrong = []
    layers = defaultdict(set)
    for name, (direction, layer, box) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if name not in rules:
            wrong.append("%s has no rule" % name)
            continue
        edge, allowed, group, extra = rules[name]
        if box is None:
            wrong.append("%s is not placed" % name)
            continue
        side = edge_of(design, box)
        if side != edge or layer not in allowed or (extra and not extra(box)):
            wrong.append("%s on %s %s" % (name, side, layer))
        layers[group].add(layer)
    for name in rules:
        if name not in design.pins:
            wrong.append("%s missing" % name)
    outside = sorted(name for name, (direction, layer, box) in design.pins.items()
                     if box is not None and not covers(design.die, box))
    report.result("pins inside the die", not outside,
                  "every pin shape" if not outside else "%d reach outside, first %s" % (len(outside), outside[0]))
    report.result("pin sides and layers", not wrong,
                  "%d pins" % len(rules) if not wrong else "%d wrong: %s" % (len(wrong), "; ".join(wrong[:6])))
    mixed = ["%s on %s" % (group, " ".join(sorted(l for l in found if l)))
             for group, found in sorted(layers.items()) if len(found) > 1]
    report.result("pin layers per group", not mixed, "one layer a group" if not mixed else "; ".join(mixed))
    unmatched = []
    for first, second, axis in pairs:
        if first not in design.pins or second not in design.pins or design.pins[first][2] is None \
                or design.pins[second][2] is None:
            unmatched.append("%s/%s missing" % (first, second))
            continue
        a = centre(design.pins[first][2])[axis]
        b = centre(design.pins[second][2])[axis]
        if abs(a - b) > TOLERANCE or design.pins[first][1] != design.pins[second][1]:
            unmatched.append("%s %.3f / %s %.3f" % (first, a, second, b))
    report.result("pin pairs", not unmatched,
                  "%d pairs at equal offsets and layers" % len(pairs) if not unmatched
                  else "%d unmatched: %s" % (len(unmatched), "; ".join(unmatched[:4])))


def core_pin_rules(design):
    rules = {}
    pairs = []
    east_of_keepout = lambda box: box[0] >= design.die[0] + KEEPOUT - TOLERANCE
    partner = {"e": "w", "w": "e", "n": "s", "s": "n"}
    flip = {"in": "out", "out": "in"}
    for name in design.pins:
        if name in ("VDD", "VSS"):
            continue
        match = re.match(r"^mesh_([nesw])_(in|out)_(\w+?)(\[\d+\])?$", name)
        if match:
            side, way, field, bit = match.groups()
            horizontal = side in "ew"
            allowed = ("M4", "M6") if horizontal else ("M5", "M7")
            group = "west/east links" if horizontal else "north/south links"
            rules[name] = (side.upper(), allowed, group, None)
            if side in "es":
                other = "mesh_%s_%s_%s%s" % (partner[side], flip[way], field, bit or "")
                pairs.append((name, other, 1 if horizontal else 0))
        else:
            rules[name] = ("S", ("M3", "M5", "M7"), "south edge", east_of_keepout)
    return rules, pairs


def tile_pin_rules(design, macros):
    rules = {}
    pairs = []
    for name in design.pins:
        if name in ("VDD", "VSS"):
            continue
        base, bit = bus_bits(name)
        if base == "weight":
            rules[name] = ("W" if bit < 128 else "E", ("M4",), "weight", None)
            if bit < 128:
                pairs.append((name, "weight[%d]" % (bit + 128), 1))
        else:
            rules[name] = ("N", ("M5",), "north edge", None)
    return rules, pairs


def check_weight_heights(report, design, macros):
    """Tile weight pins must face rd_out of fakeram_256x128."""
    sram = macros.get("fakeram_256x128")
    if sram is None:
        report.cannot("weight pin heights", "fakeram_256x128 LEF not read")
        return
    wrong = []
    for bit in range(128):
        shapes = sram.pins.get("rd_out[%d]" % bit, [None, []])[1]
        if not shapes or "weight[%d]" % bit not in design.pins or design.pins["weight[%d]" % bit][2] is None:
            wrong.append("weight[%d] missing" % bit)
            continue
        expected = (shapes[0][2] + shapes[0][4]) / 2 + design.die[1]
        found = centre(design.pins["weight[%d]" % bit][2])[1]
        if abs(expected - found) > TOLERANCE:
            wrong.append("weight[%d] at %.3f, rd_out at %.3f" % (bit, found, expected))
    report.result("weight pin heights", not wrong,
                  "128 pairs face rd_out" if not wrong else "%d off: %s" % (len(wrong), "; ".join(wrong[:3])))


# ---------------------------------------------------------------------------
# Macros and slices (core)
# ---------------------------------------------------------------------------

def clusters(values, gap):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def check_slices(report, design, macros):
    names = design.components
    tiles = sorted((n for n, c in names.items() if re.match(r"^u_tile(\d+)$", n)), key=lambda n: int(n[6:]))
    if len(tiles) != 8:
        report.cannot("slices", "found %d tiles" % len(tiles))
        return
    weight = {}
    for name in names:
        match = re.match(r"^u_feeder(\d+)[./\\]+u_weight_sram([01])[./\\]+u_macro$", name)
        if match:
            weight[(int(match.group(1)), int(match.group(2)))] = name

    slices = {}
    problems = []
    for tile in tiles:
        number = int(tile[6:])
        if (number, 0) not in weight or (number, 1) not in weight:
            problems.append("%s lacks its weight SRAMs" % tile)
            continue
        west, east = weight[(number, 0)], weight[(number, 1)]
        boxes = {role: component_box(design, macros, n) for role, n in (("tile", tile), ("west", west), ("east", east))}
        orients = {role: names[n][3] for role, n in (("tile", tile), ("west", west), ("east", east))}
        west_gap = boxes["tile"][0] - boxes["west"][2]
        east_gap = boxes["east"][0] - boxes["tile"][2]
        if not (0 < west_gap <= CHANNEL_LIMIT and 0 < east_gap <= CHANNEL_LIMIT):
            problems.append("%s feeder channels %.2f and %.2f um" % (tile, west_gap, east_gap))
        flipped = orients["tile"] == "FS"
        if flipped:
            planned = {"tile": "FS", "west": "S", "east": "FS"}
            aligned = abs(boxes["tile"][3] - boxes["west"][3]) <= TOLERANCE and \
                abs(boxes["tile"][3] - boxes["east"][3]) <= TOLERANCE
        else:
            planned = {"tile": "N", "west": "FN", "east": "N"}
            aligned = abs(boxes["tile"][1] - boxes["west"][1]) <= TOLERANCE and \
                abs(boxes["tile"][1] - boxes["east"][1]) <= TOLERANCE
        if orients != planned:
            problems.append("%s orientations %s" % (tile, " ".join(
                "%s %s" % (role, ORIENTATIONS.get(orients[role], orients[role])) for role in ("west", "tile", "east"))))
        if not aligned:
            problems.append("%s pin edges of tile and SRAMs not level" % tile)
        box = (boxes["west"][0], min(b[1] for b in boxes.values()), boxes["east"][2], max(b[3] for b in boxes.values()))
        slices[tile] = (box, flipped)

    if len(slices) == 8:
        columns = clusters([b[0] for b, f in slices.values()], CHANNEL_LIMIT)
        rows = clusters([b[1] for b, f in slices.values()], CHANNEL_LIMIT)
        if len(columns) != 3 or len(rows) != 3:
            problems.append("slices form %d columns and %d rows" % (len(columns), len(rows)))
        else:
            place = {}
            for tile, (box, flipped) in slices.items():
                column = next(i for i, g in enumerate(columns) if box[0] in g)
                row = next(i for i, g in enumerate(rows) if box[1] in g)
                place[(column, row)] = tile
                if flipped != (row == 2):
                    problems.append("%s in row %d is %s" % (tile, row, "flipped" if flipped else "not flipped"))
                if box[1] < design.die[1] + STRIP_HEIGHT - TOLERANCE:
                    problems.append("%s reaches into the south strip" % tile)
            if (1, 1) in place or len(place) != 8:
                problems.append("the centre place is not free for the hub")
            for (column, row), tile in place.items():
                for neighbour, axis in (((column + 1, row), 0), ((column, row + 1), 1)):
                    if neighbour not in place:
                        continue
                    a = slices[tile][0]
                    b = slices[place[neighbour]][0]
                    gap = b[axis] - a[axis + 2]
                    if not (0 <= gap <= CHANNEL_LIMIT + TOLERANCE):
                        problems.append("channel %s to %s %.2f um" % (tile, place[neighbour], gap))
            report.result("channels", not any(p.startswith("channel") for p in problems),
                          "between slices %.2f to %.2f um" % channel_range(slices, place))
            if (0, 1) in place and (2, 1) in place and (1, 0) in place and (1, 2) in place:
                hub = (slices[place[(0, 1)]][0][2], slices[place[(1, 0)]][0][3],
                       slices[place[(2, 1)]][0][0], slices[place[(1, 2)]][0][1])
                hub_srams = [n for n, c in names.items() if is_macro(macros, c[0]) and c[0].startswith("fakeram7_")]
                outside = [n for n in hub_srams if not covers(hub, component_box(design, macros, n))]
                turned = [n for n in hub_srams if names[n][3] not in ("N", "FN")]
                if len(hub_srams) != 5 or outside or turned:
                    problems.append("hub SRAMs: %d found, outside the hub %s, turned %s" % (
                        len(hub_srams), " ".join(outside) or "none", " ".join(turned) or "none"))
    report.result("macros in slices", not problems,
                  "8 slices in a 3 x 3 arrangement, north row flipped, hub SRAMs in the centre" if not problems
                  else "; ".join(problems[:5]))


def channel_range(slices, place):
    gaps = []
    for (column, row), tile in place.items():
        for neighbour, axis in (((column + 1, row), 0), ((column, row + 1), 1)):
            if neighbour in place:
                gaps.append(slices[place[neighbour]][0][axis] - slices[tile][0][axis + 2])
    return (min(gaps), max(gaps)) if gaps else (0.0, 0.0)


# ---------------------------------------------------------------------------
# Routing layer settings
# ---------------------------------------------------------------------------

def check_layers(report, level, flow_dir, macros, design):
    top = LEVELS[level]["top_layer"]
    scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    settings = []
    for path in scripts:
        with open(path) as handle:
            for line in handle:
                match = re.search(r"^\s*set_routing_layers\s.*-signal\s+(M\d)-(M\d)", line)
                if match:
                    settings.append((os.path.basename(path), match.group(1), match.group(2)))
    if not settings:
        report.cannot("routing layers", "no set_routing_layers -signal in %s" % flow_dir)
        return
    wrong = ["%s %s-%s" % s for s in settings if s[2] != top or s[1] not in ("M1", "M2")]
    report.result("routing layers", not wrong,
                  "signals %s-%s in %d scripts" % (settings[0][1], settings[0][2], len(settings)) if not wrong
                  else "not M1-%s: %s" % (top, "; ".join(wrong)))
    if level == "core":
        low = []
        for name, (master, x, y, orient, status) in design.components.items():
            if master != "nc_tile":
                continue
            blocked = set(macros[master].obstructions)
            needed = {"M%d" % number for number in range(1, 6)}
            if not needed <= blocked:
                low.append(master)
        low = sorted(set(low))
        report.result("tile layers", not low,
                      "tile abstract blocks M1-M5, so top wires cross on M6 and M7" if not low
                      else "abstract %s leaves some of M1-M5 open" % " ".join(low))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF[HL]")
PASS_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)")
LATCH = re.compile(r"^DLL|^DHL")
# First stage of a two-flop synchronizer (nc_sync2, nc_reset_sync)
SYNCHRONIZER_FIRST = re.compile(r"(^|[./])meta(\$|$)")


def check_scan(report, level, design, macros):
    expected = LEVELS[level]["chains"]
    sinks = defaultdict(list)      # net -> [(instance, pin)]
    net_of = {}                    # (instance, pin) -> net
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                direction = design.pins.get(pin, ("INOUT",))[0]
                if direction == "OUTPUT":
                    sinks[net].append((instance, pin))
                continue
            master = design.components.get(instance, (None,))[0]
            if master is None or master not in macros:
                continue
            pin_direction = macros[master].pins.get(pin, ["INOUT"])[0]
            if pin_direction == "INPUT":
                sinks[net].append((instance, pin))

    flops = {n for n, c in design.components.items() if SCAN_FLOP.match(c[0])}
    plain = sorted(n for n, c in design.components.items()
                   if re.match(r"^(DFF|SDFF)", c[0]) and not SCAN_FLOP.match(c[0]))
    clock_of = {}
    for flop in flops:
        clock_of[flop] = clock_root(design, macros, net_of, flop)

    chains = []
    seen = set()
    tile_chains = set()
    problems = []
    for index in range(expected):
        port = "scan_in[%d]" % index
        net = net_of.get(("PIN", port))
        if net is None:
            problems.append("%s is not connected" % port)
            continue
        count = 0
        clocks = []
        tiles = 0
        end = None
        last_stage = None
        while net is not None:
            targets, latched = scan_targets(design, macros, sinks, net_of, net)
            if latched:
                clocks.append("latch")
            if len(targets) != 1:
                problems.append("chain %d: %d scan loads after %s" % (index, len(targets), net))
                break
            instance, pin = targets[0]
            if instance == "PIN":
                end = pin
                break
            master = design.components[instance][0]
            if instance in seen:
                problems.append("chain %d loops at %s" % (index, instance))
                break
            seen.add(instance)
            if SCAN_FLOP.match(master):
                count += 1
                clocks.append(clock_of[instance])
                last_stage = instance
                net = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
            else:
                base, bit = bus_bits(pin)
                tile_chains.add((instance, bit))
                seen.discard(instance)
                tiles += 1
                clocks.append("latch")
                last_stage = None
                net = net_of.get((instance, "scan_out[%d]" % bit))
        if end != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end))
        elif last_stage is not None and SYNCHRONIZER_FIRST.search(last_stage.replace("\\", "")):
            problems.append("chain %d ends on the synchronizer stage %s" % (index, last_stage))
        switches = [i for i in range(1, len(clocks))
                    if clocks[i] != clocks[i - 1] and "latch" not in (clocks[i], clocks[i - 1])]
        if switches:
            problems.append("chain %d changes clock without a lockup latch" % index)
        chains.append((count, tiles))
    loose = sorted(flops - seen)
    if loose:
        problems.append("%d scan flip-flops on no chain, first %s" % (len(loose), loose[0]))
    if level == "core":
        tiles = [n for n, c in design.components.items() if c[0] == "nc_tile"]
        wanted = len(tiles) * LEVELS["core"]["tile_chains"]
        if len(tile_chains) != wanted or any(t != 1 for c, t in chains):
            problems.append("%d of %d tile chains on the core chains, %s a chain" % (
                len(tile_chains), wanted, "/".join(str(t) for c, t in chains)))
    ports = len([p for p in design.pins if p.startswith("scan_in[")])
    if ports != expected:
        problems.append("%d scan_in ports" % ports)
    counts = [c for c, t in chains]
    report.result("scan chains", not problems,
                  "%d chains, %d to %d flip-flops, %d scan flip-flops in all%s" % (
                      len(chains), min(counts or [0]), max(counts or [0]), len(flops),
                      (", %d plain flip-flops" % len(plain)) if plain else "") if not problems
                  else "; ".join(problems[:4]))


def scan_targets(design, macros, sinks, net_of, net):
    """Scan inputs fed by a net, through buffers, inverters and lockup latches."""
    found = []
    latched = False
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited or len(visited) > 20000:
            continue
        visited.add(current)
        for instance, pin in sinks[current]:
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append((instance, pin))
                continue
            master = design.components[instance][0]
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append((instance, pin))
            elif is_macro(macros, master):
                if pin.startswith("scan_in["):
                    found.append((instance, pin))
            elif PASS_CELL.match(master) or LATCH.match(master):
                latched = latched or bool(LATCH.match(master))
                following = net_of.get((instance, output_pin(macros[master])))
                if following is not None:
                    pending.append(following)
    return found, latched


def output_pin(macro):
    outputs = [p for p, (direction, shapes) in macro.pins.items() if direction == "OUTPUT"]
    return outputs[0] if outputs else None


def clock_root(design, macros, net_of, flop):
    """Port that clocks a flip-flop, through buffers, inverters and clock gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if design.pins.get(pin, ("",))[0] == "INPUT":
                    return pin
                continue
            master = design.components.get(instance, (None,))[0]
            if master in macros and macros[master].pins.get(pin, ["INOUT"])[0] == "OUTPUT":
                driver = (instance, master)
        if driver is None:
            return None
        instance, master = driver
        source_pin = "CLK" if master.startswith("ICG") else "A"
        net = net_of.get((instance, source_pin))
    return None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def default_lefs(level):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    files = [os.environ.get("TECH_LEF") or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    if level == "core":
        files.append(os.path.join("build", "nc_tile", "views", "nc_tile.lef"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="placed", help="placed DEF (build/LEVEL/placed.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (build/LEVEL/floorplan.def)")
    parser.add_argument("--tile-def", help="tile floorplan DEF for the tile cell area (build/nc_tile/floorplan.def)")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's and views)")
    parser.add_argument("--flow", help="flow scripts of the level (flow/core or flow/tile)")
    args = parser.parse_args()

    level = args.level
    design_name = LEVELS[level]["design"]
    folder = os.path.join("build", design_name)
    placed_path = args.placed or os.path.join(folder, "placed.def")
    floorplan_path = args.floorplan or os.path.join(folder, "floorplan.def")
    tile_path = args.tile_def or os.path.join("build", "nc_tile", "floorplan.def")
    flow_dir = args.flow or os.path.join("flow", level)

    report = Report()
    try:
        macros, sites = read_lef(args.lef or default_lefs(level))
        design = read_def(placed_path)
        floorplan = read_def(floorplan_path)
        for master in sorted({c[0] for c in list(design.components.values()) + list(floorplan.components.values())}):
            if master not in macros:
                raise CheckError("no LEF for %s" % master)
    except CheckError as error:
        report.cannot("inputs", str(error))
        print("floorplan check of %s FAILED" % design_name)
        return 1

    print("floorplan check of %s: %s, %.3f x %.3f um" % (
        design_name, placed_path, design.die[2] - design.die[0], design.die[3] - design.die[1]))

    unplaced = [n for n, c in design.components.items() if c[4] == "UNPLACED"]
    report.result("placement", not unplaced, "%d instances, %d unplaced" % (len(design.components), len(unplaced)))

    if level == "core":
        try:
            tile_area = tile_cell_area(tile_path, macros)
            check_utilization(report, level, floorplan, macros, sites, tile_area)
        except CheckError as error:
            report.cannot("utilization", str(error))
        check_keepout(report, design, macros)
        rules, pairs = core_pin_rules(design)
        check_pin_rules(report, design, rules, pairs)
        check_slices(report, design, macros)
    else:
        check_utilization(report, level, floorplan, macros, sites, 0.0)
        rules, pairs = tile_pin_rules(design, macros)
        check_pin_rules(report, design, rules, pairs)
        check_weight_heights(report, design, macros)

    check_layers(report, level, flow_dir, macros, design)
    check_scan(report, level, design, macros)

    print("floorplan check of %s %s" % (design_name, "FAILED" if report.failed else "passed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
