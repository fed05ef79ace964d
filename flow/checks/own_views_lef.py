#!/usr/bin/env python3
"""Compare the LEF abstract with the routed layout: the L outline, the pins, the obstructions and the free notch,
and see that every signal pin can be reached from outside the outline."""
import argparse
import os
import re
from pathlib import Path

from check_support import CheckError, build_dir, final_database, views_dir, report_misses, run_main, settings_box

OBSTRUCTED_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
SUPPLY_LAYERS = ['M8', 'M9']
# an obstruction may give way by this much around a pin of its layer, and no more (nm)
OPENING_MAX = 100
# the approach wire is drawn from this far outside the outline (nm)
APPROACH = 1000


def read_lef(path):
    lef = {'pins': {}, 'obs': {}, 'size': None, 'outline': None, 'overlap': []}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(';').split()
        if words[0] == 'SIZE':
            lef['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[:2] == ['PROPERTY', 'outline']:
            values = re.search(r'"([^"]*)"', line)
            if not values:
                raise CheckError(f'{path}:{number}: unparsed outline')
            lef['outline'] = [round(float(value) * 1000) for value in values.group(1).split()]
        elif words[0] == 'PIN':
            pin = {'direction': None, 'use': None, 'shapes': []}
            lef['pins'][words[1]] = pin
            section = 'pin'
        elif words[0] == 'OBS':
            section = 'obs'
        elif words[0] == 'DIRECTION' and section == 'pin':
            pin['direction'] = words[1]
        elif words[0] == 'USE' and section == 'pin':
            pin['use'] = words[1]
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if len(words) != 5 or layer is None:
                raise CheckError(f'{path}:{number}: unparsed rectangle')
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == 'pin':
                pin['shapes'].append((layer, box))
            elif section == 'obs':
                lef['obs'].setdefault(layer, []).append(box)
            else:
                raise CheckError(f'{path}:{number}: rectangle outside a pin or the obstructions')
        elif words[0] == 'END' and len(words) == 2 and section == 'pin' and words[1] in lef['pins']:
            section = None
        elif words[0] == 'END' and len(words) == 1 and section == 'obs':
            section = None
        elif words[0] == 'POLYGON' and section == 'obs' and layer == 'OVERLAP':
            if len(words) < 7 or len(words) % 2 == 0:
                raise CheckError(f'{path}:{number}: unparsed polygon')
            lef['overlap'].append([round(float(value) * 1000) for value in words[1:]])
        elif words[0] in ('POLYGON', 'PATH', 'VIA'):
            raise CheckError(f'{path}:{number}: {words[0]} is not read by this check')
    if lef['size'] is None or not lef['pins']:
        raise CheckError(f'{path}: no SIZE or no pins')
    return lef


def read_layer_rules(path, layers):
    # width and spacing of each routing layer, in nm; with USEMINSPACING OBS OFF an obstruction counts as wide
    # metal and takes the widest spacing of the layer's table
    text = Path(path).read_text()
    obs_at_width = re.search(r'^\s*USEMINSPACING OBS OFF', text, re.M) is not None
    rules = {}
    for layer in layers:
        body = re.search(rf'^LAYER {layer}\n(.*?)^END {layer}', text, re.M | re.S)
        if not body:
            raise CheckError(f'{path}: no layer {layer}')
        width = re.search(r'^\s*WIDTH ([\d.]+) ;', body.group(1), re.M)
        spacing = re.search(r'^\s*SPACING ([\d.]+) ;', body.group(1), re.M)
        if not width or not spacing:
            raise CheckError(f'{path}: no WIDTH or SPACING on {layer}')
        spacing = round(float(spacing.group(1)) * 1000)
        obstruction = spacing
        table = re.search(r'SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;', body.group(1))
        if obs_at_width and table:
            rows = re.findall(r'WIDTH\s+[\d.]+\s+([\d.\s]+?)(?=\s+WIDTH|\s*;)', table.group(0))
            if not rows:
                raise CheckError(f'{path}: unparsed spacing table on {layer}')
            obstruction = max(round(float(value) * 1000) for row in rows for value in row.split())
        rules[layer] = {'width': round(float(width.group(1)) * 1000), 'spacing': spacing, 'obstruction': obstruction}
    return rules


def approach(box, die, notch, rules, clearance):
    # the wire that reaches the pin across the outline edge that the pin touches, grown by a clearance
    x0, y0, x1, y1 = box
    edges = []
    if y0 == die[1]:
        edges.append('south')
    if y1 == die[3]:
        edges.append('north')
    if x1 == notch[0] and y0 >= notch[1]:
        edges.append('notch west')
    if x0 == die[0]:
        edges.append('west')
    if x1 == die[2] and y1 <= notch[1]:
        edges.append('east')
    if y1 == notch[1] and x0 >= notch[0]:
        edges.append('notch south')
    if len(edges) != 1:
        return None, edges
    edge = edges[0]
    width = max(rules['width'], min(x1 - x0, y1 - y0))
    if edge in ('south', 'north', 'notch south'):
        left, right = (x0 + x1) // 2 - width // 2 - clearance, (x0 + x1) // 2 + width // 2 + clearance
        if edge == 'south':
            return (left, y0 - APPROACH, right, y1 + clearance), edge
        return (left, y0 - clearance, right, y1 + APPROACH), edge
    bottom, top = (y0 + y1) // 2 - width // 2 - clearance, (y0 + y1) // 2 + width // 2 + clearance
    if edge == 'west':
        return (x0 - APPROACH, bottom, x1 + clearance, top), edge
    return (x0 - clearance, bottom, x1 + APPROACH, top), edge


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    if not die:
        raise CheckError(f'{path}: no rectangular DIEAREA')
    pins_section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    nets_section = re.search(r'^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS', text, re.M | re.S)
    if not pins_section or not nets_section:
        raise CheckError(f'{path}: no PINS or SPECIALNETS section')

    pins = {}
    for entry in pins_section.group(1).split(';'):
        if not entry.strip():
            continue
        name = re.match(r'\s*- (\S+)', entry)
        if not name:
            raise CheckError(f'{path}: unparsed pin {entry.strip()[:60]!r}')
        name = name.group(1)
        if '+ SPECIAL' in entry:
            continue
        layers = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        direction = re.search(r'\+ DIRECTION (\S+)', entry)
        if not layers or not place or not direction:
            raise CheckError(f'{path}: pin {name} without a layer, a place or a direction')
        if place.group(3) != 'N':
            raise CheckError(f'{path}: pin {name} has orientation {place.group(3)}, which this check does not turn')
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))) for layer, x0, y0, x1, y1 in layers]
        pins[name] = {'direction': direction.group(1), 'shapes': shapes}

    straps = {}
    for block in re.split(r'\n\s+- ', '\n' + nets_section.group(1)):
        name = block.split(None, 1)[0] if block.strip() else None
        if name not in ('VDD', 'VSS'):
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r'(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(?: ;)?\s*$', block, re.M):
            if layer not in SUPPLY_LAYERS:
                continue
            half = int(width) // 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == '*' else int(x1)
            y1 = y0 if y1 == '*' else int(y1)
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise CheckError(f'{path}: diagonal strap on {name}')
            straps.setdefault(name, set()).add((layer, box))
    return tuple(int(value) for value in die.groups()), pins, straps


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', default=str(views_dir() / 'smr.lef'))
    parser.add_argument('--def', dest='def_file', default=str(final_database()))
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--tech-lef', help="the kit's technology LEF (default: the one the settings name)")
    args = parser.parse_args()
    settings = Path(args.settings).read_text() if Path(args.settings).exists() else ''
    if not args.tech_lef:
        name = re.search(r'^set tech_lef \$platform/(\S+)', settings, re.M)
        if not name:
            raise CheckError(f'no tech_lef in {args.settings}')
        platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
        args.tech_lef = str(Path(platform) / name.group(1))
    for path in (args.lef, args.def_file, args.settings, args.tech_lef):
        if not Path(path).exists():
            raise CheckError(f'missing {path}')

    die = tuple(settings_box(settings, 'die'))
    notch = tuple(settings_box(settings, 'notch'))
    lef = read_lef(args.lef)
    def_die, def_pins, straps = read_def(args.def_file)
    misses = []

    # outline
    if def_die != die:
        misses.append(f'the DEF die {def_die} is not the die of the settings {die}')
    if lef['size'] != (die[2] - die[0], die[3] - die[1]):
        misses.append(f'SIZE {lef["size"]} is not the die {die}')
    if not (notch[2] == die[2] and notch[3] == die[3] and die[0] < notch[0] and die[1] < notch[1]):
        misses.append(f'the notch {notch} is not at the northeast corner of the die')
    expected = [die[0], die[1], die[2], die[1], die[2], notch[1], notch[0], notch[1], notch[0], die[3], die[0], die[3]]
    if lef['outline'] != expected:
        misses.append(f'the outline property {lef["outline"]} is not the L {expected}')
    if lef['overlap'] != [expected]:
        misses.append(f'the OVERLAP obstruction is {lef["overlap"] or "missing"}, not the one polygon {expected}')
    l_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])

    # signal pins
    lef_signals = {name: pin for name, pin in lef['pins'].items() if pin['use'] == 'SIGNAL'}
    for name in sorted(set(def_pins) - set(lef_signals)):
        misses.append(f'pin {name} of the layout is missing from the LEF')
    for name in sorted(set(lef_signals) - set(def_pins)):
        misses.append(f'pin {name} of the LEF is not in the layout')
    for name in sorted(set(def_pins) & set(lef_signals)):
        if def_pins[name]['direction'] != lef_signals[name]['direction']:
            misses.append(f'pin {name} is {lef_signals[name]["direction"]} in the LEF, {def_pins[name]["direction"]} in the layout')
        if sorted(def_pins[name]['shapes']) != sorted(lef_signals[name]['shapes']):
            misses.append(f'pin {name} is {sorted(lef_signals[name]["shapes"])} in the LEF, '
                          f'{sorted(def_pins[name]["shapes"])} in the layout')

    # supply pins
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = lef['pins'].get(name)
        if pin is None or pin['use'] != use:
            misses.append(f'no {use} pin {name} in the LEF')
            continue
        layout = {(layer, clip(box, die)) for layer, box in straps.get(name, set())}
        if not layout:
            misses.append(f'no M8 or M9 strap of {name} in the layout')
        if set(pin['shapes']) != layout:
            misses.append(f'{name}: {len(set(pin["shapes"]) - layout)} LEF shapes are no strap of the layout, '
                          f'{len(layout - set(pin["shapes"]))} straps are missing from the LEF')

    # every pin inside the die and out of the notch
    for name, pin in lef['pins'].items():
        for layer, box in pin['shapes']:
            if clip(box, die) != box:
                misses.append(f'pin {name} reaches out of the die on {layer}: {box}')
            if overlap(box, notch):
                misses.append(f'pin {name} reaches into the notch on {layer}: {box}')

    # obstructions cover the l on m1 to m7 but for a narrow opening round each pin of their layer
    signal_shapes = {}
    for name, pin in lef_signals.items():
        for layer, box in pin['shapes']:
            signal_shapes.setdefault(layer, []).append((name, box))
    for layer in OBSTRUCTED_LAYERS:
        boxes = [clip(box, die) for box in lef['obs'].get(layer, []) if overlap(box, die)]
        openings = [clip((box[0] - OPENING_MAX, box[1] - OPENING_MAX, box[2] + OPENING_MAX, box[3] + OPENING_MAX), die)
                    for name, box in signal_shapes.get(layer, [])]
        covered = union_area(boxes + [notch] + openings)
        if covered != (die[2] - die[0]) * (die[3] - die[1]):
            uncovered = (die[2] - die[0]) * (die[3] - die[1]) - covered
            misses.append(f'the obstructions on {layer} leave {uncovered / 1e6:.3f} um2 of the L open beyond '
                          f'{OPENING_MAX} nm of its pins')

    # every signal pin touches the outline, and a wire of its layer reaches it from outside with room to spare
    rules = read_layer_rules(args.tech_lef, sorted(signal_shapes))
    reachable = 0
    for layer, shapes in sorted(signal_shapes.items()):
        blocking = lef['obs'].get(layer, [])
        for name, box in shapes:
            corridor, edge = approach(box, die, notch, rules[layer], rules[layer]['obstruction'])
            if corridor is None:
                misses.append(f'pin {name} on {layer} touches {edge or "no edge"} of the outline, where one is due: {box}')
                continue
            hits = [obstruction for obstruction in blocking if overlap(corridor, obstruction)]
            corridor, edge = approach(box, die, notch, rules[layer], rules[layer]['spacing'])
            hits += [other for other_name, other in shapes if other_name != name and overlap(corridor, other)]
            if hits:
                misses.append(f'pin {name} on {layer} is not reachable from the {edge} edge: {len(hits)} shapes within '
                              f'the spacing of its wire, the first {hits[0]}')
                continue
            reachable += 1

    for layer, boxes in lef['obs'].items():
        if layer == 'OVERLAP':
            continue
        for box in boxes:
            if overlap(box, notch):
                misses.append(f'an obstruction on {layer} reaches into the notch: {box}')
            if clip(box, die) != box:
                misses.append(f'an obstruction on {layer} reaches out of the die: {box}')

    signal_count = len(set(def_pins) & set(lef_signals))
    print(f'outline L of {l_area / 1e6:.3f} um2, {signal_count} signal pins and VDD, VSS compared, '
          f'obstructions on {len(lef["obs"])} layers, {reachable} signal pins reachable from outside')
    return report_misses(misses)


if __name__ == '__main__':
    run_main(main)
