#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py    Utilization and SLVT share of a tile or core DEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

TARGETS = {"nc_tile": 69.0, "nc_core": 63.0}
TARGET_BAND = 2.0
SLVT_LIMIT = 28.0
TILE_INSTANCES = 8


def fail(message):
    print(f"utilization: FAIL: {message}")
    sys.exit(1)


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lef_dir = os.path.join(platform, "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    names += [f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")]
    return [os.path.join(lef_dir, name) for name in names]


# ---------------------------------------------------------------------------
# LEF: site and macro sizes and classes
# ---------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    return masters, sites


# ---------------------------------------------------------------------------
# DEF: design name, rows and components
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, path, masters, sites):
        if not os.path.exists(path):
            fail(f"missing DEF {path}")
        self.path = path
        with open(path) as handle:
            text = handle.read()
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            fail(f"{path}: no DESIGN or UNITS line")
        self.design = design.group(1)
        scale = float(units.group(1))

        # Core area: the box around all rows
        boxes = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            if site not in sites:
                fail(f"{path}: no LEF gives site {site}")
            width, height = sites[site]
            x, y = int(x) / scale, int(y) / scale
            span_x = (int(count_x) - 1) * int(step_x) / scale + width
            span_y = (int(count_y) - 1) * int(step_y) / scale + height
            boxes.append((x, y, x + span_x, y + span_y))
        if not boxes:
            fail(f"{path}: no ROW lines")
        self.core_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
                         (max(box[3] for box in boxes) - min(box[1] for box in boxes))

        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
        if len(components) != int(section.group(1)):
            fail(f"{path}: COMPONENTS says {section.group(1)}, read {len(components)}")

        self.cells = 0
        self.cell_area = 0.0
        self.slvt = 0
        self.taps = 0
        self.tap_area = 0.0
        self.fill = 0
        self.blocks = {}
        for name, master in components:
            if master not in masters:
                fail(f"{path}: no LEF gives master {master} (instance {name})")
            area, kind = masters[master]
            if kind[0] == "BLOCK":
                self.blocks.setdefault(master, []).append(area)
            elif kind[:2] == ["CORE", "WELLTAP"]:
                self.taps += 1
                self.tap_area += area
            elif kind[:2] == ["CORE", "SPACER"]:
                self.fill += 1
            elif kind[0] == "CORE":
                self.cells += 1
                self.cell_area += area
                self.slvt += master.endswith("_SL")
            else:
                fail(f"{path}: master {master} has class {' '.join(kind)}, which is not counted")

    @property
    def slvt_share(self):
        return 100.0 * self.slvt / self.cells if self.cells else 0.0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of a placed or final DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's cells and SRAMs")
    parser.add_argument("--tile-def", help="the tile's DEF, for the core")
    parser.add_argument("--stage", default="placed", choices=("floorplan", "placed", "final"))
    args = parser.parse_args()

    masters, sites = read_lefs(kit_lefs() + args.lef)
    layout = Layout(args.def_file, masters, sites)
    levels = [layout]
    misses = []
    print(f"utilization: {layout.design}, stage {args.stage}, {layout.path}")

    if layout.design == "nc_core":
        if not args.tile_def:
            fail("the core needs --tile-def with the tile's DEF")
        tile = Layout(args.tile_def, masters, sites)
        if tile.design not in layout.blocks:
            fail(f"{layout.path} holds no instance of {tile.design}")
        levels.append(tile)
        tile_count = len(layout.blocks.pop(tile.design))
        if tile_count != TILE_INSTANCES:
            misses.append(f"{tile_count} tile instances, not {TILE_INSTANCES}")
        sram_count = sum(len(areas) for areas in layout.blocks.values())
        sram_area = sum(sum(areas) for areas in layout.blocks.values())
        used = layout.cell_area + tile_count * tile.cell_area + sram_area
        print(f"  core area          {layout.core_area:10.1f} um2")
        print(f"  top cells          {layout.cell_area:10.1f} um2   {layout.cells} cells")
        print(f"  tile cells         {tile_count * tile.cell_area:10.1f} um2   {tile_count} x {tile.cell_area:.1f} um2 "
              f"from {tile.path}")
        print(f"  SRAM macros        {sram_area:10.1f} um2   {sram_count} macros")
    else:
        if layout.blocks:
            fail(f"{layout.path}: unexpected blocks {', '.join(sorted(layout.blocks))}")
        used = layout.cell_area
        print(f"  core area          {layout.core_area:10.1f} um2")
        print(f"  cells              {layout.cell_area:10.1f} um2   {layout.cells} cells")
    print(f"  taps, not counted  {layout.tap_area:10.1f} um2   {layout.taps} cells, {layout.fill} fill cells")
    utilization = 100.0 * used / layout.core_area

    # Starting targets bind at the floorplan only
    target = TARGETS.get(layout.design)
    if args.stage == "floorplan":
        if target is None:
            fail(f"no starting target for {layout.design}")
        verdict = "ok" if abs(utilization - target) <= TARGET_BAND else "MISS"
        print(f"  utilization        {utilization:10.1f} %     target {target:.0f} +/- {TARGET_BAND:.0f}   {verdict}")
        if verdict != "ok":
            misses.append(f"utilization {utilization:.1f} % is outside {target:.0f} +/- {TARGET_BAND:.0f} %")
    else:
        print(f"  utilization        {utilization:10.1f} %     reported only at stage {args.stage}")

    # SLVT share of each level's own cells
    for level in levels:
        verdict = "ok" if level.slvt_share <= SLVT_LIMIT else "MISS"
        print(f"  SLVT {level.design:<13} {level.slvt_share:10.1f} %     {level.slvt} of {level.cells} cells, "
              f"limit {SLVT_LIMIT:.0f}   {verdict}")
        if verdict != "ok":
            misses.append(f"SLVT share of {level.design} {level.slvt_share:.1f} % is over {SLVT_LIMIT:.0f} %")

    if misses:
        fail("; ".join(misses))
    print("utilization: PASS")


if __name__ == "__main__":
    main()
