#!/usr/bin/env python3
"""Writes a DEF whose listed nets take their NETS entries, wiring included, from a second DEF."""
import argparse
import re


def net_entries(lines):
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            raise SystemExit(f"unexpected line in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1).replace("\\", "")] = (first, index + 1)
        index += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    base = open(arguments.base).readlines()
    routed = open(arguments.routed).readlines()
    wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
    start, end, base_entries = net_entries(base)
    _, _, routed_entries = net_entries(routed)
    replaced = {}
    for name in wanted:
        if name not in base_entries or name not in routed_entries:
            raise SystemExit(f"net {name} is missing from one of the DEFs")
        first, last = routed_entries[name]
        replaced[base_entries[name][0]] = (base_entries[name][1], routed[first:last])
    out = []
    index = 0
    while index < len(base):
        if index in replaced:
            last, lines = replaced[index]
            out.extend(lines)
            index = last
        else:
            out.append(base[index])
            index += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"nets spliced: {len(replaced)}")


if __name__ == "__main__":
    main()
