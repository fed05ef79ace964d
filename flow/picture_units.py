#!/usr/bin/env python3
"""Draws a placed DEF with its standard cells coloured by unit group, or by threshold voltage, and its memories
labelled."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'checks'))
from flowfiles import numbers, read_settings  # noqa: E402
from unit_map import UNITS, master_sizes  # noqa: E402

# one colour a unit group, in the order of the groups of flow/unit_map.py
COLOURS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6]
MACRO_COLOUR = 0x808080
# threshold voltages of the kit's cells by the suffix of their master, and the colour of each
VT_GROUPS = [('RVT', '_ASAP7_75t_R', 0x4363d8), ('LVT', '_ASAP7_75t_L', 0xffe119), ('SLVT', '_ASAP7_75t_SL', 0xe6194b)]
MARK_COLOURS = [0xff8c00, 0xff0000]
# M6 usage of a gcell edge: 80 to 95% of its derated capacity, 95 to 100%, over
HEAT_COLOURS = [0x3060ff, 0xffff00, 0xff00ff]
HEAT_LABELS = ['M6 80-95%', 'M6 95-100%', 'M6 over']
FUNCTIONS = {
    'u_map_bank0': 'map bank 0', 'u_map_bank1': 'map bank 1', 'u_map_bank2': 'map bank 2',
    'u_map_bank3': 'map bank 3', 'u_point_buffer0': 'point buffer 0', 'u_point_buffer1': 'point buffer 1',
    'u_pose_table': 'pose table',
}
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    area = re.search(r'DIEAREA\s+(.*?);', text).group(1)
    die = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', area)]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    components = []
    for line in section.split(';'):
        match = COMPONENT.match(line.replace('\n', ' '))
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace('\\', ''), master, int(x), int(y), orient))
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--units', help='instance and group lines from flow/unit_map.py')
    parser.add_argument('--vt', action='store_true', help='colours the standard cells by threshold voltage')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--settings', default='flow/settings.tcl', help='die and notch of the L')
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--heat', help='M6 usage of each gcell edge over its capacity, from flow/band_demand.py: '
                        'lines of x0 y0 x1 y1 in um and a level 1 to 3')
    parser.add_argument('--congestion', action='append', default=[],
                        help='congestion report of the router; its overflow edges are marked, first report in orange')
    args = parser.parse_args()

    if bool(args.units) == args.vt:
        parser.error('give either --units or --vt')
    sizes = master_sizes(args.lef)
    groups = {}
    for line in open(args.units) if args.units else []:
        fields = line.split()
        if len(fields) == 2:
            groups[fields[0]] = int(fields[1])
    units, die, components = read_def(args.def_path)
    if args.vt:
        for name, master, x, y, orient in components:
            for index, (label, suffix, colour) in enumerate(VT_GROUPS):
                if master.endswith(suffix) and not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                    groups[name] = index
    group_labels = [label for label, suffix, colour in VT_GROUPS] if args.vt else [label for label, members in UNITS]
    colours = [colour for label, suffix, colour in VT_GROUPS] if args.vt else COLOURS
    if not components:
        print(f'picture_units: no placed component in {args.def_path}', file=sys.stderr)
        return 2
    settings = read_settings(args.settings)
    if 'die' not in settings or 'notch' not in settings:
        print(f'picture_units: no die or notch in {args.settings}', file=sys.stderr)
        return 2
    die_x0, die_y0, die_x1, die_y1 = (round(value * units) for value in numbers(settings['die']))
    notch_x0, notch_y0 = (round(value * units) for value in numbers(settings['notch'])[:2])
    if (min(x for x, y in die), min(y for x, y in die), max(x for x, y in die), max(y for x, y in die)) != \
            (die_x0, die_y0, die_x1, die_y1):
        print(f'picture_units: the die of {args.def_path} is not that of {args.settings}', file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('smr')
    outline = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    label_layer = layout.layer(2, 0)
    group_layers = [layout.layer(10 + index, 0) for index in range(len(colours))]
    corners = [(die_x0, die_y0), (die_x1, die_y0), (die_x1, notch_y0), (notch_x0, notch_y0), (notch_x0, die_y1),
               (die_x0, die_y1)]
    frame = [db.Point(x, y) for x, y in corners] + [db.Point(*corners[0])]
    top.shapes(outline).insert(db.Path(frame, units // 2))

    # legend beside the die
    right = max(x for x, y in corners) + 4 * units
    upper = max(y for x, y in corners)
    entries = [(group_layers[index], label) for index, label in enumerate(group_labels)] if groups else []
    mark_layers = [layout.layer(30 + index, 0) for index in range(len(args.congestion))]
    heat_layers = [layout.layer(40 + level, 0) for level in range(3)] if args.heat else []
    entries += list(zip(heat_layers, HEAT_LABELS))
    entries += list(zip(mark_layers, ['first route', 'last route']))
    for index, (layer, label) in enumerate(entries):
        y = upper - (index + 1) * 12 * units
        top.shapes(layer).insert(db.Box(right, y, right + 8 * units, y + 8 * units))
        text = db.Text(label, db.Trans(right + 11 * units, y + 4 * units))
        text.valign = db.Text.VAlignCenter
        top.shapes(label_layer).insert(text)

    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith('fakeram'):
            top.shapes(macro_layer).insert(box)
            function = FUNCTIONS.get(re.split(r'[./]', name)[0], master)
            # names of the tall memories run up their long side, inside the memory
            turn = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
            text = db.Text(function, db.Trans(turn, box.center().x, box.center().y))
            text.size = 5 * units
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(label_layer).insert(text)
        elif name in groups:
            top.shapes(group_layers[groups[name]]).insert(box)
    if missing:
        print(f'picture_units: no size for {sorted(missing)}', file=sys.stderr)
        return 2

    # overflow edges, drawn 3 um wide so that one gcell shows at this scale
    for index, report in enumerate(args.congestion):
        layer = mark_layers[index]
        text = open(report).read()
        boxes = re.findall(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text)
        if 'violation type' in text and not boxes:
            print(f'picture_units: unreadable congestion report {report}', file=sys.stderr)
            return 2
        for box in boxes:
            x0, y0, x1, y1 = (float(value) * units for value in box)
            centre_x, centre_y, half = (x0 + x1) / 2, (y0 + y1) / 2, 1.5 * units
            top.shapes(layer).insert(db.Box(round(centre_x - half), round(centre_y - half),
                                            round(centre_x + half), round(centre_y + half)))
        print(f'{report}: {len(boxes)} overflow edges')

    # M6 usage by gcell edge, three levels
    if args.heat:
        count = 0
        for line in open(args.heat):
            words = line.split()
            if len(words) != 5 or words[4] not in ('1', '2', '3'):
                print(f'picture_units: unreadable heat line {line.strip()}', file=sys.stderr)
                return 2
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[:4])
            top.shapes(heat_layers[int(words[4]) - 1]).insert(db.Box(x0, y0, x1, y1))
            count += 1
        print(f'{args.heat}: {count} gcell edges drawn')

    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '1')
    view.set_config('default-text-size', '6')
    index = view.show_layout(layout, False)
    for layer, colour, dither in [(outline, 0xffffff, 0)] + [(layer, colour, 0) for layer, colour in
                                                             zip(group_layers, colours)] + \
                                 [(macro_layer, MACRO_COLOUR, 0)] + \
                                 [(layer, colour, 0) for layer, colour in zip(heat_layers, HEAT_COLOURS)] + \
                                 [(label_layer, 0xffffff, 0)] + \
                                 [(layer, colour, 0) for layer, colour in zip(mark_layers, MARK_COLOURS)]:
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = max(x for x, y in corners) / units
    height = max(y for x, y in corners) / units
    view.zoom_box(db.DBox(-5, -5, width + 90, height + 5))
    view.save_image(args.png, args.width, round(args.width * (height + 10) / (width + 95)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
