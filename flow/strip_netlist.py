#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into wires and some cells left out."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[], help="master name, * allowed")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    for port in args.remove_port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"{args.top} has no port {port}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    dropped = 0
    if args.drop_cell:
        masters = "|".join(re.escape(cell).replace(r"\*", r"\w*") for cell in args.drop_cell)
        body, dropped = re.subn(rf"^\s*(?:{masters})\s+\S+\s*\([^;]*\);\n", "", body, flags=re.M)

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])
    print(f"{args.output}: removed ports {' '.join(args.remove_port) or 'none'}, dropped {dropped} cells")


if __name__ == "__main__":
    main()
