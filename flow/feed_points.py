#!/usr/bin/env python3
"""Write sign-off's IR feed points: points on the M9 straps of each rail under the pads of a regular bump grid."""
import argparse
import re
import sys


def read_straps(path, layer, nets):
    """Vertical and horizontal strap rectangles of each net on one layer, from the DEF's special nets."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{path}: no units or no special nets")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"{path}: no rectangular die area")
    die = [int(value) / dbu for value in die.groups()]
    blocked = []
    for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if match.group(1) == layer:
            x0, y0, x1, y1 = (int(value) / dbu for value in match.groups()[1:])
            blocked.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    straps = {net: [] for net in nets}
    for statement in section.group(0).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 2 >= len(tokens):
                index += 1
                continue
            wire_layer, width = tokens[index + 1], int(tokens[index + 2]) / dbu
            index += 3
            points = []
            while index < len(tokens) and tokens[index] != "NEW":
                if tokens[index] == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
                    index = close + 1
                    continue
                index += 1
            if wire_layer != layer:
                continue
            half = width / 2.0
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1:
                    straps[net].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                elif y0 == y1:
                    straps[net].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return die, blocked, straps


def feed_points(die, blocked, straps, first_x, first_y, pitch, reach, pad):
    """Points on the nearest strap of the rail under each bump, along the pad's length; a bump over a blockage
    of the layer lies outside the block and feeds nothing."""
    points = []
    y = die[1] + first_y
    while y <= die[3]:
        x = die[0] + first_x
        while x <= die[2]:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked):
                best = None
                for box in straps:
                    middle = (box[0] + box[2]) / 2.0
                    if box[1] <= y <= box[3] and abs(middle - x) <= reach and (best is None or abs(middle - x) < abs(best[0] - x)):
                        best = (middle, box)
                if best is not None:
                    middle, box = best
                    for along in (-pad / 2.0, 0.0, pad / 2.0):
                        low, high = max(box[1], die[1]), min(box[3], die[3])
                        points.append((round(middle, 3), round(min(max(y + along, low), high), 3)))
            x += pitch
        y += pitch
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    die, blocked, straps = read_straps(args.def_file, args.layer, (args.power, args.ground))

    # bumps
    # the two rails interleave, each half a pitch from the other in both directions, and the whole pattern
    # is centred on the die
    half = args.pitch / 2.0
    starts = [(high - low - ((high - low) // half) * half) / 2.0 for low, high in ((die[0], die[2]), (die[1], die[3]))]
    grids = {args.power: (starts[0], starts[1]), args.ground: (starts[0] + half, starts[1] + half)}

    lines = [f"# generated by flow/feed_points.py from {args.def_file}: points on the {args.layer} strap under each"
             f" {args.pad:g} um bump pad, {args.pitch:g} um apart on each rail",
             "[power]"]
    for net, (first_x, first_y) in grids.items():
        vertical = sorted(box for box in straps[net] if box[3] - box[1] > box[2] - box[0])
        if not vertical:
            sys.exit(f"{args.def_file}: no vertical {args.layer} straps on {net}")
        middles = sorted({(box[0] + box[2]) / 2.0 for box in vertical})
        reach = max((b - a for a, b in zip(middles, middles[1:])), default=args.pitch) / 2.0
        points = feed_points(die, blocked, vertical, first_x, first_y, args.pitch, reach, args.pad)
        if not points:
            sys.exit(f"{args.def_file}: no bump of {net} lands on a strap")
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(points)} feed points on {len(vertical)} straps")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
