#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_reach.py    SS delay estimate of routes of spare repeaters
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

LIBRARY_GROUPS = ("INVBUF_RVT_SS_nldm_220122.lib.gz", "SIMPLE_RVT_SS_nldm_211120.lib.gz")
LATE_DERATE = 1.05
SETUP_UNCERTAINTY = 20.0
PIECE = 1.0
STA_TIMEOUT = 300

# Room after the launch register, the hub gate and the owner's own logic,
# as run nc_core_eco2_1 measured it, and the hub's distances to the somatic
# unit (150 um) and to the farthest feeder registers (285 um) in that run,
# with a longer route of 400 um beside them
ROOM = 200.0
DISTANCES = (150.0, 285.0, 400.0)


class ReachError(Exception):
    pass


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")


def signal_wire_rc():
    """Resistance (kohm/um) and capacitance (fF/um) of the platform's signal wire estimate"""
    path = os.path.join(platform_dir(), "setRC.tcl")
    if not os.path.exists(path):
        raise ReachError(f"missing {path}")
    with open(path) as handle:
        match = re.search(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                          handle.read(), re.M)
    if not match:
        raise ReachError(f"{path}: no set_wire_rc -signal line")
    return float(match.group(1)), float(match.group(2))


def ss_libraries():
    paths = [os.path.join(platform_dir(), "lib/NLDM", f"asap7sc7p5t_{group}") for group in LIBRARY_GROUPS]
    for path in paths:
        if not os.path.exists(path):
            raise ReachError(f"missing Liberty {path}")
    return paths


# ---------------------------------------------------------------------------
# Candidate routes
# ---------------------------------------------------------------------------
# Repeaters stand only at cluster points, a whole number of pitches from the
# driver's own cluster. A route takes every k-th cluster, with or without a
# buffer of the driver's own cluster beside it, and k = 1 is a repeater in
# every cluster on the way.

def repeater_places(distance, pitch, step, beside_driver):
    places = [0.0] if beside_driver else []
    position = step * pitch
    while position < distance - 1e-6:
        places.append(position)
        position += step * pitch
    return places


def candidate_routes(distance, pitch):
    routes = []
    steps = int(-(-round(distance * 1000) // round(pitch * 1000)))
    for step in range(1, steps + 1):
        for beside_driver in (False, True):
            places = repeater_places(distance, pitch, step, beside_driver)
            if places not in [route[1] for route in routes]:
                routes.append((distance, places))
    return routes


# ---------------------------------------------------------------------------
# Netlist, parasitics and script of all routes
# ---------------------------------------------------------------------------

def route_cells(number, places):
    return [f"r{number}_driver"] + [f"r{number}_repeater{index}" for index in range(len(places))] + \
           [f"r{number}_load"]


def write_netlist(path, routes, driver, repeater):
    ports = [f"r{number}_{side}" for number in range(len(routes)) for side in ("in", "out")]
    lines = ["module spare_reach (" + ", ".join(ports) + ");"]
    for number, (_, places) in enumerate(routes):
        cells = route_cells(number, places)
        lines += [f"  input r{number}_in;", f"  output r{number}_out;"]
        lines += [f"  wire r{number}_wire{index};" for index in range(len(cells) - 1)]
        lines.append(f"  {driver} {cells[0]} (.A(r{number}_in), .B(1'b1), .Y(r{number}_wire0));")
        for index in range(1, len(cells) - 1):
            lines.append(f"  {repeater} {cells[index]} (.A(r{number}_wire{index - 1}), .Y(r{number}_wire{index}));")
        lines.append(f"  {driver} {cells[-1]} (.A(r{number}_wire{len(cells) - 2}), .B(1'b1), .Y(r{number}_out));")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_spef(path, routes, driver, repeater, resistance, capacitance):
    """Each wire as a ladder of pi sections of at most PIECE um"""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "spare_reach"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for number, (distance, places) in enumerate(routes):
        cells = route_cells(number, places)
        ends = [0.0] + places + [distance]
        for index in range(len(cells) - 1):
            length = ends[index + 1] - ends[index]
            if length <= 0:
                continue
            net = f"r{number}_wire{index}"
            pieces = max(1, int(-(-length // PIECE)))
            source = f"{cells[index]}:Y"
            sink = f"{cells[index + 1]}:A"
            nodes = [source] + [f"{net}:{node}" for node in range(1, pieces)] + [sink]
            lines += [f"*D_NET {net} {capacitance * length:.6f}", "*CONN",
                      f"*I {source} O *D {driver if index == 0 else repeater}",
                      f"*I {sink} I *D {driver if index == len(cells) - 2 else repeater}", "*CAP"]
            for node_number, node in enumerate(nodes):
                share = 1.0 if 0 < node_number < pieces else 0.5
                lines.append(f"{node_number + 1} {node} {share * capacitance * length / pieces:.6f}")
            lines.append("*RES")
            for piece in range(pieces):
                lines.append(f"{piece + 1} {nodes[piece]} {nodes[piece + 1]} {resistance * length / pieces:.6f}")
            lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_script(path, netlist, spef, routes, driver):
    # STA-1212 is the kit's own Liberty warning on its output pin groups
    lines = ["suppress_msg 1212"] + [f"read_liberty {library}" for library in ss_libraries()]
    lines += [f"read_verilog {netlist}", "link_design spare_reach", f"read_spef {spef}",
              "create_clock -name reach -period 10000",
              "set_input_delay 0 -clock reach [all_inputs]",
              "set_output_delay 0 -clock reach [all_outputs]",
              f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
              f"set_timing_derate -late {LATE_DERATE} -cell_delay",
              f"set_timing_derate -late {LATE_DERATE} -net_delay"]
    for number in range(len(routes)):
        for edge in ("rise", "fall"):
            lines.append(f'puts "reach route {number} {edge}"')
            lines.append(f"report_checks -path_delay max -{edge}_through r{number}_load/A -format full "
                         f"-fields {{input_pin slew cap}} -digits 3")
    lines += ['puts "reach limits"', "report_check_types -max_slew -max_capacitance -violators",
              'puts "reach done"']
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

NUMBER = re.compile(r"^-?\d+\.\d+$")


def arrival(report, pin):
    for line in report.splitlines():
        words = line.split()
        if pin in words:
            numbers = [word for word in words[:words.index(pin)] if NUMBER.match(word)]
            if len(numbers) >= 2:
                return float(numbers[-1])
    return None


def time_routes(routes, driver, repeater, work):
    resistance, capacitance = signal_wire_rc()
    os.makedirs(work, exist_ok=True)
    netlist, spef, script, log = (os.path.join(work, f"spare_reach.{ext}") for ext in ("v", "spef", "tcl", "log"))
    write_netlist(netlist, routes, driver, repeater)
    write_spef(spef, routes, driver, repeater, resistance, capacitance)
    write_script(script, netlist, spef, routes, driver)
    try:
        done = subprocess.run([os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", script],
                              capture_output=True, text=True, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        raise ReachError("sta is not on the PATH")
    except subprocess.TimeoutExpired:
        raise ReachError(f"sta took over {STA_TIMEOUT} s, files in {work}")
    output = done.stdout + done.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if done.returncode != 0 or "reach done" not in done.stdout or re.search(r"^(Error|Warning)", output, re.M):
        raise ReachError(f"sta exit {done.returncode} or a message of its own, log in {log}")

    # Delay from the driver's input to the far gate's input, worse edge
    reports, limits = done.stdout.split("reach limits", 1)
    parts = re.split(r"^reach route (\d+) (rise|fall)$", reports, flags=re.M)
    found = {}
    for index in range(1, len(parts) - 2, 3):
        number, edge, report = int(parts[index]), parts[index + 1], parts[index + 2]
        start = arrival(report, f"r{number}_driver/A")
        end = arrival(report, f"r{number}_load/A")
        if start is None or end is None:
            raise ReachError(f"no arrival at the driver or the load of route {number} ({edge}), log in {log}")
        found.setdefault(number, []).append(end - start)
    over = {int(number) for number in re.findall(r"^r(\d+)_\S+\s", limits, re.M)}
    results = []
    for number, (distance, places) in enumerate(routes):
        if len(found.get(number, [])) != 2:
            raise ReachError(f"route {number} lacks a rise or a fall report, log in {log}")
        results.append({"distance": distance, "places": places, "delay": max(found[number]),
                        "within_limits": number not in over})
    return results, (resistance, capacitance)


def reach(distances, pitch, driver, repeater, work=None):
    """Every-cluster route and the fastest route within the slew and load limits, per distance.
    Without a repeater the gate drives each route alone."""
    if repeater:
        routes = [route for distance in distances for route in candidate_routes(distance, pitch)]
    else:
        routes = [(distance, []) for distance in distances]
    if work is None:
        with tempfile.TemporaryDirectory(prefix="spare_reach.") as folder:
            results, wire = time_routes(routes, driver, repeater, folder)
    else:
        results, wire = time_routes(routes, driver, repeater, work)
    summary = []
    for distance in distances:
        mine = [result for result in results if result["distance"] == distance]
        every = next(result for result in mine
                     if result["places"] == repeater_places(distance, pitch, 1, False)) if repeater else None
        legal = [result for result in mine if result["within_limits"]]
        best = min(legal, key=lambda result: result["delay"]) if legal else None
        summary.append((distance, every, best))
    return summary, wire


def verdict(best, room):
    """Estimate with the setup uncertainty, and whether it fits the room"""
    if best is None:
        return None, False
    total = best["delay"] + SETUP_UNCERTAINTY
    return total, total <= room


def main():
    parser = argparse.ArgumentParser(description="SS delay estimate of routes of spare repeaters")
    parser.add_argument("--pitch", type=float, default=22.0)
    parser.add_argument("--driver", default="NAND2x2_ASAP7_75t_R", help="driving and far gate")
    parser.add_argument("--repeater", default="BUFx4_ASAP7_75t_R", help="buffer master, or none")
    parser.add_argument("--distance", type=float, action="append", help="um, repeatable")
    parser.add_argument("--room", type=float, default=ROOM)
    parser.add_argument("--work", help="folder for the netlist, SPEF and log")
    args = parser.parse_args()

    try:
        repeater = None if args.repeater == "none" else args.repeater
        summary, _ = reach(args.distance or DISTANCES, args.pitch, args.driver, repeater, args.work)
    except ReachError as error:
        print(f"spare_reach: FAIL: {error}")
        sys.exit(1)
    misses = 0
    for distance, every, best in summary:
        total, fits = verdict(best, args.room)
        misses += not fits
        every_text = f"{every['delay'] + SETUP_UNCERTAINTY:.1f} ps" if every else "---"
        best_text = f"{total:.1f} ps" if best else "no route within limits"
        places = ", ".join(f"{place:g}" for place in best["places"]) or "none" if best else "---"
        print(f"  {distance:5.0f} um  every cluster {every_text}  fastest {best_text}, repeaters at {places}  "
              f"room {args.room:g} ps  {'PASS' if fits else 'MISS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
