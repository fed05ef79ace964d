"""Counts the windows of the die that runs of the sign-off's DRC drew, alone and together, from the window
streams that each run leaves in its drc folder, with the markers that each run judged."""
import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    # shapes that touch the window are kept whole, so straps and long wires reach far beyond it; the window
    # is placed by the median centre of the layers that stay within three windows of their own
    xs, ys = [], []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu > 3 * width / columns or box.height() * layout.dbu > 3 * height / rows:
            continue
        xs.append((box.left + box.right) / 2 * layout.dbu)
        ys.append((box.bottom + box.top) / 2 * layout.dbu)
    if not xs:
        raise ValueError(f'{path}: no layer stays near one window')
    x, y = statistics.median(xs), statistics.median(ys)
    column = math.floor(x / (width / columns))
    row = math.floor(y / (height / rows))
    return min(column, columns - 1), min(row, rows - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='sign-off output folders, each with drc/ and report.json')
    parser.add_argument('--width', type=float, required=True, help='die width in um')
    parser.add_argument('--height', type=float, required=True, help='die height in um')
    parser.add_argument('--window', type=float, default=10.0, help='nominal window side in um')
    args = parser.parse_args()
    columns = math.ceil(args.width / args.window)
    rows = math.ceil(args.height / args.window)

    drawn = set()
    status = 0
    for run in map(Path, args.runs):
        report = json.loads((run / 'report.json').read_text())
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
        windows = {window_of(path, args.width, args.height, columns, rows) for path in streams}
        if len(windows) != len(streams):
            print(f'{run}: {len(streams)} streams fall on {len(windows)} windows')
            status = 2
        judged = check['figures']['drc_violations']['value']
        print(f'{run}: {len(windows)} windows, {judged} judged markers, drc {check["status"]}')
        drawn |= windows
    print(f'together: {len(drawn)} of {columns * rows} windows ({columns} x {rows})')
    return status


if __name__ == '__main__':
    sys.exit(main())
