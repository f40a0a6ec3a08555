#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# windows.py    Neighbour clock offset windows of the mesh links
# ---------------------------------------------------------------------------

# The offset d is the clk arrival at the east (north) core less that at the
# west (south) core. A link into the east core gains d of setup slack and
# loses d of hold slack, and a link into the west core the reverse.

import argparse
import bisect
import json
import math
import re
import sys

PERIOD = 666.0
SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY = 8.0
CLOCK_TRANSITION = 20.0
LATE = 1.05
EARLY = 0.95

# Released figures of the boundary comparison
RELEASED_LOAD = 4.0
RELEASED_TRANSITION = 20.0
RELEASED_WINDOW = {'ew': (-32.4, 25.5), 'ns': (-26.7, 46.5)}

# Kit M7 wire, per um
M7_RESISTANCE = 1.25311e-2    # kohm
M7_CAPACITANCE = 1.47030e-1   # fF
STRAP_PITCH = 5.4

OPPOSITE = {'n': 's', 's': 'n', 'e': 'w', 'w': 'e'}
AXIS_SIDES = {'ew': ('e', 'w'), 'ns': ('n', 's')}


def fail(message):
    print(f'windows: FAIL: {message}')
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def __call__(self, first, second=None):
        def locate(axis, value):
            position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return position, (value - axis[position]) / (axis[position + 1] - axis[position])

        row, row_weight = locate(self.index_1, first)
        if not self.index_2:
            line = self.values[0]
            return line[row] + row_weight * (line[row + 1] - line[row])
        column, column_weight = locate(self.index_2, second)
        corners = [[self.values[row + i][column + j] for j in (0, 1)] for i in (0, 1)]
        near = corners[0][0] + column_weight * (corners[0][1] - corners[0][0])
        far = corners[1][0] + column_weight * (corners[1][1] - corners[1][0])
        return near + row_weight * (far - near)


def numbers(text):
    return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position
    fail('unbalanced braces in the view')


def read_view(path):
    """Pins of the view: capacitance and timing groups of every mesh and clk pin."""
    text = open(path).read()
    templates = {'scalar': [[], []]}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{', text):
        body = text[match.end():block_end(text, match.end() - 1)]
        indices = dict(re.findall(r'(index_\d)\("([^"]*)"\)', body))
        templates[match.group(1)] = [numbers(indices.get('index_1', '')), numbers(indices.get('index_2', ''))]

    pins = {}
    for match in re.finditer(r'\bpin\("((?:mesh_\w+(?:\[\d+\])?)|clk)"\)\s*\{', text):
        body = text[match.end():block_end(text, match.end() - 1)]
        pin = {'direction': re.search(r'direction\s*:\s*(\w+)', body).group(1),
               'capacitance': float(re.search(r'\bcapacitance\s*:\s*([\d.]+)', body).group(1)),
               'groups': []}
        for group_match in re.finditer(r'timing\(\)\s*\{', body):
            group_body = body[group_match.end():block_end(body, group_match.end() - 1)]
            group = {'type': re.search(r'timing_type\s*:\s*(\w+)', group_body).group(1)}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);', group_body):
                index_1, index_2 = templates[table.group(2)]
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(3))]
                group[table.group(1)] = Table(index_1, index_2, rows)
            pin['groups'].append(group)
        pins[match.group(1)] = pin
    if 'clk' not in pins or not any(name.startswith('mesh_') for name in pins):
        fail(f'no clk or mesh pins in {path}')
    return pins


def partner(name):
    match = re.match(r'mesh_([nesw])_(in|out)_(.*)', name)
    return f'mesh_{OPPOSITE[match.group(1)]}_{"out" if match.group(2) == "in" else "in"}_{match.group(3)}'


def output_arc(pins, name, edge, load, late):
    """Clock to output delay and transition of one edge at a load."""
    groups = [group for group in pins[name]['groups'] if group['type'] == 'rising_edge']
    delays = [(group[f'cell_{edge}'](CLOCK_TRANSITION, load), group[f'{edge}_transition'](load))
              for group in groups]
    return max(delays) if late else min(delays)


def check_arc(pins, name, check, edge, transition):
    for group in pins[name]['groups']:
        if group['type'] == f'{check}_rising':
            return group[f'{edge}_constraint'](CLOCK_TRANSITION, transition)
    fail(f'no {check} arc on {name}')


# ---------------------------------------------------------------------------
# Link model
# ---------------------------------------------------------------------------
# The driver is timed at the whole load and the wire by its Elmore delay.
# The transition at the far pin grows as the root sum of squares of the
# driver's transition and 2.2 times the Elmore delay.

def link_slacks(pins, driver, length, resistance=M7_RESISTANCE, capacitance=M7_CAPACITANCE):
    receiver = partner(driver)
    wire_resistance = resistance * length
    wire_capacitance = capacitance * length
    receiver_load = pins[receiver]['capacitance']
    load = pins[driver]['capacitance'] + wire_capacitance + receiver_load
    elmore = wire_resistance * (wire_capacitance / 2 + receiver_load)
    result = {}
    for check, late in (('setup', True), ('hold', False)):
        derate = LATE if late else EARLY
        worst = None
        for edge in ('rise', 'fall'):
            delay, transition = output_arc(pins, driver, edge, load, late)
            far_transition = math.hypot(transition, 2.2 * elmore)
            arrival = derate * (delay + elmore)
            constraint = check_arc(pins, receiver, check, edge, far_transition)
            if check == 'setup':
                slack = PERIOD - SETUP_UNCERTAINTY - constraint - arrival
            else:
                slack = arrival - constraint - HOLD_UNCERTAINTY
            if worst is None or slack < worst[0]:
                worst = (slack, edge, delay, transition, far_transition)
        result[check] = worst
    return result


def driver_pins(pins, side):
    return sorted(name for name, pin in pins.items()
                  if name.startswith(f'mesh_{side}_') and pin['direction'] == 'output')


# ---------------------------------------------------------------------------
# Reports of links.tcl
# ---------------------------------------------------------------------------

LINE = re.compile(r'^(setup|hold)\s+(u_core_(\d+)_(\d+)/(\S+))\s+(u_core_(\d+)_(\d+)/(\S+))\s+'
                  r'(ew|ns)\s+(rise|fall)\s+(-?[\d.]+)\s+(-?[\d.]+)$')


def read_report(path):
    corner = None
    grid = None
    entries = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if line.startswith('#'):
            match = re.match(r'# links (\w+): (\d+) pairs of a (\d+) x (\d+) array', line)
            if match:
                corner = match.group(1)
                grid = (int(match.group(3)), int(match.group(4)))
            continue
        match = LINE.match(line)
        if not match:
            fail(f'{path}:{number}: can\'t parse "{line}"')
        check, endpoint, start = match.group(1), match.group(2), match.group(6)
        key = (check, endpoint, start)
        if key in entries:
            fail(f'{path}:{number}: {check} of {endpoint} given twice')
        entries[key] = {'slack': float(match.group(12)), 'edge': match.group(11), 'axis': match.group(10),
                        'sink': (int(match.group(3)), int(match.group(4))),
                        'source': (int(match.group(7)), int(match.group(8)))}
    if corner is None:
        fail(f'{path} has no header line naming its corner and array')
    return corner, grid, entries


def expected_pairs(pins, rows, columns):
    """Every (endpoint, startpoint) of the array, with its axis."""
    pairs = {}
    for axis, (forward, backward) in AXIS_SIDES.items():
        for row in range(rows):
            for column in range(columns):
                step = (0, 1) if axis == 'ew' else (1, 0)
                far = (row + step[0], column + step[1])
                if far[0] >= rows or far[1] >= columns:
                    continue
                near_core = f'u_core_{row}_{column}'
                far_core = f'u_core_{far[0]}_{far[1]}'
                for driver in driver_pins(pins, forward):
                    pairs[(f'{far_core}/{partner(driver)}', f'{near_core}/{driver}')] = axis
                for driver in driver_pins(pins, backward):
                    pairs[(f'{near_core}/{partner(driver)}', f'{far_core}/{driver}')] = axis
    return pairs


def windows(sources, pins, rows, columns):
    expected = expected_pairs(pins, rows, columns)
    ends = {axis: {'low': None, 'high': None} for axis in AXIS_SIDES}

    def bound(axis, side, value, entry, check, corner):
        current = ends[axis][side]
        tighter = current is None or (value > current['offset'] if side == 'low' else value < current['offset'])
        if tighter:
            ends[axis][side] = {'offset': round(value, 2), 'check': check, 'corner': corner,
                                'endpoint': entry[0], 'startpoint': entry[1], 'edge': entry[2]}

    for corner, check, entries in sources:
        seen = {(endpoint, start) for (kind, endpoint, start) in entries if kind == check}
        missing = set(expected) - seen
        extra = seen - set(expected)
        if missing:
            fail(f'{len(missing)} pairs lack {check} at {corner}, first {sorted(missing)[0]}')
        if extra:
            fail(f'{len(extra)} {check} pairs at {corner} are not links of a {rows} x {columns} array, '
                 f'first {sorted(extra)[0]}')
        for (kind, endpoint, start), entry in entries.items():
            if kind != check:
                continue
            axis = expected[(endpoint, start)]
            if entry['axis'] != axis:
                fail(f'{endpoint} is given as {entry["axis"]}')
            forward = entry['sink'] > entry['source']
            slack = entry['slack']
            detail = (endpoint, start, entry['edge'])
            if check == 'setup':
                if forward:
                    bound(axis, 'low', -slack, detail, check, corner)
                else:
                    bound(axis, 'high', slack, detail, check, corner)
            else:
                if forward:
                    bound(axis, 'high', slack, detail, check, corner)
                else:
                    bound(axis, 'low', -slack, detail, check, corner)
    return ends


# ---------------------------------------------------------------------------
# Released method against the links as timed
# ---------------------------------------------------------------------------

def released(pins):
    """East-west window by the released method, then per link at the array's load."""
    forward, backward = AXIS_SIDES['ew']
    rows = []

    def window(slack_of):
        low = max(-slack_of(driver) for driver in driver_pins(pins, forward))
        high = min(slack_of(driver) for driver in driver_pins(pins, backward))
        return low, high

    def boundary(pairing):
        def slack_of(driver):
            receiver = partner(driver)
            load = RELEASED_LOAD + pins[driver]['capacitance']
            slacks = []
            for edge in ('rise', 'fall'):
                out_edge = ('rise', 'fall') if pairing == 'worse' else (edge,)
                arrival = max(LATE * output_arc(pins, driver, each, load, True)[0] for each in out_edge)
                setup_edge = ('rise', 'fall') if pairing == 'worse' else (edge,)
                setup = max(check_arc(pins, receiver, 'setup', each, RELEASED_TRANSITION) for each in setup_edge)
                slacks.append(PERIOD - SETUP_UNCERTAINTY - setup - arrival)
            return min(slacks)
        return slack_of

    rows.append(('worse edge at each end, 4 fF, 20 ps', window(boundary('worse'))))
    rows.append(('rise to rise and fall to fall, 4 fF, 20 ps', window(boundary('paired'))))
    rows.append(('as linked, pin loads and driver transitions',
                 window(lambda driver: link_slacks(pins, driver, 0.0)['setup'][0])))
    return rows


# ---------------------------------------------------------------------------
# Channel height
# ---------------------------------------------------------------------------

def channel(pins, margin):
    """Window ends against the channel height, and the largest height for a margin."""
    forward, backward = AXIS_SIDES['ns']

    def ends(length):
        north = min((link_slacks(pins, driver, length)['setup'][0], driver) for driver in driver_pins(pins, forward))
        south = min((link_slacks(pins, driver, length)['setup'][0], driver) for driver in driver_pins(pins, backward))
        return north, south

    def largest(test):
        if not test(ends(0.0)):
            return 0.0
        low, high = 0.0, 1000.0
        for _ in range(60):
            middle = (low + high) / 2
            low, high = (middle, high) if test(ends(middle)) else (low, middle)
        return low

    print(f'north-south links across a channel of height h at SS, M7 at '
          f'{M7_RESISTANCE * 1000:.2f} ohm/um and {M7_CAPACITANCE:.3f} fF/um')
    print(f'  {"h (um)":>7} {"low (ps)":>9} {"high (ps)":>10} {"width (ps)":>11}  limiting drivers')
    rows = []
    for length in [STRAP_PITCH * k for k in (0, 1, 2, 3, 4, 6, 8, 10, 20)]:
        north, south = ends(length)
        rows.append({'height': length, 'low': round(-north[0], 2), 'high': round(south[0], 2)})
        print(f'  {length:7.1f} {-north[0]:+9.2f} {south[0]:+10.2f} {north[0] + south[0]:11.2f}  '
              f'{north[1]} south, {south[1]} north')

    north, south = ends(0.0)
    for name in (north[1], south[1]):
        receiver = partner(name)
        print(f'  {name}: {pins[name]["capacitance"]:.2f} fF own pin, '
              f'{receiver}: {pins[receiver]["capacitance"]:.2f} fF')

    # In phase: both ends keep the margin around a zero offset. Offset rows:
    # the chip sets a row offset at the centre of the window.
    in_phase = largest(lambda value: min(value[0][0], value[1][0]) >= margin)
    offset = largest(lambda value: value[0][0] + value[1][0] >= 2 * margin)
    result = {'margin': margin, 'heights': rows}
    for name, height in (('in phase', in_phase), ('offset rows', offset)):
        multiple = math.floor(height / STRAP_PITCH + 1e-9) * STRAP_PITCH
        north, south = ends(multiple)
        print(f'  {name:<12} +/-{margin:.1f} ps: largest h {height:6.1f} um, as a multiple of '
              f'{STRAP_PITCH} um {multiple:5.1f} um (window {-north[0]:+.2f} to {south[0]:+.2f} ps)')
        result[name.replace(' ', '_')] = {'largest': round(height, 1), 'largest_multiple': round(multiple, 1)}
    return result


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Clock offset windows of the mesh links')
    parser.add_argument('view', help='core Liberty view at SS')
    parser.add_argument('reports', nargs='*', help='links_CORNER.txt of links.tcl')
    parser.add_argument('--rows', type=int)
    parser.add_argument('--columns', type=int)
    parser.add_argument('--json', help='write the windows here')
    parser.add_argument('--channel', action='store_true', help='derive the channel height bound')
    # About the smaller end of the east-west window as linked (+9.8 ps), which
    # the chip's clock tree must meet whatever the channel
    parser.add_argument('--margin', type=float, default=10.0)
    parser.add_argument('--released', action='store_true', help='set the released method beside the links')
    arguments = parser.parse_args()
    pins = read_view(arguments.view)

    if arguments.channel:
        result = channel(pins, arguments.margin)
        if arguments.json:
            json.dump(result, open(arguments.json, 'w'), indent=2)
        return
    if arguments.released:
        print('east-west window at SS by setup, east core less west core')
        for name, (low, high) in released(pins):
            print(f'  {name:<46} {low:+7.1f} to {high:+6.1f} ps')
        return

    # SS gives setup and hold, FF hold only
    sources = []
    grids = set()
    corners = set()
    for path in arguments.reports:
        corner, grid, entries = read_report(path)
        grids.add(grid)
        corners.add(corner)
        checks = ('setup', 'hold') if corner == 'ss' else ('hold',)
        sources += [(corner, check, entries) for check in checks]
    if corners != {'ss', 'ff'}:
        fail(f'reports of SS and FF are needed, got {sorted(corners)}')
    if len(grids) != 1:
        fail(f'reports of different arrays: {sorted(grids)}')
    rows, columns = grids.pop()
    if (arguments.rows or rows, arguments.columns or columns) != (rows, columns):
        fail(f'reports cover {rows} x {columns} cores, not {arguments.rows} x {arguments.columns}')

    ends = windows(sources, pins, rows, columns)
    print(f'neighbour clock offset windows, {rows} x {columns} array, SS setup and hold, FF hold')
    print(f'  {"axis":<5} {"low (ps)":>9} {"high (ps)":>10}  limiting check at each end')
    for axis, label in (('ew', 'E-W'), ('ns', 'N-S')):
        low, high = ends[axis]['low'], ends[axis]['high']
        print(f'  {label:<5} {low["offset"]:+9.2f} {high["offset"]:+10.2f}  '
              f'low: {low["check"]} {low["corner"]} {low["endpoint"]} from {low["startpoint"]}')
        print(f'  {"":<27}high: {high["check"]} {high["corner"]} {high["endpoint"]} from {high["startpoint"]}')
        released_low, released_high = RELEASED_WINDOW[axis]
        print(f'  {"":<27}released {released_low:+.1f} to {released_high:+.1f} ps')
        if low['offset'] >= high['offset']:
            print(f'  {"":<27}no offset meets every link')
    if arguments.json:
        json.dump({'rows': rows, 'columns': columns, 'windows': ends,
                   'released': {axis: list(value) for axis, value in RELEASED_WINDOW.items()}},
                  open(arguments.json, 'w'), indent=2)


if __name__ == '__main__':
    main()
