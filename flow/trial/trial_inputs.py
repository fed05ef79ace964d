#!/usr/bin/env python3
"""Write the inputs of the trial top from an smr abstract: the front-end stand-in LEF, the top netlist and a
run-time copy of the technology LEF with an overlap layer."""
import argparse
import re
import sys
from pathlib import Path

OBSTRUCTED_LAYERS = [f'M{index}' for index in range(1, 8)]
STAND_IN = 'frontend_stand_in'
TOP = 'smr_trial_top'

# the stand-in's pins end this far inside its own edge, so that every point-stream net needs a wire across it
SETBACK = 100
# the stand-in body is one wide shape, and the kit asks 0.072 um from wide metal to a minimum-width wire
CLEARANCE = 72
# how far from a notch edge the end of a notch pin may lie
REACH = 1000


class InputError(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f'{value / 1000:.3f}'.rstrip('0').rstrip('.') or '0'


def read_macro(path, name):
    macro = {'size': None, 'outline': None, 'overlap': [], 'pins': {}, 'obs': {}}
    inside = False
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(';').split()
        where = f'{path}:{number}'
        if words[:2] == ['MACRO', name]:
            inside = True
            continue
        if not inside:
            continue
        if words == ['END', name]:
            break
        keyword = words[0]
        if keyword == 'SIZE':
            if len(words) != 4 or words[2] != 'BY':
                raise InputError(f'{where}: unparsed SIZE')
            macro['size'] = (nm(words[1]), nm(words[3]))
        elif words[:2] == ['PROPERTY', 'outline']:
            values = re.search(r'"([^"]*)"', line)
            if not values:
                raise InputError(f'{where}: unparsed outline')
            macro['outline'] = [nm(value) for value in values.group(1).split()]
        elif keyword in ('CLASS', 'FOREIGN', 'ORIGIN', 'SYMMETRY', 'SITE', 'PROPERTY', 'SHAPE', 'PORT') \
                or keyword.startswith('ANTENNA'):
            continue
        elif keyword == 'PIN':
            pin = {'direction': None, 'use': None, 'shapes': []}
            macro['pins'][words[1]] = pin
            section = 'pin'
        elif keyword == 'OBS':
            section = 'obs'
        elif keyword == 'DIRECTION' and section == 'pin':
            pin['direction'] = words[1]
        elif keyword == 'USE' and section == 'pin':
            pin['use'] = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            if len(words) != 5 or layer is None:
                raise InputError(f'{where}: unparsed RECT')
            box = tuple(nm(value) for value in words[1:])
            if section == 'pin':
                pin['shapes'].append((layer, box))
            elif section == 'obs':
                macro['obs'].setdefault(layer, []).append(box)
            else:
                raise InputError(f'{where}: RECT outside a pin or the obstructions')
        elif keyword == 'POLYGON':
            values = [nm(value) for value in words[1:]]
            if len(values) < 6 or len(values) % 2 or section != 'obs':
                raise InputError(f'{where}: unparsed POLYGON')
            if layer == 'OVERLAP':
                macro['overlap'].append(values)
            else:
                raise InputError(f'{where}: polygon on {layer}, which this script does not cut')
        elif keyword == 'END':
            if section == 'pin' and len(words) == 2 and words[1] in macro['pins']:
                section = None
            elif section == 'obs' and len(words) == 1:
                section = None
        else:
            raise InputError(f'{where}: unparsed line: {line}')
    if not inside:
        raise InputError(f'{path}: no MACRO {name}')
    if macro['size'] is None:
        raise InputError(f'{path}: MACRO {name} has no SIZE')
    return macro


def notch_of(macro):
    corners = macro['outline']
    if corners is None and macro['overlap']:
        corners = macro['overlap'][0]
    if corners is None:
        raise InputError('the abstract gives the L neither as a property nor as an overlap obstruction')
    for polygon in macro['overlap']:
        if polygon != corners:
            raise InputError('the overlap obstruction and the outline property differ')
    points = set(zip(corners[0::2], corners[1::2]))
    width, height = macro['size']
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(points) != 6 or len(inner) != 1:
        raise InputError(f'the outline is not an L: {corners}')
    x, y = inner[0]
    if points != {(0, 0), (width, 0), (width, y), (x, y), (x, height), (0, height)}:
        raise InputError(f'the outline is not an L with its notch in the northeast: {corners}')
    return (x, y, width, height)


def notch_pins(macro, notch):
    notch_x0, notch_y0, notch_x1, notch_y1 = notch
    west, south = {}, {}
    for name, pin in macro['pins'].items():
        if pin['use'] not in (None, 'SIGNAL', 'CLOCK'):
            continue
        for layer, (x0, y0, x1, y1) in pin['shapes']:
            if notch_x0 - REACH <= x1 <= notch_x0 and notch_y0 <= y0 and y1 <= notch_y1:
                west[name] = (layer, (x0, y0, x1, y1))
            elif notch_y0 - REACH <= y1 <= notch_y0 and notch_x0 <= x0 and x1 <= notch_x1:
                south[name] = (layer, (x0, y0, x1, y1))
    found = set(west) | set(south)
    expected = {name for name in macro['pins'] if name.startswith('pt_')}
    if found != expected:
        raise InputError('the pins at the notch edges are not the point-stream pins: '
                         f'{sorted(found - expected)} at the notch, {sorted(expected - found)} away from it')
    return west, south


def subtract(boxes, hole):
    hx0, hy0, hx1, hy1 = hole
    result = []
    for box in boxes:
        x0, y0, x1, y1 = box
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append(box)
            continue
        if y0 < hy0:
            result.append((x0, y0, x1, hy0))
        if hy1 < y1:
            result.append((x0, hy1, x1, y1))
        low, high = max(y0, hy0), min(y1, hy1)
        if x0 < hx0:
            result.append((x0, low, hx0, high))
        if hx1 < x1:
            result.append((hx1, low, x1, high))
    return result


def opposite(direction):
    return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT', 'INOUT': 'INOUT'}[direction]


def stand_in_lef(macro, notch, west, south, source):
    notch_x0, notch_y0, notch_x1, notch_y1 = notch
    width, height = notch_x1 - notch_x0, notch_y1 - notch_y0
    pins, cuts = [], {}

    # pins facing the west notch edge
    for name, (layer, (x0, y0, x1, y1)) in sorted(west.items()):
        box = (SETBACK, y0 - notch_y0, SETBACK + x1 - x0, y1 - notch_y0)
        pins.append((name, layer, box))
        cuts.setdefault(layer, []).append((0, box[1] - CLEARANCE, box[2] + CLEARANCE, box[3] + CLEARANCE))

    # pins facing the south notch edge
    for name, (layer, (x0, y0, x1, y1)) in sorted(south.items()):
        box = (x0 - notch_x0, SETBACK, x1 - notch_x0, SETBACK + y1 - y0)
        pins.append((name, layer, box))
        cuts.setdefault(layer, []).append((box[0] - CLEARANCE, 0, box[2] + CLEARANCE, box[3] + CLEARANCE))

    lines = [f'# generated by flow/trial/trial_inputs.py from {source}', 'VERSION 5.8 ;', 'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;', 'UNITS', '  DATABASE MICRONS 1000 ;', 'END UNITS', '',
             f'MACRO {STAND_IN}', '  CLASS BLOCK ;', '  ORIGIN 0 0 ;', f'  SIZE {um(width)} BY {um(height)} ;']
    for name, layer, box in pins:
        direction = macro['pins'][name]['direction']
        if direction is None:
            raise InputError(f'pin {name} has no DIRECTION')
        lines += [f'  PIN {name}', f'    DIRECTION {opposite(direction)} ;', '    USE SIGNAL ;', '    PORT',
                  f'      LAYER {layer} ;', f'        RECT {" ".join(um(value) for value in box)} ;', '    END',
                  f'  END {name}']
    lines.append('  OBS')
    for layer in OBSTRUCTED_LAYERS:
        boxes = [(0, 0, width, height)]
        for hole in cuts.get(layer, []):
            boxes = subtract(boxes, hole)
        lines.append(f'    LAYER {layer} ;')
        lines += [f'      RECT {" ".join(um(value) for value in box)} ;' for box in sorted(boxes)]
    lines += ['  END', f'END {STAND_IN}', '', 'END LIBRARY', '']
    return '\n'.join(lines)


def ports_of(macro, names):
    ports = {}
    for name in names:
        direction = macro['pins'][name]['direction']
        if direction is None:
            raise InputError(f'pin {name} has no DIRECTION')
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {'direction': direction, 'bits': []})
        if port['direction'] != direction:
            raise InputError(f'the bits of {base} differ in direction')
        port['bits'].append(bit)
    for base, port in ports.items():
        bits = port['bits']
        if None in bits and len(bits) > 1:
            raise InputError(f'{base} is both a bus and a single pin')
        if None not in bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise InputError(f'the bits of {base} are not contiguous')
    return ports


def declaration(direction, base, bits):
    kind = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}[direction]
    width = '' if None in bits else f'[{max(bits)}:{min(bits)}] '
    return f'{kind} {width}{base}'


def top_netlist(macro, notch_names, source):
    signal = sorted(name for name, pin in macro['pins'].items() if pin['use'] in (None, 'SIGNAL', 'CLOCK'))
    outside = ports_of(macro, [name for name in signal if name not in notch_names])
    inside = ports_of(macro, [name for name in signal if name in notch_names])
    lines = [f'// generated by flow/trial/trial_inputs.py from {source}', f'module {TOP} (']
    lines.append(',\n'.join(f'    {declaration(port["direction"], base, port["bits"])}'
                            for base, port in sorted(outside.items())))
    lines.append(');')
    lines.append('')
    for base, port in sorted(inside.items()):
        width = '' if None in port['bits'] else f'[{max(port["bits"])}:{min(port["bits"])}] '
        lines.append(f'    wire {width}{base};')
    lines.append('')
    connections = ',\n'.join(f'        .{base}({base})' for base in sorted({**outside, **inside}))
    lines += ['    smr u_smr (', connections, '    );', '']
    connections = ',\n'.join(f'        .{base}({base})' for base in sorted(inside))
    lines += [f'    {STAND_IN} u_frontend (', connections, '    );', '', 'endmodule', '']
    return '\n'.join(lines)


def overlap_tech(path):
    text = Path(path).read_text()
    if re.search(r'^\s*LAYER\s+OVERLAP\b', text, re.M):
        raise InputError(f'{path} already defines LAYER OVERLAP')
    end = text.rfind('END LIBRARY')
    if end < 0:
        raise InputError(f'{path} has no END LIBRARY')
    return (f'# run-time copy of {path} with an overlap layer, written by flow/trial/trial_inputs.py\n'
            + text[:end] + 'LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n' + text[end:])


def tech_lef_of(settings, platform):
    match = re.search(r'^set tech_lef \$platform/(\S+)', Path(settings).read_text(), re.M)
    if not match:
        raise InputError(f'no tech_lef in {settings}')
    return Path(platform) / match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--platform', default='/opt/orfs/flow/platforms/asap7')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, 'smr')
        notch = notch_of(macro)
        west, south = notch_pins(macro, notch)
        tech = overlap_tech(tech_lef_of(args.settings, args.platform))
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / f'{STAND_IN}.lef').write_text(stand_in_lef(macro, notch, west, south, args.lef))
        (out / f'{TOP}.v').write_text(top_netlist(macro, set(west) | set(south), args.lef))
        (out / 'tech_overlap.lef').write_text(tech)
    except (InputError, OSError) as error:
        print(f'trial inputs: {error}', file=sys.stderr)
        return 2
    print(f'trial inputs: notch {" ".join(um(value) for value in notch)}, {len(west)} pins on its west edge, '
          f'{len(south)} on its south edge, {len(macro["pins"])} pins in all, written to {out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
