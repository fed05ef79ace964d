import argparse
from collections import Counter

from check_support import (BUFFER_CELLS, CLOCK_GATE_CELLS, FAILED, FLOP_CELLS, INVERTER_CELLS, CheckError, Netlist,
                           build_dir, cell_kind, final_database, kit_lefs, netlist_of, read_pin_directions, run_main)


def tied_open(netlist, gate):
    bits = netlist.instances[gate][1].get('ENA') or [None]
    if bits[0] == "1'b1":
        return True
    driver = netlist.drivers.get(netlist.net(bits[0])) if bits[0] else None
    return bool(driver and driver[0] != 'port' and cell_kind(netlist.instances[driver[0]][0])[0].startswith('TIEHI'))


def trace(netlist, net, limit=64):
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None:
            return 'undriven', net
        instance, pin = driver
        if instance == 'port':
            return 'port', pin
        master = cell_kind(netlist.instances[instance][0])[0]
        if CLOCK_GATE_CELLS.match(master):
            return ('gate' if not tied_open(netlist, instance) else 'open gate'), instance
        if BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master):
            net = netlist.pin_net(instance, 'A')
            if net is None:
                return 'undriven', instance
            continue
        return 'logic', instance
    return 'loop', net


def main():
    parser = argparse.ArgumentParser(description='share of flops whose clock comes from a clock gate')
    parser.add_argument('--netlist', help='default: written from the final database')
    parser.add_argument('--minimum', type=float, default=90.0, help='least gated share in percent')
    parser.add_argument('--clocks', default='clk,axi_clk', help='clock ports')
    args = parser.parse_args()

    if not args.netlist:
        args.netlist = netlist_of(final_database(), build_dir() / 'own')
    print(f'netlist {args.netlist}')
    netlist = Netlist(args.netlist)
    netlist.connect(read_pin_directions(kit_lefs()))
    clocks = set(args.clocks.split(','))

    flops = [name for name, (master, _) in netlist.instances.items() if FLOP_CELLS.match(cell_kind(master)[0])]
    if not flops:
        raise CheckError(f'{args.netlist} holds no flops')

    sources = Counter()
    roots = Counter()
    strange = []
    for flop in flops:
        net = netlist.pin_net(flop, 'CLK')
        kind, source = trace(netlist, net) if net else ('undriven', flop)
        if kind in ('gate', 'open gate'):
            gate_net = netlist.pin_net(source, 'CLK')
            root_kind, root = trace(netlist, gate_net) if gate_net else ('undriven', source)
            while root_kind in ('gate', 'open gate'):
                gate_net = netlist.pin_net(root, 'CLK')
                root_kind, root = trace(netlist, gate_net) if gate_net else ('undriven', root)
            roots[root if root_kind == 'port' else root_kind] += 1
        elif kind == 'port':
            roots[source] += 1
        sources[kind] += 1
        if kind not in ('gate', 'open gate', 'port') or (kind == 'port' and source not in clocks):
            strange.append(f'{flop}: clock from {kind} {source}')

    total = len(flops)
    gated = sources['gate']
    share = 100.0 * gated / total
    gates = sum(1 for master, _ in netlist.instances.values() if CLOCK_GATE_CELLS.match(cell_kind(master)[0]))
    print(f'flops {total}, behind a clock gate {gated}, straight from a clock port {sources["port"]}, '
          f'behind a gate tied open {sources["open gate"]}, clock gates {gates}')
    for root, count in sorted(roots.items()):
        print(f'  flops on {root}: {count}')
    print(f'gated share {share:.2f}% (at least {args.minimum:.0f}%)')

    failed = False
    if strange:
        print(f'{len(strange)} flops are clocked from neither a clock gate nor a clock port, for example:')
        for line in strange[:10]:
            print(f'  {line}')
        failed = True
    if share < args.minimum:
        print(f'FAIL: only {share:.2f}% of the flops are gated')
        failed = True
    if failed:
        return FAILED
    print('PASS')
    return 0


if __name__ == '__main__':
    run_main(main)
