#!/usr/bin/env python3
"""Tables of a clock-period study: failing setup endpoints by cause at SS, hold at FF and leakage at TT."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = r'-?\d+\.\d+(?:e[-+]\d+)?'
POINT = re.compile(rf'^\s*({NUMBER})\s+({NUMBER}) [v^] (\S+) \((\S+)\)$')
CAPTURE_PIN = re.compile(rf'^\s+({NUMBER}) [v^] (\S+) \((\S+)\)$')
STEP = re.compile(rf'^\s*({NUMBER})\s+({NUMBER}) (?:[v^] |  )\s*(clock \S+ \((?:rise|fall) edge\)'
                  r'|clock network delay \((?:propagated|ideal)\)|input external delay|output external delay'
                  r'|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism|library setup time'
                  r'|library hold time|max_delay|min_delay|time borrowed from endpoint|time given to startpoint)$')
TOTAL = re.compile(rf'^\s+({NUMBER})\s+data (arrival|required) time$')
SLACK = re.compile(rf'^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$')
NAMED = re.compile(r'^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$')
KIND = re.compile(r'^\s+\((.*)\)$')
CLOCKED = re.compile(r'clocked by (\S+)$')
SUMMARY = re.compile(rf'^(worst slack|tns) (max|min) ({NUMBER})$')
POWER_ROW = re.compile(rf'^\s*({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+)$')
POWER_GROUP = re.compile(rf'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER}) ({NUMBER}) ({NUMBER}) '
                         rf'({NUMBER})\s+{NUMBER}%$')
POWER_HEADER = re.compile(r'^\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$|^\s+Power\s+Power\s+Power\s+Power'
                          r' \(Watts\)$|^\s+\d+\.\d+%\s+\d+\.\d+%\s+\d+\.\d+%$')
RULE = re.compile(r'^-{20,}$')

CLASSES = ['macro clock-gate enables', 'bank loop', 'multipliers', 'pose broadcast and stall', 'clock-gate enables',
           'SRAM inputs and outputs', 'point stream ports', 'map stream ports', 'interrupt port', 'AXI4-lite ports',
           'scan ports', 'reset ports', 'AXI paths', 'rest']

# registers that take a multiplier's product
PRODUCT = re.compile(r'^(u_transform\.g_five\.product(_r20)?|u_deskew\.u_transform\.g_three\.product'
                     r'|u_jacobian\.product(_3|_qx_ny)?|u_accum\.g_multiplier\[\d+\]\.product'
                     r'|u_deskew\.g_term\[\d+\]\.delta)\[')
# the pose of the sweep and the interpolated pose of the deskew unit, read by the transforms
POSE = re.compile(r'^(u_regs\.current_[rt]|u_deskew\.g_term\[\d+\]\.(high|low))\[')
TRANSFORM = re.compile(r'^(u_transform|u_deskew\.u_transform)\.')
# registers behind the room, busy, hold, retire and ready signals that stop a unit upstream
STALL = re.compile(r'^(u_map_bank\d\.room|u_inflight\.reserved\[\d+\]|u_map_mgr\.(command_valid|port_valid|ready)'
                   r'|u_issue\.(start_pending|iter_busy)|u_deskew\.pt_ready_reg|u_accum\.retire)\$')
BANK = re.compile(r'^(u_map_bank\d)\.')
BANKS = [f'u_map_bank{index}' for index in range(4)]
MACRO_GATE = re.compile(r'^memory (\S+) gate (\S+)$')
PORT_GROUPS = [('point stream ports', re.compile(r'^pt_')), ('map stream ports', re.compile(r'^map_')),
               ('interrupt port', re.compile(r'^irq$')), ('AXI4-lite ports', re.compile(r'^s_axi_')),
               ('scan ports', re.compile(r'^scan_')), ('reset ports', re.compile(r'^(rst_n|axi_rst_n)$'))]
VT_SUFFIX = re.compile(r'_(R|L|SL)$')
VT_NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}


class DumpError(Exception):
    pass


class TimingPath:
    def __init__(self, start, start_kind):
        self.start, self.start_kind = start, start_kind
        self.end = self.end_kind = self.slack = None
        self.pins = []

    def clocks(self):
        return [match.group(1) for match in (CLOCKED.search(kind or '') for kind in (self.start_kind, self.end_kind))
                if match]

    def end_pin(self):
        return self.pins[-1][2]


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def read_sections(path, expected):
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f'cannot read {path}: {error}')
        sys.exit(2)
    sections, name = {}, None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith('== '):
            name = line[3:]
            if name in sections:
                raise DumpError(f'{path}:{number}: section {name} twice')
            sections[name] = []
        elif name is None:
            raise DumpError(f'{path}:{number}: line before the first section: {line!r}')
        else:
            sections[name].append((number, line))
    names = list(sections)
    if names != expected:
        raise DumpError(f'{path}: sections {names}, where {expected} are due')
    if sections['end']:
        raise DumpError(f'{path}: lines after the end')
    return sections


def read_summary(path, lines, side):
    found = {}
    for number, line in lines:
        match = SUMMARY.match(line)
        if not match or match.group(2) != side:
            raise DumpError(f'{path}:{number}: unparsed summary line {line!r}')
        found[match.group(1)] = float(match.group(3))
    if sorted(found) != ['tns', 'worst slack']:
        raise DumpError(f'{path}: the summary lacks the worst slack or the tns')
    return found['worst slack'], found['tns']


def read_paths(path, lines):
    """Every path of a section, with the pins of its data path as (delay, arrival, pin, cell)."""
    paths, current, stage, pending = [], None, None, None
    for number, line in lines:
        where = f'{path}:{number}'
        named = NAMED.match(line)
        if pending:
            if not KIND.match(line):
                raise DumpError(f'{where}: no kind after the {pending}: {line!r}')
            setattr(current, pending, KIND.match(line).group(1))
            pending = None
        elif line == 'No paths found.' and stage is None and not paths:
            stage = 'none'
        elif named and named.group(1) == 'Startpoint':
            if current is not None or stage == 'none':
                raise DumpError(f'{where}: a path starts out of place')
            current, stage = TimingPath(named.group(2), named.group(3)), 'header'
            pending = None if named.group(3) else 'start_kind'
        elif named:
            if current is None or current.end is not None:
                raise DumpError(f'{where}: an endpoint out of place')
            current.end, current.end_kind = named.group(2), named.group(3)
            pending = None if named.group(3) else 'end_kind'
        elif not line.strip() or RULE.match(line):
            continue
        elif current is None:
            raise DumpError(f'{where}: unparsed line between paths: {line!r}')
        elif stage == 'header' and re.match(r'^Path (Group|Type): ', line):
            continue
        elif stage == 'header' and line.strip() == 'Delay     Time   Description' and current.end:
            stage = 'arrival'
        elif stage == 'arrival' and POINT.match(line):
            delay, time, pin, cell = POINT.match(line).groups()
            current.pins.append((float(delay), float(time), pin, cell))
        elif stage in ('arrival', 'required') and STEP.match(line):
            continue
        elif stage == 'required' and CAPTURE_PIN.match(line):
            continue
        elif TOTAL.match(line):
            which = TOTAL.match(line).group(2)
            if (stage, which) == ('arrival', 'arrival'):
                stage = 'required'
            elif (stage, which) == ('required', 'required'):
                stage = 'totals'
            elif stage != 'totals':
                raise DumpError(f'{where}: data {which} time out of place')
        elif stage == 'totals' and SLACK.match(line) and current.pins:
            current.slack = float(SLACK.match(line).group(1))
            paths.append(current)
            current, stage = None, None
        else:
            raise DumpError(f'{where}: unparsed line {line!r}')
    if current is not None or pending:
        raise DumpError(f'{path}: the last path of a section is cut off')
    if stage != 'none' and not paths:
        raise DumpError(f'{path}: a section holds neither paths nor "No paths found."')
    return paths


def worst_by_endpoint(paths):
    ends = {}
    for path in paths:
        pin = path.end_pin()
        if pin not in ends or path.slack < ends[pin].slack:
            ends[pin] = path
    return ends


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return None


def classify(path, gates):
    start = path.start
    start_port = path.start_kind is not None and path.start_kind.startswith('input port')
    end_port = path.end_kind is not None and path.end_kind.startswith('output port')
    end_pin, end_cell = path.pins[-1][2:]
    end = instance(end_pin)
    first_cell = path.pins[0][3]

    # a memory's own gate comes before the bank loop, whose class keeps the read, the compares and the next row
    if end_cell.startswith('ICG') and end_pin.endswith('/ENA') and end in gates:
        return 'macro clock-gate enables'
    bank = BANK.match(start)
    if not start_port and not end_port and bank and end.startswith(bank.group(1) + '.'):
        return 'bank loop'
    if PRODUCT.match(end):
        return 'multipliers'
    if not end_port and ((POSE.match(start) and TRANSFORM.match(end)) or STALL.match(start)):
        return 'pose broadcast and stall'
    if end_cell.startswith('ICG') and end_pin.endswith('/ENA'):
        return 'clock-gate enables'
    if end_cell.startswith('fakeram7_') or first_cell.startswith('fakeram7_'):
        return 'SRAM inputs and outputs'
    if start_port or end_port:
        port = start if start_port else path.end
        group = port_group(port)
        if group is None:
            raise DumpError(f'port {port} is in no port group')
        return group
    if 'axi_clk' in path.clocks():
        return 'AXI paths'
    return 'rest'


def split_delay(path):
    """Cell arcs and wires from the startpoint pin to the endpoint pin."""
    pins = path.pins
    sram = cells = wires = 0.0
    depth = 0
    for before, after in zip(pins, pins[1:]):
        if instance(before[2]) == instance(after[2]) and after[3] not in ('in', 'out'):
            depth += 1
            if after[3].startswith('fakeram7_'):
                sram += after[0]
            else:
                cells += after[0]
        else:
            wires += after[0]
    total = pins[-1][1] - pins[0][1]
    if abs(sram + cells + wires - total) > 0.002 * len(pins) + 0.01:
        raise DumpError(f'the arcs of the path to {pins[-1][2]} do not add up to its data path')
    vt = {name: set() for name in VT_NAMES.values()}
    for delay, time, pin, cell in pins:
        if cell in ('in', 'out') or cell.startswith('fakeram7_'):
            continue
        match = VT_SUFFIX.search(cell)
        if not match:
            raise DumpError(f'cell {cell} has no threshold suffix')
        vt[VT_NAMES[match.group(1)]].add(instance(pin))
    return total, sram, cells, wires, depth, {name: len(found) for name, found in vt.items()}


def check_total(label, ours, theirs, count):
    if abs(ours - theirs) > 0.0006 * max(count, 1) + 0.002:
        raise DumpError(f'{label}: the paths add up to {ours:.3f} ps, where the timer gives {theirs:.3f} ps')


def read_macro_gates(path, lines):
    gates = {}
    for number, line in lines:
        match = MACRO_GATE.match(line)
        if not match:
            raise DumpError(f'{path}:{number}: unparsed memory line {line!r}')
        gates[match.group(1)] = None if match.group(2) == 'none' else match.group(2)
    if not gates:
        raise DumpError(f'{path}: no memory in the macro gates')
    return gates


def setup_tables(path):
    sections = read_sections(path, ['summary', 'worst', 'failing', 'macro gates', 'macro gate enables']
                             + [f'bank loop {bank}' for bank in BANKS] + ['end'])
    worst, tns = read_summary(path, sections['summary'], 'max')
    worst_paths = read_paths(path, sections['worst'])
    failing = [end for end in worst_by_endpoint(read_paths(path, sections['failing'])).values() if end.slack < 0]
    overall = min(worst_paths, key=lambda item: item.slack)
    check_total(f'{path} worst slack', overall.slack, worst, 1)
    check_total(f'{path} tns', sum(end.slack for end in failing), tns, len(failing))

    # the worst path into each memory's gate, met or not
    memories = read_macro_gates(path, sections['macro gates'])
    gates = {gate for gate in memories.values() if gate}
    enables = {}
    if gates:
        for gate, enable in worst_by_endpoint(read_paths(path, sections['macro gate enables'])).items():
            if not gate.endswith('/ENA') or instance(gate) not in gates:
                raise DumpError(f'{path}: a path to {gate} among the macro gate enables')
            enables[instance(gate)] = enable
    elif any(line.strip() for number, line in sections['macro gate enables']):
        raise DumpError(f'{path}: macro gate enables with no macro gate')

    banks = {}
    for bank in BANKS:
        paths = read_paths(path, sections[f'bank loop {bank}'])
        if len(paths) > 1:
            raise DumpError(f'{path}: {len(paths)} paths for the bank loop of {bank}')
        banks[bank] = paths[0] if paths else None

    classes = {name: [] for name in CLASSES}
    for end in failing:
        classes[classify(end, gates)].append(end)

    # each failing gate enable is the worst path into that gate, and no bank loop endpoint is worse than the worst
    # path within its bank
    found = {instance(end.end_pin()): end.slack for end in classes['macro clock-gate enables']}
    due = {gate: enable.slack for gate, enable in enables.items() if enable.slack < 0}
    if sorted(found) != sorted(due) or any(abs(found[gate] - due[gate]) > 0.002 for gate in found):
        raise DumpError(f'{path}: the failing macro gate enables {found} are not those of their own report {due}')
    if classes['bank loop']:
        inside = [loop.slack for loop in banks.values() if loop]
        if not inside or min(inside) > min(end.slack for end in classes['bank loop']) + 0.002:
            raise DumpError(f'{path}: a failing bank loop endpoint is worse than the worst path within a bank')
    return overall, failing, classes, memories, enables, banks


def percent(part, total):
    return f'{part:.1f} ({100 * part / total:.0f}%)' if total else f'{part:.1f}'


def list_table(widths, header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(width) for width in widths)}', '']
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f'   {"*" if index == 0 else " "} - {cell}')
    return lines + ['']


def setup_text(path):
    overall, failing, classes, memories, enables, banks = setup_tables(path)
    tns = sum(end.slack for end in failing)
    lines = ['Setup at SS', '-----------', '',
             f'The worst setup slack is {overall.slack:+.1f} ps, from ``{overall.start}`` to '
             f'``{overall.end_pin()}``. {len(failing)} endpoints fail, with a total negative slack of '
             f'{tns:.1f} ps.', '']
    rows = []
    for name in CLASSES:
        ends = classes[name]
        if name == 'macro clock-gate enables' and enables:
            worst_enable = f'{min(enable.slack for enable in enables.values()):.1f}'
        else:
            worst_enable = ''
        if ends:
            rows.append([name, str(len(ends)), f'{min(end.slack for end in ends):.1f}',
                         f'{sum(end.slack for end in ends):.1f}'])
        else:
            rows.append([name, '0', worst_enable, ''])
    lines += list_table([40, 20, 20, 20], ['Class', 'Failing endpoints', 'Worst (ps)', 'TNS (ps)'], rows)
    lines += macro_gate_text(memories, enables) + bank_loop_text(banks)

    rows = []
    for name in CLASSES:
        if not classes[name]:
            continue
        worst = min(classes[name], key=lambda item: item.slack)
        total, sram, cells, wires, depth, vt = split_delay(worst)
        mix = ' / '.join(str(count) for count in vt.values())
        rows.append([name, f'``{worst.start}`` to ``{worst.end_pin()}``', f'{worst.slack:.1f}', str(depth),
                     f'{total:.1f}', percent(sram, total), percent(cells, total), percent(wires, total), mix])
    if rows:
        lines += ['The worst path of each class, with its data path from the startpoint pin to the endpoint pin',
                  '(delays in ps, derated) and its cells by threshold voltage (RVT / LVT / SLVT):', '']
        lines += list_table([14, 30, 7, 6, 8, 9, 9, 9, 8],
                            ['Class', 'Path', 'Slack', 'Depth', 'Data path', 'SRAM', 'Cells', 'Wires', 'Vt mix'],
                            rows)
    rest = classes['rest']
    if rest:
        groups = {}
        for end in rest:
            register = re.sub(r'\[\d+\]\$_\w+$|\$_\w+$', '', instance(end.end_pin()))
            start = re.sub(r'\[\d+\]\$_\w+$|\$_\w+$', '', end.start)
            groups.setdefault((register, start), []).append(end)
        rows = [[f'``{register}``', f'``{start}``', str(len(ends)), f'{min(end.slack for end in ends):.1f}',
                 str(split_delay(min(ends, key=lambda item: item.slack))[4])]
                for (register, start), ends in sorted(groups.items(), key=lambda item: min(end.slack for end in item[1]))]
        lines += ['The failing endpoints of the rest, by endpoint register and startpoint register (bits joined), with '
                  'the depth of the worst path of each:', '']
        lines += list_table([34, 34, 10, 12, 10], ['Endpoint register', 'Startpoint register', 'Endpoints',
                                                   'Worst (ps)', 'Depth'], rows)
    return lines


def macro_gate_text(memories, enables):
    gated = sorted(memory for memory, gate in memories.items() if gate)
    if not gated:
        return [f'None of the {len(memories)} memories has a clock gate in front of its clock pin, so the class of '
                'macro clock-gate enables is empty.', '']
    lines = [f'{len(gated)} of the {len(memories)} memories have a clock gate. The worst path into the enable of each '
             'gate, met or not (its worst slack is that of the class above):', '']
    rows = []
    for memory in sorted(memories):
        gate = memories[memory]
        if gate is None:
            rows.append([f'``{memory}``', 'none', '', ''])
        elif gate not in enables:
            rows.append([f'``{memory}``', f'``{gate}``', 'no path', ''])
        else:
            enable = enables[gate]
            rows.append([f'``{memory}``', f'``{gate}``', f'{enable.slack:.1f}', f'``{enable.start}``'])
    return lines + list_table([30, 30, 10, 30], ['Memory', 'Clock gate', 'Slack (ps)', 'Startpoint'], rows)


def bank_loop_text(banks):
    rows = []
    for bank, loop in banks.items():
        if loop is None:
            rows.append([f'``{bank}``', 'no path', ''])
        else:
            rows.append([f'``{bank}``', f'{loop.slack:.1f}', f'``{loop.start}`` to ``{loop.end_pin()}``'])
    lines = ['The worst path that starts and ends in each map bank, but for the enable of its memory\'s gate, met or '
             'not:', '']
    return lines + list_table([20, 15, 65], ['Bank', 'Slack (ps)', 'Path'], rows)


def hold_text(path):
    pairs = [(launch, capture) for launch in ('clk', 'axi_clk') for capture in ('clk', 'axi_clk')]
    sections = read_sections(path, ['summary'] + [f'clocks {launch} {capture}' for launch, capture in pairs]
                             + ['failing', 'end'])
    worst, tns = read_summary(path, sections['summary'], 'min')
    failing = [end for end in worst_by_endpoint(read_paths(path, sections['failing'])).values() if end.slack < 0]
    check_total(f'{path} tns', sum(end.slack for end in failing), tns, len(failing))
    rows, slacks = [], []
    for launch, capture in pairs:
        paths = read_paths(path, sections[f'clocks {launch} {capture}'])
        if not paths:
            rows.append([launch, capture, 'no path', ''])
            continue
        best = min(paths, key=lambda item: item.slack)
        slacks.append(best.slack)
        rows.append([launch, capture, f'{best.slack:.1f}', f'``{best.start}`` to ``{best.end_pin()}``'])
    if not slacks:
        raise DumpError(f'{path}: no hold path between the clocks')
    check_total(f'{path} worst slack', min(slacks), worst, 1)
    lines = ['Hold at FF', '----------', '',
             f'The worst hold slack is {worst:+.1f} ps and {len(failing)} endpoints fail. By launch and capture '
             'clock:', '']
    lines += list_table([15, 15, 15, 55], ['Launch', 'Capture', 'Worst (ps)', 'Path'], rows)
    return lines


def read_power_rows(path, lines):
    rows = []
    for number, line in lines:
        if not line.strip() or RULE.match(line) or POWER_HEADER.match(line):
            continue
        match = POWER_ROW.match(line)
        if not match:
            raise DumpError(f'{path}:{number}: unparsed power line {line!r}')
        rows.append((match.group(5), float(match.group(3))))
    return rows


def leakage_text(path):
    groups = ['RVT', 'LVT', 'SLVT', 'physical', 'macros']
    sections = read_sections(path, [f'leakage {group}' for group in groups] + ['power total', 'end'])
    totals = {}
    for number, line in sections['power total']:
        match = POWER_GROUP.match(line)
        if match:
            totals[match.group(1)] = float(match.group(4))
        elif line.strip() and not RULE.match(line) and not POWER_HEADER.match(line):
            raise DumpError(f'{path}:{number}: unparsed power line {line!r}')
    if sorted(totals) != sorted(['Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total']):
        raise DumpError(f'{path}: the power total lacks a group')

    # the timer's group totals differ from the sum over instances in the fifth digit
    leakage = {group: read_power_rows(path, sections[f'leakage {group}']) for group in groups}
    cells = sum(value for group in groups[:-1] for name, value in leakage[group])
    macros = sum(value for name, value in leakage['macros'])
    cells_total = totals['Sequential'] + totals['Combinational'] + totals['Clock']
    if abs(cells - cells_total) > 1e-4 * cells_total or abs(macros - totals['Macro']) > 1e-4 * totals['Macro']:
        raise DumpError(f'{path}: leakage by threshold voltage does not add up to the report total')

    labels = {'physical': 'fill, decap and tap cells', 'macros': 'macros'}
    rows = [[labels.get(group, group), str(len(leakage[group])),
             f'{sum(value for name, value in leakage[group]) * 1e6:.3f}'] for group in groups]
    rows.append(['total', '', f'{(cells + macros) * 1e6:.3f}'])
    lines = ['Leakage at TT', '-------------', '',
             'Leakage of the standard cells by threshold voltage, and of the physical cells and macros apart:', '']
    lines += list_table([40, 25, 35], ['Group', 'Instances', 'Leakage (uW)'], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--setup', required=True, help='path report at SS')
    parser.add_argument('--hold', required=True, help='path report at FF')
    parser.add_argument('--leakage', required=True, help='power report at TT')
    parser.add_argument('--period-ns', required=True)
    parser.add_argument('--layout', required=True, help='name of the layout, for the title')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    period = float(args.period_ns)
    title = f'{args.layout} with clk at {args.period_ns} ns and axi_clk at {2 * period:g} ns'
    try:
        lines = [title, '=' * len(title), '']
        lines += setup_text(args.setup)
        lines += hold_text(args.hold)
        lines += leakage_text(args.leakage)
    except DumpError as error:
        print(f'rejected: {error}')
        sys.exit(1)
    Path(args.out).write_text('\n'.join(lines).rstrip() + '\n')
    print(f'wrote {args.out}')


if __name__ == '__main__':
    main()
