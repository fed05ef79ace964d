#!/usr/bin/env python3
"""Writes the two band cases of the global-route check (flow/checks/own_band.py) into tests/cases/band.

Each case is a build folder in small: reports/band_first and reports/band_repaired (geometry, guides and the
router's congestion report) and logs/5_1_global_route.log with the router's tables. A 20 by 10 um die holds
one memory, 10 um wide, under one M6 supply strap pair. In case "pass" five nets cross the memory in one
gcell row of nine M6 tracks, whose derated capacity is six; in case "over" seven do, and the router's report
gives each gcell edge that the nets cross one track over, as a real route would.

    python3 tests/gen_band_case.py
"""
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'flow'))
import band_demand  # noqa: E402

DBU = 1000
DIE = (20000, 10000)
GCELL = 570
TRACK_OFFSET, TRACK_PITCH = 16, 64
MEMORY = (5000, 0, 15000, 8000)
STRAPS = [(0, 5513, 20000, 5801), (0, 5897, 20000, 6185)]
ROW = 3
ADJUSTMENT = 0.3


def geometry_text(nets):
    xs = list(range(0, DIE[0], GCELL))
    ys = list(range(0, DIE[1], GCELL))
    tracks = list(range(TRACK_OFFSET, DIE[1], TRACK_PITCH))
    lines = [f'dbu {DBU}', f'adjustment {ADJUSTMENT}', 'gcell_x ' + ' '.join(map(str, xs)),
             'gcell_y ' + ' '.join(map(str, ys)), 'm6_tracks_y ' + ' '.join(map(str, tracks)),
             'm6_width 32 m6_spacing 32', f'die {DIE[0]} {DIE[1]}',
             'memory u_map_bank0.u_ram.u_macro fakeram7_256x256 R0 ' + ' '.join(map(str, MEMORY))]
    lines += [f'strap {"VDD" if i == 0 else "VSS"} ' + ' '.join(map(str, box)) for i, box in enumerate(STRAPS)]
    for index in range(nets):
        lines.append(f'net n{index} west{index}/Y@{3000 + 10 * index},{ROW * GCELL + 100} '
                     f'east{index}/A@{17000 + 10 * index},{ROW * GCELL + 100}')
    return '\n'.join(lines) + '\n'


def guide_text(nets):
    y0, y1 = ROW * GCELL, (ROW + 1) * GCELL
    out = []
    for index in range(nets):
        out += [f'n{index}', '(', f'2850 {y0} 17670 {y1} M6', f'2850 {y0} 3420 {y1} M5',
                f'17100 {y0} 17670 {y1} M5', ')']
    return '\n'.join(out) + '\n'


def write_case(folder, nets):
    for route in ('first', 'repaired'):
        dump = folder / 'reports' / f'band_{route}'
        dump.mkdir(parents=True, exist_ok=True)
        (dump / 'geometry.txt').write_text(geometry_text(nets))
        (dump / 'guide.tmp').write_text(guide_text(nets))
        (dump / 'guide.tmp').rename(dump / 'route.guide')
    geo = band_demand.read_geometry(folder / 'reports' / 'band_first' / 'geometry.txt')
    grid = band_demand.Grid(geo)
    raw = sum(grid.free_tracks(r, c) for r in range(grid.rows) for c in range(grid.columns - 1))
    derated = sum(grid.capacity(r, c) for r in range(grid.rows) for c in range(grid.columns - 1))
    # the router's report: one entry for each edge whose usage passes its capacity
    entries = []
    c0, c1 = grid.column_of(2850), grid.column_of(17670 - 1)
    for column in range(c0, c1):
        capacity = grid.capacity(ROW, column)
        if nets > capacity:
            entries.append('violation type: Horizontal congestion\n'
                           '\tsrcs: ' + ' '.join(f'net:n{i}' for i in range(nets)) + '\n'
                           f'\tcomment: capacity:{capacity} usage:{nets} congestion:{nets - capacity}\n'
                           f'\tbbox = ({grid.xs[column] / DBU:.4f}, {grid.ys[ROW] / DBU:.4f}) - '
                           f'({grid.xs[column + 1] / DBU:.4f}, {grid.ys[ROW + 1] / DBU:.4f}) on Layer -\n')
    report = ''.join(entries) if entries else 'no gcell edge over its derated capacity\n'
    for route in ('first', 'repaired'):
        (folder / 'reports' / f'band_{route}' / 'congestion.rpt').write_text(report)
    length = nets * 15
    table = ('Layer     Direction    Resources     Resources    Reduction (%)\n' + '-' * 63 + '\n'
             f'M6         Horizontal    {raw:>9d}     {derated:>9d}          {100 * (1 - derated / raw):.2f}%\n'
             + '-' * 63 + '\n')
    congestion = ('Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\n'
                  + '-' * 87 + '\n'
                  f'M6              {derated:>6d}        {length:>6d}            1.00%'
                  f'             {1 if entries else 0} /  0 / {len(entries)}\n' + '-' * 87 + '\n'
                  f'Total           {derated:>6d}        {length:>6d}            1.00%'
                  f'             {1 if entries else 0} /  0 / {len(entries)}\n\n'
                  f'[INFO GRT-0018] Total wirelength: {length} um\n')
    (folder / 'logs').mkdir(parents=True, exist_ok=True)
    (folder / 'logs' / '5_1_global_route.log').write_text(
        '# written by tests/gen_band_case.py: the router tables of a first and a repaired global route\n'
        + (table + congestion) * 2)


def main():
    base = ROOT / 'tests' / 'cases' / 'band'
    write_case(base / 'pass', 5)
    write_case(base / 'over', 7)
    readme = ('Band cases of the global-route check (flow/checks/own_band.py), written by tests/gen_band_case.py:\n'
              '"pass" has five nets across a memory in a gcell row of derated capacity six and must pass; "over"\n'
              'has seven, which the router reports one track over on each edge they cross, and must fail with exit 1.\n')
    (base / 'README').write_text(readme)
    return 0


if __name__ == '__main__':
    sys.exit(main())
