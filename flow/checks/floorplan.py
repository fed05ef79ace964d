#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flowfiles import Def, matches, numbers, read_lef_sizes, read_settings, words  # noqa: E402

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
TOLERANCE = 1e-3
# how far the notch blockage may give way round a notch pin of its layer (um)
NOTCH_PIN_OPENING = 0.1


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    # in whole nanometres, so that abutting pieces add up exactly
    boxes = [tuple(round(value * 1000) for value in box) for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                area += (upper - bottom) * (right - left)
                top = upper
            elif upper > top:
                area += (upper - top) * (right - left)
                top = upper
    return area / 1e6


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-4


def layer_number(name):
    return int(name[1:]) if name.startswith("M") and name[1:].isdigit() else 0


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        print(f"{'PASS' if condition else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1


def trace_chains(design, scan_in_count, latch_master):
    """Each chain from its scan_in port, through flops, lockup latches and the buffers that repair put in."""
    pins_of = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            pins_of.setdefault(owner, {})[pin] = net

    def next_stage(net):
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design.nets.get(current, []):
                master = design.components.get(owner, {}).get("master", "")
                if owner == "PIN" and pin.startswith("scan_out["):
                    return ("end", pin)
                if pin == "SI":
                    return ("flop", owner)
                if pin == "D" and master.startswith(latch_master):
                    return ("latch", owner)
                if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    output = pins_of.get(owner, {}).get("Y")
                    if output:
                        pending.append(output)
        return None

    chains = []
    for chain in range(scan_in_count):
        net = pins_of.get("PIN", {}).get(f"scan_in[{chain}]")
        members = []
        latches = 0
        end = None
        while net is not None and len(members) <= len(design.components):
            step = next_stage(net)
            if step is None:
                break
            kind, name = step
            if kind == "end":
                end = name
                break
            if kind == "flop":
                members.append(name)
                net = pins_of.get(name, {}).get("QN")
            else:
                latches += 1
                net = pins_of.get(name, {}).get("Q")
        chains.append({"members": members, "latches": latches, "end": end})
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    parser.add_argument("--routed", action="store_true", help="hold utilization to the whole band")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = Def(args.def_file)
    sizes = read_lef_sizes(args.lef_dir)
    check = Checker()

    die = numbers(settings["die"])
    notch = numbers(settings["notch"])
    core_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])

    # outline
    check.expect(all(abs(a - b) < TOLERANCE for a, b in zip(design.die, die)), "die", f"{design.die}")
    row_height = min((b[1] - a[1] for a, b in zip(design.rows, design.rows[1:]) if b[1] > a[1]), default=0.27)
    in_notch = [row for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + row_height * row[3]), notch)]
    check.expect(design.rows and not in_notch, "no rows under the notch", f"{len(in_notch)} rows reach it")
    check.expect(any(covers(box, notch) for box in design.placement_blockages), "placement blockage over the notch")
    # the blockage may open round a pin of its own layer on a notch edge, and no further than NOTCH_PIN_OPENING
    missing = []
    for layer in words(settings["notch_layers"]):
        boxes = [clip(box, notch) for name, box in design.layer_blockages if name == layer and overlaps(box, notch)]
        openings = [clip((shape[1] - NOTCH_PIN_OPENING, shape[2] - NOTCH_PIN_OPENING, shape[3] + NOTCH_PIN_OPENING,
                          shape[4] + NOTCH_PIN_OPENING), notch)
                    for pin in design.pins.values() for shape in pin["shapes"]
                    if shape[0] == layer and overlaps((shape[1], shape[2], shape[3] + TOLERANCE * 2, shape[4] + TOLERANCE * 2), notch)
                    and pin["use"] == "SIGNAL"]
        if abs(union_area(boxes + openings) - (notch[2] - notch[0]) * (notch[3] - notch[1])) > TOLERANCE:
            missing.append(layer)
    check.expect(not missing, "routing blockage over the notch on every layer", f"missing {missing}" if missing else "")

    # cells
    area = 0.0
    fill_area = 0.0
    inside_notch = []
    unplaced = []
    unknown = set()
    for name, component in design.components.items():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        width, height, _ = sizes[master]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        # filler and decap cells of the routed layout take the free rows and are no part of utilization
        if master.startswith(("FILLER", "DECAP")):
            fill_area += width * height
        else:
            area += width * height
        if overlaps((component["x"], component["y"], component["x"] + width, component["y"] + height), notch):
            inside_notch.append(name)
    check.expect(not unknown, "every master has a LEF view", ", ".join(sorted(unknown)[:5]))
    check.expect(not unplaced, "every instance is placed", f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced else "")
    check.expect(not inside_notch, "no instance in the notch", f"{len(inside_notch)}, such as {inside_notch[:3]}" if inside_notch else "")
    utilization = 100.0 * area / core_area
    # the band holds for the routed design; a placed one has yet to grow by the tree and repair
    low, high = numbers(settings["utilization_band"])
    if not args.routed:
        low = 0.0
    check.expect(low <= utilization <= high, "utilization over the L core",
                 f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros {area:.0f} um2, "
                 f"filler and decap {fill_area:.0f} um2 left out), "
                 + (f"band {low:.1f} to {high:.1f}%" if args.routed else f"at most {high:.1f}% before routing"))

    # macros
    grid_x, grid_y = numbers(settings["macro_grid"])
    plan = words(settings["macro_places"])
    plan = [plan[index:index + 4] for index in range(0, len(plan), 4)]
    macros = {name: component for name, component in design.components.items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        width, height, _ = sizes[component["master"]]
        boxes[name] = (component["x"] or 0, component["y"] or 0, (component["x"] or 0) + width, (component["y"] or 0) + height)
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        check.expect(orient in ("R0", "MY"), f"macro {name} orientation", orient)
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} fixed", component["status"])
        check.expect(covers(die, boxes[name]), f"macro {name} inside the die")
        check.expect(on_grid(boxes[name][0], grid_x) and on_grid(boxes[name][1], grid_y), f"macro {name} on the macro grid",
                     f"{boxes[name][0]:.3f} {boxes[name][1]:.3f}")
    names = sorted(boxes)
    clashes = [(a, b) for index, a in enumerate(names) for b in names[index + 1:] if overlaps(boxes[a], boxes[b])]
    check.expect(not clashes, "macros apart", f"{clashes}" if clashes else "")

    placed_plan = {}
    for prefix, master, orient, anchor in plan:
        found = [name for name in macros
                 if name.replace("\\", "").startswith(prefix + ".") or name.replace("\\", "").startswith(prefix + "/")]
        check.expect(len(found) == 1, f"macro of {prefix} found", f"{found}")
        if len(found) != 1:
            continue
        name = found[0]
        actual = ORIENT_NAMES.get(macros[name]["orient"], macros[name]["orient"])
        check.expect(macros[name]["master"] == master and actual == orient, f"macro of {prefix} is {master} in {orient}",
                     f"{macros[name]['master']} in {actual}")
        group, _, slot = anchor.rpartition("_") if anchor.endswith(("_west", "_east")) else (anchor, "", "single")
        placed_plan.setdefault(group, {})[slot] = boxes[name]
    for group, pair in placed_plan.items():
        if set(pair) == {"west", "east"}:
            channel = float(settings.get(f"channel_{group}", settings["channel"]))
            gap = pair["east"][0] - pair["west"][2]
            check.expect(abs(gap - channel) <= 3.0, f"pair at {group} keeps the channel between its macros",
                         f"{gap:.2f} um, planned {channel:.1f}")
    if "north_against_notch" in placed_plan:
        box = placed_plan["north_against_notch"]["single"]
        check.expect(notch[0] - box[2] <= 1.0 and die[3] - box[3] <= 2.2 and box[2] <= notch[0] + TOLERANCE,
                     "pose table on the north edge against the notch", f"{box}")
    if "southeast" in placed_plan:
        pair = placed_plan["southeast"]
        check.expect(all(box[0] >= notch[0] for box in pair.values()), "banks 0 and 1 in the southeast leg")
        if "east" in pair:
            check.expect(pair["east"][1] <= die[1] + 1.0 and die[2] - pair["east"][2] <= 1.0,
                         "bank 1 at the southeast corner", f"{pair['east']}")
        if "west" in pair:
            check.expect(0.0 <= notch[1] - pair["west"][3] <= 2.2, "bank 0 against the notch's south edge",
                         f"{pair['west']}")
    if "northwest" in placed_plan:
        check.expect(all(box[0] <= 100.0 and box[3] >= die[3] - 2.2 for box in placed_plan["northwest"].values()),
                     "banks 2 and 3 at the northwest corner")
    if "west_below_banks" in placed_plan and "northwest" in placed_plan:
        top = min(box[1] for box in placed_plan["northwest"].values())
        check.expect(all(box[3] <= top and box[0] <= 100.0 for box in placed_plan["west_below_banks"].values()),
                     "point buffers on the west edge below banks 2 and 3")

    # pins
    notch_ports = words(settings["notch_ports"])
    south_ports = words(settings["south_ports"])
    south_span = numbers(settings["south_pins_span"])
    south_limit = min((box[0] for box in placed_plan.get("southeast", {}).values()), default=die[2])
    top_signal = layer_number(settings["signal_layers"].split("-")[-1])
    wrong_side = []
    unmatched = []
    high_pins = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong_side.append(f"{name} unplaced")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if layer_number(layer) > top_signal:
            high_pins.append(name)
        if matches(name, notch_ports):
            on_west = abs(x1 - notch[0]) <= 0.5 and notch[1] <= y0 <= notch[1] + 50.0
            on_south = abs(y1 - notch[1]) <= 0.5 and notch[0] <= x0 <= notch[0] + 50.0
            if not (on_west or on_south):
                wrong_side.append(f"{name} at {x0:.2f} {y0:.2f}")
        elif matches(name, south_ports):
            if not (y0 <= die[1] + 0.5 and south_span[0] <= x0 and x1 <= min(south_span[1], south_limit)):
                wrong_side.append(f"{name} at {x0:.2f} {y0:.2f}")
        else:
            unmatched.append(name)
    check.expect(not wrong_side, "pins on their planned edges", f"{len(wrong_side)}, such as {wrong_side[:3]}" if wrong_side else "")
    check.expect(not unmatched, "every signal pin has a planned edge", f"{unmatched[:5]}" if unmatched else "")
    supply_layers = {shape[0] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    check.expect(supply_layers and supply_layers <= {"M8", "M9"}, "supply pins on M8 and M9", f"{sorted(supply_layers)}")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        top = layer_number(settings[key].split("-")[-1])
        check.expect(0 < top <= 7, f"setting {key} ends at or below M7", settings[key])
    check.expect(not high_pins, "signal pins at or below the top signal layer", f"{high_pins[:5]}" if high_pins else "")
    high_wires = sorted(layer for layer in design.routed_layers if layer_number(layer) > 7)
    check.expect(not high_wires, "no signal wire above M7", f"{high_wires}" if high_wires else "")

    # scan chains
    chain_count = int(settings["scan_chains"])
    latch = settings["lockup_latch"].strip()
    chains = trace_chains(design, chain_count, latch.rsplit("_ASAP7", 1)[0])
    lengths = [len(chain["members"]) for chain in chains]
    check.expect(all(chain["end"] for chain in chains) and len({chain["end"] for chain in chains}) == chain_count,
                 f"{chain_count} chains from scan_in to scan_out", f"ends {[chain['end'] for chain in chains]}")
    check.expect(lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 1, "chains balanced", f"lengths {lengths}")
    synchronizers = words(settings["synchronizer_flops"])
    bad_ends = [chain["members"][-1] for chain in chains if chain["members"] and matches(chain["members"][-1], synchronizers)]
    check.expect(not bad_ends, "no chain ends on a synchronizer's first stage", f"{bad_ends}" if bad_ends else "")
    print(f"lockup latches: {sum(chain['latches'] for chain in chains)}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
