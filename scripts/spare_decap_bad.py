#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_decap_bad.py    Faulty copies of a DEF for the spare and decap checks
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter

from spare_report import MIXES, SPARE_NAME, Layout, kit_lefs, read_lefs


def fail(message):
    print(f"spare_decap_bad: FAIL: {message}")
    sys.exit(1)


def remove_components(text, names):
    """Drop the named components and their pins on every net"""
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;", 1)
    section, tail = rest.split("\nEND COMPONENTS", 1)
    lines = section.split("\n")
    kept = [line for line in lines if not (line.strip().startswith("- ") and line.split()[1] in names)]
    if len(lines) - len(kept) != len(names):
        fail(f"found {len(lines) - len(kept)} of {len(names)} components to remove")
    tail = re.sub(r"\(\s*(" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\)\s*", "", tail)
    return f"{head}\nCOMPONENTS {int(count) - len(names)} ;" + "\n".join(kept) + "\nEND COMPONENTS" + tail


def detach_pin(text, instance, pin):
    """Take one pin off its net and give it a net of its own"""
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    text, found = pattern.subn("", text, count=1)
    if not found:
        fail(f"no net holds {instance} {pin}")
    count = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():]
    return text.replace("\nEND NETS", f"\n    - {instance}_{pin}_open ( {instance} {pin} ) + USE SIGNAL ;\nEND NETS", 1)


def swap_master(text, instance, master):
    """Give one component another master"""
    pattern = re.compile(r"^(\s*-\s+" + re.escape(instance) + r"\s+)\S+", re.M)
    text, found = pattern.subn(lambda match: match.group(1) + master, text, count=1)
    if not found:
        fail(f"no component {instance}")
    return text


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"spare_decap_bad: wrote {path}")


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def spare_faults(layout, text, out):
    clusters = sorted({SPARE_NAME.match(name).group(1) for name in layout.components if SPARE_NAME.match(name)})
    if not clusters:
        fail(f"{layout.path} holds no spare cluster")
    cluster = clusters[len(clusters) // 2]

    # A cluster without its XOR2
    missing = f"spare_c{cluster}_xor2_0"
    write(os.path.join(out, "spare_missing.def"), remove_components(text, [missing]))

    # A NAND2 input off the tie-low net
    untied = f"spare_c{cluster}_nand2_0"
    write(os.path.join(out, "spare_untied.def"), detach_pin(text, untied, "A"))
    rows = [f"spare_missing cluster c{cluster}: 0 xor2", f"spare_untied {untied} A: on {untied}_A_open"]

    # The top's BUFx4 as a BUFx2
    if "bufx4" in MIXES.get(layout.design, {}):
        weak = f"spare_c{cluster}_bufx4_0"
        write(os.path.join(out, "spare_weak.def"), swap_master(text, weak, "BUFx2_ASAP7_75t_R"))
        rows.append(f"spare_weak {weak}: master BUFx2_ASAP7_75t_R, not BUFx4_ASAP7_75t_R")
    with open(os.path.join(out, "spare_rows.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


def decap_faults(layout, text, table_path, out, window):
    decaps = [(name, master, position) for name, (master, position, _) in layout.components.items()
              if master.name.startswith("DECAP") and position is not None]
    if not decaps:
        fail(f"{layout.path} holds no decap cell")
    left, bottom = layout.row_box[:2]

    # Every decap of the window that holds the most
    def window_of(position):
        return (int((position[0] - left) // window), int((position[1] - bottom) // window))
    fullest, _ = Counter(window_of(position) for _, _, position in decaps).most_common(1)[0]
    names = [name for name, _, position in decaps if window_of(position) == fullest]
    write(os.path.join(out, "decap_removed.def"), remove_components(text, names))
    corner = f"({left + fullest[0] * window:.1f}, {bottom + fullest[1] * window:.1f})"

    # The table with the capacitance of the most used decap cell lost
    with open(table_path) as handle:
        table = json.load(handle)
    master = Counter(master.name for _, master, _ in decaps).most_common(1)[0][0]
    table["cells"][master]["TT"]["capacitance_ff"] = None
    with open(os.path.join(out, "decap_table.json"), "w") as handle:
        json.dump(table, handle, indent=1)
    print(f"spare_decap_bad: wrote {os.path.join(out, 'decap_table.json')}")

    # The table with the edge charge of the most used register lost
    with open(table_path) as handle:
        table = json.load(handle)
    registers = Counter(master.name for master, _, _ in layout.components.values() if "CLK" in master.pins
                        and master.name in table["logic"])
    if not registers:
        fail(f"the table holds no register of {layout.path}")
    register = registers.most_common(1)[0][0]
    table["logic"][register]["TT"]["rise_fc"] = None
    with open(os.path.join(out, "decap_logic.json"), "w") as handle:
        json.dump(table, handle, indent=1)
    print(f"spare_decap_bad: wrote {os.path.join(out, 'decap_logic.json')}")
    with open(os.path.join(out, "decap_rows.txt"), "w") as handle:
        handle.write(f"decap_removed {corner}\ndecap_table {master} at TT\ndecap_logic logic cell {register}\n")
    print(f"spare_decap_bad: {len(names)} decap cells removed from the window at {corner}")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a DEF and decap table.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("spare", "decap"), required=True)
    parser.add_argument("--table", help="decap cell table, for the decap faults")
    parser.add_argument("--window", type=float, default=10.8)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    masters, sites = read_lefs(kit_lefs() + args.lef, on_error=fail)
    layout = Layout(args.def_file, masters, sites, nets=False, on_error=fail)
    with open(args.def_file) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    if args.fault == "spare":
        spare_faults(layout, text, args.out)
    else:
        if not args.table or not os.path.exists(args.table):
            fail("the decap faults need --table, an existing decap table")
        decap_faults(layout, text, args.table, args.out, args.window)


if __name__ == "__main__":
    main()
