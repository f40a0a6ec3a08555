#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# decap_report.py    Decap of a tile or core DEF against its need
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

import numpy

from spare_report import Layout, kit_lefs, read_lefs

CORNERS = ("SS", "TT", "FF")
NEED_CORNER = "TT"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
DECAP_NAME = re.compile(r"^decap_\d+$")
QUOTED = 5


def fail(message):
    print(f"decap_report: FAIL: {message}")
    sys.exit(1)


def is_decap(master):
    return master.name.startswith("DECAP")


def is_fill(master):
    return master.name.startswith("FILLER")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_table(path):
    if not os.path.exists(path):
        fail(f"missing decap table {path}")
    try:
        with open(path) as handle:
            table = json.load(handle)
        cells = table["cells"]
        logic = table["logic"]
        voltages = {corner: float(table["corners"][corner]["voltage"]) for corner in CORNERS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: unreadable decap table ({error!r})")
    for cell, entry in cells.items():
        for corner in CORNERS:
            figures = entry.get(corner) if isinstance(entry, dict) else None
            values = [figures.get(key) if isinstance(figures, dict) else None
                      for key in ("capacitance_ff", "leakage_na")]
            if not all(isinstance(value, (int, float)) and math.isfinite(value) for value in values) \
                    or values[0] <= 0.0 or values[1] < 0.0:
                fail(f"{path}: {cell} at {corner} has no valid capacitance and leakage ({figures})")
    for cell, entry in logic.items():
        figures = entry.get(NEED_CORNER) if isinstance(entry, dict) else None
        values = [figures.get(key) if isinstance(figures, dict) else None
                  for key in ("capacitance_ff", "rise_fc", "fall_fc")]
        if not all(isinstance(value, (int, float)) and math.isfinite(value) and value >= 0.0 for value in values):
            fail(f"{path}: logic cell {cell} has no valid capacitance and edge charges at {NEED_CORNER} ({figures})")
    return cells, logic, voltages


def read_signoff(path):
    if not os.path.exists(path):
        fail(f"missing sign-off report {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "leakage_power_mw", "ir_drop_mv", "ir_drop_pct")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power or IR drop figures ({error!r})")


def open_item(path, key):
    """Short windows, largest and total shortfall that the open item lists, or None"""
    if not os.path.exists(path):
        fail(f"missing open items {path}")
    with open(path) as handle:
        lines = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")]
    text = next((words[1] if len(words) > 1 else "" for words in lines if words[0] == key), None)
    if text is None:
        return None
    windows = re.search(r"\b(\d+) of \d+ windows\b", text)
    largest = re.search(r"largest shortfall ([0-9.]+) fF", text)
    total = re.search(r"total shortfall ([0-9.]+) fF", text)
    if not windows or not largest or not total:
        fail(f"{path}: open item {key} gives no 'N of M windows', 'largest shortfall X fF' or 'total shortfall X fF'")
    return int(windows.group(1)), float(largest.group(1)), float(total.group(1))


# ---------------------------------------------------------------------------
# Site map: rows, blocked sites and the cells on them
# ---------------------------------------------------------------------------

class SiteMap:
    def __init__(self, layout, site):
        self.layout = layout
        self.left, self.bottom, right, top = layout.row_box
        self.site_width, self.site_height = site
        self.columns = int(round((right - self.left) / self.site_width))
        self.rows = int(round((top - self.bottom) / self.site_height))
        self.row_sites = numpy.zeros((self.rows, self.columns), dtype=bool)
        self.used = numpy.zeros((self.rows, self.columns), dtype=bool)
        self.decap = numpy.zeros((self.rows, self.columns), dtype=bool)
        for row in layout.rows:
            self.row_sites[self.span_y(row[1], row[3]), self.span_x(row[0], row[2])] = True

    def span_x(self, low, high):
        return slice(max(0, int(round((low - self.left) / self.site_width))),
                     max(0, int(round((high - self.left) / self.site_width))))

    def span_y(self, low, high):
        return slice(max(0, int(round((low - self.bottom) / self.site_height))),
                     max(0, int(round((high - self.bottom) / self.site_height))))

    def mark(self, box, decap=False):
        (self.decap if decap else self.used)[self.span_y(box[1], box[3]), self.span_x(box[0], box[2])] = True


def footprint(master, position, orientation):
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (position[0], position[1], position[0] + width, position[1] + height)


def placement_blockages(path, scale):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    boxes = []
    if section:
        for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M):
            if block.startswith("PLACEMENT") and "+ PARTIAL" not in block:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
                    boxes.append(tuple(int(value) / scale for value in box))
    return boxes


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Decap per window of a DEF against the specification's need.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--table", required=True, help="decap and logic cell table of decap_cells.py")
    parser.add_argument("--signoff", required=True, help="the level's sign-off report.json")
    parser.add_argument("--window", type=float, required=True, help="window edge, um")
    parser.add_argument("--reserve", type=float, required=True, help="share of free sites left free")
    parser.add_argument("--droop", type=float, required=True, help="allowed local droop, V")
    parser.add_argument("--charge", type=float, required=True, help="clock network charge of a clk edge per register, fC")
    parser.add_argument("--quiet-cap", type=float, required=True,
                        help="quiet data net capacitance per um2 of logic cell area, fF")
    parser.add_argument("--toggle-share", type=float, required=True,
                        help="share of the data nets that toggles in a cycle")
    parser.add_argument("--pending", default="signoff/pending", help="open items")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's cells and SRAMs")
    args = parser.parse_args()

    cells, logic, voltages = read_table(args.table)
    signoff = read_signoff(args.signoff)
    masters, sites = read_lefs(kit_lefs() + args.lef)
    layout = Layout(args.def_file, masters, sites)
    if len(sites) != 1:
        fail(f"expected one placement site, the LEFs give {len(sites)}")
    print(f"decap_report: {layout.design}, {layout.path}")
    supply = voltages[NEED_CORNER]

    # Clock network cells, whose own capacitance switches at the edge
    clock_cells = {instance for net in layout.clock_nets for instance, _ in layout.nets[net]}

    # Occupied sites, and logic, registers, own charge and capacitance and decap by window
    site_map = SiteMap(layout, next(iter(sites.values())))
    for box in placement_blockages(args.def_file, layout.scale):
        site_map.mark(box)
    window_columns = math.ceil(site_map.columns * site_map.site_width / args.window - 1e-9)
    window_rows = math.ceil(site_map.rows * site_map.site_height / args.window - 1e-9)
    logic_area = numpy.zeros((window_rows, window_columns))
    registers = numpy.zeros((window_rows, window_columns))
    own_charge = numpy.zeros((window_rows, window_columns))
    own_cap = numpy.zeros((window_rows, window_columns))
    decap_area = numpy.zeros((window_rows, window_columns))
    decap_cap = numpy.zeros((window_rows, window_columns))
    totals = {corner: {"capacitance_ff": 0.0, "leakage_na": 0.0} for corner in CORNERS}
    decap_count = 0
    decap_total = 0.0
    unknown = set()
    for name, (master, position, orientation) in layout.components.items():
        if position is None:
            continue
        box = footprint(master, position, orientation)
        if is_fill(master):
            continue
        site_map.mark(box, decap=is_decap(master))
        if master.is_block:
            continue
        column = min(window_columns - 1, max(0, int(((box[0] + box[2]) / 2 - site_map.left) // args.window)))
        row = min(window_rows - 1, max(0, int(((box[1] + box[3]) / 2 - site_map.bottom) // args.window)))
        area = master.width * master.height
        if is_decap(master):
            if master.name not in cells:
                unknown.add(master.name)
                continue
            if not DECAP_NAME.match(name):
                print(f"  note: decap cell {name} is not named decap_N")
            decap_count += 1
            decap_total += area
            decap_cap[row, column] += cells[master.name][NEED_CORNER]["capacitance_ff"]
            for corner in CORNERS:
                for key in totals[corner]:
                    totals[corner][key] += cells[master.name][corner][key]
        elif master.is_cell:
            if master.name not in logic:
                unknown.add(master.name)
                continue
            figures = logic[master.name][NEED_CORNER]
            logic_area[row, column] += area
            register = bool(REGISTER.match(master.name))
            registers[row, column] += register

            # The clock gates' own charge is part of the clock cells' internal
            # power, which q already holds
            if register and not CLOCK_GATE.match(master.name):
                own_charge[row, column] += figures["rise_fc"]
                switched = max(figures["rise_fc"], figures["fall_fc"]) / supply
                own_cap[row, column] += max(0.0, figures["capacitance_ff"] - switched)
            elif name not in clock_cells:
                own_cap[row, column] += figures["capacitance_ff"]
    if unknown:
        fail(f"the decap table has no entry for {', '.join(sorted(unknown))}")

    # Free sites of each window: row sites that hold no cell but decap or fill
    site_area = site_map.site_width * site_map.site_height
    free = numpy.zeros((window_rows, window_columns))
    sites_per_x = args.window / site_map.site_width
    sites_per_y = args.window / site_map.site_height
    for row in range(window_rows):
        for column in range(window_columns):
            rows = slice(int(round(row * sites_per_y)), int(round((row + 1) * sites_per_y)))
            columns = slice(int(round(column * sites_per_x)), int(round((column + 1) * sites_per_x)))
            open_sites = site_map.row_sites[rows, columns] & ~site_map.used[rows, columns]
            free[row, column] = open_sites.sum() * site_area
            decap_area[row, column] = (open_sites & site_map.decap[rows, columns]).sum() * site_area

    quiet = args.quiet_cap * logic_area + (1.0 - args.toggle_share) * own_cap
    need = numpy.maximum(0.0, (args.charge * registers + own_charge) / args.droop - quiet)
    judged = (logic_area > 0) | (decap_area > 0)
    left_share = numpy.where(free > 0, 1.0 - decap_area / numpy.maximum(free, 1e-9), 1.0)
    short = judged & (decap_cap + 1e-9 < need)

    print(f"  windows      {int(judged.sum())} of {args.window:g} x {args.window:g} um with cells, "
          f"need at {NEED_CORNER}: {args.charge:g} fC a register and its own charge over {args.droop * 1000:g} mV, "
          f"less {args.quiet_cap:g} fF per um2 of logic and {100 * (1 - args.toggle_share):g}% of the cells' own")
    print(f"  need         mean {need[judged].mean():8.1f} fF   largest {need.max():8.1f} fF")
    print(f"  decap        mean {decap_cap[judged].mean():8.1f} fF   least over need "
          f"{(decap_cap - need)[judged].min():+8.1f} fF")
    with_free = judged & (free > 0)
    print(f"  left free    least {100 * left_share[with_free].min():6.1f} %   mean "
          f"{100 * left_share[with_free].mean():6.1f} %   reserve {100 * args.reserve:g} %, "
          f"{int((with_free & (left_share + 1e-9 < args.reserve)).sum())} windows below it (reported)")
    order = sorted(zip(*numpy.nonzero(judged)), key=lambda index: decap_cap[index] - need[index])
    print(f"  {'window (um)':<16}{'logic um2':>10}{'registers':>10}{'own fC':>8}{'own fF':>8}{'free um2':>9}"
          f"{'decap um2':>10}{'left %':>8}{'need fF':>9}{'decap fF':>9}")
    shown = [index for index in order if short[index]] or order[:QUOTED]
    for index in shown:
        row, column = index
        corner = f"({site_map.left + column * args.window:.1f}, {site_map.bottom + row * args.window:.1f})"
        verdict = "MISS" if short[index] else "ok"
        print(f"  {corner:<16}{logic_area[index]:>10.1f}{int(registers[index]):>10}{own_charge[index]:>8.1f}"
              f"{own_cap[index]:>8.1f}{free[index]:>9.1f}{decap_area[index]:>10.1f}{100 * left_share[index]:>8.1f}"
              f"{need[index]:>9.1f}{decap_cap[index]:>9.1f}  {verdict}")

    # Level totals and the static drop of the decap leakage
    print(f"  decap cells  {decap_count}, {decap_total:.1f} um2")
    for corner in CORNERS:
        current = totals[corner]["leakage_na"]
        print(f"    {corner}  {totals[corner]['capacitance_ff'] / 1000:9.3f} pF   leakage {current / 1000:9.4f} uA, "
              f"{current * voltages[corner] / 1e6:9.5f} mW at {voltages[corner]:g} V")
    current = signoff["power_mw"] / supply
    added = signoff["ir_drop_mv"] * totals[NEED_CORNER]["leakage_na"] / 1e6 / current
    print(f"  sign-off     {signoff['power_mw']:.2f} mW ({signoff['leakage_power_mw']:.4f} mW leakage), static drop "
          f"{signoff['ir_drop_mv']:.2f} mV ({signoff['ir_drop_pct']:.3f} %), decap not counted")
    print(f"  decap drop   about {added * 1000:.4f} uV more at {NEED_CORNER}, the sign-off drop scaled by the decap "
          f"leakage over the level's {current:.2f} mA")

    if not short.any():
        print("decap_report: PASS")
        return
    # A listed miss stays open only while no window gets worse: the count,
    # the largest and the total shortfall may not rise beyond the open item's
    first = order[0]
    count = int(short.sum())
    largest = round(float(need[first] - decap_cap[first]), 1)
    total = round(float((need - decap_cap)[short].sum()), 1)
    summary = (f"{count} of {int(judged.sum())} windows below their need, largest shortfall {largest:.1f} fF at "
               f"({site_map.left + first[1] * args.window:.1f}, {site_map.bottom + first[0] * args.window:.1f}) "
               f"with {decap_cap[first]:.1f} of {need[first]:.1f} fF, total shortfall {total:.1f} fF")
    key = f"decap_{layout.design}"
    listed = open_item(args.pending, key)
    if listed is None:
        fail(summary)
    if count > listed[0] or largest > listed[1] or total > listed[2]:
        fail(f"{summary}, worse than the open item {key} ({listed[0]} windows, {listed[1]:.1f} and "
             f"{listed[2]:.1f} fF)")
    print(f"decap_report: OPEN: {summary}, listed as {key}")


if __name__ == "__main__":
    main()
