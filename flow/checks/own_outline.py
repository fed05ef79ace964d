#!/usr/bin/env python3
"""Find drawn shapes of the stream that lie outside the L outline of the block."""
import argparse
import os
import re
from pathlib import Path

import klayout.db as db

from check_support import ROOT, CheckError, build_dir, report_misses, run_main, settings_box

# outlines and blockages, which are not drawn on a mask
NOT_MASKS = ['DIEAREA', 'BOUNDARY', 'COMP']


def layer_names(technology):
    text = Path(technology).read_text()
    entries = re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise CheckError(f'{technology}: no layer map')
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', default=str(ROOT / os.environ['FINAL_GDS']) if os.environ.get('FINAL_GDS')
                        else str(build_dir() / 'eco.gds'))
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--technology', default=str(Path(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'))
                                                    / 'KLayout' / 'asap7.lyt'))
    args = parser.parse_args()
    for path in (args.gds, args.settings, args.technology):
        if not Path(path).exists():
            raise CheckError(f'missing {path}')

    settings = Path(args.settings).read_text()
    die = settings_box(settings, 'die')
    notch = settings_box(settings, 'notch')
    names = layer_names(args.technology)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        raise CheckError(f'{args.gds}: no top cell')
    scale = 0.001 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        raise CheckError(f'{args.gds}: database unit {layout.dbu} is no divisor of 1 nm')
    scale = round(scale)
    points = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]), (notch[0], die[3]),
              (die[0], die[3])]
    outline = db.Region(db.Polygon([db.Point(x * scale, y * scale) for x, y in points]))
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get('THREADS', '4'))
    misses = []
    judged = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        shapes = top.begin_shapes_rec(index)
        if name is None and (info.layer, 0) in names:
            # purpose datatypes of a named layer: pins are drawn metal, labels are text
            if info.datatype == 2:
                continue
            name = f'{names[(info.layer, 0)]}.{info.datatype}'
        elif name is None:
            # a layer that the map leaves out is a base layer of the kit's cells, or a blockage that the DEF
            # reader draws in the top cell itself, which is no mask and is left out
            name = f'{info.layer}/{info.datatype}'
            shapes.min_depth = 1
        if name.split('.')[0] in NOT_MASKS or name.endswith('.LABEL'):
            continue
        judged += 1
        outside = db.Region(shapes, store) - outline
        if not outside.count():
            continue
        box = outside.bbox()
        misses.append(f'{name} ({info.layer}/{info.datatype}): {outside.count()} shapes outside the L, within '
                      f'{box.left / scale / 1000:.3f} {box.bottom / scale / 1000:.3f} '
                      f'{box.right / scale / 1000:.3f} {box.top / scale / 1000:.3f} um')

    print(f'{judged} drawn layers of {args.gds} against the L')
    return report_misses(misses)


if __name__ == '__main__':
    run_main(main)
