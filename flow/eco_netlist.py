"""Flat gate-level netlists of the kit's cells, evaluated by random simulation.

Every register's state, every input port and every memory output is a random word of bits, the same in
each netlist that names it, with scan_en held at 0. A register is then described by the signature of its
D input and of its clock enable, the AND of the enables of the clock gates on its clock path."""
import collections
import glob
import gzip
import hashlib
import os
import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CLASS_MASKS = [sum(1 << bit for bit in range(index, WIDTH, 8)) for index in range(8)]
HELD = {"scan_en": 0}

FLOP_PREFIXES = ("SDFH", "DFFHQN", "DFFASRHQN")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def random_word(key):
    """Random bits, each 1 with a probability that cycles through eight classes of the bit positions
    (1/2, 1/4, 3/4, 1/16, 15/16, 1/256, 255/256, 1/2), so that wide ANDs and ORs also see both values."""
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    draw = [generator.getrandbits(WIDTH) for _ in range(8)]
    classes = [draw[0], draw[0] & draw[1], draw[0] | draw[1],
               draw[0] & draw[1] & draw[2] & draw[3], draw[0] | draw[1] | draw[2] | draw[3],
               draw[0] & draw[1] & draw[2] & draw[3] & draw[4] & draw[5] & draw[6] & draw[7],
               draw[0] | draw[1] | draw[2] | draw[3] | draw[4] | draw[5] | draw[6] | draw[7], draw[7]]
    word = 0
    for index, bits in enumerate(classes):
        word |= bits & CLASS_MASKS[index]
    return word


def read_functions(platform):
    """Output functions of the kit's combinational cells, as Python expressions over pin names."""
    functions = {}
    files = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*"))
    if not files:
        raise SystemExit(f"no Liberty files under {platform}/lib/NLDM")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin_match.end(): pin_match.end() + 4000]
                nested = re.search(r'\bpin\s*\(', rest)
                scope = rest[: nested.start()] if nested else rest
                function = re.search(r'function\s*:\s*"([^"]+)"', scope)
                direction = re.search(r'direction\s*:\s*(\w+)', scope)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin_match.group(1)] = expression
            if pins:
                functions[cell] = pins
    return functions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        text = open(path).read()
        module = re.search(r'\bmodule\s+(\w+)', text)
        if not module:
            raise SystemExit(f"{path}: no module")
        for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r'^\s*assign\b', text, re.M):
            raise SystemExit(f"{path}: assign statements are not read")
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', body):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                    continue
                net = net.strip().lstrip("\\")
                if net:
                    pins[pin] = net
            self.cells[name.lstrip("\\")] = [cell, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_flop(self, name):
        return self.cells[name][0].startswith(FLOP_PREFIXES)


class Simulation:
    """Signatures of every net of a netlist. names maps a register instance to the name that its random
    state is drawn under (by default its own)."""

    def __init__(self, netlist, functions, names=None):
        self.netlist = netlist
        self.names = names or {}
        self.value = {}
        self.compiled = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = HELD[port] if port in HELD else random_word("port/" + port)
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        order = []
        pending = {}
        waiting = collections.defaultdict(list)
        for name, (cell, pins) in netlist.cells.items():
            if cell.startswith(FLOP_PREFIXES):
                state = random_word("reg/" + self.names.get(name, name))
                self.value[pins["QN"]] = ~state & MASK
            elif cell.startswith("DLL"):
                self.value[pins["Q"]] = random_word("latch/" + name)
            elif cell.startswith("ICG"):
                self.value[pins["GCLK"]] = random_word("gclk/" + name)
            elif cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.value[net] = random_word(f"macro/{name}/{pin}")
            elif cell.startswith("TIEHI"):
                self.value[pins["H"]] = MASK
            elif cell.startswith("TIELO"):
                self.value[pins["L"]] = 0
            elif cell.startswith(("TAPCELL", "DECAP", "FILLER")):
                continue
            else:
                if cell not in functions:
                    raise SystemExit(f"{netlist.path}: no function for cell {cell} ({name})")
                inputs = [net for pin, net in pins.items() if pin not in functions[cell]]
                pending[name] = len(set(inputs))
                for net in set(inputs):
                    waiting[net].append(name)
                order.append(name)
        self.functions = functions
        ready = collections.deque(name for name in order if pending[name] == 0)
        known = set(self.value)
        for net in list(waiting):
            if net in known:
                for name in waiting[net]:
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            for net in self.evaluate(name):
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if done != len(order):
            stuck = [name for name in order if pending[name] > 0][:5]
            raise SystemExit(f"{netlist.path}: {len(order) - done} cells not evaluated (undriven net or loop), "
                             f"such as {stuck}")

    def evaluate(self, name):
        cell, pins = self.netlist.cells[name]
        written = []
        for pin, expression in self.functions[cell].items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(expression, cell, "eval")
            scope = {p: self.value[n] for p, n in pins.items() if p not in self.functions[cell]}
            for p in re.findall(r'[A-Za-z_]\w*', expression):
                if p not in scope:
                    raise SystemExit(f"{cell}: pin {p} of {name} is not connected")
            self.value[pins[pin]] = eval(self.compiled[key], {}, scope) & MASK
            written.append(pins[pin])
        return written

    def enable(self, name):
        """The AND of the clock gates' enables on the clock path of a register or a clock gate."""
        netlist = self.netlist
        pins = netlist.cells[name][1]
        net = pins["CLK"]
        value = MASK
        for _ in range(64):
            if net in netlist.ports:
                return value
            driver, pin = netlist.driver[net]
            cell, driver_pins = netlist.cells[driver]
            if cell.startswith("ICG"):
                gate = self.value[driver_pins["ENA"]] | self.value[driver_pins["SE"]]
                value &= gate
                net = driver_pins["CLK"]
            elif cell.startswith(("BUF", "CKBUF", "HB")):
                net = driver_pins["A"]
            else:
                raise SystemExit(f"clock path of {name} passes {cell} {driver}")
        raise SystemExit(f"clock path of {name} is too long")

    def register(self, name):
        pins = self.netlist.cells[name][1]
        return self.value[pins["D"]], self.enable(name)
