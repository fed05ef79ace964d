#!/usr/bin/env python3
"""Write the functional constraints with both clocks at another period, axi_clk at twice that of clk."""
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

CLOCK = re.compile(r'^create_clock -name (clk|axi_clk) -period \S+ -waveform \{\S+ \S+\} (\[get_ports \w+\])$')


def picoseconds(value):
    text = f'{value:f}'
    return text.rstrip('0').rstrip('.') if '.' in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--period-ns', required=True, help='period of clk')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    core = Decimal(args.period_ns) * 1000
    if core <= 0:
        sys.exit(f'period {args.period_ns} ns is not positive')
    periods = {'clk': core, 'axi_clk': 2 * core}

    lines = Path(args.sdc).read_text().splitlines()
    found = []
    for index, line in enumerate(lines):
        if not line.lstrip().startswith('create_clock'):
            continue
        match = CLOCK.match(line)
        if not match:
            sys.exit(f'{args.sdc}:{index + 1}: unexpected clock line {line!r}')
        name, target = match.groups()
        period = periods[name]
        lines[index] = (f'create_clock -name {name} -period {picoseconds(period)} '
                        f'-waveform {{0 {picoseconds(period / 2)}}} {target}')
        found.append(name)
    if sorted(found) != ['axi_clk', 'clk']:
        sys.exit(f'{args.sdc}: clock lines for {found}, where exactly one for clk and one for axi_clk are due')

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
