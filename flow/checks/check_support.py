import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# exit codes
FAILED = 1
CANNOT_RUN = 2

PHYSICAL_CELLS = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FLOP_CELLS = re.compile(r'^(DFF|SDF)')
CLOCK_GATE_CELLS = re.compile(r'^ICG')
BUFFER_CELLS = re.compile(r'^(BUF|HB)')
INVERTER_CELLS = re.compile(r'^(INV|CKINV)')
KIT_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$')


class CheckError(Exception):
    pass


def run_main(main):
    # a crash must not pass for a failed check, which the bad cases expect
    try:
        code = main()
    except CheckError as error:
        print(f'cannot run: {error}')
        code = CANNOT_RUN
    except Exception:
        traceback.print_exc()
        code = CANNOT_RUN
    sys.exit(code)


def settings_box(text, name):
    # a box of the floorplan settings, in nm
    match = re.search(rf'^set {name} \{{([\d.\s]+)\}}', text, re.M)
    if not match:
        raise CheckError(f'no {name} in the settings')
    return [round(float(value) * 1000) for value in match.group(1).split()]


def report_misses(misses):
    for miss in misses:
        print(f'MISS {miss}')
    print(f'misses {len(misses)}')
    return FAILED if misses else 0


def cell_kind(master):
    match = KIT_CELL.match(master)
    return (match.group(1), match.group(2)) if match else (master, None)


def platform_dir():
    return Path(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'))


# project defaults

def build_dir():
    return ROOT / os.environ.get('BUILD_DIR', 'build/smr')


def views_dir():
    return ROOT / os.environ['VIEWS_DIR'] if os.environ.get('VIEWS_DIR') else build_dir() / 'views'


def final_database():
    # the layout named by FINAL_DEF, such as a later release's change, else the latest that the build holds:
    # after the eco round, after routing, or placed
    if os.environ.get('FINAL_DEF'):
        return ROOT / os.environ['FINAL_DEF']
    for name in ('eco.def', 'final.def', '3_3_detail_place.def'):
        path = build_dir() / name
        if path.exists():
            return path
    raise CheckError(f'no eco.def, final.def or 3_3_detail_place.def in {build_dir()}')


def command_template(name):
    value = os.environ.get(name)
    if not value:
        raise CheckError(f'{name} is not set; run the check through make, which takes it from the tools include')
    return value


def openroad_command(threads=4):
    return shlex.split(os.environ.get('OWN_OPENROAD', 'openroad -no_init -exit')) + ['-threads', str(threads)]


# the netlist is written from the DEF itself, so that simulation and power read the same cells and nets
def netlist_of(database, folder):
    database = Path(database).resolve()
    if not database.exists():
        raise CheckError(f'missing database {database}')
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f'{database.stem}.v'
    if netlist.exists() and netlist.stat().st_mtime >= database.stat().st_mtime:
        return netlist
    # checks run side by side may write it at once, so each writes its own file and renames it
    partial = folder / f'{database.stem}.{os.getpid()}.v'
    log = folder / f'{database.stem}_netlist.log'
    environment = dict(os.environ, OWN_DEF=str(database), OWN_NETLIST=str(partial.resolve()),
                       PLATFORM_DIR=str(platform_dir()))
    with log.open('w') as output:
        result = subprocess.run(openroad_command() + [str(ROOT / 'flow/checks/own_netlist.tcl')], cwd=ROOT,
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not partial.exists():
        partial.unlink(missing_ok=True)
        raise CheckError(f'no netlist written from {database} (see {log})')
    os.replace(partial, netlist)
    return netlist


# lef pins

def read_pin_directions(lefs):
    directions = {}
    for lef in lefs:
        lef = Path(lef)
        if not lef.exists():
            raise CheckError(f'missing LEF {lef}')
        macro = None
        pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def kit_lefs():
    lef = platform_dir() / 'lef'
    names = [f'asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in ('R', 'L', 'SL')]
    names += ['fakeram7_256x256.lef', 'fakeram7_64x256.lef']
    return [lef / name for name in names]


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f'missing netlist {self.path}')
        self.ports = {}
        self.instances = {}
        self.buses = {}
        self.alias = {}
        self._parse(self.path.read_text())
        self.loads = None
        self.drivers = None

    def _parse(self, text):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        modules = 0
        while position < count:
            word = tokens[position]
            if word == 'module':
                modules += 1
                if modules > 1:
                    raise CheckError(f'{self.path} holds more than one module')
                self.name = tokens[position + 1]
                position = tokens.index(';', position) + 1
            elif word in ('input', 'output', 'inout', 'wire'):
                end = tokens.index(';', position)
                self._declare(word, tokens[position + 1:end])
                position = end + 1
            elif word == 'assign':
                end = tokens.index(';', position)
                statement = tokens[position + 1:end]
                equal = statement.index('=')
                left = self._bits(statement[:equal])
                right = self._bits(statement[equal + 1:])
                for a, b in zip(left, right):
                    self.alias[a] = b
                position = end + 1
            elif word == 'endmodule':
                position += 1
            else:
                position = self._instance(tokens, position)
        if modules != 1:
            raise CheckError(f'{self.path} holds no module')

    def _declare(self, kind, words):
        width = None
        for word in words:
            if word.startswith('['):
                high, low = (int(value) for value in word[1:-1].split(':'))
                width = (high, low)
            elif word != ',':
                name = self._name(word)
                if width:
                    self.buses[name] = width
                    high, low = width
                    step = 1 if high >= low else -1
                    bits = [f'{name}[{index}]' for index in range(high, low - step, -step)]
                else:
                    bits = [name]
                if kind != 'wire':
                    for bit in bits:
                        self.ports[bit] = kind

    @staticmethod
    def _name(word):
        return word[1:] if word.startswith('\\') else word

    def _bits(self, words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ('{', '}', ','):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace('_', '')
                known = re.fullmatch(r'[0-9a-fA-F]+', digits)
                number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base]) if known else None
                for bit in range(int(size) - 1, -1, -1):
                    bits.append(None if number is None else f"1'b{(number >> bit) & 1}")
                index += 1
                continue
            name = self._name(word)
            select = words[index + 1] if index + 1 < len(words) and words[index + 1].startswith('[') else None
            if select:
                index += 1
                inner = select[1:-1]
                if ':' in inner:
                    high, low = (int(value) for value in inner.split(':'))
                    step = 1 if high >= low else -1
                    bits.extend(f'{name}[{bit}]' for bit in range(high, low - step, -step))
                else:
                    bits.append(f'{name}[{inner}]')
            elif name in self.buses:
                high, low = self.buses[name]
                step = 1 if high >= low else -1
                bits.extend(f'{name}[{bit}]' for bit in range(high, low - step, -step))
            else:
                bits.append(name)
            index += 1
        return bits

    def _instance(self, tokens, position):
        master = tokens[position]
        name = self._name(tokens[position + 1])
        if tokens[position + 2] != '(':
            raise CheckError(f'{self.path}: cannot read the statement at {master} {name}')
        pins = {}
        position += 3
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            if not tokens[position].startswith('.'):
                raise CheckError(f'{self.path}: {name} has an unnamed connection')
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position += 2
            while True:
                token = tokens[position]
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = self._bits(tokens[start:position])
            position += 1
        if tokens[position + 1] != ';':
            raise CheckError(f'{self.path}: {name} is not closed')
        self.instances[name] = (master, pins)
        return position + 2

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def connect(self, directions):
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            net = self.net(port)
            if kind == 'input':
                self.drivers[net] = ('port', port)
            else:
                self.loads.setdefault(net, []).append(('port', port))
        missing = set()
        for name, (master, pins) in self.instances.items():
            table = directions.get(master)
            if table is None:
                missing.add(master)
                continue
            for pin, bits in pins.items():
                direction = table.get(pin)
                for index, bit in enumerate(bits):
                    if bit is None or bit.startswith("1'b"):
                        continue
                    net = self.net(bit)
                    label = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    if direction == 'OUTPUT':
                        self.drivers[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
        missing = {master for master in missing if not PHYSICAL_CELLS.match(cell_kind(master)[0])}
        if missing:
            raise CheckError(f'no LEF pins for {", ".join(sorted(missing))}')

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or bits[0] is None:
            return None
        return self.net(bits[0])


# cell models for simulation

# the kit models RVT cells only, so LVT and SLVT get renamed copies
def write_cell_models(folder):
    source = platform_dir() / 'verilog' / 'stdcell'
    files = sorted(source.glob('asap7sc7p5t_*_RVT_TT_*.v'))
    if len(files) < 5:
        raise CheckError(f'the cell models in {source} are missing')
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for file in files:
        target = folder / file.name
        target.write_text(file.read_text())
        written.append(target)
    # the primitives are defined once, so the copies keep only the modules
    modules = re.sub(r'\bprimitive\b.*?\bendprimitive\b', '', '\n'.join(file.read_text() for file in files), flags=re.S)
    for vt in ('L', 'SL'):
        target = folder / f'cells_{vt}.v'
        target.write_text(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{vt}', modules))
        written.append(target)
    target = folder / 'physical.v'
    target.write_text(''.join(f'module {cell}_ASAP7_75t_{vt};\nendmodule\n'
                              for cell in ('TAPCELL', 'FILLERxp5', 'FILLER', 'DECAPx1', 'DECAPx2', 'DECAPx4',
                                           'DECAPx6', 'DECAPx10')
                              for vt in ('R', 'L', 'SL')))
    written.append(target)
    return written


def macro_models():
    return [ROOT / 'sim' / 'fakeram7_256x256.sv', ROOT / 'sim' / 'fakeram7_64x256.sv']


def simulate(template, top, files, args, log, timeout=1800):
    for file in files:
        if not Path(file).exists():
            raise CheckError(f'missing simulation source {file}')
    command = template.format(top=top, files=' '.join(shlex.quote(str(file)) for file in files),
                              args=' '.join(shlex.quote(arg) for arg in args))
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open('w') as output:
        output.write(command + '\n')
        output.flush()
        try:
            result = subprocess.run(shlex.split(command), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the simulation timed out after {timeout} s (see {log})')
        except FileNotFoundError as error:
            raise CheckError(f'the simulator could not start: {error}')
    return result.returncode, log.read_text()
