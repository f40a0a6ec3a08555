#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grid_transient.py    Supply grid droop over the clk edge in ngspice
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

from spare_report import Layout, read_lefs
from utilization import kit_lefs

CORNER = "TT"
NETS = ("VDD", "VSS")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SKIPPED = re.compile(r"^(FILLER|TAPCELL)")
SRAM = re.compile(r"^fakeram")
RAIL_PITCH = 540
QUOTED = 5

# Per-length resistance of M1 to M7 (kohm/um) and per-cut resistance of V1 to
# V8 (kohm) come from the platform's setRC.tcl. The technology LEF gives each
# layer's width, which turns the per-length figure into ohm per square. M8
# and M9 have no entry there: their figures are the extraction rules' values.
SET_RC = "setRC.tcl"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
UPPER_RC = {"M8": 8.4e-3, "M9": 8.9e-3}


def fail(message):
    print(f"grid_transient: FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"  {message}", flush=True)


# ---------------------------------------------------------------------------
# Kit resistances
# ---------------------------------------------------------------------------

def kit_resistance(platform):
    rc_path = os.path.join(platform, SET_RC)
    lef_path = os.path.join(platform, TECH_LEF)
    for path in (rc_path, lef_path):
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(rc_path) as handle:
        rc = handle.read()
    with open(lef_path) as handle:
        lef = handle.read()
    per_length = {layer: float(value) for layer, value in
                  re.findall(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", rc, re.M)}
    per_cut = {layer: float(value) * 1000.0 for layer, value in
               re.findall(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", rc, re.M)}
    per_length.update(UPPER_RC)
    sheet = {}
    for layer in [f"M{index}" for index in range(1, 10)]:
        block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}", lef, re.M | re.S)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", block.group(1), re.M) if block else None
        if not width or layer not in per_length:
            fail(f"no width in {lef_path} or resistance in {rc_path} for {layer}")
        sheet[layer] = per_length[layer] * 1000.0 * float(width.group(1))
    missing = [f"V{index}" for index in range(1, 9) if f"V{index}" not in per_cut]
    if missing:
        fail(f"{rc_path} gives no resistance for {', '.join(missing)}")
    return sheet, per_cut


# ---------------------------------------------------------------------------
# DEF supply nets: wires and vias
# ---------------------------------------------------------------------------

class Supply:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.vias = {}
        section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
            name, body = match.groups()
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body)
                spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body)
                columns = int(rowcol.group(2)) if rowcol else 1
                span = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1)) if size and spacing else 0
                self.vias[name] = (layers.group(1), layers.group(2), layers.group(3), cuts, span)
            else:
                rects = re.findall(r"RECT\s+(\S+)\s+\(", body)
                metals = sorted({layer for layer in rects if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
                cut = [layer for layer in rects if layer.startswith("V")]
                if len(metals) != 2 or not cut:
                    fail(f"{path}: via {name} has no two metals and a cut")
                self.vias[name] = (metals[0], cut[0], metals[1], len(cut), 0)
        section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no SPECIALNETS section")
        self.wires = {net: [] for net in NETS}
        self.via_points = {net: [] for net in NETS}
        for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
            net = block.split()[0]
            if net not in NETS:
                continue
            for entry in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", block)[1:]:
                head = re.match(r"\s*(\S+)\s+(\d+)(.*)", entry, re.S)
                if not head:
                    continue
                layer, width, rest = head.group(1), int(head.group(2)), head.group(3)
                if "DRCFILL" in rest:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
                via = re.search(r"\)\s*([A-Za-z]\S*)\s*(?:;|$)", rest.strip() + " ")
                coordinates = []
                for x, y in points:
                    last = coordinates[-1] if coordinates else (0, 0)
                    coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if via and via.group(1) in self.vias:
                    self.via_points[net].append((via.group(1), coordinates[-1][0], coordinates[-1][1]))
                    continue
                shape = re.search(r"SHAPE\s+(\S+)", rest)
                for start, end in zip(coordinates, coordinates[1:]):
                    self.wires[net].append((layer, width, start, end, shape.group(1) if shape else "ROUTE"))
        for net in NETS:
            if not self.wires[net]:
                fail(f"{path}: no {net} wires in SPECIALNETS")


def transform(point, origin, orientation, size):
    x, y = point
    width, height = size
    if orientation == "N":
        return origin[0] + x, origin[1] + y
    if orientation == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orientation == "FN":
        return origin[0] + width - x, origin[1] + y
    if orientation == "FS":
        return origin[0] + x, origin[1] + height - y
    fail(f"orientation {orientation} of a tile is not handled")


# ---------------------------------------------------------------------------
# Grid: nodes on wires at every via and cell tap, merged per lumping pitch
# ---------------------------------------------------------------------------

class Grid:
    def __init__(self, sheet, per_cut, lump_rows, rail_tap=0):
        self.rail_tap = rail_tap
        self.sheet = sheet
        self.per_cut = per_cut
        self.lump = lump_rows * RAIL_PITCH
        self.nodes = {}
        self.resistors = defaultdict(float)
        self.wires = {net: [] for net in NETS}
        self.vias = {net: [] for net in NETS}
        self.sources = {net: [] for net in NETS}
        self.rail_layers = {}
        self.missing = []

    def snap(self, layer, x, y):
        if self.lump > RAIL_PITCH and int(layer[1:]) <= 5:
            y = (y // self.lump) * self.lump + self.lump // 2
        return layer, x, y

    def node(self, net, layer, x, y):
        key = (net,) + self.snap(layer, x, y)
        index = self.nodes.get(key)
        if index is None:
            index = self.nodes[key] = len(self.nodes)
        return index

    def add_level(self, supply, origin=(0, 0), orientation="N", size=(0, 0), name=""):
        for net in NETS:
            for layer, width, start, end, shape in supply.wires[net]:
                start, end = transform(start, origin, orientation, size), transform(end, origin, orientation, size)
                self.wires[net].append([layer, width, start, end, shape, name])
            for via, x, y in supply.via_points[net]:
                bottom, cut, top, cuts, span = supply.vias[via]
                self.vias[net].append((bottom, cut, top, cuts, span) + transform((x, y), origin, orientation, size)
                                      + (name,))

    def build(self):
        for net in NETS:
            self.build_net(net)

    def build_net(self, net):
        wires = self.wires[net]

        # M1 rails that an M1-M2 via array covers run in parallel with their
        # M2 rail, so both take the M2 nodes
        arrays = defaultdict(list)
        for bottom, cut, top, cuts, span, x, y, _ in self.vias[net]:
            if (bottom, top) == ("M1", "M2") and span > 0:
                arrays[y].append((x - span // 2, x + span // 2))
        for wire in wires:
            layer, width, start, end = wire[:4]
            if layer == "M1" and start[1] == end[1]:
                low, high = sorted((start[0], end[0]))
                if any(left <= low + 100 and right >= high - 100 for left, right in arrays.get(start[1], [])):
                    wire[0] = "M2"

        # Wires by layer and centre line, for the vias to land on
        lines = defaultdict(list)
        taps = [[] for _ in wires]
        for index, (layer, width, start, end, shape, _) in enumerate(wires):
            if start == end:
                continue
            if start[1] == end[1]:
                lines[(layer, "h", start[1])].append((min(start[0], end[0]), max(start[0], end[0]), index))
            elif start[0] == end[0]:
                lines[(layer, "v", start[0])].append((min(start[1], end[1]), max(start[1], end[1]), index))
            else:
                fail(f"{net} wire on {layer} from {start} to {end} is not straight")
            taps[index] += [start, end]
            if self.rail_tap and layer == "M2" and shape == "FOLLOWPIN" and start[1] == end[1]:
                low, high = sorted((start[0], end[0]))
                taps[index] += [(x, start[1]) for x in range(low, high, self.rail_tap)]
        self.lines = getattr(self, "lines", {})
        self.lines[net] = lines

        def landing(layer, x, y):
            for low, high, index in lines.get((layer, "h", y), []):
                if low <= x <= high:
                    return index
            for low, high, index in lines.get((layer, "v", x), []):
                if low <= y <= high:
                    return index
            return None

        for bottom, cut, top, cuts, span, x, y, _ in self.vias[net]:
            if (bottom, top) == ("M1", "M2") and span > 0:
                continue
            ends = []
            for layer in (bottom, top):
                index = landing(layer, x, y)
                if index is not None:
                    taps[index].append((x, y))
                ends.append(self.node(net, layer, x, y))
            if ends[0] != ends[1]:
                self.resistors[tuple(sorted(ends))] += cuts / self.per_cut[cut]
        self.taps = getattr(self, "taps", {})
        self.taps[net] = taps
        self.landing = getattr(self, "landing_of", {})
        self.landing_of = getattr(self, "landing_of", {})
        self.landing_of[net] = landing

    def rail_node(self, net, y, x):
        """Nearest tap of the rail at y to x"""
        rails = self.lines[net].get(("M2", "h", y), [])
        for low, high, index in rails:
            if low <= x <= high:
                points = self.sorted_taps(net, index)
                position = min(points, key=lambda point: abs(point - x))
                return self.node(net, "M2", position, y)
        return None

    def sorted_taps(self, net, index):
        cache = self.__dict__.setdefault("tap_cache", {})
        key = (net, index)
        if key not in cache:
            layer, width, start, end = self.wires[net][index][:4]
            axis = 0 if start[1] == end[1] else 1
            cache[key] = sorted({point[axis] for point in self.taps[net][index]})
        return cache[key]

    def finish_wires(self):
        for net in NETS:
            for index, (layer, width, start, end, shape, _) in enumerate(self.wires[net]):
                if start == end or width == 0:
                    continue
                horizontal = start[1] == end[1]
                points = self.sorted_taps(net, index)
                previous = None
                for position in points:
                    x, y = (position, start[1]) if horizontal else (start[0], position)
                    node = self.node(net, layer, x, y)
                    if previous is not None and previous[0] != node:
                        ohms = self.sheet[layer] * (position - previous[1]) / width
                        if ohms > 0:
                            self.resistors[tuple(sorted((previous[0], node)))] += 1.0 / ohms
                    previous = (node, position)

    def crossings(self, pairs):
        """Crossings of same-net wires on the given layer pairs that no via joins"""
        missing = []
        for net in NETS:
            joined = set()
            for bottom, cut, top, cuts, span, x, y, _ in self.vias[net]:
                joined.add((bottom, x, y))
            for lower, upper, first_via in pairs:
                horizontal = [wire for wire in self.wires[net] if wire[0] == lower and wire[4] == "FOLLOWPIN"
                              and wire[2][1] == wire[3][1]] if lower == "M2" else \
                    [wire for wire in self.wires[net] if wire[0] == lower and wire[4] == "STRIPE"]
                vertical = [wire for wire in self.wires[net] if wire[0] == upper and wire[4] == "STRIPE"]
                for low_wire in horizontal:
                    for high_wire in vertical:
                        a, b = (low_wire, high_wire)
                        if a[2][1] == a[3][1] and b[2][0] == b[3][0]:
                            x, y = b[2][0], a[2][1]
                            inside = (min(a[2][0], a[3][0]) + b[1] // 2 <= x <= max(a[2][0], a[3][0]) - b[1] // 2
                                      and min(b[2][1], b[3][1]) + a[1] // 2 <= y <= max(b[2][1], b[3][1]) - a[1] // 2)
                        elif a[2][0] == a[3][0] and b[2][1] == b[3][1]:
                            x, y = a[2][0], b[2][1]
                            inside = (min(a[2][1], a[3][1]) + b[1] // 2 <= y <= max(a[2][1], a[3][1]) - b[1] // 2
                                      and min(b[2][0], b[3][0]) + a[1] // 2 <= x <= max(b[2][0], b[3][0]) - a[1] // 2)
                        else:
                            continue
                        if inside and (first_via, x, y) not in joined:
                            missing.append((net, lower, upper, x, y))
        return missing


# ---------------------------------------------------------------------------
# Sign-off inputs
# ---------------------------------------------------------------------------

def tcl_list(text, name):
    match = re.search(rf"^set ::so::{name} \[list (.*?)\]$", text, re.M)
    if not match:
        return None
    return match.group(1)


def signoff_sources(folder, scale):
    """Source boxes of each net, and the worst drop that sign-off read, from its IR run"""
    sources = {}
    worst = {}
    for net in NETS:
        script = os.path.join(folder, "ir", f"{net}.tcl")
        log = os.path.join(folder, "ir", f"{net}.log")
        for path in (script, log):
            if not os.path.exists(path):
                fail(f"missing {path}")
        with open(script) as handle:
            text = handle.read()
        body = tcl_list(text, "sources")
        boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', body or "")
        if not boxes:
            fail(f"{script}: no source boxes")
        sources[net] = [(layer, tuple(int(value) for value in box)) for layer, *box in boxes]
        with open(log) as handle:
            found = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+)\s*V", handle.read())
        if not found:
            fail(f"{log}: no worst-case IR drop")
        worst[net] = float(found.group(1))
    return sources, worst


def signoff_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"missing {path}")
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power[row["instance"].replace("\\", "")] = (float(row["internal_w"]), float(row["switching_w"]),
                                                            float(row["total_w"]))
            except (KeyError, ValueError, TypeError):
                fail(f"{path}: unreadable row {row}")
    return power


def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    return figures


# ---------------------------------------------------------------------------
# Loads: capacitance, average current and edge charge at each node pair
# ---------------------------------------------------------------------------

class Loads:
    def __init__(self):
        self.capacitance = defaultdict(float)
        self.current = defaultdict(float)
        self.pulses = defaultdict(list)
        self.sinks = {}
        self.totals = defaultdict(float)


def cell_rails(grid, master, position, orientation, scale):
    """VDD and VSS nodes of a row cell: its two edge rails"""
    x = int(round((position[0] + master.width / 2) * scale))
    bottom = int(round(position[1] * scale))
    top = int(round((position[1] + master.height) * scale))
    found = {}
    for net in NETS:
        for y in (bottom, top):
            node = grid.rail_node(net, y, x)
            if node is not None:
                found[net] = node
    return found.get("VDD"), found.get("VSS")


def macro_pins(grid, box):
    """Nodes of each net where the grid's vias land on a macro's own pins"""
    pins = {}
    for net in NETS:
        nodes = set()
        for bottom, cut, top, cuts, span, x, y, _ in grid.vias[net]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and grid.landing_of[net](bottom, x, y) is None:
                nodes.add(grid.node(net, bottom, x, y))
        pins[net] = sorted(nodes)
    return pins


def load_level(grid, loads, layout, table, power, arrivals, args, level, prefix="", origin=(0, 0), orientation="N",
               size=(0, 0), tiles=None):
    scale = layout.scale
    clock_cells = {instance for net in layout.clock_nets for instance, _ in layout.nets[net]}
    supply = args.supply
    frequency = args.frequency
    unknown = set()
    unplaced = []
    for name, (master, position, cell_orientation) in layout.components.items():
        if position is None or SKIPPED.match(master.name):
            continue
        full = prefix + name
        if master.is_block:
            continue
        if tiles is not None:
            corner = transform((int(round(position[0] * scale)), int(round(position[1] * scale))), origin,
                               orientation, size)
            flipped = orientation in ("FS", "S")
            low = corner[1] - int(round(master.height * scale)) if flipped else corner[1]
            position = ((corner[0] - (int(round(master.width * scale)) if orientation in ("FN", "S") else 0)) / scale,
                        low / scale)
        vdd, vss = cell_rails(grid, master, position, cell_orientation, scale)
        if vdd is None or vss is None:
            unplaced.append(full)
            continue
        pair = (vdd, vss)
        watts = power.get(name)
        if watts is None:
            fail(f"sign-off power has no row for {name}")
        loads.current[pair] += watts[2] / supply
        loads.totals["current_a"] += watts[2] / supply
        if master.name.startswith("DECAP"):
            entry = table["cells"].get(master.name)
            if entry is None:
                unknown.add(master.name)
                continue
            loads.capacitance[pair] += entry[CORNER]["capacitance_ff"]
            loads.totals["decap_ff"] += entry[CORNER]["capacitance_ff"]
            loads.totals["decap_cells"] += 1
            continue
        entry = table["logic"].get(master.name)
        if entry is None:
            unknown.add(master.name)
            continue
        figures = entry[CORNER]
        area = master.width * master.height
        quiet = args.quiet_cap[level] * area
        register = bool(REGISTER.match(master.name))
        if register:
            charge = figures["rise_fc"]
            switched = max(figures["rise_fc"], figures["fall_fc"]) / supply
            quiet += (1.0 - args.toggle_share[level]) * max(0.0, figures["capacitance_ff"] - switched)
            kind = "register"
        elif name in clock_cells:
            # A clock cell's own and load charge of a cycle is its sign-off
            # power over f and V: the switching part all at the rising edge,
            # the internal part half there
            charge = (watts[1] + watts[0] / 2.0) / (frequency * supply) * 1e15
            kind = "clock"
        else:
            quiet += (1.0 - args.toggle_share[level]) * figures["capacitance_ff"]
            kind = None
        loads.capacitance[pair] += quiet
        loads.totals["quiet_ff"] += quiet
        if kind:
            timing = arrivals.get(full)
            if timing is None:
                fail(f"no clock arrival for {kind} {full}")
            loads.pulses[pair].append((timing[0], timing[1], charge))
            loads.totals[f"{kind}s"] += 1
            loads.totals[f"{kind}_fc"] += charge
            loads.sinks.setdefault(pair, full)
    if unknown:
        fail(f"the decap table has no entry for {', '.join(sorted(unknown)[:QUOTED])}")
    if unplaced:
        fail(f"{len(unplaced)} cells sit on no rail of both nets, first {unplaced[0]}")


def load_blocks(grid, loads, layout, power, arrivals, args, tile_power, flat):
    scale = layout.scale
    for name, (master, position, orientation) in layout.components.items():
        if position is None or not master.is_block:
            continue
        width, height = master.width, master.height
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = tuple(int(round(value * scale)) for value in
                    (position[0], position[1], position[0] + width, position[1] + height))
        if SRAM.match(master.name):
            access = args.access_mw[0 if master.name == "fakeram_256x128" else 1] / 1000.0
            watts = power.get(name)
            if watts is None:
                fail(f"sign-off power has no row for {name}")
            average = (watts[2] + access) / args.supply
            charge = access / (args.frequency * args.supply) * 1e15
            timing = arrivals.get(name)
            if timing is None:
                fail(f"no clock arrival for SRAM {name}")
        elif flat:
            continue
        else:
            average, charge, timing = tile_power / args.supply, 0.0, None
        pins = macro_pins(grid, box)
        if not pins["VDD"] or not pins["VSS"]:
            fail(f"the grid reaches no pin of {name} on both nets")
        # The macro's pins are joined inside it, so each VDD pin pairs with
        # the nearest VSS pin and takes an equal share
        count = max(len(pins["VDD"]), len(pins["VSS"]))
        loads.totals["current_a"] += average
        for index in range(count):
            pair = (pins["VDD"][index % len(pins["VDD"])], pins["VSS"][index % len(pins["VSS"])])
            loads.current[pair] += average / count
            if timing is not None:
                loads.pulses[pair].append((timing[0], args.macro_pulse, charge / count, "macro"))
                loads.sinks.setdefault(pair, name)
        if timing is not None:
            loads.totals["macros"] += 1
            loads.totals["macro_fc"] += charge


# ---------------------------------------------------------------------------
# Clock arrivals from flat timing
# ---------------------------------------------------------------------------

def escaped(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def clock_arrivals(args, core, tile, work):
    if args.arrivals and os.path.exists(args.arrivals):
        path = args.arrivals
    else:
        cells = []
        for layout, prefixes in ((core, [""]), (tile, [f"{name}/" for name in tile_instances(core)])):
            clock = {instance for net in layout.clock_nets for instance, _ in layout.nets[net]}
            for name in sorted(clock):
                entry = layout.components.get(name)
                if entry and entry[0].is_cell and not REGISTER.match(entry[0].name) and not SKIPPED.match(entry[0].name):
                    cells += [escaped(prefix + name) for prefix in prefixes]
        cell_file = os.path.join(work, "clock_cells.txt")
        with open(cell_file, "w") as handle:
            handle.write("\n".join(cells) + "\n")
        path = args.arrivals or os.path.join(work, "arrivals.tsv")
        environment = dict(os.environ, BUILD_DIR=args.build, CORNER="tt", THREADS=str(args.threads),
                           CELL_FILE=cell_file, ARRIVAL_FILE=path)
        log = os.path.join(work, "arrivals.log")
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run([args.sta, "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        if result.returncode != 0 or not os.path.exists(path):
            fail(f"flat timing of the clock arrivals failed, see {log}")
        note(f"clock arrivals  {len(cells)} clock cells timed flat at TT in {time.time() - started:.0f} s")
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance = row["pin"].replace("\\", "").rsplit("/", 1)[0]
            arrivals[instance] = (float(row["arrival_ps"]), float(row["slew_ps"]))
    if not arrivals:
        fail(f"{path}: no arrivals")
    return arrivals


def tile_instances(core):
    return sorted(name for name, (master, position, _) in core.components.items()
                  if master.is_block and not SRAM.match(master.name))


# ---------------------------------------------------------------------------
# Deck
# ---------------------------------------------------------------------------

def tie_sources(grid, sources):
    """Node of each supply point: 0 for the ideal supply of the net"""
    ideal = {}
    for (net, layer, x, y), index in grid.nodes.items():
        for source_layer, box in sources[net]:
            if layer == source_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                ideal[index] = net
                break
    return ideal


def node_names(grid, ideal):
    names = {}
    for (net, layer, x, y), index in grid.nodes.items():
        if index in ideal:
            names[index] = "vdd" if net == "VDD" else "0"
        else:
            names[index] = f"{'d' if net == 'VDD' else 's'}{index}"
    return names


def connected(grid, ideal):
    """Nodes that no path of resistors joins to a supply point"""
    neighbours = defaultdict(list)
    for (a, b) in grid.resistors:
        neighbours[a].append(b)
        neighbours[b].append(a)
    seen = set(ideal)
    stack = list(ideal)
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def pulse_points(pulses, step):
    """PWL points of the summed edge current pulses of one node pair, A"""
    times = set()
    shapes = []
    for pulse in pulses:
        arrival, slew, charge = pulse[:3]
        if len(pulse) > 3:
            start, peak, end = arrival, arrival + slew / 2.0, arrival + slew
        else:
            start, peak, end = arrival - slew / 2.0, arrival + slew / 2.0, arrival + 1.5 * slew
        start, peak, end = (round(value / step) * step for value in (start, peak, end))
        end = max(end, start + 2 * step)
        peak = min(max(peak, start + step), end - step)
        height = 2.0 * charge * 1e-15 / ((end - start) * 1e-12)
        shapes.append((start, peak, end, height))
        times.update((start, peak, end))
    points = []
    for moment in sorted(times):
        value = 0.0
        for start, peak, end, height in shapes:
            if start < moment < end:
                value += height * ((moment - start) / (peak - start) if moment <= peak else (end - moment) / (end - peak))
        points.append((moment, value))
    return points


def write_deck(path, grid, loads, ideal, args, transient, window=None, stem=""):
    names = node_names(grid, ideal)
    elements = 0
    with open(path, "w") as out:
        out.write(f"* supply grid of {stem}, {'edge transient' if transient else 'average currents'} at TT\n")
        out.write(f"vsupply vdd 0 dc {args.supply}\n")
        for index, ((a, b), siemens) in enumerate(grid.resistors.items()):
            if names[a] != names[b]:
                out.write(f"r{index} {names[a]} {names[b]} {1.0 / siemens:.6g}\n")
                elements += 1
        for index, (pair, farads) in enumerate(loads.capacitance.items()):
            if farads > 0 and transient:
                out.write(f"c{index} {names[pair[0]]} {names[pair[1]]} {farads:.6g}f\n")
                elements += 1
        for index, pair in enumerate(set(loads.current) | set(loads.pulses)):
            average = loads.current.get(pair, 0.0)
            if transient:
                charge = sum(pulse[2] for pulse in loads.pulses.get(pair, ())) * 1e-15
                average = max(0.0, average - charge * args.frequency)
                points = pulse_points(loads.pulses.get(pair, ()), args.step)
                if points:
                    shifted = [(moment - window[0], value + average) for moment, value in points]
                    text = " ".join(f"{max(moment, 0):.4g}p {value:.6g}" for moment, value in shifted)
                    out.write(f"i{index} {names[pair[0]]} {names[pair[1]]} pwl(0 {average:.6g} {text})\n")
                    elements += 1
                    continue
            if average > 0:
                out.write(f"i{index} {names[pair[0]]} {names[pair[1]]} dc {average:.6g}\n")
                elements += 1
        out.write(".options klu\n")
        out.write(".control\n")
        if transient:
            saved = sorted({names[node] for pair in loads.sinks for node in pair} - {"vdd", "0"})
            for start in range(0, len(saved), 200):
                out.write("save " + " ".join(saved[start:start + 200]) + "\n")
            out.write(f"tran {args.step}p {window[1] - window[0]:.4g}p 0 {args.step}p\n")
            out.write("write transient.raw\n")
        else:
            out.write("op\nwrite dc.raw\n")
        out.write("quit\n.endc\n.end\n")
    return elements, names


def run_deck(work, deck, timeout):
    started = time.time()
    log = os.path.join(work, deck.replace(".sp", ".log"))
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["nice", "-n", "5", "ngspice", "-b", deck], cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{deck} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{deck}: ngspice exit {result.returncode}, see {log}")
    return time.time() - started


def read_raw(path):
    """Names and an array of points by vectors from a binary ngspice raw file"""
    if not os.path.exists(path):
        fail(f"ngspice wrote no {path}")
    with open(path, "rb") as handle:
        data = handle.read()
    head, _, values = data.partition(b"Binary:\n")
    text = head.decode("latin-1")
    count = re.search(r"^No\. Variables:\s*(\d+)", text, re.M)
    points = re.search(r"^No\. Points:\s*(\d+)", text, re.M)
    listing = text.split("Variables:\n", 1)
    if not values or not count or not points or len(listing) != 2:
        fail(f"{path}: unreadable raw file")
    names = [line.split()[1].lower() for line in listing[1].splitlines()[:int(count.group(1))]]
    matrix = numpy.frombuffer(values, dtype=numpy.float64)
    if matrix.size != len(names) * int(points.group(1)):
        fail(f"{path}: {matrix.size} values for {len(names)} vectors of {points.group(1)} points")
    return names, matrix.reshape(-1, len(names))


def voltage_of(names, row_or_matrix, net_names):
    index = {name: position for position, name in enumerate(names)}

    def value(name):
        if name == "0":
            return 0.0 * row_or_matrix[..., 0]
        if name == "vdd":
            return row_or_matrix[..., index["v(vdd)"]] if "v(vdd)" in index else row_or_matrix[..., 0] * 0 + 0.7
        key = f"v({name})"
        if key not in index:
            key = name
        if key not in index:
            fail(f"no vector for node {name}")
        return row_or_matrix[..., index[key]]
    return value


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

def build_level(args, sheet, per_cut, lump, core=None, core_supply=None, tile=None, tile_supply=None, flat=False,
                rail_tap=0):
    grid = Grid(sheet, per_cut, lump, int(round(rail_tap * 1000)))
    if core is not None:
        grid.add_level(core_supply)
        if flat:
            size = (int(round(tile.die[2] * tile.scale)), int(round(tile.die[3] * tile.scale)))
            for name in tile_instances(core):
                master, position, orientation = core.components[name]
                origin = (int(round(position[0] * core.scale)), int(round(position[1] * core.scale)))
                grid.add_level(tile_supply, origin, orientation, size, name)
    else:
        grid.add_level(tile_supply)
    grid.build()
    return grid


def finish_grid(grid, sources):
    grid.finish_wires()
    ideal = tie_sources(grid, sources)
    if not ideal:
        fail("no grid node lies on a sign-off source")
    reached = connected(grid, ideal)
    return ideal, reached


def reduce_series(grid, loads, ideal):
    """Fold nodes that only join two resistors, such as the M3 and M4 landings of a via stack"""
    kept = set(ideal) | {node for pair in set(loads.current) | set(loads.pulses) | set(loads.capacitance)
                         for node in pair}
    neighbours = defaultdict(dict)
    for (a, b), siemens in grid.resistors.items():
        if a != b:
            neighbours[a][b] = neighbours[a].get(b, 0.0) + siemens
            neighbours[b][a] = neighbours[b].get(a, 0.0) + siemens
    folded = 0
    for node in list(neighbours):
        links = neighbours.get(node)
        if node in kept or links is None or len(links) != 2:
            continue
        (a, first), (b, second) = links.items()
        series = first * second / (first + second)
        del neighbours[a][node], neighbours[b][node], neighbours[node]
        neighbours[a][b] = neighbours[a].get(b, 0.0) + series
        neighbours[b][a] = neighbours[b].get(a, 0.0) + series
        folded += 1
    grid.resistors = defaultdict(float)
    for a, links in neighbours.items():
        for b, siemens in links.items():
            if a < b:
                grid.resistors[(a, b)] = siemens
    return folded


def check_connected(grid, loads, reached, label):
    loose = [pair for pair in set(loads.current) | set(loads.pulses) if pair[0] not in reached or pair[1] not in reached]
    if loose:
        where = {index: key for key, index in grid.nodes.items()}
        first = where[loose[0][0] if loose[0][0] not in reached else loose[0][1]]
        fail(f"{label}: {len(loose)} loaded node pairs reach no supply point, first {first[0]} {first[1]} at "
             f"({first[2] / 1000:.3f}, {first[3] / 1000:.3f})")


def dc_correlation(args, grid, loads, ideal, work, stem, worst):
    reduce_series(grid, loads, ideal)
    deck = f"{stem}_dc.sp"
    elements, names = write_deck(os.path.join(work, deck), grid, loads, ideal, args, False, stem=stem)
    seconds = run_deck(work, deck, args.timeout)
    vectors, matrix = read_raw(os.path.join(work, "dc.raw"))
    os.replace(os.path.join(work, "dc.raw"), os.path.join(work, f"{stem}_dc.raw"))
    value = voltage_of(vectors, matrix[-1], names)
    pairs = set(loads.current)
    droop = max(args.supply - value(names[pair[0]]) for pair in pairs)
    bounce = max(value(names[pair[1]]) for pair in pairs)
    result = {"VDD": droop, "VSS": bounce}
    misses = []
    nodes = len({names[node] for pair in grid.resistors for node in pair} - {"vdd", "0"})
    print(f"  DC {stem:<6} {nodes} nodes, {elements} elements, {seconds:.0f} s")
    for net in NETS:
        error = (result[net] - worst[net]) / worst[net]
        verdict = "ok" if abs(error) <= args.tolerance else "MISS"
        print(f"    {net}  deck {result[net] * 1000:7.3f} mV   sign-off {worst[net] * 1000:7.3f} mV   "
              f"{100 * error:+6.1f} %   {verdict}")
        if verdict == "MISS":
            misses.append(f"{stem} {net} static drop {result[net] * 1000:.3f} mV against sign-off's "
                          f"{worst[net] * 1000:.3f} mV ({100 * error:+.1f} %, tolerance {100 * args.tolerance:g} %)")
    return misses


def totals_check(loads, layout_counts, label, args, expected_current, signoff_clock_mw):
    misses = []
    rows = [("registers", loads.totals["registers"], layout_counts["registers"]),
            ("decap cells", loads.totals["decap_cells"], layout_counts["decap_cells"]),
            ("decap pF", loads.totals["decap_ff"] / 1000, layout_counts["decap_ff"] / 1000),
            ("current mA", loads.totals["current_a"] * 1000, expected_current * 1000)]
    for name, deck, layout in rows:
        error = (deck - layout) / layout if layout else (0.0 if deck == 0 else 1.0)
        verdict = "ok" if abs(error) <= 1e-3 else "MISS"
        print(f"    {name:<12} deck {deck:12.3f}   layout and sign-off {layout:12.3f}   {verdict}")
        if verdict == "MISS":
            misses.append(f"{label} {name}: deck {deck:.3f} against {layout:.3f}")
    clock_mw = loads.totals["clock_fc"] * 1e-15 * args.frequency * args.supply * 1000
    register_mw = loads.totals["register_fc"] * 1e-15 * args.frequency * args.supply * 1000
    print(f"    edge charge  registers {loads.totals['register_fc'] / 1000:.3f} pC ({register_mw:.2f} mW at f and V), "
          f"clock cells {loads.totals['clock_fc'] / 1000:.3f} pC ({clock_mw:.2f} mW), SRAMs "
          f"{loads.totals['macro_fc'] / 1000:.3f} pC; sign-off clock power {signoff_clock_mw:.2f} mW")
    return misses


def layout_counts(layout, table, copies=1):
    counts = defaultdict(float)
    for name, (master, position, _) in layout.components.items():
        if position is None:
            continue
        if REGISTER.match(master.name):
            counts["registers"] += copies
        elif master.name.startswith("DECAP") and master.name in table["cells"]:
            counts["decap_cells"] += copies
            counts["decap_ff"] += copies * table["cells"][master.name][CORNER]["capacitance_ff"]
    return counts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    parser = argparse.ArgumentParser(description="Transient droop of the supply grid over the clk edge.")
    parser.add_argument("--build", required=True, help="build folder with nc_tile/ and nc_core/")
    parser.add_argument("--signoff", required=True, help="folder with the sign-off runs signoff/nc_tile and nc_core")
    parser.add_argument("--table", required=True, help="decap and logic cell table of decap_cells.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--core-def")
    parser.add_argument("--arrivals", help="clock arrival table to reuse or write")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--frequency", type=float, default=1.5e9)
    parser.add_argument("--limit", type=float, default=0.070, help="allowed droop plus bounce, V")
    parser.add_argument("--share", type=float, nargs=2, default=(2.0 / 3.0, 1.0 / 3.0),
                        help="shares of the limit for the core and the tile")
    parser.add_argument("--tolerance", type=float, default=0.15, help="DC drop against sign-off, relative")
    parser.add_argument("--quiet-cap", type=float, nargs=2, default=(25.9, 13.2),
                        help="quiet data net capacitance per um2 of logic, fF, core and tile")
    parser.add_argument("--toggle-share", type=float, nargs=2, default=(0.018, 0.214))
    parser.add_argument("--access-mw", type=float, nargs=2, default=(4.0, 1.5),
                        help="access power of a fakeram_256x128 and of every other SRAM, mW (estimate)")
    parser.add_argument("--macro-pulse", type=float, default=100.0, help="SRAM access current pulse, ps (estimate)")
    parser.add_argument("--lump-rows", type=int, default=4, help="rails of a net lumped into one in the transient")
    parser.add_argument("--dc-rail-tap", type=float, default=0.54, help="rail node pitch of the DC decks, um")
    parser.add_argument("--rail-tap", type=float, default=1.35, help="rail node pitch of the transient deck, um")
    parser.add_argument("--settle", type=float, default=150.0, help="time after the last pulse, ps")
    parser.add_argument("--step", type=float, default=2.0, help="time step, ps")
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--levels", default="tile,core,flat")
    parser.add_argument("--result", help="JSON of the figures")
    args = parser.parse_args()
    args.quiet_cap = tuple(args.quiet_cap)
    args.toggle_share = tuple(args.toggle_share)

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    tile_def = args.tile_def or os.path.join(args.build, "nc_tile", "final.def")
    core_def = args.core_def or os.path.join(args.build, "nc_core", "final.def")
    if not os.path.exists(args.table):
        fail(f"missing decap table {args.table}")
    with open(args.table) as handle:
        table = json.load(handle)
    sheet, per_cut = kit_resistance(platform)
    print("grid_transient: sheet ohm/sq " + " ".join(f"{layer} {value:.3f}" for layer, value in sheet.items()))
    print("  via ohm/cut " + " ".join(f"{layer} {value:.1f}" for layer, value in sorted(per_cut.items())))

    masters, sites = read_lefs(kit_lefs() + [os.path.join(args.build, "nc_tile", "views", "nc_tile.lef")])
    tile = Layout(tile_def, masters, sites)
    core = Layout(core_def, masters, sites)
    tile_supply = Supply(tile_def)
    core_supply = Supply(core_def)
    tile_folder = os.path.join(args.signoff, "nc_tile")
    core_folder = os.path.join(args.signoff, "nc_core")
    tile_sources, tile_worst = signoff_sources(tile_folder, tile.scale)
    core_sources, core_worst = signoff_sources(core_folder, core.scale)
    tile_power = signoff_power(tile_folder)
    core_power = signoff_power(core_folder)
    tile_report = signoff_report(tile_folder)
    core_report = signoff_report(core_folder)
    arrivals = clock_arrivals(args, core, tile, work)
    levels = args.levels.split(",")
    misses = []
    result = {"layouts": [tile_def, core_def]}

    # Via stacks at every crossing of a rail and a strap, and between straps
    for label, supply, pairs in (("tile", tile_supply, [("M2", "M5", "M2")]),
                                 ("core", core_supply, [("M2", "M5", "M2"), ("M5", "M6", "M5"), ("M6", "M7", "M6"),
                                                        ("M7", "M8", "M7"), ("M8", "M9", "M8")])):
        grid = Grid(sheet, per_cut, 1)
        grid.add_level(supply)
        missing = grid.crossings(pairs)
        print(f"  crossings {label}: {len(missing)} without a via")
        if missing:
            first = missing[0]
            misses.append(f"{label}: {len(missing)} crossings of same-net wires without a via, first {first[0]} "
                          f"{first[1]}-{first[2]} at ({first[3] / 1000:.3f}, {first[4] / 1000:.3f})")

    # Tile alone, fed at its pins as sign-off feeds it
    if "tile" in levels:
        grid = build_level(args, sheet, per_cut, 1, tile_supply=tile_supply, rail_tap=args.dc_rail_tap)
        loads = Loads()
        load_level(grid, loads, tile, table, tile_power, {k.split("/", 1)[1]: v for k, v in arrivals.items()
                                                         if k.startswith("u_tile0/")}, args, 1)
        ideal, reached = finish_grid(grid, tile_sources)
        check_connected(grid, loads, reached, "tile")
        print("  totals tile")
        misses += totals_check(loads, layout_counts(tile, table), "tile", args,
                               tile_report["power_mw"] / 1000 / args.supply, tile_report["clock_power_mw"])
        misses += dc_correlation(args, grid, loads, ideal, work, "tile", tile_worst)

    # Core with the tiles as blocks, fed at its pins as sign-off feeds it
    if "core" in levels:
        grid = build_level(args, sheet, per_cut, 1, core=core, core_supply=core_supply, rail_tap=args.dc_rail_tap)
        loads = Loads()
        load_level(grid, loads, core, table, core_power, arrivals, args, 0)
        load_blocks(grid, loads, core, core_power, arrivals, args, tile_report["power_mw"] / 1000, flat=False)
        ideal, reached = finish_grid(grid, core_sources)
        check_connected(grid, loads, reached, "core")
        expected = (sum(watts[2] for watts in core_power.values()) + len(tile_instances(core)) *
                    tile_report["power_mw"] / 1000 + 16 * args.access_mw[0] / 1000 +
                    (loads.totals["macros"] - 16) * args.access_mw[1] / 1000) / args.supply
        print("  totals core")
        misses += totals_check(loads, layout_counts(core, table), "core", args, expected,
                               core_report["clock_power_mw"])
        misses += dc_correlation(args, grid, loads, ideal, work, "core", core_worst)

    # The transient runs on a deck that failed its checks too, so that its
    # figure is seen, but the result then fails as not trusted
    if "flat" in levels:
        transient(args, sheet, per_cut, core, core_supply, tile, tile_supply, table, core_power, tile_power,
                  arrivals, core_sources, work, result, started, misses)
    elif misses:
        for miss in misses:
            print(f"  MISS {miss}")
        fail(f"the deck is not trusted: {misses[0]}")


def transient(args, sheet, per_cut, core, core_supply, tile, tile_supply, table, core_power, tile_power, arrivals,
              core_sources, work, result, started, untrusted):
    grid = build_level(args, sheet, per_cut, args.lump_rows, core=core, core_supply=core_supply, tile=tile,
                       tile_supply=tile_supply, flat=True, rail_tap=args.rail_tap)
    loads = Loads()
    load_level(grid, loads, core, table, core_power, arrivals, args, 0)
    size = (int(round(tile.die[2] * tile.scale)), int(round(tile.die[3] * tile.scale)))
    for name in tile_instances(core):
        master, position, orientation = core.components[name]
        origin = (int(round(position[0] * core.scale)), int(round(position[1] * core.scale)))
        load_level(grid, loads, tile, table, tile_power, arrivals, args, 1, prefix=f"{name}/", origin=origin,
                   orientation=orientation, size=size, tiles=True)
    load_blocks(grid, loads, core, core_power, arrivals, args, 0.0, flat=True)
    ideal, reached = finish_grid(grid, core_sources)
    check_connected(grid, loads, reached, "flat")

    # Window from the first edge pulse to the end of the last one
    moments = [(pulse[0] - pulse[1], pulse[0] + (pulse[1] if len(pulse) > 3 else 1.5 * pulse[1]))
               for pulses in loads.pulses.values() for pulse in pulses]
    window = (math.floor(min(low for low, _ in moments) / 10.0) * 10.0 - 10.0 * args.step,
              max(high for _, high in moments) + args.settle)
    reduce_series(grid, loads, ideal)
    deck = "flat_transient.sp"
    elements, names = write_deck(os.path.join(work, deck), grid, loads, ideal, args, True, window, "nc_core flat")
    nodes = len({names[node] for pair in grid.resistors for node in pair} - {"vdd", "0"})
    print(f"  transient: {nodes} nodes, {elements} elements, rails lumped {args.lump_rows} to one, "
          f"{window[1] - window[0]:.0f} ps from {window[0]:.0f} ps, step {args.step:g} ps")
    seconds = run_deck(work, deck, args.timeout)
    vectors, matrix = read_raw(os.path.join(work, "transient.raw"))
    value = voltage_of(vectors, matrix, names)
    times = matrix[:, 0] * 1e12 + window[0]

    # Droop plus bounce at every node pair with a register, clock cell or SRAM
    worst = {}
    for pair, sink in loads.sinks.items():
        drop = args.supply - (value(names[pair[0]]) - value(names[pair[1]]))
        moment = int(numpy.argmax(drop))
        level = "tile" if re.match(r"^u_tile\d+/", sink) else ("sram" if any(len(pulse) > 3 for pulse in loads.pulses[pair])
                                                               else "core")
        figure = (float(drop[moment]), float(times[moment]), sink, pair)
        if level not in worst or figure[0] > worst[level][0]:
            worst[level] = figure
    static = {}
    where = {index: key for key, index in grid.nodes.items()}
    print(f"  ngspice {seconds:.0f} s, {len(times)} time points, {len(loads.sinks)} loaded node pairs read")
    print(f"  {'sinks':<8}{'drop mV':>9}{'at ps':>8}{'limit mV':>10}  {'location um':<20}instance")
    verdicts = []
    for level in ("core", "sram", "tile"):
        if level not in worst:
            continue
        drop, moment, sink, pair = worst[level]
        key = where[pair[0]]
        location = f"({key[2] / 1000:.2f}, {key[3] / 1000:.2f})"
        verdict = "ok" if drop <= args.limit else "MISS"
        verdicts.append((level, drop, verdict))
        print(f"  {level:<8}{drop * 1000:>9.2f}{moment:>8.0f}{args.limit * 1000:>10.1f}  {location:<20}{sink}  {verdict}")
        result[level] = {"drop_mv": drop * 1000, "time_ps": moment, "location_um": location, "instance": sink}
    result.update({"nodes": nodes, "elements": elements, "ngspice_s": seconds, "total_s": time.time() - started,
                   "lump_rows": args.lump_rows, "limit_mv": args.limit * 1000, "totals": dict(loads.totals)})
    if args.result:
        with open(args.result, "w") as handle:
            json.dump(result, handle, indent=1)
    misses = [f"{level} {drop * 1000:.2f} mV" for level, drop, verdict in verdicts if verdict == "MISS"]
    result["untrusted"] = untrusted
    if args.result:
        with open(args.result, "w") as handle:
            json.dump(result, handle, indent=1)
    print(f"  run time {time.time() - started:.0f} s in all")
    if untrusted:
        for miss in untrusted:
            print(f"  MISS {miss}")
        fail(f"the deck is not trusted: {untrusted[0]}")
    if misses:
        fail(f"droop plus bounce over the clk edge above {args.limit * 1000:g} mV: {', '.join(misses)}")
    print(f"grid_transient: PASS: worst droop plus bounce {max(drop for _, drop, _ in verdicts) * 1000:.2f} mV "
          f"of {args.limit * 1000:g} mV")


if __name__ == "__main__":
    main()
