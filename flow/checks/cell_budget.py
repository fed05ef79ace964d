import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_support import (FLOP_CELLS, PHYSICAL_CELLS, CheckError, Netlist, build_dir, cell_kind, kit_lefs,
                           read_pin_directions, run_main)

# plan figures: shared multipliers of each unit by issue interval, and the estimate at an interval of 2
PLAN_MULTIPLIERS = {
    2: {'u_deskew': 5, 'u_transform': 5, 'u_jacobian': 5, 'u_accum': 14},
    3: {'u_deskew': 3, 'u_transform': 5, 'u_jacobian': 5, 'u_accum': 9},
}
PLAN_SYNTHESIZED = 42000
PLAN_PLACED = 52000
PLAN_FLOPS = 9000

# cells that layout adds, by the names that the stages give them
FLOW_ROWS = [
    ('port buffers', re.compile(r'^(input|output)\d+$')),
    ('timing and slew repair', re.compile(r'^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|gain)\d+$')),
    ('hold repair', re.compile(r'^hold\d+$')),
    ('logic rebuilt by timing repair', re.compile(r'^remap\d+$')),
    ('scan', re.compile(r'^scan_')),
    ('clock tree', re.compile(r'^(clkbuf|clkload|cts)_?')),
]
ANONYMOUS = re.compile(r'^_\d+_$')
TOP = 'smr (top level)'
SHARED = 'shared between units'
OTHER = 'other'
SPARE = 'spare cells'
SPARE_NAME = re.compile(r'^spare_')


def unit_of_name(name):
    if ANONYMOUS.match(name):
        return None
    if SPARE_NAME.match(name):
        return SPARE
    for row, pattern in FLOW_ROWS:
        if pattern.match(name):
            return row
    first = name.split('.')[0]
    if first.startswith('u_'):
        return first
    if '.' not in name and '$_' in name:
        return TOP
    return OTHER


class Budget:
    """cells of one netlist by unit; anonymous logic goes to the unit of the registers it feeds"""

    def __init__(self, path, directions):
        self.netlist = Netlist(path)
        if not self.netlist.instances:
            raise CheckError(f'{path} holds no cells')
        self.netlist.connect(directions)
        self.cells = {}
        self.flops = Counter()
        self.macros = 0
        self.physical = 0
        for name, (master, _) in self.netlist.instances.items():
            cell, flavour = cell_kind(master)
            if flavour is None:
                if not master.startswith('fakeram7_'):
                    raise CheckError(f'{path}: {name} is of an unknown master {master}')
                self.macros += 1
            elif PHYSICAL_CELLS.match(cell):
                self.physical += 1
            else:
                self.cells[name] = cell
        self.named = {name: unit_of_name(name) for name in self.cells}
        self.flow_rows = {row for row, _ in FLOW_ROWS}
        self._assign()

    def _fanout(self, name):
        _, pins = self.netlist.instances[name]
        loads = []
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None or bit.startswith("1'b"):
                    continue
                net = self.netlist.net(bit)
                if self.netlist.drivers.get(net, (None,))[0] == name:
                    loads.extend(self.netlist.loads.get(net, []))
        return loads

    def _fanin(self, name):
        _, pins = self.netlist.instances[name]
        drivers = []
        for bits in pins.values():
            for bit in bits:
                if bit is None or bit.startswith("1'b"):
                    continue
                driver = self.netlist.drivers.get(self.netlist.net(bit))
                if driver and driver[0] != name:
                    drivers.append(driver)
        return drivers

    def _passes(self, name):
        # anonymous logic and layout's buffers are seen through; registers, gates and macros end a cone
        if name not in self.cells:
            return False
        unit = self.named[name]
        return unit is None or (unit in self.flow_rows and not FLOP_CELLS.match(self.cells[name]))

    def _cone(self, start, step, memo):
        # units at the far ends of the cone, depth first without recursion
        stack = [start]
        expanded = set()
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            if name not in expanded:
                expanded.add(name)
                stack.extend(other for other, _ in step(name)
                             if other != 'port' and self._passes(other) and other not in memo
                             and other not in expanded)
                continue
            stack.pop()
            units = set()
            for other, _ in step(name):
                if other == 'port':
                    units.add('port')
                elif self._passes(other):
                    units |= memo.get(other, set())
                elif other in self.named:
                    units.add(self.named[other])
                else:
                    units.add(other.split('.')[0])
            memo[name] = units

    def _assign(self):
        self.unit = {}
        forward = {}
        backward = {}
        for name, unit in self.named.items():
            if unit is not None:
                self.unit[name] = unit
                continue
            self._cone(name, self._fanout, forward)
            # spare cells are no unit's, so logic that reaches them keeps the unit it has without them
            sinks = forward[name] - {'port', SPARE} - self.flow_rows
            if len(sinks) == 1:
                self.unit[name] = sinks.pop()
                continue
            self._cone(name, self._fanin, backward)
            sources = backward[name] - {'port', SPARE} - self.flow_rows
            # logic that several units read, such as the inverters behind a unit's output registers,
            # stays with the unit that drives it
            if len(sources) == 1:
                self.unit[name] = sources.pop()
            elif not sinks and not sources:
                self.unit[name] = TOP
            else:
                self.unit[name] = SHARED
        for name, unit in self.unit.items():
            if FLOP_CELLS.match(self.cells[name]):
                self.flops[unit] += 1

    def counts(self):
        return Counter(self.unit.values())


def table_rows(synthesized, placed, interval):
    synthesized_counts = synthesized.counts()
    placed_counts = placed.counts()
    flow_rows = [row for row, _ in FLOW_ROWS]
    units = sorted((set(synthesized_counts) | set(placed_counts)) - set(flow_rows) - {TOP, SHARED, OTHER, SPARE})
    multipliers = PLAN_MULTIPLIERS.get(interval, {})
    rows = []
    for unit in units + [TOP, SHARED] + flow_rows + [OTHER]:
        if unit in flow_rows + [OTHER, SHARED] and not synthesized_counts[unit] and not placed_counts[unit]:
            continue
        rows.append((unit, str(multipliers[unit]) if unit in multipliers else '',
                     synthesized_counts[unit], placed_counts[unit], synthesized.flops[unit]))
    planned = str(sum(multipliers.values())) if multipliers else ''
    functional = (sum(count for unit, count in synthesized_counts.items() if unit != SPARE),
                  sum(count for unit, count in placed_counts.items() if unit != SPARE),
                  sum(count for unit, count in synthesized.flops.items() if unit != SPARE))
    # the synthesized netlist holds no spare cells, so their flops are counted in the placed one
    spares = (synthesized_counts[SPARE], placed_counts[SPARE], placed.flops[SPARE])
    if any(spares):
        rows.append(('functional', planned, *functional))
        rows.append((SPARE, '', *spares))
    rows.append(('total', planned, *(value + spare for value, spare in zip(functional, spares))))
    rows.append(('plan estimate at interval 2', str(sum(PLAN_MULTIPLIERS[2].values())),
                 PLAN_SYNTHESIZED, PLAN_PLACED, PLAN_FLOPS))
    return rows


HEADER = ('Unit', 'Multipliers (plan)', 'Synthesized cells', 'Placed cells', 'Flops')


def write_text(rows):
    widths = [max(len(HEADER[i]), *(len(f'{row[i]:,}' if isinstance(row[i], int) else row[i]) for row in rows))
              for i in range(len(HEADER))]
    lines = ['  '.join(HEADER[i].ljust(widths[i]) for i in range(len(HEADER)))]
    for row in rows:
        cells = [f'{value:,}' if isinstance(value, int) else value for value in row]
        lines.append('  '.join(cells[i].rjust(widths[i]) if i else cells[i].ljust(widths[i])
                               for i in range(len(HEADER))))
    return '\n'.join(lines) + '\n'


def write_rst(rows, source):
    lines = [f'.. generated by flow/checks/cell_budget.py from {source}', '',
             '.. list-table::', '   :header-rows: 1', '   :widths: 32 17 17 17 17', '']
    for index, row in enumerate([HEADER] + rows):
        for column, value in enumerate(row):
            text = f'{value:,}' if isinstance(value, int) else value
            if index and column == 0 and row[0].startswith('u_'):
                text = f'``{text}``'
            lines.append(f'   {"* -" if column == 0 else "  -"} {text}'.rstrip())
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='standard cells and flops of smr by unit, synthesized and placed')
    parser.add_argument('--synth', default=str(build_dir() / 'synth.v'))
    parser.add_argument('--placed', default=str(build_dir() / '3_3_detail_place.v'))
    parser.add_argument('--interval', type=int, default=3, help='ISSUE_INTERVAL of the build')
    parser.add_argument('--rst', help='also write the table as an RST list-table to this file')
    parser.add_argument('--source', default='the build', help='build named in the RST comment')
    args = parser.parse_args()

    directions = read_pin_directions(kit_lefs())
    synthesized = Budget(args.synth, directions)
    placed = Budget(args.placed, directions)
    rows = table_rows(synthesized, placed, args.interval)
    print(f'synthesized {args.synth}, placed {args.placed}, issue interval {args.interval}')
    sys.stdout.write(write_text(rows))
    if any(row[0] == SPARE for row in rows):
        print('flops of the spare cells are counted in the placed netlist, since the synthesized one has none')
    print(f'macros {synthesized.macros} synthesized, {placed.macros} placed; '
          f'taps and other physical cells left out: {placed.physical} placed')
    if args.rst:
        Path(args.rst).write_text(write_rst(rows, args.source))
    return 0


if __name__ == '__main__':
    run_main(main)
