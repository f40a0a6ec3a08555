#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# detours.py    Global routes of nets that span channels
# ---------------------------------------------------------------------------

import argparse
import math
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6", "M8")
VERTICAL = ("M3", "M5", "M7")
ORDER = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80}
TRUNK_LAYERS = ("M2", "M4", "M6")
SPINE_LAYERS = ("M3", "M5")


def fail(message):
    print(f"detours: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_segments(path):
    routes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                name = words[0]
                routes[name] = []
            elif len(words) == 6:
                if name is None:
                    fail(f"{path}: segment outside a net")
                x1, y1, l1, x2, y2, l2 = words
                routes[name].append((int(x1), int(y1), l1, int(x2), int(y2), l2))
            elif words[0] not in ("(", ")"):
                fail(f"{path}: unread line: {line.strip()}")
    return routes


def read_pins(path):
    geometry = {}
    pins = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "geometry":
                for pair in words[1:]:
                    key, value = pair.split("=")
                    geometry[key] = int(value)
            elif words[0] == "pin":
                _, net, kind, owner, x, y, layer = words
                pins[net].append({"kind": kind, "owner": owner, "x": int(x), "y": int(y), "layer": layer})
            else:
                fail(f"{path}: unread line: {line.strip()}")
    for key in ("rows", "cols", "channel", "margin", "core_width", "core_height", "die_width", "die_height"):
        if key not in geometry:
            fail(f"{path}: geometry has no {key}")
    return geometry, pins


def gcell_size(routes):
    """The usual distance between gcell centres. The last gcell of each axis
    also holds what is left of the die, so its centre is off the grid."""
    coordinates = set()
    for segments in routes.values():
        for x1, y1, _, x2, y2, _ in segments:
            coordinates.update((x1, y1, x2, y2))
    values = sorted(coordinates)
    steps = defaultdict(int)
    for low, high in zip(values, values[1:]):
        steps[high - low] += 1
    if not steps:
        fail("no segments")
    step = max(steps, key=steps.get)
    if values[0] % step != step // 2:
        fail(f"gcell grid of {step} dbu does not start at {step // 2}")
    return step


# ---------------------------------------------------------------------------
# Usage of gcell edges by the other nets
# ---------------------------------------------------------------------------

class Usage:
    def __init__(self, size):
        self.size = size
        self.count = defaultdict(int)

    def index(self, value):
        return value // self.size

    def add_segment(self, x1, y1, layer1, x2, y2, layer2, amount=1):
        if layer1 != layer2:
            return
        if y1 == y2:
            low, high = sorted((self.index(x1), self.index(x2)))
            for column in range(low, high):
                self.count[(layer1, "h", column, self.index(y1))] += amount
        elif x1 == x2:
            low, high = sorted((self.index(y1), self.index(y2)))
            for row in range(low, high):
                self.count[(layer1, "v", self.index(x1), row)] += amount

    def worst(self, layer, direction, fixed, low, high):
        """Share of the tracks of a gcell taken at the fullest edge of a run,
        this route included."""
        worst = 0
        for step in range(low, high):
            key = (layer, direction, step, fixed) if direction == "h" else (layer, direction, fixed, step)
            worst = max(worst, self.count[key])
        return (worst + 1) * PITCH[layer] / self.size


# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------

class Builder:
    def __init__(self, size):
        self.size = size
        self.segments = set()

    def centre(self, index):
        return index * self.size + self.size // 2

    def wire(self, layer, column1, row1, column2, row2):
        if (column1, row1) == (column2, row2):
            return
        self.segments.add((self.centre(column1), self.centre(row1), layer,
                           self.centre(column2), self.centre(row2), layer))

    def stack(self, column, row, layer1, layer2):
        low, high = sorted((ORDER.index(layer1), ORDER.index(layer2)))
        for level in range(low, high):
            self.segments.add((self.centre(column), self.centre(row), ORDER[level],
                               self.centre(column), self.centre(row), ORDER[level + 1]))

    def line(self, layer, direction, fixed, points):
        """A straight run split at every point where something joins it."""
        points = sorted(set(points))
        for first, second in zip(points, points[1:]):
            if direction == "h":
                self.wire(layer, first, fixed, second, fixed)
            else:
                self.wire(layer, fixed, first, fixed, second)


def main():
    parser = argparse.ArgumentParser(description="Write global routes for nets that span channels")
    parser.add_argument("--segments", required=True, help="global routes of the first pass")
    parser.add_argument("--pins", required=True, help="pins and geometry written by the route stage")
    parser.add_argument("--out", required=True, help="global routes with the detours")
    args = parser.parse_args()

    routes = read_segments(args.segments)
    geometry, pins = read_pins(args.pins)
    size = gcell_size(routes)
    rows, cols = geometry["rows"], geometry["cols"]
    channel, margin = geometry["channel"], geometry["margin"]
    core_height = geometry["core_height"]
    die_width, die_height = geometry["die_width"], geometry["die_height"]

    def core_y(row):
        return channel + row * (core_height + channel)

    def channel_of(y):
        for row in range(rows):
            if core_y(row) - channel - 1000 <= y <= core_y(row) + 1000:
                return row
        return None

    # Gcell rows wholly inside each channel, gcell columns wholly inside each margin
    inside_rows = {}
    for row in range(rows):
        low, high = core_y(row) - channel, core_y(row)
        inside_rows[row] = [index for index in range(low // size, high // size + 1)
                            if index * size >= low and (index + 1) * size <= high]
        if not inside_rows[row]:
            fail(f"channel {row} holds no whole gcell row")
    last_column = die_width // size - 1
    margin_columns = {
        "W": [index for index in range(0, margin // size + 1) if (index + 1) * size <= margin],
        "E": [index for index in range((die_width - margin) // size, last_column + 1)
              if index * size >= die_width - margin],
    }
    for side, columns in margin_columns.items():
        if not columns:
            fail(f"margin {side} holds no whole gcell column")

    # Cells in a margin (the clock tree's and pipelines') belong to no
    # channel, and a net that joins them to a channel stays with the
    # router's own search
    def in_margin(pin):
        return pin["x"] < margin or pin["x"] > die_width - margin

    spanning = []
    for net, net_pins in pins.items():
        inside = [pin for pin in net_pins if pin["kind"] == "inst" and not in_margin(pin)]
        channels = {channel_of(pin["y"]) for pin in inside}
        if len(channels) > 1 and None not in channels:
            if len(inside) != sum(1 for pin in net_pins if pin["kind"] == "inst"):
                fail(f"net {net} spans channels and has a pin in a margin")
            spanning.append(net)
        elif len(channels) > 1:
            fail(f"net {net} has a pin outside every channel")
    missing = [net for net in spanning if net not in routes]
    if missing:
        fail(f"no first-pass route for {len(missing)} nets, such as {missing[0]}")

    usage = Usage(size)
    for net, segments in routes.items():
        if net not in spanning:
            for segment in segments:
                usage.add_segment(*segment)

    builder_all = []
    for net in sorted(spanning):
        net_pins = pins[net]
        ports = [pin for pin in net_pins if pin["kind"] == "port"]
        if ports:
            side = "W" if ports[0]["x"] < die_width // 2 else "E"
        else:
            mean_x = sum(pin["x"] for pin in net_pins) / len(net_pins)
            side = "W" if mean_x < die_width - mean_x else "E"
        builder = Builder(size)

        # Trunk of each channel, on the least used row and layer
        by_channel = defaultdict(list)
        for pin in net_pins:
            if pin["kind"] == "inst":
                by_channel[channel_of(pin["y"])].append(pin)
        spine_rows = []
        trunks = {}
        for row, members in by_channel.items():
            columns = [pin["x"] // size for pin in members]
            reach_low = min(columns + margin_columns[side])
            reach_high = max(columns + margin_columns[side])
            best = None
            for gcell_row in inside_rows[row]:
                # Rows nearer the pins keep the stubs short
                stub = 0.1 * (max(inside_rows[row]) - gcell_row)
                for layer in TRUNK_LAYERS:
                    cost = usage.worst(layer, "h", gcell_row, reach_low, reach_high) + stub
                    if best is None or cost < best[0]:
                        best = (cost, gcell_row, layer)
            trunks[row] = (best[1], best[2], members)
            spine_rows.append(best[1])
        for pin in ports:
            spine_rows.append(pin["y"] // size)

        # Spine in the margin, on the least used column and layer
        low_row, high_row = min(spine_rows), max(spine_rows)
        best = None
        for column in margin_columns[side]:
            for layer in SPINE_LAYERS:
                cost = usage.worst(layer, "v", column, low_row, high_row)
                if best is None or cost < best[0]:
                    best = (cost, column, layer)
        _, spine_column, spine_layer = best
        builder.line(spine_layer, "v", spine_column, spine_rows)

        # Trunks, with a via stack and a stub up to each pin
        for row, (gcell_row, layer, members) in trunks.items():
            points = [spine_column]
            builder.stack(spine_column, gcell_row, spine_layer, layer)
            for pin in members:
                column, pin_row = pin["x"] // size, pin["y"] // size
                points.append(column)
                builder.stack(column, gcell_row, layer, pin["layer"])
                builder.line(pin["layer"], "v", column, [gcell_row, pin_row])
            builder.line(layer, "h", gcell_row, points)

        # Array pin, on its own layer from the spine
        for pin in ports:
            column, pin_row = pin["x"] // size, pin["y"] // size
            builder.stack(spine_column, pin_row, spine_layer, pin["layer"])
            builder.line(pin["layer"], "h", pin_row, [spine_column, column])

        routes[net] = sorted(builder.segments)
        for segment in routes[net]:
            usage.add_segment(*segment)
        builder_all.append(net)

    with open(args.out, "w") as handle:
        for net, segments in routes.items():
            handle.write(f"{net}\n(\n")
            for x1, y1, layer1, x2, y2, layer2 in segments:
                handle.write(f"{x1} {y1} {layer1} {x2} {y2} {layer2}\n")
            handle.write(")\n")
    with open(args.out + ".nets", "w") as handle:
        handle.write("\n".join(builder_all) + "\n")
    print(f"detours: {len(builder_all)} nets that span channels routed along the margins, gcell {size} dbu")


if __name__ == "__main__":
    main()
