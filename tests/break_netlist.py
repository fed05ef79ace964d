#!/usr/bin/env python3
"""Copy a netlist with one gate given the opposite function on the same pins (AND and OR, NAND and
NOR, XOR and XNOR), to show that the equivalence check fails on a wrong netlist. The gate is the
first one behind an output port, past buffers, unless an instance is named."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+ |[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OPPOSITE = [("NAND", "NOR"), ("XNOR", "XOR"), ("AND", "OR")]


def opposite(master):
    for first, second in OPPOSITE:
        for this, other in ((first, second), (second, first)):
            if re.match(rf"{this}\d", master):
                return other + master[len(this):]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="s_axi_bvalid")
    parser.add_argument("--instance", help="the gate to change, in place of the one behind --port")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        master, name = found.group(1), found.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances[name] = (master, pins, found)
        if "Y" in pins:
            drivers[pins["Y"]] = name
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))

    if args.instance:
        if args.instance not in instances:
            sys.exit(f"no instance {args.instance} in {args.netlist}")
        name = args.instance
    else:
        net = args.port
        seen = set()
        while True:
            net = assigns.get(net, net)
            if net in seen or net not in drivers:
                sys.exit(f"no gate drives {args.port} in {args.netlist}")
            seen.add(net)
            name = drivers[net]
            master = instances[name][0]
            if not re.match(r"(BUF|HB)", master):
                break
            net = instances[name][1].get("A")

    master, _, found = instances[name]
    replacement = opposite(master)
    if replacement is None:
        sys.exit(f"{name} ({master}) has no opposite gate on the same pins")
    start = found.start(1)
    broken = text[:start] + replacement + text[found.end(1):]
    with open(args.output, "w") as handle:
        handle.write(broken)
    print(f"{args.output}: {name} changed from {master} to {replacement}")


if __name__ == "__main__":
    main()
