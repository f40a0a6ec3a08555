#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_summary.py    Clock tree, link, scan and pipeline figures
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys

CORNERS = ("ss", "ff")
WINDOW_TARGET = 100.0


def fail(message):
    print(f"timing_summary: FAIL: {message}")
    sys.exit(1)


def open_items(path):
    """Keys of the open items, the first word of each line that is no comment"""
    if not os.path.exists(path):
        fail(f"missing {path}")
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def load(directory, name):
    path = os.path.join(directory, name)
    if not os.path.exists(path):
        fail(f"missing {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Summary of the array's timing with the clock tree")
    parser.add_argument("links", help="folder of the timing reports")
    parser.add_argument("--windows", help="windows.json of the ideal-clock run")
    parser.add_argument("--json", help="write the summary here")
    parser.add_argument("--pending", help="open items; a miss under a listed key is reported, not failed")
    arguments = parser.parse_args()
    pending = open_items(arguments.pending) if arguments.pending else set()

    summary = {"corners": {}}
    lines = []
    for corner in CORNERS:
        clock = load(arguments.links, f"clock_{corner}.json")
        links = load(arguments.links, f"links_tree_{corner}.json")
        scan = load(arguments.links, f"scan_{corner}.json")
        for key in ("hop_pins", "repeaters", "over_max_transition", "over_max_capacitance"):
            if key not in scan:
                fail(f"scan_{corner}.json has no {key}")
        pipelines = load(arguments.links, f"pipelines_{corner}.json")
        broadcast = load(arguments.links, f"broadcast_{corner}.json")
        for key in ("pins", "repeaters", "over_max_transition", "over_max_capacitance", "share_limit",
                    "reg_shared_setup", "reg_req_setup", "reg_rdata_setup", "scan_en_setup"):
            if key not in broadcast:
                fail(f"broadcast_{corner}.json has no {key}")
        for key in ("over", "over_sum", "over_timed", "limit"):
            if key not in clock:
                fail(f"clock_{corner}.json has no {key}")
        if len(clock["insertion"]["pins"]) == 0:
            fail(f"no clk pins in clock_{corner}.json")
        for axis in ("ew", "ns"):
            if axis not in clock.get("offsets", {}) or not clock["offsets"][axis].get("each"):
                fail(f"clock_{corner}.json has no neighbour budget for {axis}")
        summary["corners"][corner] = {
            "insertion": [clock["insertion"]["low"], clock["insertion"]["high"]],
            "offsets": {axis: {key: clock["offsets"][axis][key]
                               for key in ("pairs", "low", "high", "largest", "worst", "timed_worst")}
                        for axis in ("ew", "ns")},
            "budget_over": clock["over"], "budget_limit": clock["limit"],
            "budget_over_sum": clock["over_sum"], "budget_over_timed": clock["over_timed"],
            "links": links, "scan": scan, "pipelines": pipelines, "broadcast": broadcast}

        lines.append(f"{corner.upper()}")
        lines.append(f"  clk insertion       {clock['insertion']['low']:8.1f} to {clock['insertion']['high']:8.1f} ps")
        for axis in ("ew", "ns"):
            offsets = clock["offsets"][axis]
            worst = offsets["worst"]
            lines.append(f"  offsets {axis}          {offsets['low']:8.1f} to {offsets['high']:8.1f} ps"
                         f" over {offsets['pairs']} pairs")
            lines.append(f"  budget {axis}           {worst['sum']:8.1f} ps worst ({worst['from']} to {worst['to']},"
                         f" offset {worst['offset']:.1f} + derate {worst['derate']:.1f}), timed"
                         f" {offsets['timed_worst']:.1f} ps, limit {clock['limit']:.0f}")
        lines.append(f"  pairs over {clock['limit']:.0f} ps    {clock['over']} of {len(clock['offsets']['ew']['each']) + len(clock['offsets']['ns']['each'])},"
                     f" {clock['over_sum']} by offset plus derate, {clock['over_timed']} as the checks see them")
        checks = ("setup", "hold") if corner == "ss" else ("hold",)
        for check in checks:
            for axis in ("ew", "ns"):
                entry = links[f"{check}_{axis}"]
                lines.append(f"  links {check:<5} {axis}     {entry['worst']:8.2f} ps worst,"
                             f" {entry['negative']} of {entry['paths']} negative")
        lines.append(f"  scan limits         {scan['over_max_transition']} of {scan['hop_pins']} hop pins over"
                     f" max_transition, {scan['over_max_capacitance']} over max_capacitance,"
                     f" {scan['repeaters']} repeaters")
        for key in sorted(key for key in scan if isinstance(scan[key], dict)):
            entry = scan[key]
            lines.append(f"  scan {key:<16} {entry['worst']:8.2f} ps worst,"
                         f" {entry['negative']} of {entry['hops']} negative")
        for key in sorted(key for key in pipelines if isinstance(pipelines[key], dict)):
            entry = pipelines[key]
            lines.append(f"  {key:<20} {entry['worst']:8.2f} ps worst over {entry['endpoints']} endpoints")
        lines.append(f"  depth               tick {pipelines['tick_depth']}, rst_n {pipelines['rst_n_depth']}")
        for key in sorted(key for key in broadcast if isinstance(broadcast[key], dict)):
            entry = broadcast[key]
            share = "" if entry["share"] is None else f", chip share {entry['share']:.1f} ps"
            lines.append(f"  {key:<20} {entry['worst']:8.2f} ps worst over {entry['endpoints']} endpoints{share}")
        lines.append(f"  broadcast limits    {broadcast['over_max_transition']} of {broadcast['pins']} pins over"
                     f" max_transition, {broadcast['over_max_capacitance']} over max_capacitance, largest"
                     f" transition {broadcast['largest_slew']:.1f} ps, {broadcast['repeaters']} repeaters")

    if arguments.windows:
        windows = load(*os.path.split(arguments.windows))
        summary["windows"] = {axis: [windows["windows"][axis]["low"]["offset"], windows["windows"][axis]["high"]["offset"]]
                              for axis in ("ew", "ns")}
        for axis, (low, high) in summary["windows"].items():
            lines.append(f"window {axis} with ideal clocks  {low:+.2f} to {high:+.2f} ps")

    # Every link, scan hop and pipeline stage must have positive slack with
    # the tree, the scan and broadcast pins must keep their limits, and each
    # miss is filed under the key of its open item
    misses = []
    if "windows" in summary:
        for axis, (low, high) in summary["windows"].items():
            if low > -WINDOW_TARGET or high < WINDOW_TARGET:
                misses.append(("array_windows", f"window {axis} {low:+.2f} to {high:+.2f} ps, short of"
                                                f" -{WINDOW_TARGET:.0f} to +{WINDOW_TARGET:.0f} ps"))
    for corner, figures in summary["corners"].items():
        if figures["budget_over"] > 0:
            worst = max((figures["offsets"][axis]["worst"] for axis in ("ew", "ns")), key=lambda entry: entry["sum"])
            timed = max(figures["offsets"][axis]["timed_worst"] for axis in ("ew", "ns"))
            misses.append(("array_clock_pairs",
                           f"clk budget at {corner}: {figures['budget_over']} neighbour pairs over"
                           f" {figures['budget_limit']:.0f} ps ({figures['budget_over_sum']} by offset plus derate,"
                           f" {figures['budget_over_timed']} as the checks see them), worst {worst['sum']:.1f} ps"
                           f" by offset plus derate ({worst['from']} to {worst['to']}) and {timed:.1f} ps as the"
                           f" checks see it"))
        for key, entry in figures["links"].items():
            if isinstance(entry, dict) and entry.get("negative", 0) > 0:
                misses.append(("array_links", f"links {key} at {corner}: {entry['negative']} of {entry['paths']}"
                                              f" negative, worst {entry['worst']:.2f} ps"))
        for key, entry in figures["scan"].items():
            if isinstance(entry, dict) and entry.get("negative", 0) > 0:
                misses.append(("array_scan", f"scan {key} at {corner}: {entry['negative']} of {entry['hops']}"
                                             f" negative"))
        for key in ("over_max_transition", "over_max_capacitance"):
            if figures["scan"][key] > 0:
                misses.append(("array_scan", f"scan at {corner}: {figures['scan'][key]} hop pins"
                                             f" {key.replace('_', ' ')}"))
        for key, entry in figures["pipelines"].items():
            if isinstance(entry, dict) and entry["worst"] < 0:
                misses.append(("array_pipelines", f"{key} at {corner}: worst {entry['worst']:.2f} ps"))
        broadcast = figures["broadcast"]
        for key, entry in broadcast.items():
            if not isinstance(entry, dict):
                continue
            item = "array_scan_en" if key.startswith("scan_en") else "array_register_bus"
            if entry["negative"] > 0:
                misses.append((item, f"{key} at {corner}: {entry['negative']} of {entry['endpoints']} negative,"
                                     f" worst {entry['worst']:.2f} ps"))
            if key.endswith("_setup") and entry["share"] is not None and entry["share"] > broadcast["share_limit"]:
                misses.append((item, f"{key} at {corner}: chip share {entry['share']:.1f} ps over"
                                     f" {broadcast['share_limit']:.0f} ps"))
        for key in ("over_max_transition", "over_max_capacitance"):
            if broadcast[key] > 0:
                misses.append(("array_broadcast_limits", f"broadcast at {corner}: {broadcast[key]} pins"
                                                         f" {key.replace('_', ' ')}"))

    print("\n".join(lines))
    failing = [(key, text) for key, text in misses if key not in pending]
    opened = [(key, text) for key, text in misses if key in pending]
    if arguments.json:
        summary["misses"] = [{"key": key, "figure": text, "open": key in pending} for key, text in misses]
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=2)
    for key, text in opened:
        print(f"timing_summary: OPEN {key}: {text}")
    for key in sorted(key for key in pending if key.startswith("array_") and key not in {key for key, _ in misses}):
        print(f"timing_summary: open item {key} is listed but met")
    for key, text in failing:
        print(f"timing_summary: miss: {key}: {text}")
    if failing:
        fail(f"{len(failing)} checks with the clock tree missed")
    if opened:
        print(f"timing_summary: PASS with the open items {', '.join(sorted({key for key, _ in opened}))}")
    else:
        print("timing_summary: PASS")


if __name__ == "__main__":
    main()
