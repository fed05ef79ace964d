#!/usr/bin/env python3
"""Fails on what the layout logs and reports show: an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flowfiles import matches, numbers, read_settings, words  # noqa: E402

STAGES = ["2_1_floorplan", "2_2_macros", "2_3_pins", "2_4_taps", "2_5_scan_swap", "2_6_pdn",
          "3_1_global_place", "3_2_scan_stitch", "3_3_detail_place"]
REPORTED = ["3_1_global_place", "3_2_scan_stitch", "3_3_detail_place"]
# scan data pins are open until the chains are stitched, so endpoints are judged from then on
STITCHED = ["3_2_scan_stitch", "3_3_detail_place"]
NOTHING_MATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches no|no objects)", re.I)
FAULT = re.compile(r"\[(ERROR|CRITICAL) [A-Z]+-\d+\]")


def read(path, problems):
    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
        return None
    return open(path, errors="replace").read()


def check_setup_report(text, asynchronous, endpoints, problems, name):
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        listed = []
        index += 1
        while index < len(lines) and lines[index].startswith("  "):
            listed.append(lines[index].strip())
            index += 1
        if not line.strip():
            continue
        if "missing set_input_delay" in line and listed and set(listed) <= asynchronous:
            continue
        if "unconstrained endpoints" in line and listed and all(matches(item, endpoints) for item in listed):
            continue
        problems.append(f"{name}: {line.strip()} {' '.join(listed[:5])}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_report(text, settings, problems, name):
    die = numbers(settings["die"])
    notch = numbers(settings["notch"])
    boxes = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 8:
            problems.append(f"{name}: unreadable line {line!r}")
            continue
        instance, master, orient, status = fields[:4]
        box = [float(value) for value in fields[4:]]
        boxes[instance] = box
        if orient not in ("R0", "MY"):
            problems.append(f"{name}: {instance} in {orient}, where only R0 and MY keep its pins on M4 tracks")
        if status not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            problems.append(f"{name}: {instance} is {status}")
        if not (die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]):
            problems.append(f"{name}: {instance} leaves the die")
        if overlaps(box, notch):
            problems.append(f"{name}: {instance} reaches into the notch")
    if not boxes:
        problems.append(f"{name}: no macro is listed")
    names = sorted(boxes)
    for position, first in enumerate(names):
        for second in names[position + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{name}: {first} overlaps {second}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "settings.tcl"))
    parser.add_argument("--through", default=STAGES[-1], choices=STAGES)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    asynchronous = set(words(settings["asynchronous_inputs"]))
    endpoints = words(settings["asynchronous_endpoints"])
    stages = STAGES[:STAGES.index(args.through) + 1]
    problems = []

    # constraints and tool faults, in every stage
    for stage in stages:
        text = read(os.path.join(args.build, "logs", f"{stage}.log"), problems)
        if text is None:
            continue
        for line in text.splitlines():
            if NOTHING_MATCHED.search(line):
                problems.append(f"{stage}: constraint matches nothing: {line.strip()}")
            elif FAULT.search(line):
                problems.append(f"{stage}: {line.strip()}")

    # supply grid
    if "2_6_pdn" in stages:
        text = read(os.path.join(args.build, "logs", "2_6_pdn.log"), problems) or ""
        for net in ("VDD", "VSS"):
            if f"All shapes on net {net} are connected" not in text:
                problems.append(f"2_6_pdn: the grid of {net} is not shown connected")

    # reports of the placed stages
    for stage in (stage for stage in REPORTED if stage in stages):
        reports = os.path.join(args.build, "reports")
        text = read(os.path.join(reports, f"{stage}_check_setup.rpt"), problems)
        if text is not None and stage in STITCHED:
            check_setup_report(text, asynchronous, endpoints, problems, stage)
        text = read(os.path.join(reports, f"{stage}_supply.rpt"), problems)
        if text is not None and not re.search(r"^unconnected supply pins: 0$", text, re.M):
            problems.append(f"{stage}: {text.strip().splitlines()[-1]}")
        text = read(os.path.join(reports, f"{stage}_macros.rpt"), problems)
        if text is not None:
            macro_report(text, settings, problems, stage)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"flow logs through {args.through}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
