#!/usr/bin/env python3
"""Prints the testbench's clock plusarg from the clocks of a design.json.

The testbench drives clk from +period_ns and makes axi_clk from every second rising edge of clk, as the
sign-off's bench runs do with the first clock's period, so a design whose axi_clk is not twice clk is refused.
"""
import json
import sys
from pathlib import Path

AXI_RATIO = 2.0


def bench_period(path):
    clocks = {clock['port']: clock.get('period_ns') for clock in json.loads(Path(path).read_text()).get('clocks', [])}
    if set(clocks) != {'clk', 'axi_clk'}:
        raise ValueError(f'{path}: the bench drives clk and axi_clk, the design has clocks {sorted(clocks)}')
    period = clocks['clk']
    if not isinstance(period, (int, float)) or period <= 0:
        raise ValueError(f'{path}: clk has no period')
    if not isinstance(clocks['axi_clk'], (int, float)) or abs(clocks['axi_clk'] - AXI_RATIO * period) > 0.01 * clocks['axi_clk']:
        raise ValueError(f'{path}: axi_clk at {clocks["axi_clk"]} ns is not {AXI_RATIO:g} times clk at {period} ns, '
                         'which the bench can\'t drive')
    return f'+period_ns={period:g}'


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: bench_period.py DESIGN_JSON')
    try:
        print(bench_period(sys.argv[1]))
    except (OSError, ValueError, KeyError) as error:
        print(f'bench_period.py: {error}', file=sys.stderr)
        sys.exit(1)
