#!/usr/bin/env python3
"""Writes a copy of a sequential Liberty file of the kit in which the clock arcs of the integrated clock gates carry
no 'when' condition.

The kit gives each arc from CLK to GCLK the condition "(ENA) + (!ENA * SE)". The open timer then passes no clock
edge through a gate whose SE is held at 1 by case analysis while ENA is free, which is how shift mode holds
scan_en, so every register behind a gate goes unclocked in shift. Without the condition the arc always passes,
which is what the gate does whenever SE is 1. Only the timing groups of the GCLK pins of the ICG cells change;
their power groups keep their conditions. Exit 1 if the file has no such arc, 2 if it can't be read.
"""
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def strip(lines):
    """The lines without the conditions of the GCLK timing arcs of ICG cells, and the count taken out."""
    stack, kept, removed = [], [], 0
    for number, line in enumerate(lines, 1):
        group = GROUP.match(line)
        for index in range(line.count('{')):
            stack.append(group.groups() if group and index == 0 else ('other', ''))
        in_arc = (len(stack) >= 3 and stack[-1][0] == 'timing' and stack[-2] == ('pin', 'GCLK')
                  and any(kind == 'cell' and name.startswith('ICG') for kind, name in stack))
        if CONDITION.match(line) and in_arc:
            removed += 1
        else:
            kept.append(line)
        for _ in range(line.count('}')):
            if not stack:
                raise ValueError(f'line {number}: a closing brace with no open group')
            stack.pop()
    if stack:
        raise ValueError(f'{len(stack)} groups left open at the end')
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        lines = Path(args.lib).read_text().splitlines(keepends=True)
    except OSError as error:
        print(f'gate_liberty: {error}', file=sys.stderr)
        return 2
    try:
        kept, removed = strip(lines)
    except ValueError as error:
        print(f'gate_liberty: {args.lib}: {error}', file=sys.stderr)
        return 2
    if removed == 0:
        print(f'gate_liberty: {args.lib}: no conditioned clock arc of a clock gate', file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(''.join(kept))
    print(f'{args.out}: {removed} conditions taken off the clock arcs of the clock gates')
    return 0


if __name__ == '__main__':
    sys.exit(main())
