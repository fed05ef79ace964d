#!/usr/bin/env python3
"""Writes a copy of a DEF whose M4 notch blockage leaves a 1 um strip open along the notch's west edge."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    text = open(args.def_path).read()
    start = text.index('\nBLOCKAGES')
    end = text.index('END BLOCKAGES')
    section = text[start:end]
    pattern = re.compile(r'- LAYER M4 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;')
    pieces = [match for match in pattern.finditer(section)]
    if not pieces:
        raise SystemExit('no M4 blockage in the DEF')
    west = min(int(match.group(1)) for match in pieces)
    changed = 0

    def widen(match):
        nonlocal changed
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if x0 != west:
            return match.group(0)
        changed += 1
        if x1 - x0 <= 1000:
            return f'- LAYER M4 RECT ( {x1} {y0} ) ( {x1} {y1} ) ;'
        return f'- LAYER M4 RECT ( {x0 + 1000} {y0} ) ( {x1} {y1} ) ;'

    section = pattern.sub(widen, section)
    with open(args.out, 'w') as handle:
        handle.write(text[:start] + section + text[end:])
    print(f'{changed} M4 blockage pieces at x = {west / 1000:.3f} um pulled 1 um east')


if __name__ == '__main__':
    main()
