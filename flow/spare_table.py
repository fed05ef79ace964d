#!/usr/bin/env python3
"""Tables the spare cell groups of a routed DEF and checks that every group is whole, tied low and unused."""
import argparse
import gzip
import math
import os
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'checks'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import (FLOP_CELLS, PHYSICAL_CELLS, ROOT, CheckError, build_dir, cell_kind,  # noqa: E402
                           platform_dir, read_pin_directions, report_misses, run_main)
from flowfiles import numbers, read_settings, words  # noqa: E402
from unit_map import master_sizes  # noqa: E402

SPARE = re.compile(r'^(spare_g\d+)_(?:(icg|tie|tiehi|enable_or)|([a-z0-9]+)_(\d+))$')
STATEMENT_END = re.compile(r'(?<=\s);(?=\s)')
NUMBER = re.compile(r'^-?\d+$')
POINT = re.compile(r'\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)|\( -?\d+ -?\d+ -?\d+ -?\d+ \)')
LIBRARY_GROUPS = ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ')
WIDTH = 100
POWER_UNITS = {'1pW': 1e-3, '1nW': 1.0, '1uW': 1e3, '1mW': 1e6}

# component options and the number of words each takes after its keyword
COMPONENT_OPTIONS = {'SOURCE': 1, 'WEIGHT': 1, 'REGION': 1, 'EEQMASTER': 1, 'MASKSHIFT': 1, 'UNPLACED': 0,
                     'ROUTEHALO': 3}
NET_OPTIONS = {'USE': 1, 'SOURCE': 1, 'WEIGHT': 1, 'NONDEFAULTRULE': 1, 'PATTERN': 1, 'ESTCAP': 1, 'ORIGINAL': 1,
               'SHIELDNET': 1, 'XTALK': 1, 'FREQUENCY': 1, 'FIXEDBUMP': 0}
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


def plain(name):
    return name.replace('\\', '')


class Design:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f'missing DEF {self.path}')
        self.text = self.path.read_text()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', self.text, re.M)
        if not units:
            raise CheckError(f'{self.path}: no UNITS DISTANCE MICRONS')
        self.dbu = int(units.group(1))
        self.unparsed = []
        self.components = {}
        self.connections = {}
        for tokens in self._statements('COMPONENTS'):
            self._component(tokens)
        for tokens in self._statements('NETS'):
            self._net(tokens)
        if self.unparsed:
            for line, text in self.unparsed[:20]:
                print(f'unparsed line {line}: {text[:120]}')
            raise CheckError(f'{self.path}: {len(self.unparsed)} statements of COMPONENTS and NETS not understood')

    def _statements(self, section):
        start = re.search(rf'^{section} (\d+) ;\s*$', self.text, re.M)
        end = re.search(rf'^END {section}\s*$', self.text, re.M)
        if not start or not end or end.start() < start.end():
            raise CheckError(f'{self.path}: no {section} section')
        body_start, body_end = start.end(), end.start()
        count = 0
        position = body_start
        for match in STATEMENT_END.finditer(self.text, body_start, body_end):
            statement = self.text[position:match.start()]
            tokens = statement.split()
            self._here = (position, statement)
            position = match.end()
            if tokens[:1] != ['-'] or len(tokens) < 2:
                self._fail()
                continue
            count += 1
            yield tokens
        if self.text[position:body_end].strip():
            self._here = (position, self.text[position:body_end])
            self._fail()
        if count != int(start.group(1)):
            raise CheckError(f'{self.path}: {section} announces {start.group(1)} statements and holds {count}')

    def _fail(self):
        position, statement = self._here
        lead = len(statement) - len(statement.lstrip())
        line = self.text.count('\n', 0, position) + 1 + statement[:lead].count('\n')
        self.unparsed.append((line, ' '.join(statement.split())))

    @staticmethod
    def _options(tokens):
        # words after each '+', or None where a word stands outside any option
        if tokens and tokens[0] != '+':
            return None
        options = []
        for token in tokens:
            if token == '+':
                options.append([])
            else:
                options[-1].append(token)
        return options

    def _component(self, tokens):
        if len(tokens) < 3:
            return self._fail()
        name, master = plain(tokens[1]), tokens[2]
        options = self._options(tokens[3:])
        if options is None:
            return self._fail()
        place = None
        for option in options:
            keyword = option[0] if option else ''
            if keyword in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                if len(option) != 6 or option[1] != '(' or option[4] != ')' or \
                        not (NUMBER.match(option[2]) and NUMBER.match(option[3])):
                    return self._fail()
                place = (int(option[2]), int(option[3]), option[5])
            elif keyword == 'HALO':
                if len(option) - (option[1:2] == ['SOFT']) != 5:
                    return self._fail()
            elif keyword == 'PROPERTY':
                if len(option) < 3 or len(option) % 2 != 1:
                    return self._fail()
            elif keyword not in COMPONENT_OPTIONS or len(option) != COMPONENT_OPTIONS[keyword] + 1:
                return self._fail()
        self.components[name] = (master, place)

    def _net(self, tokens):
        name = plain(tokens[1])
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == '(':
            try:
                close = tokens.index(')', index)
            except ValueError:
                return self._fail()
            inside = tokens[index + 1:close]
            if not (len(inside) == 2 or (len(inside) == 4 and inside[2:] == ['+', 'SYNTHESIZED'])):
                return self._fail()
            pins.append((plain(inside[0]), plain(inside[1])))
            index = close + 1
        options = self._options(tokens[index:])
        if options is None:
            return self._fail()
        for option in options:
            keyword = option[0] if option else ''
            if keyword in WIRING:
                # points and rectangles must be whole; layer, via and style words are taken as they come
                rest = POINT.sub('', ' '.join(option))
                if len(option) < 2 or option[1] in ('(', ')') or '(' in rest or ')' in rest:
                    return self._fail()
            elif keyword == 'PROPERTY':
                if len(option) < 3 or len(option) % 2 != 1:
                    return self._fail()
            elif keyword not in NET_OPTIONS or len(option) != NET_OPTIONS[keyword] + 1:
                return self._fail()
        for instance, pin in pins:
            if instance != 'PIN':
                self.connections[(instance, pin)] = name


def read_leakage(folder):
    """Cell leakage in nW of the TT libraries of both threshold voltages, and the library's conditions."""
    leakage = {}
    conditions = set()
    units = set()
    for vt in ('RVT', 'LVT'):
        for group in LIBRARY_GROUPS:
            found = sorted(Path(folder).glob(f'asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*'))
            if len(found) != 1:
                raise CheckError(f'{folder}: {len(found)} TT libraries of {group} {vt}, where 1 is due')
            path = found[0]
            opener = gzip.open if path.suffix == '.gz' else open
            with opener(path, 'rt') as handle:
                text = handle.read()
            unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
            if not unit or unit.group(1) not in POWER_UNITS:
                raise CheckError(f'{path}: no leakage_power_unit that is understood')
            scale = POWER_UNITS[unit.group(1)]
            units.add(unit.group(1)[1:])
            voltage = re.search(r'nom_voltage\s*:\s*([\d.]+)', text)
            temperature = re.search(r'nom_temperature\s*:\s*(-?[\d.]+)', text)
            if voltage and temperature:
                conditions.add((float(voltage.group(1)), float(temperature.group(1))))
            starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
            for index, match in enumerate(starts):
                body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
                leakage[match.group(1)] = cell_leakage(body, path, match.group(1)) * scale
    return leakage, conditions, units


def cell_leakage(body, path, cell):
    # the group without a when condition is the library's own state average; the mean of the states stands in
    # where a cell has none
    total = re.search(r'^\s*cell_leakage_power\s*:\s*([-\d.eE]+)', body, re.M)
    if total:
        return float(total.group(1))
    plain_total = 0.0
    plain_seen = False
    states = Counter()
    for group in re.finditer(r'leakage_power\s*\(\s*\)\s*\{([^{}]*)\}', body):
        value = re.search(r'value\s*:\s*([-\d.eE]+)', group.group(1))
        if not value:
            raise CheckError(f'{path}: {cell} has a leakage group without a value')
        when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
        if when:
            states[when.group(1)] += float(value.group(1))
        else:
            plain_total += float(value.group(1))
            plain_seen = True
    if plain_seen:
        return plain_total
    if states:
        return sum(states.values()) / len(states)
    return math.nan


def spare_settings(path):
    settings = read_settings(path)
    for name in ('spare_kinds', 'spare_grid', 'spare_gate', 'spare_tie', 'spare_tie_pin', 'spare_tie_high',
                 'spare_tie_high_pin', 'spare_enable_gate', 'die', 'notch'):
        if name not in settings:
            raise CheckError(f'{path}: no {name}')
    kinds = words(settings['spare_kinds'])
    if len(kinds) % 2 or not kinds:
        raise CheckError(f'{path}: spare_kinds is not a list of kinds and counts')
    due = {kind: int(count) for kind, count in zip(kinds[0::2], kinds[1::2])}
    gate = settings['spare_gate'].strip()
    tie = settings['spare_tie'].strip()
    tie_high = settings['spare_tie_high'].strip()
    due[gate] = 1
    due[tie] = 1
    due[tie_high] = 1
    enable_gate = settings['spare_enable_gate'].strip()
    due[enable_gate] = 1

    # groups stand at the middles of the grid's cells, but over the notch
    columns, rows = (int(value) for value in numbers(settings['spare_grid']))
    die = numbers(settings['die'])
    notch = numbers(settings['notch'])
    groups = []
    for column in range(columns):
        for row in range(rows):
            x = die[0] + (column + 0.5) * (die[2] - die[0]) / columns
            y = die[1] + (row + 0.5) * (die[3] - die[1]) / rows
            if not (x > notch[0] and y > notch[1]):
                groups.append(f'spare_g{column}{row}')
    ties = {tie: settings['spare_tie_pin'].strip(), tie_high: settings['spare_tie_high_pin'].strip()}
    return due, (columns, rows), groups, (gate, enable_gate), ties


def centre(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x / design.dbu + width / 2, y / design.dbu + height / 2


def source_name(path):
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(path)


def rst_table(header, rows, widths):
    lines = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(width) for width in widths)}', '']
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(f'   {"* -" if column == 0 else "  -"} {value}'.rstrip())
    return lines


def read_used(path):
    """Connections of each used spare, from the table that the change's script writes."""
    import csv
    used = {}
    with open(path, newline='') as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith('#')):
            if not row['group']:
                continue
            pins = {}
            for token in row['connections'].split():
                if '=' in token:
                    pin, net = token.split('=', 1)
                    pins[pin] = net
            if not pins:
                raise CheckError(f'{path}: no connections for {row["cell"]}')
            used[row['cell']] = pins
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', default=str(build_dir() / 'eco.def'))
    parser.add_argument('--settings', default=str(ROOT / 'flow/settings.tcl'))
    parser.add_argument('--lef', action='append',
                        help='cell and memory LEFs; the kit RVT and LVT cells and both memories if none is given')
    parser.add_argument('--liberty-dir', default=str(platform_dir() / 'lib' / 'NLDM'))
    parser.add_argument('--rst', default=str(ROOT / 'doc/spare_cells.rst'))
    parser.add_argument('--used', help='table of the spares that a metal-only change uses, with their connections')
    parser.add_argument('--max-distance', type=float, default=40.0,
                        help='farthest a standard cell may be from a group centre, in um')
    args = parser.parse_args()

    lefs = args.lef or [platform_dir() / 'lef' / name for name in (
        'asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
        'fakeram7_256x256.lef', 'fakeram7_64x256.lef')]
    for lef in lefs:
        if not Path(lef).exists():
            raise CheckError(f'missing LEF {lef}')
    if not Path(args.settings).exists():
        raise CheckError(f'missing settings {args.settings}')
    due, grid, expected_groups, (gate, enable_gate), ties = spare_settings(args.settings)
    (tie, tie_pin), (tie_high, tie_high_pin) = ties.items()
    sizes = master_sizes(lefs)
    directions = read_pin_directions(lefs)
    leakage, conditions, library_units = read_leakage(args.liberty_dir)
    design = Design(args.def_path)
    misses = []

    unknown = sorted({master for master, _ in design.components.values() if master not in sizes})
    if unknown:
        raise CheckError(f'no LEF size for {", ".join(unknown)}')

    # spare cells by group
    groups = {}
    for name, (master, place) in design.components.items():
        if not name.startswith('spare_'):
            continue
        match = SPARE.match(name)
        if not match:
            misses.append(f'{name}: not a name of a spare cell')
            continue
        if place is None:
            misses.append(f'{name}: not placed')
            continue
        groups.setdefault(match.group(1), []).append(name)
    if not groups:
        misses.append(f'{args.def_path}: no spare cell')

    # kinds and counts
    for group in sorted(set(groups) | set(expected_groups)):
        if group not in expected_groups:
            misses.append(f'{group}: no group is due at this point of the grid')
        if group not in groups:
            misses.append(f'{group}: no cell of the group is in the layout')
            continue
        present = Counter(cell_kind(design.components[name][0])[0] for name in groups[group])
        for kind, count in due.items():
            if present[kind] != count:
                misses.append(f'{group}: {present[kind]} {kind}, where {count} are due')
        for kind in sorted(set(present) - set(due)):
            misses.append(f'{group}: {present[kind]} {kind}, which is no spare kind')

    # spares in use, each on exactly the connections that its table gives
    used = {}
    if args.used:
        used = read_used(args.used)
        for name in sorted(set(used) - set(design.components)):
            misses.append(f'{name}: listed as used, and not in the layout')

    # connections
    for group, names in sorted(groups.items()):
        low = design.connections.get((f'{group}_tie', tie_pin))
        if low is None:
            misses.append(f'{group}_tie: {tie_pin} drives no net')
        high = design.connections.get((f'{group}_tiehi', tie_high_pin))
        if high is None:
            misses.append(f'{group}_tiehi: {tie_high_pin} drives no net')
        # the clock gate is enabled while either spare flop holds a 0
        enable = design.connections.get((f'{group}_enable_or', 'Y'))
        if f'{group}_icg' in used:
            pass
        elif enable is None or design.connections.get((f'{group}_icg', 'ENA')) != enable:
            misses.append(f'{group}_icg: ENA is not driven by {group}_enable_or')
        flops = sorted(name for name in names if FLOP_CELLS.match(cell_kind(design.components[name][0])[0]))
        states = sorted(filter(None, (design.connections.get((f'{group}_enable_or', pin)) for pin in ('A', 'B'))))
        if states != sorted(filter(None, (design.connections.get((flop, 'QN')) for flop in flops))) or len(states) != 2:
            misses.append(f'{group}_enable_or: its inputs are not the QN nets of the two spare flops')
        for name in sorted(names):
            master = design.components[name][0]
            kind = cell_kind(master)[0]
            pins = directions.get(master)
            if pins is None:
                raise CheckError(f'no LEF pins for {master}')
            if name in used:
                for pin, net in sorted(used[name].items()):
                    if design.connections.get((name, pin)) != net:
                        misses.append(f'{name}: {pin} is on {design.connections.get((name, pin)) or "no net"}, '
                                      f'where the table of used spares gives {net}')
                continue
            if kind in (tie, tie_high, gate, enable_gate):
                continue
            if FLOP_CELLS.match(kind):
                checked = ['D']
            else:
                checked = [pin for pin, direction in pins.items() if direction == 'INPUT']
                for pin in sorted(pin for pin, direction in pins.items() if direction == 'OUTPUT'):
                    net = design.connections.get((name, pin))
                    if net is not None:
                        misses.append(f'{name}: output {pin} drives net {net}')
            tied = high if FLOP_CELLS.match(kind) else low
            for pin in checked:
                net = design.connections.get((name, pin))
                if tied is not None and net != tied:
                    misses.append(f'{name}: {pin} is on {net or "no net"}, not on the tie net {tied}')

    # group centres and the standard cell farthest from them
    centres = {}
    for group, names in sorted(groups.items()):
        points = [centre(design, sizes, name) for name in names]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = (0.0, None, None, None)
    for name, (master, place) in design.components.items():
        cell, flavour = cell_kind(master)
        if flavour is None or flavour == 'SRAM' or name.startswith('spare_') or PHYSICAL_CELLS.match(cell):
            continue
        if place is None:
            misses.append(f'{name}: not placed')
            continue
        if not centres:
            break
        x, y = centre(design, sizes, name)
        distance, group = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, (x, y), group)
    distance, far_name, far_place, far_group = farthest
    if far_name and distance > args.max_distance:
        misses.append(f'{far_name} at ({far_place[0]:.2f}, {far_place[1]:.2f}) is {distance:.2f} um from the '
                      f'nearest group centre ({far_group}), more than {args.max_distance:g} um')

    # totals by master
    masters = Counter(design.components[name][0] for names in groups.values() for name in names)
    order = list(due)
    totals = []
    for master in sorted(masters, key=lambda master: (order.index(cell_kind(master)[0])
                                                       if cell_kind(master)[0] in order else len(order), master)):
        if master not in leakage or math.isnan(leakage[master]):
            raise CheckError(f'no TT leakage for {master} in {args.liberty_dir}')
        width, height = sizes[master]
        totals.append((master, masters[master], masters[master] * width * height, masters[master] * leakage[master]))
    cell_total = sum(row[1] for row in totals)
    area_total = sum(row[2] for row in totals)
    leakage_total = sum(row[3] for row in totals)
    condition = ', '.join(f'{voltage:g} V and {temperature:g} C' for voltage, temperature in sorted(conditions))

    print(f'{args.def_path}: {len(groups)} spare groups of {len(expected_groups)} due, {cell_total} spare cells')
    if args.used:
        kinds = Counter(cell_kind(design.components[name][0])[0] for names in groups.values() for name in names)
        taken = Counter(cell_kind(design.components[name][0])[0] for name in used if name in design.components)
        print(f'spares used by the change: {sum(taken.values())}, left: {sum(kinds.values()) - sum(taken.values())}')
        for kind in sorted(kinds):
            print(f'  {kind:24s} used {taken[kind]:3d}  left {kinds[kind] - taken[kind]:4d}')
    for master, count, area, power in totals:
        print(f'  {master:24s} {count:5d} {area:9.3f} um2 {power:9.2f} nW')
    print(f'  {"total":24s} {cell_total:5d} {area_total:9.3f} um2 {leakage_total:9.2f} nW (TT, {condition})')
    if far_name:
        print(f'largest distance to a group centre: {distance:.2f} um, {far_name} at '
              f'({far_place[0]:.2f}, {far_place[1]:.2f}) from {far_group}; limit {args.max_distance:g} um')
    code = report_misses(misses)
    if code:
        print(f'{args.rst} not written')
        return code

    # document
    source = source_name(args.def_path)
    columns, rows_count = grid
    lines = [f'.. generated by flow/spare_table.py from {source}', '',
             textwrap.fill(f'The layout holds {cell_total} spare cells in {len(groups)} groups. The groups stand on '
                           f'a grid of {columns} columns by {rows_count} rows over the die, with none over the notch, '
                           'and a group whose point falls on a memory is moved to the nearest free point. Every gate '
                           'input is tied low and the D input of each flop is tied high by the tie cells of the group. '
                           'The two flops enable the group\'s clock gate through an OR2 while either holds a 0, and '
                           'every gate output is open. The centre of a group is the mean of the centres of its cells.',
                           WIDTH), '']
    rows = []
    for group in sorted(groups):
        present = Counter(cell_kind(design.components[name][0])[0] for name in groups[group])
        kinds = ', '.join(f'{kind} {present[kind]}' for kind in order if present[kind])
        rows.append((f'``{group}``', f'{centres[group][0]:.2f}', f'{centres[group][1]:.2f}', len(groups[group]),
                     kinds))
    lines += rst_table(('Group', 'Centre x (um)', 'Centre y (um)', 'Cells', 'Cells by kind'), rows,
                       (12, 11, 11, 8, 58))
    lines += ['', textwrap.fill('Area is the cell size in the LEF. Leakage is the value of the kit\'s TT library '
                                f'at {condition} that carries no state condition, converted from '
                                f'{" and ".join(sorted(library_units))} to nW.', WIDTH),
              '']
    rows = [(f'``{master}``', count, f'{area:.3f}', f'{power:.2f}') for master, count, area, power in totals]
    rows.append(('Total', cell_total, f'{area_total:.3f}', f'{leakage_total:.2f}'))
    lines += rst_table(('Master', 'Cells', 'Area (um2)', 'Leakage (nW)'), rows, (40, 20, 20, 20))
    lines += ['', textwrap.fill(f'The standard cell farthest from a group centre is ``{far_name}`` at '
                                f'({far_place[0]:.2f}, {far_place[1]:.2f}) um, {distance:.2f} um from the centre of '
                                f'``{far_group}``, where the limit is {args.max_distance:g} um. Memories, fillers, '
                                'decaps and taps are left out.', WIDTH), '']
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text('\n'.join(lines))
    print(f'{args.rst} written')
    return 0


if __name__ == '__main__':
    run_main(main)
