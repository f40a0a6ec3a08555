#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# decap_cells.py    Decap cell capacitance and leakage from the kit's SPICE
# ---------------------------------------------------------------------------

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy

from spare_report import read_lefs

FLAVOURS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
CORNER_LIB = "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
CELL_LEF = "asap7sc7p5t_28_{flavour}_1x_220121a.lef"
NETLIST = "asap7sc7p5t_28_{flavour}.sp"
SPICE_TIMEOUT = 120
DC_LEAST_OHM = 1.0
QUOTED = 5
SKIPPED = re.compile(r"^(DECAP|FILLER|TAPCELL)")
CLOCK_PIN = "CLK"
CLOCK_SLEW = 20e-12
RAIL_MARGIN = 0.1
LOGIC_CORNER = "TT"


def fail(message):
    print(f"decap_cells: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ---------------------------------------------------------------------------
# Corners from the Liberty headers, cell sizes from the LEFs
# ---------------------------------------------------------------------------

def corner_conditions(lib_dir):
    corners = {}
    for corner in CORNERS:
        path = os.path.join(lib_dir, CORNER_LIB.format(corner=corner))
        head = read_text(path)[:20000]
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", head, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)\s*;", head, re.M)
        if not voltage or not temperature:
            fail(f"{path}: no nom_voltage or nom_temperature")
        corners[corner] = {"voltage": float(voltage.group(1)), "temperature": float(temperature.group(1)),
                           "liberty": path}
    return corners


def cell_sizes(lef_dir):
    sizes = {}
    for flavour in FLAVOURS:
        path = os.path.join(lef_dir, CELL_LEF.format(flavour=flavour))
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(DECAP\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if not size:
                fail(f"{path}: {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ---------------------------------------------------------------------------
# Netlist: each DECAP cell with its extracted parasitics
# ---------------------------------------------------------------------------

def subcircuits(path, wanted):
    """Text of each wanted cell and its PM_ parasitic blocks, ready for ngspice"""
    text = read_text(path)
    blocks = {}
    for match in re.finditer(r"^\.subckt\s+(\S+)\s+(.*?)^\.ends", text, re.M | re.S | re.I):
        name = match.group(1)
        cell = name[3:].split("%")[0] if name.startswith("PM_") else name
        if wanted(cell):
            blocks.setdefault(cell, []).append(match.group(0))
    cells = {}
    for cell, parts in blocks.items():
        ports = re.match(r"\.subckt\s+\S+\s+(.*)", next((part for part in parts if part.split()[1] == cell), ""),
                         re.I)
        if not ports or not {"VDD", "VSS"} <= set(ports.group(1).split()):
            fail(f"{path}: {cell} has no subcircuit with ports VSS and VDD")
        # The models are Verilog-A devices, which ngspice names N and which take nfin, not W
        body = "\n".join(parts)
        body = re.sub(r"^M(\S+)", r"NM\1", body, flags=re.M)
        body = re.sub(r"^(NM.*?)\s+W=\S+", r"\1", body, flags=re.M)
        cells[cell] = (ports.group(1).split(), body)
    return cells


def decap_subcircuits(path):
    cells = subcircuits(path, lambda cell: cell.startswith("DECAP"))
    if not cells:
        fail(f"{path}: no DECAP subcircuit")
    for cell, (ports, _) in cells.items():
        if sorted(ports) != ["VDD", "VSS"]:
            fail(f"{path}: {cell} has ports beyond VSS and VDD")
    return cells


def state_hints(body, voltage):
    """Node voltages of the cell's held state: every gate on, every inner node at its rail"""
    hints = {}
    for device in re.finditer(r"^NM\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+([np])mos", body, re.M):
        drain, gate, source, kind = device.groups()
        on, rail = (voltage, 0.0) if kind == "n" else (0.0, voltage)
        hints[gate.lower()] = on
        for node in (drain, source):
            if node not in ("VDD", "VSS"):
                hints[node.lower()] = rail
    return hints


def clamp_resistors(body, least):
    return re.sub(r"^(r\S+\s+\S+\s+\S+\s+)([-+0-9.eE]+)",
                  lambda match: match.group(1) + repr(max(float(match.group(2)), least)), body, flags=re.M | re.I)


def write_deck(work, cell, corner, conditions, ports, body, models, frequency):
    folder = os.path.join(work, corner, cell)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {models['osdi']}\n")
    voltage = conditions["voltage"]

    # Extracted resistors down to 0.03 ohm leave a supply current of a few
    # picoamperes to the solver's rounding. At DC they carry only that
    # current, so the leakage deck raises each to 1 ohm at least.
    with open(os.path.join(folder, "cell_ac.sp"), "w") as handle:
        handle.write(body + "\n")
    with open(os.path.join(folder, "cell_dc.sp"), "w") as handle:
        handle.write(clamp_resistors(body, DC_LEAST_OHM) + "\n")

    # The cell is a latch that also has a floating state: start the
    # operating point in the held one
    hints = state_hints(body, voltage)
    instance = "x1 " + " ".join("vdd" if port == "VDD" else "0" for port in ports) + f" {cell}"
    for analysis, commands in (("dc", ["op", "print -i(vdd)"]),
                               ("ac", ["op", f"ac lin 1 {frequency} {frequency}",
                                       "print real(-i(vdd)) imag(-i(vdd))"])):
        lines = [f"* {cell} at {corner}, {analysis}",
                 f".include {os.path.join(models['dir'], f'7nm_{corner}.pm')}",
                 f".include cell_{analysis}.sp",
                 f".temp {conditions['temperature']}",
                 f"vdd vdd 0 dc {voltage} ac 1",
                 instance]
        lines += [f".nodeset v(x1.{node})={value}" for node, value in sorted(hints.items())]
        lines += [".control"] + commands + [".endc", ".end", ""]
        with open(os.path.join(folder, f"{analysis}.sp"), "w") as handle:
            handle.write("\n".join(lines))
    return folder


def run_deck(ngspice, folder):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    output = ""
    for analysis in ("dc", "ac"):
        try:
            result = subprocess.run([ngspice, "-b", f"{analysis}.sp"], cwd=folder, capture_output=True, text=True,
                                    timeout=SPICE_TIMEOUT, env=environment)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"{analysis}: {error}"
        with open(os.path.join(folder, f"{analysis}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            return None, f"{analysis}: ngspice exit {result.returncode}"
        output += result.stdout
    return output, None


def measured(output):
    number = r"([-+0-9.eE]+|nan|inf)"
    leak = re.search(rf"^-i\(vdd\)\s*=\s*{number}\s*$", output, re.M | re.I)
    real = re.search(rf"^real\(-i\(vdd\)\)\s*=\s*{number}\s*$", output, re.M | re.I)
    imag = re.search(rf"^imag\(-i\(vdd\)\)\s*=\s*{number}\s*$", output, re.M | re.I)
    if not (leak and real and imag):
        return None
    return float(leak.group(1)), float(real.group(1)), float(imag.group(1))


# ---------------------------------------------------------------------------
# Logic cells: capacitance from VDD to VSS in held states
# ---------------------------------------------------------------------------

def used_masters(paths):
    masters = set()
    for path in paths:
        text = read_text(path)
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        masters.update(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    return masters


def input_states(inputs, clocked):
    """Levels of the inputs, 0 or 1, in each held state"""
    data = [pin for pin in inputs if pin != CLOCK_PIN]
    patterns = [[0] * len(data), [1] * len(data)]
    if not clocked:
        patterns += [[index % 2 for index in range(len(data))], [1 - index % 2 for index in range(len(data))]]
    states = []
    for clock in ((0, 1) if clocked else (None,)):
        for pattern in patterns:
            state = dict(zip(data, pattern))
            if clock is not None:
                state[CLOCK_PIN] = clock
            if state not in states:
                states.append(state)
    return states


def state_name(state):
    return " ".join(f"{pin}={level}" for pin, level in state.items()) or "none"


def port_nodes(ports, directions):
    nodes = []
    for port in ports:
        if port in ("VDD", "VSS"):
            nodes.append(port.lower())
        else:
            nodes.append(("in_" if directions[port] == "INPUT" else "out_") + port.lower())
    return nodes


# Without a shunt on every node some operating points do not converge (AND5x1
# among them). At 1e13 ohm it carries 0.07 pA and is far above the 100 kohm
# of 1 fF at 1.5 GHz.
def logic_deck(cell, corner, conditions, models, nodes, sources, control, nodesets=None):
    voltage = conditions["voltage"]
    lines = [f"* {cell} at {corner}",
             f".include {os.path.join(models['dir'], f'7nm_{corner}.pm')}",
             ".include cell.sp",
             f".temp {conditions['temperature']}",
             f"vdd vdd 0 dc {voltage} ac 1",
             "vss vss 0 dc 0",
             ".options rshunt=1e13"]
    lines += sources
    lines.append("x1 " + " ".join(nodes) + f" {cell}")
    lines += [f".nodeset v({node})={value:.6g}" for node, value in sorted((nodesets or {}).items())]
    lines += [".control"] + control + [".endc", ".end", ""]
    return "\n".join(lines)


def read_raw_last(path):
    """Names and values of the last point of a binary ngspice raw file"""
    with open(path, "rb") as handle:
        data = handle.read()
    head, _, values = data.partition(b"Binary:\n")
    text = head.decode("latin-1")
    count = re.search(r"^No\. Variables:\s*(\d+)", text, re.M)
    points = re.search(r"^No\. Points:\s*(\d+)", text, re.M)
    listing = text.split("Variables:\n", 1)
    if not values or not count or not points or len(listing) != 2:
        return None
    names = [line.split()[1] for line in listing[1].splitlines()[:int(count.group(1))]]
    matrix = numpy.frombuffer(values, dtype=numpy.float64)
    if matrix.size != len(names) * int(points.group(1)):
        return None
    return dict(zip(names, matrix.reshape(-1, len(names))[-1]))


def run_ngspice(ngspice, folder, deck):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([ngspice, "-b", deck], cwd=folder, capture_output=True, text=True,
                                timeout=SPICE_TIMEOUT, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{deck}: {error}"
    with open(os.path.join(folder, deck.replace(".sp", ".log")), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"{deck}: ngspice exit {result.returncode}"
    return result.stdout, None


def measure_logic(job):
    """Capacitance from VDD to VSS in each held state, and for a clocked cell the
    charge that it draws from VDD at each clock edge"""
    ngspice, folder, cell, corner, conditions, models, ports, directions, frequency = job
    voltage = conditions["voltage"]
    omega = 2.0 * math.pi * frequency
    period = 1.0 / frequency
    inputs = [port for port in ports if directions.get(port) == "INPUT"]
    clocked = CLOCK_PIN in inputs
    nodes = port_nodes(ports, directions)
    number = r"([-+0-9.eE]+|nan|inf)"
    states = input_states(inputs, clocked)
    results = []

    def sources(state, clock=False):
        lines = []
        for pin, level in state.items():
            if pin == CLOCK_PIN and clock:
                lines.append(f"v_{pin.lower()} in_{pin.lower()} 0 pulse(0 {voltage} {period / 4:.6g} {CLOCK_SLEW:.6g} "
                             f"{CLOCK_SLEW:.6g} {period / 2 - CLOCK_SLEW:.6g} {period:.6g})")
            else:
                lines.append(f"v_{pin.lower()} in_{pin.lower()} 0 dc {voltage * level}")
        return lines

    ac_commands = [f"ac lin 1 {frequency} {frequency}", "print imag(i(vss))"]
    if not clocked:
        control = []
        for state in states:
            control += [f"alter v_{pin.lower()} dc = {voltage * level}" for pin, level in state.items()]
            control += ac_commands
        deck = logic_deck(cell, corner, conditions, models, nodes, sources(states[0]), control)
        with open(os.path.join(folder, "static.sp"), "w") as handle:
            handle.write(deck)
        output, error = run_ngspice(ngspice, folder, "static.sp")
        if error:
            return None, error
        imag = re.findall(rf"^imag\(i\(vss\)\)\s*=\s*{number}\s*$", output, re.M | re.I)
        if len(imag) != len(states):
            return None, f"static.sp: {len(imag)} of {len(states)} states measured"
        for state, part in zip(states, imag):
            results.append((state, float(part) / omega, (0.0, 0.0)))
        return results, None

    # A clocked cell holds its state in a latch, which also has a metastable
    # operating point. The clock runs first with the data held, which writes
    # the state and gives the charge drawn at the rising edge (1.25 periods)
    # and at the falling one (1.75). The final node voltages then start the
    # operating point of the AC deck.
    for index, state in enumerate(states):
        stop = 2.5 * period if state[CLOCK_PIN] else 2.0 * period
        control = [f"tran 2p {stop:.6g} {period - 10e-12:.6g}",
                   f"meas tran rise integ i(vdd) from={period:.6g} to={1.5 * period:.6g}",
                   f"meas tran fall integ i(vdd) from={1.5 * period:.6g} to={2 * period:.6g}",
                   f"write state{index}.raw"]
        deck = logic_deck(cell, corner, conditions, models, nodes, sources(state, clock=True), control)
        with open(os.path.join(folder, f"clock{index}.sp"), "w") as handle:
            handle.write(deck)
        output, error = run_ngspice(ngspice, folder, f"clock{index}.sp")
        if error:
            return None, error
        charges = [re.search(rf"^{edge}\s*=\s*{number}", output, re.M | re.I) for edge in ("rise", "fall")]
        raw_path = os.path.join(folder, f"state{index}.raw")
        final = read_raw_last(raw_path) if os.path.exists(raw_path) else None
        if not all(charges) or final is None:
            return None, f"clock{index}.sp: no edge charges or final voltages"
        os.remove(raw_path)
        held = {name.lower(): value for name, value in final.items()
                if name.lower().startswith("x1.") and name.count(".") == 1 or name.lower().startswith("out_")}
        railed = {name: (0.0 if value < voltage / 2 else voltage) for name, value in held.items()
                  if min(abs(value), abs(voltage - value)) < RAIL_MARGIN * voltage}

        control = ["op", "print " + " ".join(f"v({name})" for name in sorted(railed))] + ac_commands
        deck = logic_deck(cell, corner, conditions, models, nodes, sources(state), control, held)
        with open(os.path.join(folder, f"static{index}.sp"), "w") as handle:
            handle.write(deck)
        output, error = run_ngspice(ngspice, folder, f"static{index}.sp")
        if error:
            return None, error
        for name, rail in railed.items():
            found = re.search(rf"^v\({re.escape(name)}\)\s*=\s*{number}", output, re.M | re.I)
            if not found or abs(float(found.group(1)) - rail) > RAIL_MARGIN * voltage:
                return None, f"static{index}.sp: {name} left its held level {rail:g} V"
        part = re.search(rf"^imag\(i\(vss\)\)\s*=\s*{number}\s*$", output, re.M | re.I)
        if not part:
            return None, f"static{index}.sp: no AC figures"
        results.append((state, float(part.group(1)) / omega, tuple(-float(charge.group(1)) for charge in charges)))
    return results, None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
    parser = argparse.ArgumentParser(description="Capacitance of the kit's decap and logic cells by ngspice.")
    parser.add_argument("--out", default="build/checks/decap/decap_cells.json")
    parser.add_argument("--work", default="build/checks/decap/spice")
    parser.add_argument("--netlist-dir", default=os.path.join(kit, "netlist"))
    parser.add_argument("--models", default=os.path.join(kit, "models"))
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--frequency", type=float, default=1.5e9, help="AC frequency in Hz, the clk frequency")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="layout whose logic cell masters are measured as well")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    models = {"dir": os.path.join(args.models, "ngspice"), "osdi": os.path.join(args.models, "osdi/bsimcmg.osdi")}
    for path in [models["osdi"]] + [os.path.join(models["dir"], f"7nm_{corner}.pm") for corner in CORNERS]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    corners = corner_conditions(args.lib_dir)
    sizes = cell_sizes(args.lef_dir)
    work = os.path.abspath(args.work)

    # One deck for each cell and corner
    decks = []
    for flavour in FLAVOURS:
        cells = decap_subcircuits(os.path.join(args.netlist_dir, NETLIST.format(flavour=flavour)))
        for cell, (ports, body) in sorted(cells.items()):
            if cell not in sizes:
                fail(f"no LEF gives {cell}")
            for corner in CORNERS:
                folder = write_deck(work, cell, corner, corners[corner], ports, body, models, args.frequency)
                decks.append((flavour, cell, corner, folder))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outputs = list(pool.map(lambda deck: run_deck(args.ngspice, deck[3]), decks))

    table = {}
    misses = []
    omega = 2.0 * math.pi * args.frequency
    for (flavour, cell, corner, folder), (output, error) in zip(decks, outputs):
        values = None if error else measured(output)
        if error or values is None or not all(math.isfinite(value) for value in values):
            misses.append(f"{cell} at {corner}: {error or 'no figures'} ({folder})")
            continue
        leakage, real, imag = values
        capacitance = imag / omega
        if capacitance <= 0.0 or leakage <= 0.0:
            misses.append(f"{cell} at {corner}: capacitance {capacitance * 1e15:.4f} fF, "
                          f"leakage {leakage * 1e9:.4f} nA ({folder})")
            continue
        width, height = sizes[cell]
        entry = table.setdefault(cell, {"flavour": flavour, "width_um": width, "height_um": height,
                                        "area_um2": round(width * height, 6)})
        entry[corner] = {"capacitance_ff": capacitance * 1e15,
                         "leakage_na": leakage * 1e9,
                         "leakage_nw": leakage * 1e9 * corners[corner]["voltage"],
                         "series_ohm": (1.0 / complex(real, imag)).real}

    print(f"decap_cells: {len(table)} cells at {args.frequency / 1e9:g} GHz, figures per um2 of cell")
    print(f"  {'cell':<24}{'um2':>7}" + "".join(f"{corner + ' fF/um2':>13}{'nA/um2':>9}" for corner in CORNERS))
    for cell in sorted(table, key=lambda name: (table[name]["flavour"], table[name]["area_um2"], name)):
        entry = table[cell]
        line = f"  {cell:<24}{entry['area_um2']:>7.4f}"
        for corner in CORNERS:
            if corner in entry:
                line += f"{entry[corner]['capacitance_ff'] / entry['area_um2']:>13.2f}" \
                        f"{entry[corner]['leakage_na'] / entry['area_um2']:>9.4f}"
            else:
                line += f"{'none':>13}{'':>9}"
        print(line)
    # Logic cells of the layouts, each in its held states, at the need's corner
    logic = {}
    if args.defs:
        used = used_masters(args.defs)
        cell_masters, _ = read_lefs([os.path.join(args.lef_dir, CELL_LEF.format(flavour=flavour))
                                     for flavour in FLAVOURS], on_error=fail)
        wanted = {name for name in used if name in cell_masters and cell_masters[name].is_cell
                  and not SKIPPED.match(name)}
        jobs = []
        for flavour in FLAVOURS:
            suffix = f"_ASAP7_75t_{flavour}"
            cells = subcircuits(os.path.join(args.netlist_dir, NETLIST.format(flavour=flavour)),
                                lambda cell: cell in wanted and cell.endswith(suffix))
            for cell in sorted(name for name in wanted if name.endswith(suffix)):
                if cell not in cells:
                    misses.append(f"{cell}: no subcircuit in {NETLIST.format(flavour=flavour)}")
                    continue
                ports, body = cells[cell]
                directions = cell_masters[cell].pins
                unknown = [port for port in ports if port not in ("VDD", "VSS") and port not in directions]
                if unknown:
                    misses.append(f"{cell}: the LEF has no pin {unknown[0]}")
                    continue
                folder = os.path.join(work, "logic", LOGIC_CORNER, cell)
                os.makedirs(folder, exist_ok=True)
                with open(os.path.join(folder, ".spiceinit"), "w") as handle:
                    handle.write(f"osdi {models['osdi']}\n")

                # The transient of a flip-flop with the 0.03 ohm resistors as
                # drawn did not finish in 5 minutes, and with 1 ohm it takes a
                # second. In series with a few femtofarads 1 ohm changes
                # neither the charge nor the capacitance.
                with open(os.path.join(folder, "cell.sp"), "w") as handle:
                    handle.write(clamp_resistors(body, DC_LEAST_OHM) + "\n")
                jobs.append((args.ngspice, folder, cell, LOGIC_CORNER, corners[LOGIC_CORNER], models, ports,
                             directions, args.frequency))
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outputs = list(pool.map(measure_logic, jobs))

        for job, (results, error) in zip(jobs, outputs):
            folder, cell, corner = job[1:4]
            if error:
                misses.append(f"{cell}: {error} ({folder})")
                continue
            capacitances = [capacitance for _, capacitance, _ in results]
            edges = [charge for _, _, charges in results for charge in charges]
            if not all(math.isfinite(value) for value in capacitances + edges):
                misses.append(f"{cell}: capacitance {min(capacitances) * 1e15:.4f} fF, "
                              f"edge charge {min(edges) * 1e15:.4f} fC ({folder})")
                continue
            master = cell_masters[cell]
            # A state of a few SLVT cells reads down to -0.04 fF, as a partly
            # open device turns the phase, and counts as nil. So does a clock
            # gate's half cycle that returns charge to VDD through its CLK pin.
            least = min(range(len(results)), key=lambda index: capacitances[index])
            logic[cell] = {"flavour": cell.rsplit("_", 1)[1], "area_um2": round(master.width * master.height, 6),
                           "clocked": CLOCK_PIN in master.pins,
                           "states": [state_name(state) for state, _, _ in results],
                           corner: {"capacitance_ff": max(0.0, capacitances[least]) * 1e15,
                                    "mean_ff": sum(capacitances) / len(capacitances) * 1e15,
                                    "states_ff": [value * 1e15 for value in capacitances],
                                    "rise_fc": max(0.0, *(charges[0] for _, _, charges in results)) * 1e15,
                                    "fall_fc": max(0.0, *(charges[1] for _, _, charges in results)) * 1e15}}

        print(f"decap_cells: {len(logic)} logic cells at {LOGIC_CORNER}, least over {{all 0, all 1, alternating}} "
              f"inputs, and with CLK 0 and 1 for clocked cells")
        print(f"  {'cell':<26}{'um2':>7}{'states':>7}{'least fF':>10}{'mean fF':>9}{'rise fC':>9}{'fall fC':>9}")
        for cell in sorted(logic, key=lambda name: (logic[name]["flavour"], name)):
            entry = logic[cell]
            figures = entry[LOGIC_CORNER]
            print(f"  {cell:<26}{entry['area_um2']:>7.4f}{len(entry['states']):>7}{figures['capacitance_ff']:>10.3f}"
                  f"{figures['mean_ff']:>9.3f}{figures['rise_fc']:>9.3f}{figures['fall_fc']:>9.3f}")
        missing = sorted(wanted - set(logic))
        if missing and not misses:
            misses.append(f"{missing[0]}: not measured")

    if misses:
        for miss in misses[:QUOTED]:
            print(f"  MISS {miss}")
        fail(f"{len(misses)} cells and corners not measured, first: {misses[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump({"frequency_hz": args.frequency, "corners": corners, "cells": table, "logic": logic,
                   "layouts": [os.path.abspath(path) for path in args.defs]}, handle, indent=1, sort_keys=True)
    print(f"decap_cells: PASS: {len(table)} decap cells at {len(CORNERS)} corners and {len(logic)} logic cells at "
          f"{LOGIC_CORNER}, written to {args.out}")


if __name__ == "__main__":
    main()
