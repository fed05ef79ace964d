import argparse
import json
import os
import re
import shlex
import subprocess
from pathlib import Path

from check_support import (FAILED, ROOT, CheckError, Netlist, build_dir, command_template, final_database, kit_lefs,
                           macro_models, netlist_of, openroad_command, platform_dir, read_pin_directions, run_main,
                           simulate, write_cell_models)

# each run marks its window with these two FIGURE lines
WINDOWS = ['idle=+test=idle:power_from_ns:power_to_ns', 'ingest=+test=ingest:power_from_ns:power_to_ns',
           'workload=+test=workload:power_from_ns:power_to_ns']
RATIOS = ['idle/workload:15', 'ingest/workload:30']

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
SCOPE = ('smr_tb', 'dut')


# saif

def read_saif(path):
    text = Path(path).read_text()
    tokens = SAIF_TOKEN.findall(text)
    duration = None
    nets = {}
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            keyword = tokens[index + 1]
            if keyword == 'DURATION':
                duration = int(tokens[index + 2])
            if keyword == 'INSTANCE':
                stack.append(unescape(tokens[index + 2]))
                index += 3
                continue
            inside = [item for item in stack if item is not None]
            if stack and stack[-1] is None and tuple(inside) == SCOPE and tokens[index + 2] == '(':
                values = {}
                position = index + 2
                while tokens[position] == '(':
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                nets[unescape(keyword)] = values
                index = position + 1
                continue
            stack.append(None)
            index += 2
            continue
        if token == ')' and stack:
            stack.pop()
        index += 1
    if duration is None or not nets:
        raise CheckError(f'{path} holds no activity for {"/".join(SCOPE)}')
    return duration, nets


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def escape(name):
    # the power tool's reader takes dots and dollars as they are, and brackets only escaped
    return re.sub(r'([^A-Za-z0-9_.$])', r'\\\1', name)


# the simulator writes the activity of nets and the power tool reads that of pins
def write_pin_saif(netlist, duration, nets, path):
    def entry(name, values):
        return (f'({escape(name)} (T0 {values.get("T0", 0)}) (T1 {values.get("T1", 0)}) '
                f'(TX {values.get("TX", 0)}) (TC {values.get("TC", 0)}))')

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {duration})', f'(INSTANCE {SCOPE[0]}', f'(INSTANCE {SCOPE[1]}', '(NET']
    missing = 0
    for port in netlist.ports:
        if port in nets:
            lines.append(entry(port, nets[port]))
    lines.append(')')
    for name, (_, pins) in netlist.instances.items():
        body = []
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit is None or bit.startswith("1'b"):
                    continue
                net = netlist.net(bit)
                values = nets.get(net) or nets.get(bit)
                if values is None:
                    missing += 1
                    continue
                label = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - position}]'
                body.append(entry(label, values))
        if body:
            lines += [f'(INSTANCE {escape(name)}', '(NET', *body, ')', ')']
    lines += [')', ')', ')']
    Path(path).write_text('\n'.join(lines) + '\n')
    return missing


# windows

def figure(log, name):
    if re.fullmatch(r'[0-9.]+', name):
        return float(name)
    values = re.findall(rf'^FIGURE {re.escape(name)} ([0-9.eE+-]+)\s*$', log, flags=re.M)
    if not values:
        raise CheckError(f'the bench printed no "FIGURE {name} <ns>" line')
    return float(values[-1])


def parse_window(text):
    # name=plusargs:from:to, with the plusargs' own '=' kept
    name, rest = text.split('=', 1)
    plusargs, start, end = rest.rsplit(':', 2)
    return name, plusargs.split(), start, end


# power reports

def read_power_report(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f'missing power report {path}')
    text = path.read_text()
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            groups[words[0]] = float(words[4])
    sources = dict((name, int(count)) for name, count in re.findall(r'^(\w+)\s+(\d+)\s*$', text, flags=re.M))
    if 'Total' not in groups or 'Macro' not in groups or 'unannotated' not in sources:
        raise CheckError(f'{path} holds no power or annotation figures')
    unannotated = sources.pop('unannotated')
    return groups, sum(sources.values()), unannotated


def judge(reports, limits, least_annotated):
    figures = {}
    for name, path in reports.items():
        groups, annotated, unannotated = read_power_report(path)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        if share < least_annotated:
            raise CheckError(f'{name}: only {share:.1f}% of the pins have activity from the simulation')
        # the groups are summed, since the total less the macros loses the digits of a small figure
        cells = sum(value for group, value in groups.items() if group not in ('Macro', 'Total'))
        figures[name] = {'cells_mw': 1e3 * cells, 'macro_mw': 1e3 * groups['Macro'],
                         'clock_mw': 1e3 * groups.get('Clock', 0.0), 'annotated_pct': share}
    print(f'{"window":10} {"cells mW":>10} {"clock mW":>10} {"macros mW":>10} {"annotated":>10}')
    for name, values in figures.items():
        print(f'{name:10} {values["cells_mw"]:10.3f} {values["clock_mw"]:10.3f} {values["macro_mw"]:10.3f} '
              f'{values["annotated_pct"]:9.1f}%')
    failed = False
    for name, reference, limit in limits:
        if name not in figures or reference not in figures:
            raise CheckError(f'no figure for the ratio {name}/{reference}')
        if figures[reference]['cells_mw'] <= 0:
            raise CheckError(f'{reference} shows no standard-cell power')
        ratio = 100.0 * figures[name]['cells_mw'] / figures[reference]['cells_mw']
        figures[name][f'ratio_to_{reference}_pct'] = ratio
        verdict = 'met' if ratio <= limit else 'MISSED'
        print(f'{name}/{reference} {ratio:.1f}% (at most {limit:.0f}%) {verdict}')
        failed |= ratio > limit
    return figures, failed


def main():
    parser = argparse.ArgumentParser(description='standard-cell power at TT for the bench workloads')
    parser.add_argument('--def', dest='def_file', help='database of the layout, as DEF (default: the final one)')
    parser.add_argument('--netlist', help='netlist written from that database (default: written here)')
    parser.add_argument('--spef', help='parasitics (default: the SPEF beside eco.def or final.def, else estimated from the '
                        'placement)')
    parser.add_argument('--sdc', default='constraints/func.sdc')
    parser.add_argument('--sim', help='command template of the gate-level simulator (default: $SIM_GATE_RUN)')
    parser.add_argument('--activity', help='simulator arguments that write the activity of a window '
                        '(default: $SIM_ACTIVITY)')
    parser.add_argument('--window', action='append',
                        help='NAME=PLUSARGS:FROM:TO, FROM and TO being FIGURE names of the bench or times in ns')
    parser.add_argument('--ratio', action='append', help='NAME/REFERENCE:LIMIT in percent')
    parser.add_argument('--least-annotated', type=float, default=95.0)
    parser.add_argument('--out')
    parser.add_argument('--reports', help='judge the power reports in this folder and run nothing')
    args = parser.parse_args()
    args.window = args.window or WINDOWS
    args.ratio = args.ratio or RATIOS
    args.out = args.out or build_dir() / 'own' / 'power'

    limits = []
    for text in args.ratio:
        pair, limit = text.split(':')
        name, reference = pair.split('/')
        limits.append((name, reference, float(limit)))
    windows = [parse_window(text) for text in args.window]
    if not windows:
        raise CheckError('no window given')
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.reports:
        reports = {name: Path(args.reports) / f'{name}_power.rpt' for name, *_ in windows}
    else:
        args.sim = args.sim or command_template('SIM_GATE_RUN')
        args.activity = args.activity or command_template('SIM_ACTIVITY')
        if not args.def_file:
            args.def_file = final_database()
            spef = args.def_file.with_suffix('.spef')
            if args.def_file.name in ('eco.def', 'final.def') and spef.exists() and not args.spef:
                args.spef = spef
        args.netlist = args.netlist or netlist_of(args.def_file, out)
        for path in (args.def_file, args.netlist) + ((args.spef,) if args.spef else ()):
            if not Path(path).exists():
                raise CheckError(f'missing {path}')
        print(f'database {args.def_file}, parasitics {args.spef or "estimated from the placement"}')
        netlist = Netlist(args.netlist)
        netlist.connect(read_pin_directions(kit_lefs()))
        files = write_cell_models(out / 'cells') + [Path(args.netlist).resolve()] + macro_models()
        files.append(ROOT / 'tb/smr_tb.sv')

        pin_saifs = {}
        for name, plusargs, start_name, end_name in windows:
            code, log = simulate(args.sim, 'smr_tb', files, plusargs, out / f'{name}_bench.log')
            if code != 0 or 'BENCH PASS' not in log:
                raise CheckError(f'{name}: the bench does not pass on the netlist (see {out / f"{name}_bench.log"})')
            start = figure(log, start_name)
            end = figure(log, end_name)
            if not 0 <= start < end:
                raise CheckError(f'{name}: the window {start} to {end} ns is empty')
            saif = out / f'{name}_nets.saif'
            activity = args.activity.format(file=saif, scope='.'.join(SCOPE), from_ps=round(start * 1000),
                                            to_ps=round(end * 1000))
            simulate(args.sim, 'smr_tb', files, plusargs + shlex.split(activity), out / f'{name}_activity.log')
            if not saif.exists():
                raise CheckError(f'{name}: the simulator wrote no activity (see {out / f"{name}_activity.log"})')
            duration, nets = read_saif(saif)
            if abs(duration - (end - start) * 1000) > 1000:
                raise CheckError(f'{name}: the activity covers {duration} ps, the window {end - start} ns')
            pin_saifs[name] = out / f'{name}_pins.saif'
            missing = write_pin_saif(netlist, duration, nets, pin_saifs[name])
            unknown = 100.0 * sum(values.get('TX', 0) for values in nets.values()) / (duration * len(nets))
            print(f'{name}: window {start:.1f} to {end:.1f} ns, {len(nets)} nets, {missing} pins without activity, '
                  f'{unknown:.2f}% of the net time unknown')

        # one session a window, side by side on one thread each
        sessions = []
        for name, saif in pin_saifs.items():
            environment = dict(os.environ, OWN_DEF=str(Path(args.def_file).resolve()), OWN_SDC=str(ROOT / args.sdc),
                               OWN_SPEF=str(Path(args.spef).resolve()) if args.spef else '',
                               OWN_WINDOWS=f'{name} {saif.resolve()}', OWN_REPORTS=str(out.resolve()),
                               PLATFORM_DIR=str(platform_dir()))
            command = openroad_command(threads=1) + [str(ROOT / 'flow/checks/own_power.tcl')]
            log = (out / f'{name}_power.log').open('w')
            sessions.append((name, log, subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log,
                                                         stderr=subprocess.STDOUT)))
        failed_runs = []
        for name, log, session in sessions:
            if session.wait() != 0:
                failed_runs.append(str(out / f'{name}_power.log'))
            log.close()
        if failed_runs:
            raise CheckError(f'the power run failed (see {", ".join(failed_runs)})')
        reports = {name: out / f'{name}_power.rpt' for name in pin_saifs}

    figures, failed = judge(reports, limits, args.least_annotated)
    (out / 'power.json').write_text(json.dumps(figures, indent=2) + '\n')
    if failed:
        print('FAIL: a power ratio is over its limit')
        return FAILED
    print('PASS')
    return 0


if __name__ == '__main__':
    run_main(main)
