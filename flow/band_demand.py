#!/usr/bin/env python3
"""M6 demand over each memory, band by band, from the guides of one global route.

Reads what flow/band_dump.tcl wrote (geometry.txt, route.guide, congestion.rpt) and the log of that run or of
the global-route stage, which holds the router's own resource table. Over a memory the macro blocks M1 to M4,
so M6 is the only horizontal layer there; this report counts, at every vertical gcell edge over a memory and
its halo, the nets whose M6 guide runs across the edge (the router's usage of the edge), and sets it against
the edge's derated capacity: the M6 tracks of the gcell row that no supply strap covers, times one less the
layer adjustment, rounded down but at least one where a track is free. The capacity is a model of the router's; the report checks it against the
router's M6 totals in the log and against every capacity printed in the congestion report, and fails when
they disagree by more than the stated tolerance.

Bands: each gcell row, and each 5.4 um period of the M6 straps (the sum over its rows).
"""
import argparse
import bisect
import collections
import math
import re
import sys


CANNOT_RUN = 2


def fail(message):
    """the report cannot be made, or its model of the router's capacity does not hold"""
    print(f"band_demand: {message}", file=sys.stderr)
    sys.exit(CANNOT_RUN)


def read_geometry(path):
    geo = {"memories": [], "straps": [], "blockages": [], "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "dbu":
                geo["dbu"] = int(words[1])
            elif key == "adjustment":
                geo["adjustment"] = float(words[1])
            elif key in ("gcell_x", "gcell_y", "m6_tracks_y"):
                geo[key] = [int(v) for v in words[1:]]
            elif key == "m6_width":
                geo["m6_width"] = int(words[1])
                geo["m6_spacing"] = int(words[3])
            elif key == "die":
                geo["die"] = (int(words[1]), int(words[2]))
            elif key == "memory":
                geo["memories"].append({"name": words[1], "master": words[2], "orient": words[3],
                                        "box": tuple(int(v) for v in words[4:8])})
            elif key == "strap":
                geo["straps"].append(tuple(int(v) for v in words[2:6]))
            elif key == "blockage":
                geo["blockages"].append(tuple(int(v) for v in words[1:5]))
            elif key == "net":
                pins = []
                for item in words[2:]:
                    name, _, place = item.rpartition("@")
                    x, y = place.split(",")
                    pins.append((name, int(x), int(y)))
                geo["nets"][words[1]] = pins
            else:
                fail(f"unknown line in {path}: {line.strip()}")
    for key in ("dbu", "adjustment", "gcell_x", "gcell_y", "m6_tracks_y", "m6_width", "die"):
        if key not in geo:
            fail(f"{path} has no {key}")
    if not geo["memories"] or not geo["straps"] or not geo["nets"]:
        fail(f"{path} lacks memories, straps or nets")
    return geo


def read_guides(path):
    """net -> list of M6 boxes"""
    guides = collections.defaultdict(list)
    count = 0
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        name = lines[index]
        if not name:
            index += 1
            continue
        if lines[index + 1] != "(":
            fail(f"unparsed guide line {index + 2}: {lines[index + 1]}")
        index += 2
        while lines[index] != ")":
            words = lines[index].split()
            if len(words) != 5:
                fail(f"unparsed guide line {index + 1}: {lines[index]}")
            count += 1
            if words[4] == "M6":
                guides[name].append(tuple(int(v) for v in words[:4]))
            index += 1
        index += 1
    if count == 0:
        fail(f"{path} holds no guide")
    return guides


def router_totals(log_path, which):
    """the M6 row of the router's resource table of the first or the last route in the log: raw and derated"""
    found = []
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"M6\s+Horizontal\s+(\d+)\s+(\d+)\s+([\d.]+)%", line.strip())
            if match:
                found.append((int(match.group(1)), int(match.group(2))))
    if not found:
        fail(f"{log_path} holds no M6 row of the router's resource table")
    return found[0] if which == "first" else found[-1]


def router_congestion(log_path, which):
    """the table of demand and congestion by layer of the first or the last route in the log, and its wire length"""
    tables = []
    lengths = []
    with open(log_path) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if re.match(r"Layer\s+Resource\s+Demand\s+Usage", line):
            table = {}
            for row in lines[index + 2:]:
                if row.startswith("---"):
                    continue
                match = re.match(r"(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", row.strip())
                if not match:
                    break
                table[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(5)),
                                         int(match.group(6)), int(match.group(7)))
            tables.append(table)
        match = re.search(r"Total wirelength: (\d+) um", line)
        if match:
            lengths.append(int(match.group(1)))
    if not tables or not lengths or len(tables) != len(lengths):
        fail(f"{log_path} holds no table of congestion by layer, or not one for each total wire length")
    index = 0 if which == "first" else -1
    if "Total" not in tables[index]:
        fail(f"{log_path}: the table of congestion by layer has no total")
    return tables[index], lengths[index]


def read_congestion(path):
    entries = []
    with open(path) as handle:
        text = handle.read()
    if text.strip() == "no gcell edge over its derated capacity":
        return entries
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        cap = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not cap or not box:
            fail(f"unparsed entry in {path}: {block[:200]}")
        entries.append({"kind": kind, "capacity": int(cap.group(1)), "usage": int(cap.group(2)),
                        "box": tuple(float(v) for v in box.groups())})
    if not entries:
        fail(f"{path} is neither empty of overflow nor parsed")
    return entries


def derated(free, keep):
    """the router's derated capacity of an edge with free tracks: rounded down, but an edge that has a track
    keeps at least one unless the layer is wholly taken"""
    capacity = math.floor(free * keep + 1e-9)
    return max(capacity, 1) if free > 0 and keep > 0 else capacity


def cell_of(bounds, count, value):
    """the gcell among count ones whose lower bound is the last at or below value"""
    return max(0, min(bisect.bisect_right(bounds, value) - 1, count - 1))


class Grid:
    def __init__(self, geo):
        self.geo = geo
        die_x, die_y = geo["die"]
        self.xs = sorted(set(geo["gcell_x"]) | {die_x})
        self.ys = sorted(set(geo["gcell_y"]) | {die_y})
        self.columns = len(self.xs) - 1
        self.rows = len(self.ys) - 1
        half = geo["m6_width"] // 2
        space = geo["m6_spacing"]
        keep = 1.0 - geo["adjustment"]
        tracks = sorted(geo["m6_tracks_y"])
        # straps by row, each with the x span it covers and the tracks it takes
        self.row_tracks = []
        self.row_straps = []
        for row in range(self.rows):
            low, high = self.ys[row], self.ys[row + 1]
            row_tracks = [t for t in tracks if low <= t < high]
            self.row_tracks.append(row_tracks)
            straps = []
            for x0, y0, x1, y1 in geo["straps"] + geo["blockages"]:
                taken = [t for t in row_tracks if t + half + space > y0 and t - half - space < y1]
                if taken:
                    straps.append((x0, x1, set(taken)))
            self.row_straps.append(straps)
        self.keep = keep

    def column_of(self, x):
        return cell_of(self.xs, self.columns, x)

    def row_of(self, y):
        return cell_of(self.ys, self.rows, y)

    def free_tracks(self, row, column):
        """tracks across the edge between column and column + 1 that no strap covers: a strap takes a track
        where it runs between the two gcells' centres"""
        x_low = (self.xs[column] + self.xs[column + 1]) / 2
        x_high = (self.xs[column + 1] + self.xs[min(column + 2, self.columns)]) / 2
        taken = set()
        for x0, x1, tracks in self.row_straps[row]:
            if x0 < x_high and x1 > x_low:
                taken |= tracks
        return len(self.row_tracks[row]) - len(taken)

    def capacity(self, row, column):
        return derated(self.free_tracks(row, column), self.keep)


def unit_of(pin_name):
    instance = pin_name.split("/")[0]
    if instance == "PIN":
        return "port"
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dump", required=True, help="folder of flow/band_dump.tcl")
    parser.add_argument("--log", required=True, help="log of the route with the router's resource table")
    parser.add_argument("--label", required=True)
    parser.add_argument("--route", choices=("first", "last"), default="last",
                        help="which route of the log the dump belongs to")
    parser.add_argument("--tolerance", type=float, default=0.02,
                        help="largest share by which the model's M6 totals may differ from the router's")
    parser.add_argument("--bands", action="store_true", help="print every 5.4 um band of every memory")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 where a gcell edge is over its derated capacity, or a band over a memory is")
    parser.add_argument("--heat", help="writes each M6 gcell edge at 80% of its capacity or more, for the picture")
    args = parser.parse_args()

    geo = read_geometry(f"{args.dump}/geometry.txt")
    guides = read_guides(f"{args.dump}/route.guide")
    congestion = read_congestion(f"{args.dump}/congestion.rpt")
    raw_total, derated_total = router_totals(args.log, args.route)
    grid = Grid(geo)
    dbu = geo["dbu"]
    um = lambda v: v / dbu

    # calibration over the whole die: the model's M6 totals against the router's
    model_raw = 0
    model_derated = 0
    die_x, die_y = geo["die"]
    for row in range(grid.rows):
        for column in range(grid.columns - 1):
            free = grid.free_tracks(row, column)
            model_raw += free
            model_derated += derated(free, grid.keep)
    print(f"band report of {args.label}")
    print(f"gcells {grid.columns} x {grid.rows}; M6 tracks {len(geo['m6_tracks_y'])}; "
          f"supply straps on M6 {len(geo['straps'])}; layer adjustment {geo['adjustment']}")
    print(f"M6 resources, router: {raw_total} raw, {derated_total} derated; model: {model_raw} raw, "
          f"{model_derated} derated (routing blockages on M6: {len(geo['blockages'])})")
    # usage per edge, over the whole die, from the guides
    usage = collections.Counter()
    crossing = collections.defaultdict(set)
    for net, boxes in guides.items():
        for x0, y0, x1, y1 in boxes:
            r0, r1 = grid.row_of(y0), grid.row_of(y1 - 1)
            c0, c1 = grid.column_of(x0), grid.column_of(x1 - 1)
            for row in range(r0, r1 + 1):
                for column in range(c0, c1):
                    usage[(row, column)] += 1
                    crossing[(row, column)].add(net)

    if args.heat:
        with open(args.heat, "w") as handle:
            for (row, column), used in sorted(usage.items()):
                cap = grid.capacity(row, column)
                share = used / cap if cap else (math.inf if used else 0.0)
                if share < 0.8:
                    continue
                level = 3 if share > 1.0 else 2 if share >= 0.95 else 1
                x1 = grid.xs[min(column + 2, grid.columns)]
                handle.write(f"{um(grid.xs[column]):.3f} {um(grid.ys[row]):.3f} {um(x1):.3f} "
                             f"{um(grid.ys[row + 1]):.3f} {level}\n")

    # the router's capacities in its congestion report against the model
    # the report names no layer; over a memory M6 is the only horizontal layer, so the entries whose gcell
    # touches a memory are M6's, and their capacity is checked against the model's
    mismatches = 0
    over_memory = 0
    for entry in congestion:
        if entry["kind"] != "Horizontal congestion":
            continue
        x0, y0, x1, y1 = entry["box"]
        if not any(um(m["box"][0]) < x1 and x0 < um(m["box"][2]) and um(m["box"][1]) < y1 and y0 < um(m["box"][3])
                   for m in geo["memories"]):
            continue
        over_memory += 1
        row = grid.row_of(round((y0 + y1) / 2 * dbu))
        column = grid.column_of(round(x0 * dbu))
        model = grid.capacity(row, column)
        if model != entry["capacity"]:
            mismatches += 1
    horizontal = [e for e in congestion if e["kind"] == "Horizontal congestion"]
    print(f"congestion report: {len(congestion)} edges over ({len(horizontal)} horizontal, {over_memory} of them in "
          f"gcells over a memory); the model gives the router's capacity on {over_memory - mismatches} of those "
          f"{over_memory}")
    share = abs(model_derated - derated_total) / derated_total
    print()
    places = collections.Counter()
    for entry in congestion:
        x0, y0, x1, y1 = entry["box"]
        near = "elsewhere"
        for memory in geo["memories"]:
            mx0, my0, mx1, my1 = (um(v) for v in memory["box"])
            if mx0 - 3 <= x1 and x0 <= mx1 + 3 and my0 - 3 <= y1 and y0 <= my1 + 3:
                near = memory["name"].split(".")[0]
        places[(entry["kind"], near, entry["usage"] - entry["capacity"])] += 1
    table, length = router_congestion(args.log, args.route)
    print(f"router, {args.route} route of the log: wire length {length} um; edges over by layer: "
          + ", ".join(f"{layer} {row[4]}" for layer, row in table.items() if layer != "Total" and row[4])
          + f" (total {table['Total'][4]})")
    model_over = sum(1 for (row, column), used in usage.items() if used > grid.capacity(row, column))
    router_m6 = table.get("M6", (0, 0, 0, 0, 0))[4]
    print(f"M6 edges over their derated capacity: router {router_m6}, model from the guides {model_over}")
    if model_over != router_m6:
        fail(f"the model finds {model_over} M6 edges over their capacity where the router finds {router_m6}")
    if table["Total"][4] != len(congestion):
        fail(f"the router's table counts {table['Total'][4]} edges over, its congestion report {len(congestion)}")
    print("overflow by kind, place and excess:" if places else "overflow: no gcell edge over its derated capacity")
    for (kind, near, excess), count in sorted(places.items()):
        print(f"  {kind:24s} {near:18s} +{excess}: {count} edges")
    print()

    halo = round(2.0 * dbu)
    period = round(5.4 * dbu)
    worst_share = 0.0
    over_rows_total = 0
    over_bands_total = 0
    for memory in sorted(geo["memories"], key=lambda m: m["name"]):
        mx0, my0, mx1, my1 = memory["box"]
        name = memory["name"].split(".")[0]
        c0, c1 = grid.column_of(mx0), grid.column_of(mx1)
        r0, r1 = grid.row_of(my0), grid.row_of(my1 - 1)
        rows = []
        for row in range(r0, r1 + 1):
            worst = None
            for column in range(c0, c1):
                used = usage.get((row, column), 0)
                cap = grid.capacity(row, column)
                if worst is None or used - cap > worst[0] - worst[1]:
                    worst = (used, cap, column)
            rows.append((row, worst))
        over = [r for r in rows if r[1][0] > r[1][1]]
        over_rows_total += len(over)
        # nets whose M6 guides run the whole width of the memory in a row
        across = set()
        for row in range(r0, r1 + 1):
            nets = None
            for column in range(c0, c1):
                here = crossing.get((row, column), set())
                nets = set(here) if nets is None else nets & here
                if not nets:
                    break
            across |= nets or set()
        units = collections.Counter()
        for net in across:
            pins = geo["nets"].get(net, [])
            named = {unit_of(p[0]) for p in pins} - {"logic"}
            units[",".join(sorted(named)) or "logic only"] += 1
        # bands of one strap period
        bands = collections.OrderedDict()
        for row, (used, cap, column) in rows:
            centre = (grid.ys[row] + grid.ys[row + 1]) // 2
            band = (centre - my0) // period
            demand, capacity = bands.get(band, (0, 0))
            bands[band] = (demand + used, capacity + cap)
        band_over = [b for b, (d, c) in bands.items() if d > c]
        over_bands_total += len(band_over)
        band_share = max((d / c if c else (math.inf if d else 0.0)) for d, c in bands.values())
        worst_share = max(worst_share, band_share)
        row_worst = max(rows, key=lambda r: (r[1][0] - r[1][1] if r[1][0] > r[1][1] else -1,
                                             r[1][0] / r[1][1] if r[1][1] else (math.inf if r[1][0] else 0.0)))
        print(f"{name} ({memory['orient']}, x {um(mx0):.3f} to {um(mx1):.3f}, y {um(my0):.3f} to {um(my1):.3f} um): "
              f"{len(rows)} gcell rows, {len(over)} over their derated capacity; worst row y "
              f"{um(grid.ys[row_worst[0]]):.2f} um with {row_worst[1][0]} of {row_worst[1][1]} tracks; "
              f"{len(bands)} bands of 5.4 um, {len(band_over)} over, highest demand {band_share:.0%} of capacity")
        print(f"  nets across the whole width on M6: {len(across)}; by named unit of their pins: "
              + "; ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: (-item[1], item[0]))[:6]))
        # where the nets across it end: the named units of their pins on each side
        sides = {"west": collections.Counter(), "east": collections.Counter()}
        for net in across:
            for pin, x, y in geo["nets"].get(net, []):
                if x < mx0:
                    sides["west"][unit_of(pin)] += 1
                elif x > mx1:
                    sides["east"][unit_of(pin)] += 1
        for side, units_here in sides.items():
            print(f"  their pins {side} of it: " + "; ".join(f"{unit} {count}" for unit, count in sorted(units_here.items(), key=lambda item: (-item[1], item[0]))[:5]))
        # the memory's own unit: its named cells in front of its pins, behind it and beyond its ends
        own = name
        facing_west = memory["orient"] in ("R0", "MX")
        front = behind = beyond = 0
        cells = {}
        for pins in geo["nets"].values():
            for pin, x, y in pins:
                instance = pin.split("/")[0]
                if instance.split(".")[0] == own and instance not in cells:
                    cells[instance] = (x, y)
        for x, y in cells.values():
            if y < my0 or y > my1:
                beyond += 1
            elif (x < mx0) == facing_west:
                front += 1
            else:
                behind += 1
        # cells that stand beyond another memory, seen from their own memory's pin edge
        pin_x = mx0 if facing_west else mx1
        across_other = collections.Counter()
        for x, y in cells.values():
            for other in geo["memories"]:
                if other is memory:
                    continue
                ox0, oy0, ox1, oy1 = other["box"]
                if oy0 <= y <= oy1 and min(x, pin_x) < ox0 and ox1 < max(x, pin_x):
                    across_other[other["name"].split(".")[0]] += 1
        print(f"  cells of {own}: {len(cells)}; {front} in front of its pins, {behind} behind it, {beyond} beyond its "
              f"top or bottom; beyond another memory from its pin edge: "
              + (", ".join(f"{count} beyond {name}" for name, count in across_other.items()) or "none"))
        if args.bands:
            for band, (demand, capacity) in bands.items():
                low = um(my0 + band * period)
                print(f"    band y {low:7.2f} to {min(low + 5.4, um(my1)):7.2f} um: demand {demand:4d} of {capacity:4d}")
    print()
    # the ports of each memory's unit toward the rest of the design: nets with pins in it and outside it
    for memory in sorted(geo["memories"], key=lambda m: m["name"]):
        own = memory["name"].split(".")[0]
        ports = 0
        for pins in geo["nets"].values():
            units = {unit_of(pin) for pin, x, y in pins}
            if own in units and len(units) > 1:
                ports += 1
        print(f"ports of {own} (nets between its named cells and any other cell or pin): {ports}")
    print()
    print(f"rows over capacity over the memories: {over_rows_total}; bands of 5.4 um over: {over_bands_total}; "
          f"highest band demand {worst_share:.0%}")
    if share > args.tolerance:
        fail(f"the model's derated M6 total {model_derated} differs from the router's {derated_total} by "
             f"{share:.1%}, more than {args.tolerance:.0%}")
    if mismatches:
        fail(f"the model misses the router's capacity on {mismatches} edges of the congestion report")
    if args.check:
        misses = []
        if congestion:
            misses.append(f"{len(congestion)} gcell edges over their derated capacity")
        if over_rows_total or over_bands_total:
            misses.append(f"{over_rows_total} gcell rows and {over_bands_total} bands of 5.4 um over a memory above "
                          f"their derated capacity")
        for miss in misses:
            print(f"FAIL {args.label}: {miss}")
        if misses:
            sys.exit(1)
        print(f"PASS {args.label}: no gcell edge over its derated capacity, and every band over every memory "
              f"within it")


if __name__ == "__main__":
    main()
