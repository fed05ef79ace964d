#!/usr/bin/env python3
"""Time a few ports of each interface from the Liberty views and from the routed layout, and compare."""
import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_support import FAILED, ROOT, CheckError, build_dir, final_database, views_dir, openroad_command, platform_dir, run_main

# the model merges the paths behind a port into one arc and interpolates its tables between slew and
# load points; the tolerance is the hold margin that the eco round keeps, so that a model error within
# it stays inside the margin that the block holds back
TOLERANCE_PS = 5.0
# the standalone constraints write each clock arrival to 1 fs, so the two must agree to the timer's rounding
NUMBERS_PS = 0.1

CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
FUNC_PATHS = [
    # point stream
    ('pt_valid', '-'), ('pt_data[5]', '-'), ('-', 'pt_ready'),
    # map stream
    ('map_valid', '-'), ('map_data[0]', '-'), ('-', 'map_ready'),
    # axi4-lite
    ('s_axi_awvalid', '-'), ('s_axi_wdata[0]', '-'), ('s_axi_araddr[3]', '-'),
    ('-', 's_axi_rdata[0]'), ('-', 's_axi_bvalid'), ('-', 's_axi_rvalid'),
    ('axi_rst_n', 's_axi_bvalid'), ('axi_rst_n', 's_axi_rvalid'),
    # interrupt
    ('-', 'irq'),
]
SHIFT_PATHS = [('scan_in[0]', '-'), ('scan_in[3]', '-'), ('-', 'scan_out[0]'), ('-', 'scan_out[3]')]
# functional ports keep budgets in shift, which the standalone constraints must reproduce too
SHIFT_FUNCTIONAL_PATHS = [('pt_valid', '-'), ('-', 'map_ready'), ('s_axi_awvalid', '-'), ('-', 's_axi_rdata[0]'),
                          ('axi_rst_n', 's_axi_bvalid')]
# the reset ports carry no hold check
NO_HOLD = {('axi_rst_n', 's_axi_bvalid'), ('axi_rst_n', 's_axi_rvalid')}
LINE = re.compile(r'^(\S+) (\S+) (max|min) (none|-?[\d.]+)$')


def kit_files(corner):
    platform = platform_dir()
    tag = CORNERS[corner]
    libs = []
    for vt in ('RVT', 'LVT'):
        for group in ('SEQ', 'AO', 'INVBUF', 'OA', 'SIMPLE'):
            found = sorted((platform / 'lib/NLDM').glob(f'asap7sc7p5t_{group}_{vt}_{tag}_nldm_2*.lib*'))
            if not found:
                raise CheckError(f'no {group} {vt} {tag} Liberty in {platform}')
            libs.append(found[0])
    libs += [platform / 'lib/NLDM/fakeram7_256x256.lib', platform / 'lib/NLDM/fakeram7_64x256.lib']
    lefs = [platform / 'lef' / name for name in ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                                                 'fakeram7_256x256.lef', 'fakeram7_64x256.lef')]
    for path in libs + lefs:
        if not path.exists():
            raise CheckError(f'missing kit file {path}')
    return lefs, libs


def wrapper(netlist, out):
    # the ports of the delivered netlist, each joined to the same pin of one smr instance
    text = netlist.read_text()
    start = text.find('module smr (')
    end = text.find(');', start)
    if start < 0 or end < 0:
        raise CheckError(f'no module smr in {netlist}')
    declarations = {}
    for match in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', text[end:end + 20000], re.M):
        declarations[match.group(3)] = match.group(0).strip()
    names = [name for name in declarations if name not in ('VDD', 'VSS')]
    if not names:
        raise CheckError(f'no port declarations in {netlist}')
    lines = [f'module smr_top ({", ".join(names)});']
    lines += [f'  {declarations[name]}' for name in names]
    lines.append(f'  smr u_smr ({", ".join(f".{name}({name})" for name in names)});')
    lines.append('endmodule')
    out.write_text('\n'.join(lines) + '\n')


def session(environment, log):
    with open(log, 'w') as output:
        result = subprocess.run(openroad_command() + [str(ROOT / 'flow/checks/own_views_timing.tcl')], cwd=ROOT,
                                env=dict(os.environ, **environment), stdout=output, stderr=subprocess.STDOUT,
                                timeout=1800)
    return result.returncode


def read_slacks(path, paths):
    if not path.exists():
        raise CheckError(f'no slacks in {path}')
    slacks = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if not match:
            raise CheckError(f'{path}: unparsed line {line!r}')
        start, end, delay, slack = match.groups()
        slacks[(start, end, delay)] = None if slack == 'none' else float(slack)
    for start, end in paths:
        for delay in ('max', 'min'):
            if (start, end, delay) not in slacks:
                raise CheckError(f'{path}: no {delay} slack from {start} to {end}')
    return slacks


def compare(title, pairs, tolerance, report, untimed_pass=False):
    # pairs: (mode, corner, start, end, check, slack of the layout, slack of the other side)
    misses = 0
    worst = 0.0
    timed = 0
    report.append(f'{title}, tolerance {tolerance} ps')
    report.append(f'{"mode":6} {"corner":6} {"from":16} {"to":16} {"check":6} {"layout ps":>10} {"view ps":>10} {"diff":>7}')
    for mode, corner, start, end, check, left, right in pairs:
        if left is None and right is None and untimed_pass:
            verdict = 'untimed in both'
            difference = ''
        elif left is None or right is None:
            verdict = 'MISS, no path in the ' + ('layout' if left is None else 'view')
            misses += 1
            difference = ''
        else:
            gap = right - left
            timed += 1
            worst = max(worst, abs(gap))
            verdict = 'ok' if abs(gap) <= tolerance else 'MISS'
            misses += verdict != 'ok'
            difference = f'{gap:+7.2f}'
        show = 'none' if left is None else f'{left:.2f}'
        other = 'none' if right is None else f'{right:.2f}'
        report.append(f'{mode:6} {CORNERS[corner]:6} {start:16} {end:16} {check:6} {show:>10} {other:>10} {difference:>7} {verdict}')
    if not timed:
        raise CheckError(f'{title}: no path was timed')
    report.append(f'largest difference {worst:.2f} ps, misses {misses}')
    report.append('')
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--views', default=str(views_dir()))
    parser.add_argument('--liberty-dir', help='Liberty views to judge, default the views folder')
    parser.add_argument('--sdc-dir', help='standalone constraints to judge, default the views folder')
    parser.add_argument('--def', dest='def_file', default=str(final_database()))
    parser.add_argument('--corners', default='slow,typical,fast')
    parser.add_argument('--modes', default='func,shift')
    parser.add_argument('--parts', default='liberty,constraints')
    parser.add_argument('--out', default=str(build_dir() / 'own/views_timing'))
    args = parser.parse_args()

    views = Path(args.views)
    liberty_dir = Path(args.liberty_dir or views)
    sdc_dir = Path(args.sdc_dir or views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(',')
    modes = args.modes.split(',')
    parts = args.parts.split(',')
    committed = {'func': ROOT / 'constraints/func.sdc', 'shift': ROOT / 'constraints/shift.sdc'}
    for path in [Path(args.def_file), views / 'smr.spef', views / 'smr.lef', views / 'smr.v'] + \
            [sdc_dir / f'smr_{mode}.sdc' for mode in modes] + [committed[mode] for mode in modes] + \
            [liberty_dir / f'smr_{CORNERS[corner].lower()}.lib' for corner in corners]:
        if not path.exists():
            raise CheckError(f'missing {path}')

    # the views were written without port drivers
    # scan_en is left free in shift, because a clock gate whose test enable is held at 1 passes no rising
    # edge in the timer, which would leave the chains behind the gates untimed
    for mode in modes:
        lines = (sdc_dir / f'smr_{mode}.sdc').read_text().splitlines()
        kept = [line for line in lines if not line.startswith('set_driving_cell')
                and not (mode == 'shift' and line.startswith('set_case_analysis 1 [get_ports scan_en]'))]
        (out / f'{mode}.sdc').write_text('\n'.join(kept) + '\n')
    wrapper(views / 'smr.v', out / 'smr_top.v')

    # liberty against the layout at every corner, and the standalone constraints against the committed ones
    # where their numbers were taken, setup at SS and hold at FF
    jobs = []
    for corner in corners:
        lefs, libs = kit_files(corner)
        for mode in modes:
            paths = FUNC_PATHS if mode == 'func' else SHIFT_PATHS
            common = {'PLATFORM_DIR': str(platform_dir()), 'VIEWS_TREE_BUILT': '0',
                      'VIEWS_PATHS': ' '.join(f'{{{start}}} {{{end}}}' for start, end in paths)}
            layout = dict(common, VIEWS_SIDE='routed', VIEWS_LEFS=' '.join(map(str, lefs)),
                          VIEWS_LIBS=' '.join(map(str, libs)), VIEWS_DEF=str(Path(args.def_file).resolve()),
                          VIEWS_SPEF=str((views / 'smr.spef').resolve()))
            if 'liberty' in parts:
                jobs.append((mode, corner, 'routed', dict(layout, VIEWS_SDC=str(out / f'{mode}.sdc'))))
                jobs.append((mode, corner, 'liberty', dict(
                    common, VIEWS_SIDE='liberty', VIEWS_LEF=str((views / 'smr.lef').resolve()),
                    VIEWS_LIBERTY=str((liberty_dir / f'smr_{CORNERS[corner].lower()}.lib').resolve()),
                    VIEWS_WRAPPER=str(out / 'smr_top.v'), VIEWS_SDC=str(out / f'{mode}.sdc'))))
            if 'constraints' in parts and corner in ('slow', 'fast'):
                # both as committed, scan_en held in shift too, since the arrivals were taken so
                constraint_paths = FUNC_PATHS if mode == 'func' else SHIFT_PATHS + SHIFT_FUNCTIONAL_PATHS
                listed = {'VIEWS_PATHS': ' '.join(f'{{{start}}} {{{end}}}' for start, end in constraint_paths)}
                jobs.append((mode, corner, 'committed', dict(layout, VIEWS_SDC=str(committed[mode]), VIEWS_TREE_BUILT='1',
                                                             **listed)))
                jobs.append((mode, corner, 'standalone', dict(layout, VIEWS_SDC=str((sdc_dir / f'smr_{mode}.sdc').resolve()),
                                                              **listed)))
    for mode, corner, side, environment in jobs:
        environment['VIEWS_OUT'] = str(out / f'{mode}_{corner}_{side}.txt')
        Path(environment['VIEWS_OUT']).unlink(missing_ok=True)

    # two layouts at a time
    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(lambda job: session(job[3], out / f'{job[0]}_{job[1]}_{job[2]}.log'), jobs))
    for (mode, corner, side, environment), code in zip(jobs, codes):
        if code != 0:
            raise CheckError(f'the {side} session of {mode} at {corner} ended with exit {code}, see {out}/{mode}_{corner}_{side}.log')

    slacks = {}
    for mode, corner, side, environment in jobs:
        listed = environment['VIEWS_PATHS'].replace('{', '').replace('}', '').split()
        slacks[(mode, corner, side)] = read_slacks(Path(environment['VIEWS_OUT']), list(zip(listed[::2], listed[1::2])))
    liberty_pairs, constraint_pairs = [], []
    for (mode, corner, side), found in slacks.items():
        for (start, end, delay), slack in found.items():
            check = 'setup' if delay == 'max' else 'hold'
            if delay == 'min' and (start, end) in NO_HOLD:
                continue
            if side == 'liberty':
                liberty_pairs.append((mode, corner, start, end, check, slacks[(mode, corner, 'routed')][(start, end, delay)], slack))
            elif side == 'standalone' and (delay == 'max') == (corner == 'slow'):
                constraint_pairs.append((mode, corner, start, end, check, slacks[(mode, corner, 'committed')][(start, end, delay)], slack))

    report = []
    misses = 0
    if 'liberty' in parts:
        misses += compare('Liberty against the routed layout, both with the standalone constraints', liberty_pairs,
                          TOLERANCE_PS, report)
    if 'constraints' in parts and constraint_pairs:
        # in shift the timer leaves the chains behind held clock gates untimed, alike on both sides
        misses += compare('standalone constraints against the committed ones, on the routed layout', constraint_pairs,
                          NUMBERS_PS, report, untimed_pass=True)
    print('\n'.join(report))
    (out / 'report.txt').write_text('\n'.join(report) + '\n')
    return FAILED if misses else 0


if __name__ == '__main__':
    run_main(main)
