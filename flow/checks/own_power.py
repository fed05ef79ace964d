import argparse
import json
import os
import re
import shlex
import subprocess
from pathlib import Path

from bench_period import bench_period
from check_support import (BUFFER_CELLS, CLOCK_GATE_CELLS, FAILED, FLOP_CELLS, INVERTER_CELLS, ROOT, CheckError,
                           Netlist, build_dir, cell_kind, command_template, final_database, kit_lefs, macro_models,
                           netlist_of, openroad_command, platform_dir, read_pin_directions, run_main, simulate,
                           write_cell_models)

# each run marks its window with these two FIGURE lines
WINDOWS = ['idle=+test=idle:power_from_ns:power_to_ns', 'ingest=+test=ingest:power_from_ns:power_to_ns',
           'workload=+test=workload:power_from_ns:power_to_ns']
RATIOS = ['idle/workload:15', 'ingest/workload:30']
SRAM_BOUNDS = ['idle:1.0']
BLOCK_BOUNDS = ['idle:3.0', 'ingest:4.0', 'workload:32.0']

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
SCOPE = ('smr_tb', 'dut')

CLOCK_PORTS = ('clk', 'axi_clk')
MEMORY_CLOCK = 'clk'
MACROS = re.compile(r'^fakeram7_')
LATCH_CELLS = re.compile(r'^DLL|^DHL')
NET_CLASSES = {'clock': 'clock network', 'register': 'register outputs', 'sram': 'SRAM read data',
               'sram_logic': 'logic on SRAM data', 'logic': 'other logic', 'input': 'input ports', 'tie': 'tie cells',
               'undriven': 'no driver'}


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


# activity by net class

def clock_nets(netlist, ports=CLOCK_PORTS):
    nets = {netlist.net(port) for port in ports if port in netlist.ports}
    if not nets:
        raise CheckError(f'{netlist.path} has none of the clock ports {", ".join(ports)}')
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == 'port':
                continue
            master = cell_kind(netlist.instances[instance][0])[0]
            if CLOCK_GATE_CELLS.match(master) and pin == 'CLK':
                output = netlist.pin_net(instance, 'GCLK')
            elif BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master):
                output = netlist.pin_net(instance, 'Y')
            else:
                continue
            if output and output not in nets:
                nets.add(output)
                pending.append(output)
    return nets


# logic that the read data reaches before any register
def sram_cone(netlist, read_data):
    outputs = {}
    for net, (instance, _) in netlist.drivers.items():
        outputs.setdefault(instance, []).append(net)
    cone = set()
    pending = list(read_data)
    while pending:
        net = pending.pop()
        for instance, _ in netlist.loads.get(net, []):
            if instance == 'port':
                continue
            master = cell_kind(netlist.instances[instance][0])[0]
            if FLOP_CELLS.match(master) or LATCH_CELLS.match(master) or CLOCK_GATE_CELLS.match(master) \
                    or MACROS.match(master):
                continue
            for output in outputs.get(instance, []):
                if output not in cone:
                    cone.add(output)
                    pending.append(output)
    return cone


def classify_nets(netlist):
    classes = {}
    for net, (instance, _) in netlist.drivers.items():
        if instance == 'port':
            classes[net] = ('input', None)
            continue
        master = cell_kind(netlist.instances[instance][0])[0]
        if FLOP_CELLS.match(master) or LATCH_CELLS.match(master):
            classes[net] = ('register', re.sub(r'\[\d+\]', '[*]', re.sub(r'(\[\d+\])?\$_.*$', '', instance)))
        elif master.startswith('TIE'):
            classes[net] = ('tie', None)
        else:
            classes[net] = ('logic', None)

    # the kit's LEF names the bits of a macro's bus, so the read data gets its driver here
    read_data = {}
    for instance, (master, pins) in netlist.instances.items():
        if MACROS.match(master):
            for bit in pins.get('rd_out', []):
                if bit is not None and not bit.startswith("1'b"):
                    read_data[netlist.net(bit)] = instance
    for net in sram_cone(netlist, read_data):
        classes[net] = ('sram_logic', None)
    for net, instance in read_data.items():
        classes[net] = ('sram', instance)
    for net in clock_nets(netlist):
        classes[net] = ('clock', None)
    return classes


def unknown_by_class(netlist, net_classes, duration, nets):
    classes = {name: {'nets': 0, 'unknown_ps': 0, 'whole_window': 0} for name in NET_CLASSES}
    registers = {}
    srams = {}
    for name, values in nets.items():
        kind, owner = net_classes.get(netlist.net(name), ('undriven', None))
        unknown = values.get('TX', 0)
        entry = classes[kind]
        entry['nets'] += 1
        entry['unknown_ps'] += unknown
        if unknown >= duration:
            entry['whole_window'] += 1
            if kind == 'register':
                registers[owner] = registers.get(owner, 0) + 1
        if kind == 'sram':
            srams[owner] = srams.get(owner, 0) + unknown
    total = sum(entry['unknown_ps'] for entry in classes.values())
    for entry in classes.values():
        entry['unknown_pct'] = 100.0 * entry['unknown_ps'] / max(1, duration * entry['nets'])
        entry['share_of_unknown_pct'] = 100.0 * entry['unknown_ps'] / max(1, total)
        del entry['unknown_ps']
    return classes, registers, srams


# the read enable is taken as chip enable less write enable, since every macro's write enable implies its chip enable
def sram_duty(netlist, duration, nets):
    duty = {}
    for instance, (master, _) in netlist.instances.items():
        if not MACROS.match(master):
            continue
        figures = {}
        for pin in ('ce_in', 'we_in'):
            net = netlist.pin_net(instance, pin)
            values = nets.get(net) if net else None
            if values is None:
                raise CheckError(f'no activity for {instance}/{pin}')
            figures[pin] = values
        high = {pin: values.get('T1', 0) for pin, values in figures.items()}
        if high['we_in'] > high['ce_in'] + 1000:
            raise CheckError(f'{instance}: write enable high longer than chip enable, so the read share is unknown')
        duty[instance] = {'chip_enable_pct': 100.0 * high['ce_in'] / duration,
                          'read_pct': 100.0 * max(0, high['ce_in'] - high['we_in']) / duration,
                          'write_enable_pct': 100.0 * high['we_in'] / duration,
                          'enables_unknown_pct': 100.0 * max(values.get('TX', 0) for values in figures.values())
                          / duration}
    if not duty:
        raise CheckError(f'{netlist.path} holds no SRAM macro')
    return duty


def gate_activity(netlist, duration, nets):
    gates = {}
    for instance, (master, _) in netlist.instances.items():
        if CLOCK_GATE_CELLS.match(cell_kind(master)[0]):
            net = netlist.pin_net(instance, 'ENA')
            values = nets.get(net) if net else None
            if values is None:
                raise CheckError(f'no activity for {instance}/ENA')
            gates[instance] = {'open_pct': 100.0 * values.get('T1', 0) / duration,
                               'unknown_pct': 100.0 * values.get('TX', 0) / duration}
    return gates


# edges that reach each memory's clock pin, and its chip enable, for the judgement to read beside the power report
def write_sram_activity(netlist, directions, duration, nets, duty, path):
    core = clock_nets(netlist, (MEMORY_CLOCK,))
    clock = nets.get(netlist.net(MEMORY_CLOCK))
    if clock is None:
        raise CheckError(f'no activity for the port {MEMORY_CLOCK}')
    lines = [f'window_ps {duration}',
             f'clock {MEMORY_CLOCK} toggles {clock.get("TC", 0)} unknown_ps {clock.get("TX", 0)}']
    for instance, entry in duty.items():
        net = netlist.pin_net(instance, 'clk')
        values = nets.get(net) if net else None
        if values is None:
            raise CheckError(f'no activity for {instance}/clk')
        if net not in core:
            raise CheckError(f'{instance}/clk is not reached from the port {MEMORY_CLOCK} through the clock network')
        lines.append(f'sram {instance} toggles {values.get("TC", 0)} unknown_ps {values.get("TX", 0)} '
                     f'chip_enable_pct {entry["chip_enable_pct"]:.4f}')

    # the kit's LEF gives the direction of each bit of a macro's bus
    for instance in duty:
        master, pins = netlist.instances[instance]
        table = directions.get(master, {})
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - position}]'
                if bit is None or bit.startswith("1'b") or table.get(label, table.get(pin)) != 'OUTPUT':
                    continue
                values = nets.get(netlist.net(bit))
                if values is None:
                    raise CheckError(f'no activity for {instance}/{label}')
                lines.append(f'output {instance} {label} toggles {values.get("TC", 0)} '
                             f'unknown_ps {values.get("TX", 0)}')
    Path(path).write_text('\n'.join(lines) + '\n')


def read_sram_activity(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f'missing memory activity {path}')
    duration = None
    clock = None
    srams = {}
    outputs = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'window_ps' and len(words) == 2:
            duration = int(words[1])
        elif words[0] == 'clock' and len(words) == 6 and words[2] == 'toggles' and words[4] == 'unknown_ps':
            clock = {'toggles': int(words[3]), 'unknown_ps': int(words[5])}
        elif words[0] == 'sram' and len(words) == 8 and words[2:7:2] == ['toggles', 'unknown_ps', 'chip_enable_pct']:
            srams[words[1]] = {'toggles': int(words[3]), 'unknown_ps': int(words[5]),
                               'chip_enable_pct': float(words[7])}
        elif words[0] == 'output' and len(words) == 7 and words[3:6:2] == ['toggles', 'unknown_ps']:
            outputs[(words[1], words[2])] = {'toggles': int(words[4]), 'unknown_ps': int(words[6])}
        else:
            raise CheckError(f'{path}: cannot read the line "{line}"')
    if not duration or clock is None or not srams:
        raise CheckError(f'{path} holds no window, clock or memory')
    if clock['toggles'] < 2 or clock['unknown_ps'] > 0:
        raise CheckError(f'{path}: the clock {MEMORY_CLOCK} is stopped or unknown in the window')
    return duration, clock, srams, outputs


# liberty views of the memories

UNIT_PREFIXES = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}


def liberty_group(text, header, path):
    match = re.search(header, text)
    if not match:
        raise CheckError(f'{path}: no group {header}')
    depth = 0
    start = text.index('{', match.end() - 1)
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise CheckError(f'{path}: the group {header} is not closed')


def liberty_numbers(text):
    return [float(value) for value in re.split(r'[\s,]+', text.strip()) if value]


def interpolate(index, values, x):
    # linear between the points and beyond the ends, as the timer reads a one-dimensional table
    if len(values) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and x > index[position]:
        position += 1
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# energy of the clock pin per rising and per falling edge, in J, as a function of the pin's slew in s, and the
# supply of the view
def memory_view(master):
    path = platform_dir() / 'lib' / 'NLDM' / f'{master}.lib'
    if not path.exists():
        raise CheckError(f'missing Liberty view {path}')
    text = re.sub(r'/\*.*?\*/', ' ', path.read_text(), flags=re.S).replace('\\\n', ' ')
    time = re.search(r'time_unit\s*:\s*"([\d.]+)\s*(\w?)s"', text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(\w?)V"', text)
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w?)f\s*\)', text, flags=re.I)
    if not (time and voltage and capacitance):
        raise CheckError(f'{path}: no time, voltage or capacitance unit')
    time_unit = float(time.group(1)) * UNIT_PREFIXES[time.group(2)]
    volt_unit = float(voltage.group(1)) * UNIT_PREFIXES[voltage.group(2)]
    supply = re.search(r'\bnom_voltage\s*:\s*([\d.]+)\s*;', text)
    if not supply:
        raise CheckError(f'{path}: no nom_voltage')
    energy_unit = float(capacitance.group(1)) * UNIT_PREFIXES[capacitance.group(2).lower()] * volt_unit ** 2

    pin = liberty_group(text, r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', path)
    groups = re.findall(r'\binternal_power\s*\(\s*\)', pin)
    if len(groups) != 1:
        raise CheckError(f'{path}: the clk pin has {len(groups)} internal_power groups, where one is read here')
    power = liberty_group(pin, r'\binternal_power\s*\(\s*\)\s*\{', path)
    if re.search(r'\bwhen\s*:', power):
        raise CheckError(f'{path}: the clk internal_power depends on a state, which is not read here')
    tables = {}
    for edge in ('rise', 'fall'):
        header = re.search(rf'\b{edge}_power\s*\(\s*(\w+)\s*\)', power)
        if not header:
            raise CheckError(f'{path}: no clk {edge}_power table')
        table = liberty_group(power, rf'\b{edge}_power\s*\(\s*\w+\s*\)\s*\{{', path)
        values = re.search(r'\bvalues\s*\(\s*"([^)]*)"\s*\)', table)
        index = re.search(r'\bindex_1\s*\(\s*"([^"]*)"\s*\)', table)
        template = header.group(1)
        if template != 'scalar':
            variables = liberty_group(text, rf'\bpower_lut_template\s*\(\s*{template}\s*\)\s*\{{', path)
            if not re.search(r'variable_1\s*:\s*input_transition_time\s*;', variables) or 'variable_2' in variables:
                raise CheckError(f'{path}: the clk {edge}_power table is not indexed by the input slew alone')
            if not index:
                index = re.search(r'\bindex_1\s*\(\s*"([^"]*)"\s*\)', variables)
        if not values:
            raise CheckError(f'{path}: the clk {edge}_power table has no values')
        energies = [value * energy_unit for value in liberty_numbers(values.group(1).replace('"', ' '))]
        slews = [value * time_unit for value in liberty_numbers(index.group(1))] if index else [0.0]
        if len(slews) != len(energies):
            raise CheckError(f'{path}: the clk {edge}_power table has {len(energies)} values for {len(slews)} slews')
        tables[edge] = (slews, energies)
    tables['supply_v'] = float(supply.group(1)) * volt_unit
    return tables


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


NUMBER = re.compile(r'[-+]?\d+(\.\d*)?([eE][-+]?\d+)?')


def read_macro_report(path):
    powers = {}
    pins = {}
    loads = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and all(NUMBER.fullmatch(word) for word in words[:4]):
            powers[words[4]] = dict(zip(('internal', 'switching', 'leakage', 'total'), map(float, words[:4])))
        elif words[:1] == ['clock_pin']:
            if len(words) != 8 or not all(NUMBER.fullmatch(word) for word in words[3:5] + words[6:8]):
                raise CheckError(f'{path}: cannot read the line "{line}"')
            pins[words[1]] = {'master': words[2], 'density': float(words[3]), 'duty': float(words[4]),
                              'origin': words[5], 'slew_rise_s': float(words[6]), 'slew_fall_s': float(words[7])}
        elif words[:1] == ['output_load']:
            if len(words) != 4 or not NUMBER.fullmatch(words[3]):
                raise CheckError(f'{path}: cannot read the line "{line}"')
            loads[(words[1], words[2])] = float(words[3])
    if not pins:
        raise CheckError(f'{path} holds no clock pin of a memory')
    if set(pins) != set(powers):
        raise CheckError(f'{path}: the memories with power ({len(powers)}) are not those with a clock pin line '
                         f'({len(pins)})')
    return powers, pins, loads


# the timer takes the rate of the clock for a clock pin that the clock reaches ungated, whatever the simulation
# says, so its part is taken out again and the pin is charged with the edges that the simulation counted there;
# unknown time on the pin is charged as a clock edge pair every cycle
def sram_power(name, powers, pins, loads, duration, clock, activity, outputs, energies):
    if set(loads) != set(outputs):
        raise CheckError(f'{name}: the memory outputs with a load ({len(loads)}) are not those with activity '
                         f'({len(outputs)})')
    cycles = clock['toggles'] / 2
    period = duration * 1e-12 / cycles
    srams = {}
    for instance, pin in pins.items():
        if instance not in activity:
            raise CheckError(f'{name}: no clock activity for {instance}')
        if pin['master'] not in energies:
            energies[pin['master']] = memory_view(pin['master'])
        tables = energies[pin['master']]
        rise = interpolate(*tables['rise'], pin['slew_rise_s'])
        fall = interpolate(*tables['fall'], pin['slew_fall_s'])
        power = powers[instance]
        tool_clock = (rise + fall) / 2 * pin['density']
        data = power['internal'] - tool_clock
        if data < -1e-6:
            raise CheckError(f'{name}: {instance} has {power["internal"]:.4e} W internal power, less than the '
                             f'{tool_clock:.4e} W of its clock pin at the rate that the tool took')
        data = max(0.0, data)
        edges = activity[instance]
        unknown_cycles = edges['unknown_ps'] * 1e-12 / period
        clock_pin = ((rise + fall) / 2 * edges['toggles'] + (rise + fall) * unknown_cycles) / (duration * 1e-12)

        # outputs, on the known toggles alone
        bits = [key for key in loads if key[0] == instance]
        if not bits:
            raise CheckError(f'{name}: no output load of {instance}')
        switching = sum(0.5 * loads[key] * tables['supply_v'] ** 2 * outputs[key]['toggles'] for key in bits) \
            / (duration * 1e-12)
        output_unknown = sum(outputs[key]['unknown_ps'] for key in bits) / (duration * len(bits))
        srams[instance] = {
            'master': pin['master'], 'clock_pin_mw': 1e3 * clock_pin, 'data_pins_mw': 1e3 * data,
            'switching_mw': 1e3 * switching, 'leakage_mw': 1e3 * power['leakage'],
            'total_mw': 1e3 * (clock_pin + data + switching + power['leakage']),
            'outputs': len(bits), 'output_load_ff': 1e15 * sum(loads[key] for key in bits),
            'output_unknown_pct': 100.0 * output_unknown, 'tool_switching_mw': 1e3 * power['switching'],
            'clock_pct': 100.0 * edges['toggles'] / clock['toggles'],
            'clock_unknown_pct': 100.0 * edges['unknown_ps'] / duration,
            'chip_enable_pct': edges['chip_enable_pct'],
            'clock_rise_pj': 1e12 * rise, 'clock_fall_pj': 1e12 * fall,
            'clock_slew_ps': [1e12 * pin['slew_rise_s'], 1e12 * pin['slew_fall_s']],
            'tool_clock_density': pin['density'], 'tool_clock_origin': pin['origin'],
            'tool_internal_mw': 1e3 * power['internal']}
    return srams


def bounds_of(texts, defaults, kind):
    texts = texts or defaults
    if texts == ['none']:
        return []
    bounds = []
    for text in texts:
        name, _, limit = text.partition(':')
        try:
            bounds.append((kind, name, float(limit)))
        except ValueError:
            raise CheckError(f'cannot read the bound "{text}", which should be NAME:MW')
    return bounds


def judge(reports, limits, bounds, least_annotated, energies):
    figures = {}
    for name, path in reports.items():
        groups, annotated, unannotated = read_power_report(path)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        if share < least_annotated:
            raise CheckError(f'{name}: only {share:.1f}% of the pins have activity from the simulation')
        # the groups are summed, since the total less the macros loses the digits of a small figure
        cells = sum(value for group, value in groups.items() if group not in ('Macro', 'Total'))
        clock = 1e3 * groups.get('Clock', 0.0)
        powers, pins, loads = read_macro_report(path)
        duration, core_clock, activity, outputs = read_sram_activity(Path(path).parent / f'{name}_sram_activity.txt')
        srams = sram_power(name, powers, pins, loads, duration, core_clock, activity, outputs, energies)
        srams_mw = sum(entry['total_mw'] for entry in srams.values())
        figures[name] = {'cells_mw': 1e3 * cells, 'macro_mw': 1e3 * groups['Macro'], 'clock_mw': clock,
                         'clock_share_pct': 100.0 * clock / (1e3 * cells) if cells > 0 else 0.0,
                         'srams_mw': srams_mw, 'block_mw': 1e3 * cells + srams_mw, 'annotated_pct': share,
                         'srams': srams}
    lines = [f'{"window":10} {"cells mW":>10} {"clock mW":>10} {"clock":>7} {"SRAMs mW":>10} {"block mW":>10} '
             f'{"annotated":>10}']
    for name, values in figures.items():
        lines.append(f'{name:10} {values["cells_mw"]:10.3f} {values["clock_mw"]:10.3f} '
                     f'{values["clock_share_pct"]:6.1f}% {values["srams_mw"]:10.3f} {values["block_mw"]:10.3f} '
                     f'{values["annotated_pct"]:9.1f}%')
    failed = False
    for kind, name, limit in bounds:
        if name not in figures:
            raise CheckError(f'no window {name} for the bound on the {kind}')
        value = figures[name][f'{kind}_mw']
        verdict = 'met' if value <= limit else 'MISSED'
        figures[name][f'{kind}_bound_mw'] = limit
        lines.append(f'{"SRAMs" if kind == "srams" else "block"} {name} {value:.3f} mW (at most {limit:.1f} mW) '
                     f'{verdict}')
        failed |= value > limit
    for name, reference, limit in limits:
        if name not in figures or reference not in figures:
            raise CheckError(f'no figure for the ratio {name}/{reference}')
        if figures[reference]['cells_mw'] <= 0:
            raise CheckError(f'{reference} shows no standard-cell power')
        ratio = 100.0 * figures[name]['cells_mw'] / figures[reference]['cells_mw']
        figures[name][f'ratio_to_{reference}_pct'] = ratio
        verdict = 'met' if ratio <= limit else 'MISSED'
        lines.append(f'{name}/{reference} {ratio:.1f}% (at most {limit:.0f}%) {verdict}')
        failed |= ratio > limit
    return figures, failed, lines


def sram_lines(figures, energies):
    lines = ['SRAMs from their Liberty views, mW. The clock pin is charged with the rise and fall energy of the',
             'view\'s clk internal_power at the slews that the timer gives the pin, times the edges that the',
             'simulation counted on the net at the pin over the window, unknown time counted as clocking. The data',
             'pins are the timer\'s internal power of the macro less its clock pin at the rate that the timer took',
             'for it. The outputs are charged with half their load times the square of the view\'s supply for every',
             'known toggle, since the timer gives them no activity. Clock is the share of clk cycles with an edge',
             'at the pin, chip enable the share of the window with ce_in high.', '']
    for name, values in figures.items():
        lines += [f'window {name}: {values["srams_mw"]:.3f} mW, the timer\'s macro group {values["macro_mw"]:.3f} mW',
                  f'  {"SRAM":32} {"clock pin":>10} {"data pins":>10} {"switching":>10} {"leakage":>8} '
                  f'{"total":>8} {"clock":>8} {"clock X":>8} {"chip enable":>12}']
        for instance, entry in values['srams'].items():
            lines.append(f'  {instance:32} {entry["clock_pin_mw"]:10.3f} {entry["data_pins_mw"]:10.3f} '
                         f'{entry["switching_mw"]:10.3f} {entry["leakage_mw"]:8.3f} {entry["total_mw"]:8.3f} '
                         f'{entry["clock_pct"]:7.2f}% {entry["clock_unknown_pct"]:7.2f}% '
                         f'{entry["chip_enable_pct"]:11.2f}%')
        rates = {}
        for entry in values['srams'].values():
            key = (entry['tool_clock_density'], entry['tool_clock_origin'])
            rates[key] = rates.get(key, 0) + 1
        lines += [f'  timer\'s rate on the clock pins: ' +
                  ', '.join(f'{density:.4e} edges/s ({origin}) on {count} pins'
                            for (density, origin), count in sorted(rates.items())), '']
    lines.append('clock pin energy per edge, at the slews of the pins')
    masters = {}
    for values in figures.values():
        for entry in values['srams'].values():
            masters.setdefault(entry['master'], []).append(entry)
    for master, entries in sorted(masters.items()):
        rise = [entry['clock_rise_pj'] for entry in entries]
        fall = [entry['clock_fall_pj'] for entry in entries]
        slews = [slew for entry in entries for slew in entry['clock_slew_ps']]
        table = [1e12 * slew for slew in energies[master]['rise'][0] + energies[master]['fall'][0]]
        lines.append(f'  {master}: rise {min(rise):.4f} to {max(rise):.4f} pJ, fall {min(fall):.4f} to '
                     f'{max(fall):.4f} pJ, slews {min(slews):.1f} to {max(slews):.1f} ps (table {min(table):.1f} to '
                     f'{max(table):.1f} ps, linear beyond)')
    return lines + ['']


def sram_share(activity):
    return sum(activity['classes'][kind]['share_of_unknown_pct'] for kind in ('sram', 'sram_logic'))


def activity_lines(name, activity):
    lines = [f'window {name}: {activity["from_ns"]:.0f} to {activity["to_ns"]:.0f} ns, {activity["nets"]} nets, '
             f'{activity["unknown_pct"]:.2f}% of the net time unknown', '',
             f'  {"net class":18} {"nets":>7} {"unknown":>8} {"of all X":>9} {"X whole window":>15}']
    for kind, entry in activity['classes'].items():
        if entry['nets']:
            lines.append(f'  {NET_CLASSES[kind]:18} {entry["nets"]:7} {entry["unknown_pct"]:7.2f}% '
                         f'{entry["share_of_unknown_pct"]:8.1f}% {entry["whole_window"]:15}')
    outside = 100.0 - sram_share(activity)
    if outside < 0.05:
        lines += ['  all of it lies in the SRAM read data and the logic that the data reaches before a register,',
                  '  which the memory model leaves unknown after each cycle without chip enable']
    else:
        lines.append(f'  {outside:.1f}% of it lies outside the SRAM read data and the logic on it')
    registers = sorted(activity['unknown_registers'].items(), key=lambda item: (-item[1], item[0]))
    if registers:
        lines += ['', '  registers unknown for the whole window, by RTL register (bits)']
        lines += [f'    {owner} {count}' for owner, count in registers[:20]]
        if len(registers) > 20:
            lines.append(f'    {len(registers) - 20} more registers, '
                         f'{sum(count for _, count in registers[20:])} bits')
    gates = activity['gates']
    opened = sorted((values['open_pct'], name) for name, values in gates.items() if values['open_pct'] > 0)
    unknown = sum(1 for values in gates.values() if values['unknown_pct'] > 0)
    lines += ['', f'  clock gates {len(gates)}, open at some time {len(opened)}, enable unknown at some time {unknown}']
    lines += [f'    {name} open {share:.2f}%' for share, name in reversed(opened[-8:])]
    lines += ['', f'  {"SRAM":36} {"chip enable":>12} {"read":>8} {"write":>8} {"enables X":>10} {"read data X":>12}']
    for instance, duty in activity['sram'].items():
        lines.append(f'  {instance:36} {duty["chip_enable_pct"]:11.2f}% {duty["read_pct"]:7.2f}% '
                     f'{duty["write_enable_pct"]:7.2f}% {duty["enables_unknown_pct"]:9.2f}% '
                     f'{duty["read_data_unknown_pct"]:11.2f}%')
    return lines + ['']


def main():
    parser = argparse.ArgumentParser(description='standard-cell and SRAM power at TT for the bench workloads')
    parser.add_argument('--def', dest='def_file', help='database of the layout, as DEF (default: the final one)')
    parser.add_argument('--netlist', help='netlist written from that database (default: written here)')
    parser.add_argument('--spef', help='parasitics (default: the SPEF beside eco.def or final.def, else estimated from the '
                        'placement)')
    parser.add_argument('--sdc', default='constraints/func.sdc')
    parser.add_argument('--design', default=os.environ.get('DESIGN_JSON', str(ROOT / 'design.json')),
                        help='design.json whose clocks give the bench its period (default: $DESIGN_JSON)')
    parser.add_argument('--sim', help='command template of the gate-level simulator (default: $SIM_GATE_RUN)')
    parser.add_argument('--activity', help='simulator arguments that write the activity of a window '
                        '(default: $SIM_ACTIVITY)')
    parser.add_argument('--window', action='append',
                        help='NAME=PLUSARGS:FROM:TO, FROM and TO being FIGURE names of the bench or times in ns')
    parser.add_argument('--ratio', action='append', help='NAME/REFERENCE:LIMIT in percent, or none')
    parser.add_argument('--sram-bound', action='append',
                        help=f'NAME:MW, the most that the SRAMs may draw in window NAME, or none '
                        f'(default: {" ".join(SRAM_BOUNDS)})')
    parser.add_argument('--block-bound', action='append',
                        help=f'NAME:MW, the most that standard cells and SRAMs may draw in window NAME, or none '
                        f'(default: {" ".join(BLOCK_BOUNDS)})')
    parser.add_argument('--least-annotated', type=float, default=95.0)
    parser.add_argument('--out')
    parser.add_argument('--reports', help='judge the power reports in this folder and run nothing')
    args = parser.parse_args()
    args.window = args.window or WINDOWS
    args.ratio = args.ratio or RATIOS
    args.out = args.out or build_dir() / 'own' / 'power'

    limits = []
    for text in ([] if args.ratio == ['none'] else args.ratio):
        pair, limit = text.split(':')
        name, reference = pair.split('/')
        limits.append((name, reference, float(limit)))
    bounds = bounds_of(args.sram_bound, SRAM_BOUNDS, 'srams') + bounds_of(args.block_bound, BLOCK_BOUNDS, 'block')
    if not limits and not bounds:
        raise CheckError('no ratio and no bound to judge')
    windows = [parse_window(text) for text in args.window]
    if not windows:
        raise CheckError('no window given')
    try:
        period = bench_period(args.design)
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f'no bench period: {error}')
    windows = [(name, plusargs + [period], start, end) for name, plusargs, start, end in windows]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    activity = {}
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
        print(f'database {args.def_file}, parasitics {args.spef or "estimated from the placement"}, bench clock {period}')
        netlist = Netlist(args.netlist)
        directions = read_pin_directions(kit_lefs())
        netlist.connect(directions)
        files = write_cell_models(out / 'cells') + [Path(args.netlist).resolve()] + macro_models()
        files.append(ROOT / os.environ.get('BENCH_TB', 'tb/smr_tb.sv'))

        net_classes = classify_nets(netlist)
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
            activity_args = args.activity.format(file=saif, scope='.'.join(SCOPE), from_ps=round(start * 1000),
                                                 to_ps=round(end * 1000))
            simulate(args.sim, 'smr_tb', files, plusargs + shlex.split(activity_args), out / f'{name}_activity.log')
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
            classes, registers, srams = unknown_by_class(netlist, net_classes, duration, nets)
            duty = sram_duty(netlist, duration, nets)
            for instance, entry in duty.items():
                width = len(netlist.instances[instance][1].get('rd_out', [])) or 1
                entry['read_data_unknown_pct'] = 100.0 * srams.get(instance, 0) / (duration * width)
            activity[name] = {'from_ns': start, 'to_ns': end, 'nets': len(nets), 'unknown_pct': unknown,
                              'classes': classes, 'unknown_registers': registers, 'sram': duty,
                              'gates': gate_activity(netlist, duration, nets)}
            write_sram_activity(netlist, directions, duration, nets, duty, out / f'{name}_sram_activity.txt')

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

    energies = {}
    figures, failed, lines = judge(reports, limits, bounds, args.least_annotated, energies)
    for name, values in activity.items():
        figures[name]['activity'] = values
    (out / 'power.json').write_text(json.dumps(figures, indent=2) + '\n')

    # full report to the file, summary here
    verdict = 'FAIL: a power ratio or bound is missed' if failed else 'PASS'
    report = ['power at TT: standard cells from the timer, clock share = clock network / all standard cells,',
              'SRAMs as below, block = standard cells and SRAMs', '', *lines, '', *sram_lines(figures, energies)]
    for name, values in activity.items():
        report += activity_lines(name, values)
    if not activity:
        report.append(f'activity not read, since the reports come from {args.reports}')
    (out / 'power_report.txt').write_text('\n'.join(report + [verdict]) + '\n')
    print('\n'.join(lines))
    for name, values in figures.items():
        print(f'{name}: SRAM clock pins {sum(entry["clock_pin_mw"] for entry in values["srams"].values()):.3f} mW, '
              f'clock ' + ' '.join(f'{instance.split(".")[0]} {entry["clock_pct"]:.1f}%'
                                   for instance, entry in values['srams'].items()))
    for name, values in activity.items():
        enables = ' '.join(f'{instance.split(".")[0]} {duty["chip_enable_pct"]:.1f}%'
                           for instance, duty in values['sram'].items())
        opened = sum(1 for gate in values['gates'].values() if gate['open_pct'] > 0)
        print(f'{name}: {values["unknown_pct"]:.2f}% of the net time unknown, {sram_share(values):.1f}% of it SRAM '
              f'read data and the logic on it; {opened} of {len(values["gates"])} clock gates open at some time; '
              f'chip enables {enables}')
    print(f'report {out / "power_report.txt"}')
    print(verdict)
    return FAILED if failed else 0


if __name__ == '__main__':
    run_main(main)
