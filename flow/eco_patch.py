#!/usr/bin/env python3
"""Builds the correspondence-gate change of release 2.1 from the spare cells of the 2.0 layout.

The registers that the patched RTL adds or changes are found by comparing the synthesis of release 2.0 with
that of the patched RTL. The logic below builds each of them from spare cells, on nets of the 2.0 netlist
that are found by their function. The patched netlist is then simulated against the patched synthesis,
register by register, and the script stops on any difference."""
import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
from eco_netlist import MASK  # noqa: E402

SPARE_KINDS = {"NAND2": ["nand2x1"], "NOR2": ["nor2x1"], "INV": ["invx1", "invx3"], "INVx3": ["invx3"],
               "BUF": ["bufx4", "bufx2"], "AO22": ["ao22x1"], "BUFx2": ["bufx2", "bufx4"], "AOI21": ["aoi21x1"],
               "OAI21": ["oai21x1"], "AOI22": ["aoi22x1"], "OAI22": ["oai22x1"]}
HOLD_BUFFERS = 3
# spares passed over: with the wiring around it held, the router left three end-of-line faults between the
# B1 and B2 pins of this one on two nets, in three rounds
PASSED_OVER = {"spare_g31_ao22x1_0"}
SPARE_NAME = re.compile(r"spare_(g\d\d)_([a-z0-9]+?)(?:_(\d+))?$")


def read_positions(path):
    positions = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                                    int(match.group(4)) / 1000.0)
    if not positions:
        raise SystemExit(f"{path}: no components")
    return positions


class Source:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name


class Patch:
    def __init__(self, netlist, simulation, positions):
        self.netlist = netlist
        self.simulation = simulation
        self.positions = positions
        self.gates = []
        self.flops = []
        self.rewires = []
        self.order = 1
        self.by_signature = collections.defaultdict(list)
        for net, value in simulation.value.items():
            if net in netlist.driver or net in netlist.ports:
                self.by_signature[value].append(net)
        self.spares = collections.defaultdict(list)
        for name, (cell, pins) in netlist.cells.items():
            match = SPARE_NAME.match(name)
            if match:
                self.spares[match.group(2)].append(name)

    # registers of the 2.0 netlist
    def register_name(self, prefix):
        names = [name for name in self.netlist.cells if name.startswith(prefix + "$") and self.netlist.is_flop(name)]
        if len(names) != 1:
            raise SystemExit(f"register {prefix}: {len(names)} matches")
        return names[0]

    def state(self, prefix):
        return eco_netlist.random_word("reg/" + self.register_name(prefix))

    def qn(self, prefix):
        return Source("net", self.netlist.cells[self.register_name(prefix)][1]["QN"])

    def driver_input(self, net, pin):
        """The net at an input pin of the cell that drives a net, and that cell."""
        instance, output = self.netlist.driver[net]
        return instance, self.netlist.cells[instance][1][pin]

    def pin_net(self, prefix, pin):
        return Source("net", self.netlist.cells[self.register_name(prefix)][1][pin])

    def find(self, value, role, max_loads=None):
        """A net of the 2.0 netlist with this function, the least loaded one, or an inverter on its complement.
        With max_loads, a net with more loads is passed over, so that a busy net is not slowed further."""
        for signature, invert in ((value & MASK, False), (~value & MASK, True)):
            nets = [net for net in self.by_signature.get(signature, [])
                    if max_loads is None or len(self.netlist.loads.get(net, [])) <= max_loads]
            if nets:
                net = min(nets, key=lambda name: (len(self.netlist.loads.get(name, [])), name))
                if invert:
                    return self.gate("INV", re.sub(r"\W+", "_", role), A=Source("net", net))
                return Source("net", net)
        raise SystemExit(f"no net of the 2.0 netlist has the function of {role}")

    # new logic
    def gate(self, kind, role, **pins):
        self.gates.append({"kind": kind, "role": role, "pins": pins, "cell": None, "order": self.order})
        return Source("gate", role)

    def flop_pair(self, role, registers, data, enable, near=()):
        self.flops.append({"role": role, "registers": registers, "data": data, "enable": enable, "clock": None,
                           "order": self.order, "near": list(near)})
        return [Source("flop", f"{role}[{index}]") for index in range(len(registers))]

    def flop(self, role, register, data, clock):
        self.flops.append({"role": role, "registers": [register], "data": [data], "enable": None, "clock": clock,
                           "order": self.order, "near": []})
        return Source("flop", f"{role}[0]")

    def rewire(self, instance, pin, source):
        self.rewires.append((instance, pin, source))

    def rewire_in_cone(self, value, register, source):
        """Moves every pin inside the D cone of a register that reads a net of this function."""
        signature = value & MASK
        cone = self.cone(self.register_name(register))
        moved = 0
        for net in self.by_signature.get(signature, []):
            for instance, pin in self.netlist.loads.get(net, []):
                if instance not in cone:
                    continue
                cell, pins = self.netlist.cells[instance]
                output = pins.get("Y")
                if output is not None and self.simulation.value.get(output) in (signature, ~signature & MASK):
                    continue
                self.rewire(instance, pin, source)
                moved += 1
        if moved == 0:
            raise SystemExit(f"no pin in the cone of {register} reads that function")

    def cone(self, register):
        cells = set()
        stack = [self.netlist.cells[register][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.netlist.driver:
                continue
            seen.add(net)
            instance, pin = self.netlist.driver[net]
            if self.netlist.is_flop(instance) or self.netlist.cells[instance][0].startswith(("ICG", "DLL", "fake")):
                continue
            cells.add(instance)
            for input_pin, input_net in self.netlist.cells[instance][1].items():
                if input_pin != "Y":
                    stack.append(input_net)
        return cells

    # spare assignment, each cell from the group nearest the logic that it joins
    def source_net(self, source):
        if source.kind == "net":
            return source.name
        if source.kind == "gate":
            return "eco_" + source.name
        if source.kind == "flop":
            return self.flop_outputs[source.name]
        if source.kind == "tie":
            return source.name
        raise ValueError(source.kind)

    def place_of(self, source):
        if source.kind == "net":
            driver = self.netlist.driver.get(source.name)
            return self.positions.get(driver[0]) if driver else None
        if source.kind == "gate":
            cell = self.gate_cells.get(source.name)
            return self.positions[cell] if cell else None
        if source.kind == "flop":
            cell = self.flop_cells.get(source.name)
            return self.positions[cell] if cell else None
        return None

    def assign(self):
        self.gate_cells = {}
        self.flop_cells = {}
        self.flop_outputs = {}
        users = collections.defaultdict(list)
        for gate in self.gates:
            for source in gate["pins"].values():
                users[(source.kind, source.name)].append(("gate", gate["role"]))
        for flop in self.flops:
            for index, source in enumerate(flop["data"]):
                users[(source.kind, source.name)].append(("flop", f"{flop['role']}[{index}]"))
            if flop["enable"] is not None:
                users[(flop["enable"].kind, flop["enable"].name)].append(("flop", f"{flop['role']}[0]"))
        for instance, pin, source in self.rewires:
            users[(source.kind, source.name)].append(("cell", instance))
        free = {kind: set(names) - PASSED_OVER for kind, names in self.spares.items()}

        def anchor(points):
            points = [point for point in points if point]
            if not points:
                return None
            return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

        def neighbours(kind, role, inputs):
            points = [self.place_of(source) for source in inputs]
            for user_kind, user in users[(kind, role)]:
                if user_kind == "cell":
                    points.append(self.positions.get(user))
                elif user_kind == "gate":
                    cell = self.gate_cells.get(user)
                    points.append(self.positions[cell] if cell else None)
                else:
                    cell = self.flop_cells.get(user)
                    points.append(self.positions[cell] if cell else None)
            return points

        def nearest(names, point):
            return min(names, key=lambda name: (math.dist(self.positions[name], point), name))

        def place_flop(flop, point):
            if len(flop["registers"]) == 2:
                groups = sorted({SPARE_NAME.match(name).group(1) for name in free["sdfhx1"]})
                groups = [group for group in groups
                          if {f"spare_{group}_sdfhx1_0", f"spare_{group}_sdfhx1_1"} <= free["sdfhx1"]]
                group = min(groups, key=lambda g: (math.dist(self.positions[f"spare_{g}_icg"], point), g))
                cells = [f"spare_{group}_sdfhx1_0", f"spare_{group}_sdfhx1_1"]
                flop["icg"] = f"spare_{group}_icg"
            else:
                cells = [nearest(free["sdfhx1"], point)]
            for index, cell in enumerate(cells):
                free["sdfhx1"].discard(cell)
                role = f"{flop['role']}[{index}]"
                self.flop_cells[role] = cell
                self.flop_outputs[role] = self.netlist.cells[cell][1]["QN"]
            flop["cells"] = cells

        def flop_points(flop):
            inputs = list(flop["data"]) + ([flop["enable"]] if flop["enable"] else [])
            points = []
            for index in range(len(flop["registers"])):
                points += neighbours("flop", f"{flop['role']}[{index}]", inputs)
            if flop["clock"] is not None:
                points += [self.positions.get(instance) for instance, pin in self.netlist.loads[flop["clock"]]]
            points += [self.positions[self.register_name(name)] for name in flop["near"]] * 4
            return [point for point in points if point]

        # gates and flops, those with the most placed neighbours first
        pending = [("gate", gate) for gate in self.gates] + [("flop", flop) for flop in self.flops]
        while pending:
            scored = []
            for kind, item in pending:
                if kind == "gate":
                    points = [p for p in neighbours("gate", item["role"], item["pins"].values()) if p]
                else:
                    points = flop_points(item)
                scored.append((item["order"], -len(points), item["role"], kind, item, points))
            scored.sort(key=lambda entry: entry[:3])
            order, count, role, kind, item, points = scored[0]
            if not points:
                raise SystemExit(f"{role} joins no placed logic")
            point = anchor(points)
            pending.remove((kind, item))
            if kind == "flop":
                place_flop(item, point)
                continue
            kinds = [name for name in SPARE_KINDS[item["kind"]] if free.get(name)]
            if not kinds:
                raise SystemExit(f"no spare {item['kind']} left for {role}")
            cell = nearest(set().union(*(free[name] for name in kinds)), point)
            for name in kinds:
                free[name].discard(cell)
            item["cell"] = cell
            self.gate_cells[role] = cell

        # a constant input takes the tie cell of the nearest group
        for index, (instance, pin, source) in enumerate(self.rewires):
            if source.kind == "tie":
                point = self.positions[instance]
                ties = [name for name in self.netlist.cells if name.endswith("_tie" + source.name)]
                tie = nearest(ties, point)
                output = "H" if source.name == "hi" else "L"
                self.rewires[index] = (instance, pin, Source("tie", self.netlist.cells[tie][1][output]))
        self.free = free

    # hold repair, from spare buffers ahead of a flop's scan input
    def hold_buffers(self, role, count):
        cell = self.flop_cells[role]
        point = self.positions[cell]
        net = self.netlist.cells[cell][1]["SI"]
        for index in range(count):
            kinds = [kind for kind in SPARE_KINDS["BUFx2"] if self.free.get(kind)]
            buffer = min(set().union(*(self.free[kind] for kind in kinds)),
                         key=lambda name: (math.dist(self.positions[name], point), name))
            for kind in kinds:
                self.free[kind].discard(buffer)
            name = f"hold_{role.replace('[', '').replace(']', '')}_{index}"
            self.gates.append({"kind": "BUFx2", "role": name, "pins": {"A": Source("net", net)}, "cell": buffer})
            self.gate_cells[name] = buffer
            net = "eco_" + name
        self.rewire(cell, "SI", Source("net", net))

    # the connections that the patch makes, as (instance, pin, net)
    def connections(self):
        made = []
        for gate in self.gates:
            for pin, source in sorted(gate["pins"].items()):
                made.append((gate["cell"], pin, self.source_net(source)))
            made.append((gate["cell"], "Y", "eco_" + gate["role"]))
        for flop in self.flops:
            for cell, source in zip(flop["cells"], flop["data"]):
                made.append((cell, "D", self.source_net(source)))
            if flop["enable"] is not None:
                made.append((flop["icg"], "ENA", self.source_net(flop["enable"])))
            else:
                made.append((flop["cells"][0], "CLK", flop["clock"]))
        for instance, pin, source in self.rewires:
            made.append((instance, pin, self.source_net(source)))
        return made


def build(patch):
    """The correspondence gate, the MATCH_GATE register and the new ID, on the 2.0 netlist."""
    state = patch.state
    address = [state(f"u_axi.req_addr[{bit}]") for bit in range(16)]
    page = MASK
    for bit in list(range(9, 16)) + [0, 1]:
        page &= ~address[bit]
    rst = state("rst")
    access = state("u_regs.decode_valid") & state("u_axi.req_valid")

    # the request's word is the gate register's: page 0, word 11, byte offset 0; the address bits come
    # straight from their registers, since the decode's own buffers are loaded already
    def bit(index, high):
        return patch.find(address[index] if high else ~address[index], f"address {index}", max_loads=3)
    pair_high = patch.gate("NAND2", "address_page_bit8", A=patch.find(page, "page"), B=bit(8, False))
    pair_middle = patch.gate("NAND2", "address_bits7_6", A=bit(7, False), B=bit(6, False))
    pair_low = patch.gate("NAND2", "address_bits5_4", A=bit(4, False), B=bit(5, True))
    pair_byte = patch.gate("NAND2", "address_bits3_2", A=bit(3, True), B=bit(2, True))
    upper = patch.gate("NOR2", "address_upper", A=pair_high, B=pair_middle)
    lower = patch.gate("NOR2", "address_lower", A=pair_low, B=pair_byte)
    not_gate_address = patch.gate("NAND2", "gate_address_n", A=upper, B=lower)
    gate_address = patch.gate("INV", "gate_address", A=not_gate_address)

    # decode flag, clocked with the decode registers
    decode_clock = patch.pin_net("u_regs.refused", "CLK").name
    # the flag's inverted output, buffered, since the spare flop is too weak for its five loads
    gate_word = patch.gate("BUF", "gate_word_n", A=patch.flop("gate_word", "u_regs.gate_word$_DFF_P_", gate_address,
                                                          decode_clock))

    # the register, written through its own clock gate by an access with a full strobe
    strobe = MASK
    for index in range(4):
        strobe &= state(f"u_axi.req_wstrb[{index}]")
    write = state("u_axi.req_write")
    not_full_access = patch.gate("NAND2", "full_access_n", A=patch.find(access, "access"),
                                 B=patch.find(write & strobe, "full write"))
    enable = patch.gate("OAI21", "match_gate_enable", A1=not_full_access, A2=gate_word,
                        B=patch.find(~rst, "reset low"))

    # every other access to the word answers without error
    refused = state("u_regs.refused")
    partial_write = patch.gate("NOR2", "partial_write", A=patch.find(~write, "read"), B=patch.find(strobe, "full strobe"))
    gate_taken = patch.gate("NOR2", "gate_taken", A=gate_word, B=partial_write)
    answer = patch.gate("NOR2", "refused_gate", A=patch.qn("u_regs.refused"), B=gate_taken)
    patch.rewire_in_cone(refused, "u_regs.resp_err", answer)

    data = [patch.gate("NOR2", f"match_gate_data{bit}", A=patch.find(rst, "reset"),
                       B=patch.find(~state(f"u_axi.req_wdata[{bit}]"), f"write data {bit} low")) for bit in range(2)]
    match_gate = patch.flop_pair("match_gate", [f"u_regs.match_gate[{bit}]$_DFF_P_" for bit in range(2)],
                                 data, enable)

    # the copy taken at start, through a clock gate with the current pose's enable
    current_data = [patch.gate("INV", f"current_gate_data{bit}", A=match_gate[bit]) for bit in range(2)]
    current_enable = patch.find(rst | state("u_regs.start"), "reset or start")
    patch.order = 0
    current = patch.flop_pair("current_gate", [f"u_regs.current_gate[{bit}]$_DFF_P_" for bit in range(2)],
                              current_data, current_enable, near=["u_probe.res_found"])
    patch.order = 1

    # read data: bit 0 loses the ID's select, bit 1 gains it, and both read the register; each takes the
    # place of the inverter that ends its read multiplexer
    select_id = "u_regs.g_select[0].g_readable.selected"
    patch.rewire_in_cone(~state(select_id), "u_regs.resp_rdata[0]", Source("tie", "hi"))
    read_terms = [
        patch.gate("INV", "read_gate0_n", A=patch.gate("NOR2", "read_gate0", A=match_gate[0], B=gate_word)),
        patch.gate("INV", "read_gate1_n", A=patch.gate("OAI21", "read_gate1", A1=match_gate[1], A2=gate_word,
                                                       B=patch.qn(select_id))),
    ]
    for index in range(2):
        data = patch.pin_net(f"u_regs.resp_rdata[{index}]", "D").name
        multiplexer, read_data = patch.driver_input(data, "A1")
        inverter, read_data_n = patch.driver_input(read_data, "A")
        if not patch.netlist.cells[inverter][0].startswith("INV"):
            raise SystemExit(f"read data {index} does not end in an inverter")
        patch.rewire(multiplexer, "A1", patch.gate("NAND2", f"read_data{index}", A=Source("net", read_data_n),
                                                   B=read_terms[index]))

    # the gate, bank by bank, on the probe's joined distances, four gates deep from the distance registers
    # a bank's surfel is taken when found, not beyond the coarse bound (x) and not beyond the fine one (w)
    # coarse: distance bits 11 to 9 with any gate; fine: bit 8 with gate 2 or 3, bit 7 with gate 3
    patch.order = 0
    current_low = patch.gate("BUF", "current_gate0_n", A=current[0])
    wide = [patch.gate("NAND2", f"gate_wide{half}", A=current[1], B=current_low) for half in range(2)]
    gate_high = patch.gate("INVx3", "gate_high", A=current[1])
    taken = []
    for bank in range(4):
        def distance(bit, high):
            value = state(f"u_probe.join_dist[{bank}][{bit}]")
            return patch.find(value if high else ~value, f"bank {bank} distance {bit} {'high' if high else 'low'}")
        top = patch.gate("NAND2", f"bank{bank}_top", A=distance(11, False), B=distance(10, False))
        coarse_ok = patch.gate("OAI21", f"bank{bank}_coarse_n", A1=top, A2=distance(9, True), B=wide[bank // 2])
        fine = patch.gate("OAI22", f"bank{bank}_fine", A1=distance(8, False), A2=distance(8, False),
                          B1=current_low, B2=distance(7, False))
        found_ok = patch.gate("AOI21", f"bank{bank}_found_fine", A1=gate_high, A2=fine,
                              B=patch.find(~state(f"u_probe.join_found[{bank}]"), f"bank {bank} not found"))
        taken.append((coarse_ok, found_ok))
    low_pair = patch.gate("AOI22", "banks01_n", A1=taken[0][0], A2=taken[0][1], B1=taken[1][0], B2=taken[1][1])
    high_pair = patch.gate("AOI22", "banks23_n", A1=taken[2][0], A2=taken[2][1], B1=taken[3][0], B2=taken[3][1])
    patch.rewire(patch.register_name("u_probe.res_found"), "D", patch.gate("NAND2", "result_found", A=low_pair,
                                                                             B=high_pair))
    patch.order = 1


def registers(netlist):
    return sorted(name for name in netlist.cells if netlist.is_flop(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True, help="routed 2.0 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed 2.0 DEF")
    parser.add_argument("--base-synth", required=True, help="synthesis of the 2.0 RTL")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--tcl", required=True, help="connections, for the layout stage")
    parser.add_argument("--table", required=True, help="table of the spares used (CSV)")
    arguments = parser.parse_args()

    functions = eco_netlist.read_functions(arguments.platform)
    base = eco_netlist.Netlist(arguments.base_synth)
    patched = eco_netlist.Netlist(arguments.synth)
    routed = eco_netlist.Netlist(arguments.netlist)
    base_simulation = eco_netlist.Simulation(base, functions)
    patched_simulation = eco_netlist.Simulation(patched, functions)

    # the change, register by register
    added = sorted(set(registers(patched)) - set(registers(base)))
    removed = sorted(set(registers(base)) - set(registers(patched)))
    changed = [name for name in registers(base) if name in patched.cells
               and base_simulation.register(name) != patched_simulation.register(name)]
    print(f"registers added by the patched RTL: {len(added)}")
    for name in added:
        print(f"  {name}")
    print(f"registers removed: {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"registers whose next state or enable differs in simulation: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    if removed:
        raise SystemExit("the patch removes registers, which a spare-cell change cannot")

    # the patch
    simulation = eco_netlist.Simulation(routed, functions)
    patch = Patch(routed, simulation, read_positions(arguments.def_file))
    build(patch)
    patch.assign()
    # the decode flag's flop leaves its group's clock gate for the decode clock, which reaches it later than
    # the flop ahead of it on the chain
    patch.hold_buffers("gate_word[0]", HOLD_BUFFERS)
    made = patch.connections()
    built = {register for flop in patch.flops for register in flop["registers"]}
    if built != set(added):
        raise SystemExit(f"the patch builds registers {sorted(built)}, the RTL adds {added}")
    touched = {instance for instance, pin, source in patch.rewires}
    for name in changed:
        if name not in touched and not touched & patch.cone(name):
            raise SystemExit(f"{name} changes, and the patch touches nothing in its cone")

    # the patched netlist, simulated against the patched synthesis
    for instance, pin, net in made:
        routed.cells[instance][1][pin] = net
    routed.index()
    names = {}
    for flop in patch.flops:
        for cell, register in zip(flop["cells"], flop["registers"]):
            names[cell] = register
    result = eco_netlist.Simulation(routed, functions, names)
    by_register = {names.get(name, name): name for name in registers(routed)}
    differ = []
    compared = 0
    for register in registers(patched):
        if register not in by_register:
            raise SystemExit(f"{register} of the patched synthesis is missing from the patched netlist")
        compared += 1
        if result.register(by_register[register]) != patched_simulation.register(register):
            differ.append(register)
    print(f"registers compared with the patched synthesis: {compared}, differing: {len(differ)}")
    for name in differ:
        print(f"  {name}")
    if differ:
        raise SystemExit("the patched netlist differs from the patched synthesis")

    # outputs
    new_nets = sorted({net for instance, pin, net in made if net.startswith("eco_")})
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# generated by flow/eco_patch.py from {arguments.netlist} and {arguments.synth}\n")
        for net in new_nets:
            handle.write(f"eco_net {net}\n")
        for instance, pin, net in made:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
    rows = []
    for gate in patch.gates:
        pins = " ".join(f"{pin}={patch.source_net(source)}" for pin, source in sorted(gate["pins"].items()))
        rows.append((gate["cell"], routed.cells[gate["cell"]][0], gate["role"], f"{pins} Y=eco_{gate['role']}"))
    for flop in patch.flops:
        for index, cell in enumerate(flop["cells"]):
            clock = f"ENA of {flop['icg']}" if flop["enable"] is not None else f"CLK={flop['clock']}"
            pins = f"D={patch.source_net(flop['data'][index])} QN={routed.cells[cell][1]['QN']} {clock}"
            rows.append((cell, routed.cells[cell][0], flop["registers"][index].split("$")[0], pins))
        if flop["enable"] is not None:
            rows.append((flop["icg"], routed.cells[flop["icg"]][0], f"{flop['role']} clock gate",
                         f"ENA={patch.source_net(flop['enable'])}"))
    for instance, pin, source in patch.rewires:
        if not SPARE_NAME.match(instance):
            rows.append((instance, routed.cells[instance][0], "2.0 cell, input moved",
                         f"{pin}={patch.source_net(source)}"))
    with open(arguments.table, "w", newline="") as handle:
        handle.write(f"# generated by flow/eco_patch.py from the 2.0 netlist and the patched RTL's synthesis\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "cell", "master", "function", "connections"])
        for cell, master, function, pins in sorted(rows, key=lambda row: row[0]):
            match = SPARE_NAME.match(cell)
            writer.writerow([match.group(1) if match else "", cell, master, function, pins])
    used = collections.Counter(SPARE_NAME.match(row[0]).group(2) for row in rows if SPARE_NAME.match(row[0]))
    print("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
    print(f"connections: {len(made)}, new nets: {len(new_nets)}")


if __name__ == "__main__":
    main()
