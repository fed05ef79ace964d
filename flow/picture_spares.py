#!/usr/bin/env python3
"""Draws the spare cell groups of a DEF over its standard cells and memories, inside the L outline."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'checks'))
from flowfiles import numbers, read_settings  # noqa: E402
from picture_units import FUNCTIONS, master_sizes, read_def  # noqa: E402

CELL_COLOUR = 0xd0d0d0
MACRO_COLOUR = 0x606060
SPARE_COLOUR = 0xe00000
USED_COLOUR = 0x00a000
CENTRE_COLOUR = 0x0000c0
TEXT_COLOUR = 0x000000
GROUP = re.compile(r'^(spare_g\d+)_')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', default='build/smr/eco.def')
    parser.add_argument('--settings', default='flow/settings.tcl', help='die and notch of the L')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--png', default='build/smr/smr_spares.png')
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--used', help='table of the spares that a change uses, drawn in their own colour')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if 'die' not in settings or 'notch' not in settings:
        print(f'picture_spares: no die or notch in {args.settings}', file=sys.stderr)
        return 2
    sizes = master_sizes(args.lef)
    units, _, components = read_def(args.def_path)
    if not components:
        print(f'picture_spares: no placed component in {args.def_path}', file=sys.stderr)
        return 2
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        print(f'picture_spares: no size for {missing}', file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('smr')
    outline_layer = layout.layer(0, 0)
    cell_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    centre_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    # the L, from the die and the notch of the settings
    die_x0, die_y0, die_x1, die_y1 = (round(value * units) for value in numbers(settings['die']))
    notch_x0, notch_y0 = (round(value * units) for value in numbers(settings['notch'])[:2])
    corners = [(die_x0, die_y0), (die_x1, die_y0), (die_x1, notch_y0), (notch_x0, notch_y0), (notch_x0, die_y1),
               (die_x0, die_y1), (die_x0, die_y0)]
    top.shapes(outline_layer).insert(db.Path([db.Point(x, y) for x, y in corners], units // 2))

    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split(',')[1] for line in handle if line.startswith('g')}
    used_layer = layout.layer(6, 0)

    groups = {}
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        group = GROUP.match(name)
        if master.startswith('fakeram'):
            top.shapes(macro_layer).insert(box)
            # names of the tall memories run up their long side
            turn = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
            text = db.Text(FUNCTIONS.get(re.split(r'[./]', name)[0], master),
                           db.Trans(turn, box.center().x, box.center().y))
            text.size = 5 * units
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(text_layer).insert(text)
        elif group:
            top.shapes(used_layer if name in used else spare_layer).insert(box)
            groups.setdefault(group.group(1), []).append(box.center())
        else:
            top.shapes(cell_layer).insert(box)
    if not groups:
        print(f'picture_spares: no spare cell in {args.def_path}', file=sys.stderr)
        return 2

    # each group's centre as a frame round its cells, the name above or below by column, since the groups of
    # neighbouring columns can stand a few microns apart beside a memory
    half = 4 * units

    def frame(x, y):
        points = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half),
                  (x - half, y - half)]
        top.shapes(centre_layer).insert(db.Path([db.Point(*point) for point in points], units // 2))

    for group, points in sorted(groups.items()):
        x = round(sum(point.x for point in points) / len(points))
        y = round(sum(point.y for point in points) / len(points))
        frame(x, y)
        above = int(group[len('spare_g'):-1]) % 2 == 0
        text = db.Text(group, db.Trans(x, y + half + units if above else y - half - units))
        text.size = 3 * units
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignBottom if above else db.Text.VAlignTop
        top.shapes(text_layer).insert(text)

    # legend in the notch
    entries = [(cell_layer, 'standard cells'), (macro_layer, 'memories'), (spare_layer, 'spare cells'),
               (centre_layer, 'group centre')]
    if used:
        entries.insert(3, (used_layer, 'spare cells used'))
    for index, (layer, label) in enumerate(entries):
        x = notch_x0 + 15 * units
        y = die_y1 - (index + 2) * 12 * units
        if layer == centre_layer:
            frame(x + half, y + half)
        else:
            top.shapes(layer).insert(db.Box(x, y, x + 8 * units, y + 8 * units))
        text = db.Text(label, db.Trans(x + 12 * units, y + 4 * units))
        text.size = 5 * units
        text.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

    print(f'{args.def_path}: {len(groups)} spare groups, {sum(len(points) for points in groups.values())} spare cells')

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '1')
    index = view.show_layout(layout, False)
    for layer, colour in [(cell_layer, CELL_COLOUR), (macro_layer, MACRO_COLOUR), (spare_layer, SPARE_COLOUR),
                          (used_layer, USED_COLOUR), (centre_layer, CENTRE_COLOUR), (outline_layer, TEXT_COLOUR), (text_layer, TEXT_COLOUR)]:
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = (die_x1 - die_x0) / units
    height = (die_y1 - die_y0) / units
    view.zoom_box(db.DBox(die_x0 / units - 5, die_y0 / units - 5, die_x1 / units + 5, die_y1 / units + 5))
    view.save_image(args.png, args.width, round(args.width * (height + 10) / (width + 10)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
