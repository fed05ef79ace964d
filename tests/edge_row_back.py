#!/usr/bin/env python3
"""Writes a copy of a DEF with one row put back on the die's south edge, part of it filled with decap cells,
as the flow placed the first row before the rows stood back from the edge."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--cell', default='DECAPx10_ASAP7_75t_R')
    parser.add_argument('--cell-width', type=int, default=1188, help='width of the cell in database units')
    parser.add_argument('--length', type=float, default=20.0, help='length of row that is filled, in um')
    args = parser.parse_args()
    text = open(args.def_path).read()

    rows = re.findall(r'^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$', text, re.M)
    if not rows:
        raise SystemExit('no rows in the DEF')
    site = rows[0][1]
    step = int(rows[0][6])
    lowest = min(int(row[3]) for row in rows)
    if lowest == 0:
        raise SystemExit('the DEF already has a row on the south edge')
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$', text, re.M)
    if not die:
        raise SystemExit('no DIEAREA in the DEF')
    die_x0, die_y0, die_x1 = int(die.group(1)), int(die.group(2)), int(die.group(3))
    # the row below the lowest one flips it, as the flow's rows alternate
    orient = 'FS' if [row for row in rows if int(row[3]) == lowest][0][4] == 'N' else 'N'
    sites = (die_x1 - die_x0) // step
    row_line = f'ROW ROW_EDGE {site} {die_x0} {die_y0} {orient} DO {sites} BY 1 STEP {step} 0 ;\n'
    first_row = text.index('\nROW ') + 1
    text = text[:first_row] + row_line + text[first_row:]

    count = int(args.length * 1000) // args.cell_width
    components = re.search(r'^COMPONENTS (\d+) ;$', text, re.M)
    if not components:
        raise SystemExit('no COMPONENTS in the DEF')
    lines = ''.join(f'- edge_row_fill_{index} {args.cell} + PLACED ( {die_x0 + index * args.cell_width} {die_y0} ) '
                    f'{orient} ;\n' for index in range(count))
    end = text.index('END COMPONENTS')
    text = (text[:components.start()] + f'COMPONENTS {int(components.group(1)) + count} ;'
            + text[components.end():end] + lines + text[end:])
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'row put back on the south edge at y = {die_y0 / 1000:.3f} um ({orient}), {count} {args.cell} cells '
          f'from x = {die_x0 / 1000:.3f} um')


if __name__ == '__main__':
    main()
