#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# array_netlist.py    Netlist of the 8 x 8 array of cores
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

GENERATOR = "flow/array/array_netlist.py"
TIE_CELL = "TIELOx1_ASAP7_75t_R"
TIE_PIN = "L"

SIDES = ("n", "e", "s", "w")
OPPOSITE = {"n": "s", "s": "n", "e": "w", "w": "e"}
STEP = {"n": (1, 0), "s": (-1, 0), "e": (0, 1), "w": (0, -1)}

BROADCAST = ("cfg_clk", "cfg_rst_n", "clk", "rst_n", "tick", "scan_en",
             "reg_we", "reg_addr", "reg_wdata")
OWN = ("reg_req", "reg_ack", "reg_rdata")
MONITOR_PORTS = (("en", "input", 1), ("clk", "input", 1), ("code", "output", 2))


def fail(message):
    print(f"array_netlist: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Core pins
# ---------------------------------------------------------------------------

def read_core_pins(path):
    if not os.path.exists(path):
        fail(f"missing LEF {path}")
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^\s*MACRO\s+nc_core\s*$(.*?)^\s*END\s+nc_core\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no macro nc_core")

    ports = defaultdict(lambda: {"direction": None, "bits": set()})
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", body)
        if not direction:
            fail(f"pin {name} has no direction")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        entry = ports[base]
        if entry["direction"] not in (None, direction.group(1).lower()):
            fail(f"bus {base} mixes directions")
        entry["direction"] = direction.group(1).lower()
        if bit:
            entry["bits"].add(int(bit.group(2)))

    for base, entry in ports.items():
        if entry["bits"] and entry["bits"] != set(range(len(entry["bits"]))):
            fail(f"bus {base} has gaps")
        entry["width"] = len(entry["bits"]) if entry["bits"] else 0
    return dict(ports)


def width_of(ports, base):
    if base not in ports:
        fail(f"the core has no pin {base}")
    return ports[base]["width"]


def declare(width):
    return f"[{width - 1}:0] " if width else ""


# ---------------------------------------------------------------------------
# Link pairs
# ---------------------------------------------------------------------------

def link_inputs(ports, side):
    """Inputs of a side that a neighbour drives, in pin order."""
    names = []
    for base in (f"mesh_{side}_in_flit", f"mesh_{side}_in_valid", f"mesh_{side}_out_credit"):
        width = width_of(ports, base)
        if ports[base]["direction"] != "input":
            fail(f"{base} is not an input")
        names += [(base, bit) for bit in range(width)] if width else [(base, None)]
    return names


def link_driver(side, base):
    """Output of the neighbour across a side that drives an input of that side."""
    facing = OPPOSITE[side]
    if base.endswith("_out_credit"):
        return f"mesh_{facing}_in_credit"
    return base.replace(f"mesh_{side}_in_", f"mesh_{facing}_out_")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def build(ports, rows, cols):
    order = []
    for row in range(rows):
        columns = range(cols) if row % 2 == 0 else reversed(range(cols))
        order += [(row, col) for col in columns]
    chain_width = width_of(ports, "scan_in")

    module_ports = []
    wires = []
    instances = []

    # Array pins
    for base in BROADCAST:
        module_ports.append(("input", width_of(ports, base), base))
    for name in ("mon_en", "mon_clk"):
        module_ports.append(("input", 0, name))
    module_ports.append(("input", chain_width, "scan_in"))
    module_ports.append(("output", chain_width, "scan_out"))
    for row in range(rows):
        for col in range(cols):
            for base in OWN:
                module_ports.append((ports[base]["direction"], width_of(ports, base), f"{base}_{row}_{col}"))
            module_ports.append(("output", 2, f"mon_code_{row}_{col}"))

    # Scan serpentine
    previous = {}
    for position, (row, col) in enumerate(order):
        previous[(row, col)] = "scan_in" if position == 0 else f"scan_{order[position - 1][0]}_{order[position - 1][1]}"
    last = order[-1]
    for row, col in order:
        if (row, col) != last:
            wires.append((chain_width, f"scan_{row}_{col}"))

    # Link nets, named after the driving core and pin
    def link_net(row, col, base):
        return f"core_{row}_{col}_{base}"

    for row in range(rows):
        for col in range(cols):
            for side in SIDES:
                for base in (f"mesh_{side}_out_flit", f"mesh_{side}_out_valid", f"mesh_{side}_in_credit"):
                    step_row, step_col = STEP[side]
                    if 0 <= row + step_row < rows and 0 <= col + step_col < cols:
                        wires.append((width_of(ports, base), link_net(row, col, base)))

    # Cores
    ties = []
    for row in range(rows):
        for col in range(cols):
            connections = {}
            for base in BROADCAST:
                connections[base] = base
            for base in OWN:
                connections[base] = f"{base}_{row}_{col}"
            connections["scan_in"] = previous[(row, col)]
            connections["scan_out"] = "scan_out" if (row, col) == last else f"scan_{row}_{col}"

            for side in SIDES:
                step_row, step_col = STEP[side]
                other = (row + step_row, col + step_col)
                inside = 0 <= other[0] < rows and 0 <= other[1] < cols
                for base in (f"mesh_{side}_out_flit", f"mesh_{side}_out_valid", f"mesh_{side}_in_credit"):
                    connections[base] = link_net(row, col, base) if inside else None
                grouped = defaultdict(dict)
                for index, (base, bit) in enumerate(link_inputs(ports, side)):
                    if inside:
                        grouped[base][bit] = link_net(*other, link_driver(side, base)) + (f"[{bit}]" if bit is not None else "")
                    else:
                        tie = f"tie_{row}_{col}_{side}_{index}"
                        ties.append((f"u_tie_{row}_{col}_{side}_{index}", tie))
                        grouped[base][bit] = tie
                for base, bits in grouped.items():
                    if None in bits:
                        connections[base] = bits[None]
                    elif inside and all(bits[bit] == f"{link_net(*other, link_driver(side, base))}[{bit}]" for bit in bits):
                        connections[base] = link_net(*other, link_driver(side, base))
                    else:
                        connections[base] = "{" + ", ".join(bits[bit] for bit in sorted(bits, reverse=True)) + "}"

            missing = set(ports) - set(connections)
            if missing:
                fail(f"unconnected core pins: {sorted(missing)}")
            instances.append(("nc_core", f"u_core_{row}_{col}", connections))

            instances.append(("nc_monitor", f"u_monitor_{row}_{col}",
                              {"en": "mon_en", "clk": "mon_clk", "code": f"mon_code_{row}_{col}"}))

    for name, net in ties:
        wires.append((0, net))
        instances.append((TIE_CELL, name, {TIE_PIN: net}))
    return module_ports, wires, instances


def write(path, rows, cols, lef, module_ports, wires, instances):
    lines = [
        "// ---------------------------------------------------------------------------",
        f"// nc_array.v    {rows} x {cols} array of nc_core, generated",
        "// ---------------------------------------------------------------------------",
        f"// Generated by {GENERATOR} from {os.path.basename(lef)}, do not edit",
        "",
        "module nc_array (",
    ]
    lines.append(",\n".join(f"  {name}" for _, _, name in module_ports))
    lines += [");", ""]
    for direction, width, name in module_ports:
        lines.append(f"  {direction} {declare(width)}{name};")
    lines.append("")
    for width, name in wires:
        lines.append(f"  wire {declare(width)}{name};")
    for master, name, connections in instances:
        lines.append("")
        body = []
        for pin in sorted(connections):
            net = connections[pin]
            body.append(f"    .{pin}({net if net is not None else ''})")
        lines.append(f"  {master} {name} (")
        lines.append(",\n".join(body))
        lines.append("  );")
    lines += ["", "endmodule", ""]

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the netlist of the array of cores")
    parser.add_argument("--lef", default=os.environ.get("CORE_LEF"), help="abstract LEF of nc_core")
    parser.add_argument("--rows", type=int, default=int(os.environ.get("ARRAY_ROWS", 8)))
    parser.add_argument("--cols", type=int, default=int(os.environ.get("ARRAY_COLS", 8)))
    parser.add_argument("--out", default=os.path.join(os.environ.get("ARRAY_DIR", "."), "nc_array.v"))
    args = parser.parse_args()
    if not args.lef:
        fail("no core LEF given (--lef or CORE_LEF)")
    if args.rows < 2 or args.cols < 2:
        fail("the array needs at least 2 x 2 cores")

    ports = read_core_pins(args.lef)
    module_ports, wires, instances = build(ports, args.rows, args.cols)
    write(args.out, args.rows, args.cols, args.lef, module_ports, wires, instances)
    cores = sum(1 for master, _, _ in instances if master == "nc_core")
    ties = sum(1 for master, _, _ in instances if master == TIE_CELL)
    print(f"array_netlist: {args.out}: {cores} cores, {ties} tie cells, {len(module_ports)} ports")


if __name__ == "__main__":
    main()
