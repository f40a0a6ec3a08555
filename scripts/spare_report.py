#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_report.py    Spare clusters of a tile or core DEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

import spare_reach
from utilization import kit_lefs

# Cluster contents of each level: kind, master and count
TILE_MIX = {
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2":  ("NOR2x1_ASAP7_75t_R", 2),
    "inv":   ("INVx1_ASAP7_75t_R", 2),
    "buf":   ("BUFx2_ASAP7_75t_R", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "xor2":  ("XOR2x1_ASAP7_75t_R", 1),
    "ao22":  ("AO22x1_ASAP7_75t_R", 1),
    "sdff":  ("SDFHx1_ASAP7_75t_R", 2),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
}
CORE_MIX = {
    "nand2": ("NAND2x2_ASAP7_75t_R", 2),
    "nor2":  ("NOR2x2_ASAP7_75t_R", 2),
    "inv":   ("INVx3_ASAP7_75t_R", 2),
    "buf":   ("BUFx2_ASAP7_75t_R", 2),
    "bufx4": ("BUFx4_ASAP7_75t_R", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "xor2":  ("XOR2x1_ASAP7_75t_R", 1),
    "ao22":  ("AO22x2_ASAP7_75t_R", 1),
    "sdff":  ("SDFHx1_ASAP7_75t_R", 2),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
}
MIXES = {"nc_tile": TILE_MIX, "nc_core": CORE_MIX}
KIND_NAMES = sorted(set(TILE_MIX) | set(CORE_MIX), key=lambda kind: (-len(kind), kind))
TIES = ("tielo", "tiehi")
FLIP_FLOPS = ("sdff",)
BUFFERS = ("bufx4", "buf")
SPARE_NAME = re.compile(r"^spare_c(\d{3})_(" + "|".join(KIND_NAMES) + r")(?:_(\d+))?$")
STRIP_HEIGHT = 30.0
CLOCK_PORT = "clk"
QUOTED = 3


def fail(message):
    print(f"spare_report: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# LEF: size, class and signal pin directions of each master
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name, width, height, kind, pins):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = pins

    @property
    def is_block(self):
        return self.kind[0] == "BLOCK"

    @property
    def is_cell(self):
        return self.kind[0] == "CORE" and self.kind[1:2] not in (["WELLTAP"], ["SPACER"])


def read_lefs(paths, on_error=fail):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            on_error(f"missing LEF {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = site = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "pins": {}}
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif macro is None:
                if words[:2] == ["END", site]:
                    site = None
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = [word for word in words[1:] if word != ";"]
            elif words[0] == "PIN":
                pin = [words[1], "INPUT", "SIGNAL"]
            elif pin is not None and words[0] == "DIRECTION":
                pin[1] = words[1]
            elif pin is not None and words[0] == "USE":
                pin[2] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin[0]]:
                if pin[2] not in ("POWER", "GROUND"):
                    macro["pins"][pin[0]] = pin[1]
                pin = None
            elif words[0] == "END" and words[1:2] == [macro["name"]]:
                if not macro["size"] or not macro["class"]:
                    on_error(f"{path}: macro {macro['name']} has no SIZE or CLASS")
                masters[macro["name"]] = Master(macro["name"], macro["size"][0], macro["size"][1],
                                                macro["class"], macro["pins"])
                macro = None
    return masters, sites


# ---------------------------------------------------------------------------
# DEF: die, rows, placed components and net connections
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, path, masters, sites, nets=True, on_error=fail):
        if not os.path.exists(path):
            on_error(f"missing DEF {path}")
        self.path = path
        with open(path) as handle:
            text = handle.read()
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not design or not units or not die:
            on_error(f"{path}: no DESIGN, UNITS or DIEAREA line")
        self.design = design.group(1)
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())

        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            if site not in sites:
                on_error(f"{path}: no LEF gives site {site}")
            width, height = sites[site]
            x, y = int(x) / self.scale, int(y) / self.scale
            span_x = (int(count_x) - 1) * int(step_x) / self.scale + width
            span_y = (int(count_y) - 1) * int(step_y) / self.scale + height
            self.rows.append((x, y, x + span_x, y + span_y))
        if not self.rows:
            on_error(f"{path}: no ROW lines")

        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            on_error(f"{path}: no COMPONENTS section")
        self.components = {}
        entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M)
        if len(entries) != int(section.group(1)):
            on_error(f"{path}: COMPONENTS says {section.group(1)}, read {len(entries)}")
        for name, master, rest in entries:
            if master not in masters:
                on_error(f"{path}: no LEF gives master {master} (instance {name})")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            position = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None
            self.components[name.replace("\\", "")] = (masters[master], position, place.group(3) if place else None)

        self.nets = {}
        self.pin_net = {}
        self.clock_nets = set()
        if nets:
            section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
            if not section:
                on_error(f"{path}: no NETS section")
            count = 0
            for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*);", section.group(2), re.M):
                count += 1
                net = match.group(1).replace("\\", "")
                pins = [(instance.replace("\\", ""), pin)
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
                self.nets[net] = pins
                for pin in pins:
                    self.pin_net[pin] = net
                if re.search(r"\+\s*USE\s+CLOCK", match.group(3)):
                    self.clock_nets.add(net)
            if count != int(section.group(1)):
                on_error(f"{path}: NETS says {section.group(1)}, read {count}")

    @property
    def row_box(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


# ---------------------------------------------------------------------------
# Regions of the floorplan (Acrylic-NC Core Specification, section 6)
# ---------------------------------------------------------------------------

def region_of(layout, x, y):
    left, bottom, right, top = layout.die
    if layout.design == "nc_core":
        if y < bottom + STRIP_HEIGHT:
            return "south strip"
        column = min(2, int(3 * (x - left) / (right - left)))
        row = min(2, int(3 * (y - bottom - STRIP_HEIGHT) / (top - bottom - STRIP_HEIGHT)))
        return ("SW", "S", "SE", "W", "hub", "E", "NW", "N", "NE")[3 * row + column]
    return "south half" if y < (bottom + top) / 2 else "north half"


def region_names(layout):
    if layout.design == "nc_core":
        return ["NW", "N", "NE", "W", "hub", "E", "SW", "S", "SE", "south strip"]
    return ["north half", "south half"]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def collect(layout, mix, misses):
    clusters = defaultdict(lambda: defaultdict(list))
    for name, (master, position, _) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misses.append(f"{name}: not a spare name of any kind")
            continue
        number, kind, index = match.groups()
        if (kind in TIES) != (index is None):
            misses.append(f"{name}: the {kind} spare is named {'without' if index is None else 'with'} an index")
        if kind not in mix:
            misses.append(f"{name}: no {kind} in the {layout.design} mix")
            continue
        if master.name != mix[kind][0]:
            misses.append(f"{name}: master {master.name}, not {mix[kind][0]}")
        if position is None:
            misses.append(f"{name}: not placed")
            continue
        clusters[number][kind].append((name, position))
    return clusters


def check_clusters(clusters, mix, pitch, misses):
    for number in sorted(clusters):
        cluster = clusters[number]
        for kind, (_, count) in mix.items():
            if len(cluster.get(kind, [])) != count:
                misses.append(f"cluster c{number}: {len(cluster.get(kind, []))} {kind}, not {count}")
        if not cluster.get("tielo"):
            continue
        centre = cluster["tielo"][0][1]
        for kind, members in cluster.items():
            for name, (x, y) in members:
                if abs(x - centre[0]) + abs(y - centre[1]) > pitch / 2:
                    misses.append(f"{name}: {abs(x - centre[0]) + abs(y - centre[1]):.1f} um from its tie-low "
                                  f"cell, over half the pitch")


def check_ties(layout, clusters, misses):
    for number in sorted(clusters):
        cluster = clusters[number]
        tie_net = None
        if cluster.get("tielo"):
            tie_net = layout.pin_net.get((cluster["tielo"][0][0], "L"))
            if tie_net is None:
                misses.append(f"cluster c{number}: tie-low cell drives no net")
        for kind, members in cluster.items():
            if kind in TIES:
                continue
            for name, _ in members:
                master = layout.components[name][0]
                for pin, direction in sorted(master.pins.items()):
                    net = layout.pin_net.get((name, pin))
                    if kind in FLIP_FLOPS:
                        if pin == "D" and (tie_net is None or net != tie_net):
                            misses.append(f"{name} D: on {net or 'no net'}, not the tie-low net {tie_net}")
                        elif pin == "CLK" and net not in layout.clock_nets and net != CLOCK_PORT:
                            misses.append(f"{name} CLK: on {net or 'no net'}, neither {CLOCK_PORT} nor a clock net")
                    elif direction == "INPUT":
                        if tie_net is None or net != tie_net:
                            misses.append(f"{name} {pin}: on {net or 'no net'}, not the tie-low net {tie_net}")
                    elif net is not None and len(layout.nets[net]) > 1:
                        others = [f"{instance} {other}" for instance, other in layout.nets[net] if instance != name]
                        misses.append(f"{name} {pin}: output on net {net} with {', '.join(others[:QUOTED])}")


def distances(layout, clusters, mix):
    """Largest distance from a logic cell to the nearest spare of each kind"""
    logic = [(name, position) for name, (master, position, _) in layout.components.items()
             if master.is_cell and position is not None and not name.startswith("spare_")
             and not master.kind[1:2] in (["TIEHIGH"], ["TIELOW"])]
    if not logic:
        fail(f"{layout.path}: no placed logic cells")
    points = numpy.array([position for _, position in logic])
    results = {}
    for kind in mix:
        spares = numpy.array([position for cluster in clusters.values() for _, position in cluster.get(kind, [])])
        if not len(spares):
            results[kind] = (float("inf"), None, 0)
            continue
        nearest = numpy.empty(len(points))
        for start in range(0, len(points), 4096):
            block = points[start:start + 4096]
            span = numpy.abs(block[:, None, 0] - spares[None, :, 0]) + numpy.abs(block[:, None, 1] - spares[None, :, 1])
            nearest[start:start + 4096] = span.min(axis=1)
        worst = int(nearest.argmax())
        results[kind] = (float(nearest[worst]), logic[worst], len(spares))
    return results, len(logic)


# ---------------------------------------------------------------------------
# Reach of the top's spare repeaters at SS
# ---------------------------------------------------------------------------

def drive(master):
    match = re.search(r"x(\d*)(?:p(\d+))?[a-z]?_ASAP7", master)
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}") if match else 0.0


def short(master):
    return master.replace("_ASAP7_75t_R", "")


def free_spares(layout, cluster, kinds, pin):
    """Masters of the cluster's spares of the kinds whose input is still on the tie-low net"""
    if not cluster.get("tielo"):
        return []
    tie_net = layout.pin_net.get((cluster["tielo"][0][0], "L"))
    return [layout.components[name][0].name for kind in kinds for name, _ in cluster.get(kind, [])
            if tie_net is not None and layout.pin_net.get((name, pin)) == tie_net]


def open_reach(path, key):
    """Estimated delay by distance that the open item lists, or an empty dict"""
    if not os.path.exists(path):
        fail(f"missing open items {path}")
    with open(path) as handle:
        lines = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")]
    text = next((words[1] if len(words) > 1 else "" for words in lines if words[0] == key), None)
    if text is None:
        return {}
    found = {float(distance): float(delay) for distance, delay in re.findall(r"\b([0-9.]+) um at ([0-9.]+) ps\b", text)}
    if not found:
        fail(f"{path}: open item {key} gives no 'D um at X ps'")
    return found


def reach_report(layout, clusters, pitch, work, misses, reach_misses):
    # The weakest NAND2 drives and loads the route. Each cluster offers its
    # strongest free buffer, and the weakest of those offers repeats.
    drivers = [master for cluster in clusters.values() for master in free_spares(layout, cluster, ("nand2",), "A")]
    offers = [max(found, key=drive) for found in (free_spares(layout, cluster, BUFFERS, "A")
                                                  for cluster in clusters.values()) if found]
    if not drivers:
        misses.append("reach: no free spare NAND2 to drive a route")
        return
    driver = min(drivers, key=drive)
    repeater = min(offers, key=drive) if offers else None
    strongest = max(offers, key=drive) if offers else None
    try:
        summary, (resistance, capacitance) = spare_reach.reach(spare_reach.DISTANCES, pitch, driver, repeater, work)
    except spare_reach.ReachError as error:
        misses.append(f"reach: {error}")
        return

    lacking = len(clusters) - sum(1 for offer in offers if offer == strongest)
    if repeater is None:
        print(f"  reach at SS, an estimate: {short(driver)} drives and loads, and no cluster holds a free buffer")
    else:
        print(f"  reach at SS, an estimate: {short(driver)} drives and loads, {short(repeater)} repeats"
              + (f", since {lacking} of {len(clusters)} clusters hold no free {short(strongest)}" if lacking else ""))
    print(f"    wire {1000 * resistance:.1f} ohm/um and {capacitance:.3f} fF/um (platform signal wire), late derate "
          f"{spare_reach.LATE_DERATE:g}, setup uncertainty {spare_reach.SETUP_UNCERTAINTY:g} ps")
    print(f"    {'distance':>8}  {'every cluster':>13}  {'fastest':>9}  {'room':>6}  {'verdict':<7}  "
          f"repeaters, um from the driver")
    for distance, every, best in summary:
        total, fits = spare_reach.verdict(best, spare_reach.ROOM)
        every_total = f"{every['delay'] + spare_reach.SETUP_UNCERTAINTY:7.1f} ps" if every else "    ---"
        places = ", ".join(f"{place:g}" for place in best["places"]) or "none" if best else "no route within limits"
        fastest = f"{total:6.1f} ps" if best else "     ---"
        print(f"    {distance:5.0f} um  {every_total:>13}  {fastest:>9}  {spare_reach.ROOM:3.0f} ps  "
              f"{'PASS' if fits else 'MISS':<7}  {places}")
        if best and not fits:
            reach_misses.append((distance, round(total, 1)))
        elif not best:
            misses.append(f"reach {distance:g} um: no route within the slew and load limits")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a placed or final DEF against the "
                                                 "specification's pitch and distance.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pitch", type=float, required=True, help="cluster pitch of the level, um")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance from a logic cell to the nearest spare of each kind, um")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's cells and SRAMs")
    parser.add_argument("--reach-work", help="folder for the core's reach netlist, SPEF and log")
    parser.add_argument("--pending", default="signoff/pending", help="open items")
    args = parser.parse_args()

    masters, sites = read_lefs(kit_lefs() + args.lef)
    layout = Layout(args.def_file, masters, sites)
    misses = []
    print(f"spare_report: {layout.design}, {layout.path}")

    if layout.design not in MIXES:
        fail(f"{layout.path}: no spare mix for design {layout.design}")
    mix = MIXES[layout.design]
    clusters = collect(layout, mix, misses)
    if not clusters:
        fail(f"{layout.path} holds no spare cluster")
    check_clusters(clusters, mix, args.pitch, misses)
    check_ties(layout, clusters, misses)

    # Counts by region
    regions = region_names(layout)
    counts = defaultdict(Counter)
    for number, cluster in clusters.items():
        for kind, members in cluster.items():
            for name, (x, y) in members:
                counts[region_of(layout, x, y)][kind] += 1
        tie = (cluster.get("tielo") or next(iter(cluster.values())))[0][1]
        counts[region_of(layout, *tie)]["clusters"] += 1
    columns = ["clusters"] + list(mix)
    print(f"  {'region':<12}" + "".join(f"{column[:8]:>9}" for column in columns))
    for region in regions + ["total"]:
        row = counts[region] if region != "total" else sum(counts.values(), Counter())
        print(f"  {region:<12}" + "".join(f"{row[column]:>9}" for column in columns))

    # Share of the level's cells
    cells = sum(1 for master, _, _ in layout.components.values() if master.is_cell)
    spares = sum(len(members) for cluster in clusters.values() for members in cluster.values())
    print(f"  spare cells  {spares} of {cells} cells, {100.0 * spares / cells:.2f} %, in {len(clusters)} clusters")

    # Distance to the nearest spare of each kind
    results, logic_count = distances(layout, clusters, mix)
    print(f"  largest distance from {logic_count} logic cells to the nearest spare, limit {args.max_distance:g} um")
    for kind, (distance, worst, count) in results.items():
        verdict = "ok" if distance <= args.max_distance else "MISS"
        where = f"{worst[0]} at ({worst[1][0]:.3f}, {worst[1][1]:.3f})" if worst else "no spare of the kind"
        print(f"    {kind:<8} {count:>5} spares  {distance:8.2f} um  {verdict:<5} {where}")
        if verdict != "ok":
            misses.append(f"{kind}: {distance:.2f} um from {where}, over {args.max_distance:g} um")

    # Reach of the top's repeaters
    reach_misses = []
    if layout.design == "nc_core":
        reach_report(layout, clusters, args.pitch, args.reach_work, misses, reach_misses)

    # A reach over the room stays open only while the open item lists that
    # distance at an estimate no faster than this one
    key = f"spare_reach_{layout.design}"
    listed = open_reach(args.pending, key) if reach_misses else {}
    for distance, total in reach_misses:
        text = f"reach {distance:g} um: {total:.1f} ps estimated at SS, over the room of {spare_reach.ROOM:g} ps"
        if distance not in listed:
            misses.append(text)
        elif total > listed[distance]:
            misses.append(f"{text}, worse than the open item {key} ({listed[distance]:.1f} ps)")
        else:
            print(f"  OPEN {text}, listed as {key}")

    if misses:
        for miss in misses:
            print(f"  MISS {miss}")
        fail(f"{len(misses)} spare problems in {layout.design}, first: {misses[0]}")
    if reach_misses:
        print(f"spare_report: OPEN: reach over the room at {len(reach_misses)} distances, listed as {key}")
        return
    print("spare_report: PASS")


if __name__ == "__main__":
    main()
