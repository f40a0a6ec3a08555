#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grid_transient_bad.py    Faulty grids and decks that the check must refuse
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import grid_transient


def fail(message):
    print(f"grid_transient_bad: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def strip_stacks(text):
    """Remove the rail via stacks under the middle VDD strap"""
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    vdd = re.search(r"^\s*-\s+VDD\b.*?;\s*$", section.group(0), re.M | re.S)
    straps = sorted({int(x) for x in re.findall(r"\bM5 \d+ \+ SHAPE STRIPE \(\s*(\d+)\s+\d+\s*\)\s*\(", vdd.group(0))})
    if not straps:
        fail("no VDD strap on M5")
    strap = straps[len(straps) // 2]
    pattern = re.compile(rf"^\s*NEW M[234] 0 \+ SHAPE STRIPE \(\s*{strap}\s+\d+\s*\)\s+VIA\S+\s*$\n", re.M)
    body, removed = pattern.subn("", vdd.group(0))
    if not removed:
        fail(f"no via stack under the VDD strap at x {strap}")
    start = section.start() + vdd.start()
    return text[:start] + body + text[start + len(vdd.group(0)):], strap, removed


def drop_decap(module):
    """Leave the decap cells out of the deck, as a faulty writer would"""
    original = module.load_level

    def load_level(grid, loads, layout, *rest, **options):
        kept = {name: entry for name, entry in layout.components.items() if not entry[0].name.startswith("DECAP")}
        saved = layout.components
        layout.components = kept
        try:
            original(grid, loads, layout, *rest, **options)
        finally:
            layout.components = saved
    module.load_level = load_level


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Faulty inputs of grid_transient.py, each of which must fail.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck-fault", choices=["decap_dropped"], help=argparse.SUPPRESS)
    args, rest = parser.parse_known_args()

    # Inside a faulty run: patch the writer and run the check
    if args.deck_fault:
        drop_decap(grid_transient)
        sys.argv = [grid_transient.__file__] + rest
        grid_transient.main()
        return

    os.makedirs(args.out, exist_ok=True)
    build = rest[rest.index("--build") + 1] if "--build" in rest else None
    if build is None:
        fail("give the check's arguments, --build among them")
    tile_def = os.path.join(build, "nc_tile", "final.def")
    with open(tile_def) as handle:
        text = handle.read()
    faulty_def = os.path.join(args.out, "stack_removed.def")
    faulty, strap, removed = strip_stacks(text)
    with open(faulty_def, "w") as handle:
        handle.write(faulty)
    print(f"grid_transient_bad: stack_removed: {removed} vias under the VDD strap at x {strap / 1000:.3f} um removed")

    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_transient.py")
    runs = {
        "decap_dropped": ([sys.executable, os.path.abspath(__file__), "--out", args.out,
                           "--deck-fault", "decap_dropped"] + rest + ["--work", os.path.join(args.out, "decap_dropped"),
                                                                       "--levels", "tile"],
                          r"MISS tile decap cells"),
        "stack_removed": ([sys.executable, check] + rest + ["--tile-def", faulty_def, "--work",
                                                           os.path.join(args.out, "stack_removed"), "--levels", "tile"],
                          r"MISS tile: \d+ crossings of same-net wires without a via, first VDD M2-M5"),
    }
    status = 0
    for fault, (command, row) in runs.items():
        log = os.path.join(args.out, f"{fault}.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            output = handle.read()
        found = re.search(rf"^.*{row}.*$", output, re.M)
        if result.returncode == 0:
            print(f"grid_transient_bad: FAIL: the check passed {fault}")
            status = 1
        elif not found:
            print(f"grid_transient_bad: FAIL: {fault} failed without the row '{row}', see {log}")
            status = 1
        else:
            print(f"{fault}: {found.group(0).strip()}")
    if status:
        sys.exit(status)
    print(f"grid_transient_bad: PASS: {len(runs)} faulty inputs refused")


if __name__ == "__main__":
    main()
