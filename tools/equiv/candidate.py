#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# candidate.py    Netlist copy with scan ports taken off
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"candidate.py: {message}")


def connection_width(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = expression[1:-1].split(",")
    else:
        items = [expression]

    width = 0
    for item in items:
        item = item.strip()
        constant = re.fullmatch(r"(\d+)'[bdhoBDHO][0-9a-fA-FxXzZ_]+", item)
        part = re.fullmatch(r".*\[(\d+):(\d+)\]", item)
        if constant:
            width += int(constant.group(1))
        elif part:
            width += abs(int(part.group(1)) - int(part.group(2))) + 1
        else:
            width += 1
    return width


def remove_output(module, port):
    header_end = module.index(";")
    header = module[:header_end]
    body = module[header_end:]

    listed = re.compile(r"(,\s*%s\b(?!\s*\[))|(\b%s\s*,)" % (re.escape(port), re.escape(port)))
    header, count = listed.subn("", header, count=1)
    if count != 1:
        fail(f"{port} is not in the port list")

    # The net stays as a wire, so the cells that drive it keep their loads
    declared = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.MULTILINE)
    body, count = declared.subn(r"\1wire\2", body, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return header + body


def tie_pin(module, cell, pin):
    instance = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(cell), re.MULTILINE)
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    pieces = []
    position = 0
    tied = 0
    for found in instance.finditer(module):
        end = module.index(");", found.end())
        text = module[found.start():end]
        match = connection.search(text)
        if not match:
            continue
        width = connection_width(match.group(1))
        text = text[:match.start()] + f".{pin}({width}'b{'0' * width})" + text[match.end():]
        pieces.append(module[position:found.start()])
        pieces.append(text)
        position = end
        tied += 1
    pieces.append(module[position:])
    if tied == 0:
        fail(f"no instance of {cell} connects {pin}")
    return "".join(pieces), tied


def rename_instance(module, old, new):
    instance = re.compile(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(old), re.MULTILINE)
    module, count = instance.subn(lambda found: found.group(1) + new + " " + found.group(2).lstrip(), module)
    if count != 1:
        fail(f"{count} instances named {old}")
    return module


def golden_register(path, rtl_name):
    with open(path) as handle:
        names = set(re.findall(r"(\\%s\$\S+)" % re.escape(rtl_name), handle.read()))
    if len(names) != 1:
        fail(f"{len(names)} registers named {rtl_name} in {path}")
    return names.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL.PIN")
    parser.add_argument("--registers", metavar="MAP",
                        help="lines 'INSTANCE RTL_NAME': each instance takes the name of that register in --golden")
    parser.add_argument("--golden", metavar="NETLIST")
    args = parser.parse_args()
    if args.registers and not args.golden:
        fail("--registers needs --golden")

    with open(args.netlist) as handle:
        text = handle.read()

    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.MULTILINE)
    if not start:
        fail(f"module {args.top} not found")
    end = text.index("endmodule", start.start())
    module = text[start.start():end]

    for port in args.remove_port:
        module = remove_output(module, port)

    # Box inputs that the reference ties to 0
    for name in args.tie:
        cell, pin = name.split(".")
        module, tied = tie_pin(module, cell, pin)
        print(f"tied {pin} of {tied} instances of {cell} to 0")

    # Spare flip-flops that the ECO took for new registers get the golden's
    # names, which pair them for the proof and settle nothing by themselves
    if args.registers:
        with open(args.registers) as handle:
            for line in handle:
                if not line.strip():
                    continue
                instance, rtl_name = line.split()
                name = golden_register(args.golden, rtl_name)
                module = rename_instance(module, instance, name)
                print(f"named {instance} {name}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + module + text[end:])


if __name__ == "__main__":
    main()
