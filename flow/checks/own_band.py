#!/usr/bin/env python3
"""Global routes over the memories: no gcell edge over its derated capacity after the first and after the
repaired global route, and the M6 demand over each memory within its derated capacity in every band.

Reads the band dumps that the global-route stage writes after each of its two routes, and the stage's log,
through flow/band_demand.py, whose reports it keeps in the build's own folder.
"""
import argparse
import subprocess
import sys
from pathlib import Path

from check_support import CANNOT_RUN, FAILED, ROOT, build_dir


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--build', help='default: the build folder of the flow')
    parser.add_argument('--out', help='folder of the reports; default: own/ in the build folder')
    args = parser.parse_args()
    build = ROOT / args.build if args.build else build_dir()
    log = build / 'logs' / '5_1_global_route.log'
    out = Path(args.out) if args.out else build / 'own'
    out.mkdir(parents=True, exist_ok=True)
    status = 0
    for name, route in (('first', 'first'), ('repaired', 'last')):
        dump = build / 'reports' / f'band_{name}'
        for item in (dump / 'geometry.txt', dump / 'route.guide', dump / 'congestion.rpt', log):
            if not item.is_file():
                print(f'own_band: {item} is missing', file=sys.stderr)
                return CANNOT_RUN
        report = out / f'band_{name}.txt'
        command = [sys.executable, str(ROOT / 'flow' / 'band_demand.py'), '--dump', str(dump), '--log', str(log),
                   '--route', route, '--label', f'{name} global route', '--bands', '--check']
        with open(report, 'w') as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
        lines = open(report).read().splitlines()
        for line in lines:
            if line.startswith(('PASS', 'FAIL', 'rows over', 'router,', 'M6 edges')):
                print(line)
        if result.returncode not in (0, FAILED) or not any(line.startswith(('PASS', 'FAIL')) for line in lines):
            print(f'own_band: the band report of the {name} route could not be made: {result.stderr.strip()}',
                  file=sys.stderr)
            return CANNOT_RUN
        if result.returncode == FAILED:
            status = FAILED
        print(f'report: {report}')
    return status


if __name__ == '__main__':
    sys.exit(main())
