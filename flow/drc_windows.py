"""Counts the windows of the die that runs of the sign-off's DRC drew, alone and together, from the window
streams that each run leaves in its drc folder, with the markers that each run judged.

The die is taken as a grid of columns x rows windows, each ceil(side / 10 um) across, the grid of the
sign-off's note ("the deck ran on N of the die's 672 windows"). A window is a notch window when it lies wholly
in the notch, a notch-edge window when the notch's edge crosses it, a macro window when it lies wholly in one
memory, and a logic window otherwise; the notch windows hold no layout, and coverage is counted over the others.
A stream keeps whole the shapes that touch its window, so it is placed by the median centre of the layers that
stay within three windows of their own. A stream whose only layout is one cell comes from a window with no
layout of its own, of the notch when the cell is a tap at the notch's edge, else over a memory: it is reported
as such and counts for no window that holds layout. A stream that falls on the window of another is reported,
and the count may then be low by one window each.
With --def and --lef the memories are read from the layout; without them no window is called a macro window.
"""
import argparse
import json
import math
import os
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'checks'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flowfiles import numbers, read_settings  # noqa: E402
from unit_map import master_sizes  # noqa: E402

# layers that every stream holds over the whole die or the whole notch (boundary and notch blockage)
DIE_WIDE = 2
# a tap cell of the kit is 0.108 x 0.27 um; its shapes with their via pads stay within this box
TAP_BOX = (0.2, 0.4)


class Grid:
    def __init__(self, width, height, window, notch, memories):
        self.columns = math.ceil(width / window)
        self.rows = math.ceil(height / window)
        self.step_x = width / self.columns
        self.step_y = height / self.rows
        self.notch = notch
        self.memories = memories

    def box(self, column, row):
        return (column * self.step_x, row * self.step_y, (column + 1) * self.step_x, (row + 1) * self.step_y)

    def of(self, x, y):
        return (min(math.floor(x / self.step_x), self.columns - 1), min(math.floor(y / self.step_y), self.rows - 1))

    def kind(self, column, row):
        x0, y0, x1, y1 = self.box(column, row)
        nx0, ny0, nx1, ny1 = self.notch
        if x0 >= nx0 - 1e-6 and y0 >= ny0 - 1e-6:
            return 'notch'
        if x1 > nx0 + 1e-6 and y1 > ny0 + 1e-6:
            return 'notch edge'
        for mx0, my0, mx1, my1 in self.memories:
            if x0 >= mx0 - 1e-6 and y0 >= my0 - 1e-6 and x1 <= mx1 + 1e-6 and y1 <= my1 + 1e-6:
                return 'macro'
        return 'logic'


def layer_boxes(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    return boxes


def window_of(path, grid):
    """(column, row, note): the window of a stream, and a note where it holds only a tap at the notch"""
    boxes = layer_boxes(path)
    near = [box for box in boxes if box.width() <= 3 * grid.step_x and box.height() <= 3 * grid.step_y]
    if not near:
        raise ValueError(f'{path}: no layer stays near one window')
    wide = len(boxes) - len(near)
    union = near[0]
    for box in near[1:]:
        union = union + box
    if wide <= DIE_WIDE and union.width() <= TAP_BOX[0] and union.height() <= TAP_BOX[1]:
        # one cell alone: a window with no layout of its own, in the notch or over a memory, whose stream kept
        # the cell beside the edge that it touches
        x, y = union.center().x, union.center().y
        nx0, ny0 = grid.notch[0], grid.notch[1]
        if min(abs(union.right - nx0), abs(union.top - ny0)) <= grid.step_x:
            return None, None, f'holds only a tap at ({x:.2f}, {y:.2f}) um beside the notch'
        return None, None, f'holds only one cell at ({x:.2f}, {y:.2f}) um, beside a memory or the die edge'
    x = statistics.median((box.left + box.right) / 2 for box in near)
    y = statistics.median((box.bottom + box.top) / 2 for box in near)
    column, row = grid.of(x, y)
    return column, row, ''


def memories_of(def_path, lefs):
    sizes = master_sizes(lefs)
    text = open(def_path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r'-\s+\S+\s+(fakeram\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                                           text):
        if master not in sizes:
            raise ValueError(f'no size for {master} in the LEF files')
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((x0, y0, x0 + width, y0 + height))
    if not boxes:
        raise ValueError(f'{def_path} places no memory')
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('runs', nargs='+', help='sign-off output folders, each with drc/ and report.json, in the '
                        'order of their draws')
    parser.add_argument('--settings', default='flow/settings.tcl', help='die and notch of the L')
    parser.add_argument('--window', type=float, default=10.0, help='nominal window side in um')
    parser.add_argument('--def', dest='def_path', help='the layout whose memories make the macro windows')
    parser.add_argument('--lef', action='append', default=[], help='LEF files with the sizes of the memories')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die = numbers(settings['die'])
    notch = numbers(settings['notch'])
    memories = memories_of(args.def_path, args.lef) if args.def_path else []
    grid = Grid(die[2] - die[0], die[3] - die[1], args.window, notch, memories)
    kinds = {}
    for column in range(grid.columns):
        for row in range(grid.rows):
            kinds[(column, row)] = grid.kind(column, row)
    with_layout = [window for window, kind in kinds.items() if kind != 'notch']
    count = lambda windows, kind: sum(1 for window in windows if kinds[window] == kind)
    print(f'grid {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um: '
          f'{len(kinds) - len(with_layout)} in the notch, {len(with_layout)} that hold layout '
          f'({count(with_layout, "notch edge")} across the notch edge, {count(with_layout, "macro")} in a memory'
          f'{"" if memories else " (no layout given)"}, {count(with_layout, "logic")} in the logic)')

    drawn = set()
    notch_drawn = 0
    collisions = 0
    status = 0
    for run in map(Path, args.runs):
        try:
            report = json.loads((run / 'report.json').read_text())
        except (OSError, ValueError) as error:
            print(f'{run}: no report ({error})')
            status = 2
            continue
        check = report['checks'].get('drc')
        if not check or check.get('status') not in ('pass', 'fail'):
            print(f'{run}: no drc result')
            status = 2
            continue
        streams = sorted((run / 'drc').glob('window*.gds'))
        if not streams:
            print(f'{run}: no window streams')
            status = 2
            continue
        windows = set()
        notch_windows = []
        for path in streams:
            try:
                column, row, note = window_of(path, grid)
            except ValueError as error:
                print(f'{run}: {error}')
                status = 2
                continue
            if note:
                print(f'{run}: {path.name} has no layout of its own: it {note}')
                notch_windows.append(note)
            elif (column, row) in windows:
                print(f'{run}: {path.name} falls on window ({column}, {row}) of another stream')
                collisions += 1
            else:
                windows.add((column, row))
        judged = check['figures']['drc_violations']['value']
        drawn |= windows
        notch_drawn += len(notch_windows)
        print(f'{run}: {len(windows)} windows with layout, {len(notch_windows)} streams with one cell alone, {judged} judged '
              f'markers, drc {check["status"]}; windows with layout drawn so far: {len(drawn)} of {len(with_layout)}')
    never = [window for window in with_layout if window not in drawn]
    print(f'together: {len(drawn)} of the {len(with_layout)} windows that hold layout (up to {collisions} more, for '
          f'the streams that fell on the window of another), and {notch_drawn} streams that held one cell alone')
    print(f'never drawn: {len(never)}: {count(never, "macro")} in a memory, {count(never, "notch edge")} across the '
          f'notch edge, {count(never, "logic")} in the logic')
    return status


if __name__ == '__main__':
    sys.exit(main())
