"""Times hold of each mode afresh on the delivered layout and repairs a mode under its goal by a round of its
own, until both modes meet the goal."""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ('func', 'shift')
LINE = re.compile(r'^(worst|scan_in\[\d+\]|worst_scan_en_free) (-?[0-9.]+|inf|-inf) ?(.*)$')


def run(command, environment, log):
    with open(log, 'w') as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text(errors='replace').splitlines()[-20:]
        sys.exit('\n'.join(tail + [f'{" ".join(command)} failed with exit {status}, log {log}']))


# the worst of the constraints as written, scan inputs included; the line with scan_en free is the rounds' own view
def worst_of(report):
    if not report.exists():
        sys.exit(f'missing hold report {report}')
    worst = None
    for line in report.read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f'{report}: unread line "{line}"')
        if match.group(1) == 'worst_scan_en_free':
            continue
        slack = float(match.group(2))
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        sys.exit(f'{report} holds no hold slack')
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True)
    parser.add_argument('--goal-ps', type=float, default=1.0)
    parser.add_argument('--rounds', type=int, default=4)
    parser.add_argument('--liberty', required=True, help='folder of the clock-gate liberty copies')
    args = parser.parse_args()
    build = Path(args.build)
    reports = build / 'reports'
    logs = build / 'logs'
    history = reports / 'hold_rounds'
    shutil.rmtree(history, ignore_errors=True)
    history.mkdir(parents=True)
    timer = shlex.split(os.environ['TIMER'])
    router = shlex.split(os.environ['PNR'])

    lines = []
    before = None
    for round_number in range(args.rounds + 1):
        slacks = {}
        for mode in MODES:
            environment = dict(os.environ, HOLD_MODE=mode, HOLD_LIBERTY=args.liberty)
            run(timer + ['flow/mode_hold.tcl'], environment, logs / f'hold_rounds_{round_number}_{mode}.log')
            report = reports / f'hold_{mode}_fast.rpt'
            shutil.copy(report, history / f'{round_number}_{mode}.rpt')
            slacks[mode] = worst_of(report)
        lines.append(f'after round {round_number}: ' + ', '.join(f'{mode} {slacks[mode]:.3f} ps' for mode in MODES))
        print(lines[-1], flush=True)
        short = [mode for mode in ('shift', 'func') if slacks[mode] < args.goal_ps]
        if not short:
            lines.append(f'both modes at {args.goal_ps} ps or more')
            break
        if before is not None and slacks == before:
            (reports / 'hold_rounds.rpt').write_text('\n'.join(lines) + '\n')
            sys.exit(f'round {round_number} changed no hold slack, and {", ".join(short)} stays under {args.goal_ps} ps')
        before = slacks
        if round_number == args.rounds:
            (reports / 'hold_rounds.rpt').write_text('\n'.join(lines) + '\n')
            sys.exit(f'hold is under {args.goal_ps} ps in {", ".join(short)} after {args.rounds} rounds')

        # shift first, since the functional round is the one that moves the scan paths
        mode = short[0]
        lines.append(f'round {round_number + 1}: hold repair in {mode}')
        print(lines[-1], flush=True)
        run(router + ['flow/7_1_hold_round.tcl'], dict(os.environ, HOLD_ROUND_MODE=mode, HOLD_GOAL_PS=str(args.goal_ps)),
            logs / f'7_1_hold_round_{round_number + 1}.log')
        run(timer + ['flow/7_extract.tcl'], dict(os.environ, EXTRACT_STAGE='eco'),
            logs / f'7_extract_eco_round_{round_number + 1}.log')
    (reports / 'hold_rounds.rpt').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
