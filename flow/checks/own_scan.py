import argparse
import re
from pathlib import Path

from check_support import (BUFFER_CELLS, FAILED, FLOP_CELLS, INVERTER_CELLS, ROOT, CheckError, Netlist, build_dir,
                           cell_kind, command_template, final_database, kit_lefs, macro_models, netlist_of,
                           read_pin_directions, run_main, simulate, write_cell_models)

CHAINS = 8
LATCH_CELLS = re.compile(r'^DLL')


class ChainError(Exception):
    pass


def stages_after(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == 'port':
                found.append(('port', pin, parity))
                continue
            master = cell_kind(netlist.instances[instance][0])[0]
            if FLOP_CELLS.match(master) and pin == 'SI':
                found.append(('flop', instance, parity))
            elif LATCH_CELLS.match(master) and pin == 'D':
                found.append(('latch', instance, parity))
            elif (BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master)) and pin == 'A':
                output = netlist.pin_net(instance, 'Y')
                if output:
                    pending.append((output, parity ^ (1 if INVERTER_CELLS.match(master) else 0)))
    return found


def trace_chain(netlist, chain):
    net = netlist.net(f'scan_in[{chain}]')
    flops = []
    lockups = []
    parity = 0
    visited = set()
    while True:
        found = [stage for stage in stages_after(netlist, net)
                 if stage[0] != 'port' or stage[1].startswith('scan_out')]
        if len(found) != 1:
            names = ', '.join(f'{kind} {name}' for kind, name, _ in found) or 'nothing'
            where = flops[-1] if flops else f'scan_in[{chain}]'
            raise ChainError(f'chain {chain}: after {where} the chain reaches {names}')
        kind, name, step = found[0]
        parity ^= step
        if kind == 'port':
            if name != f'scan_out[{chain}]':
                raise ChainError(f'chain {chain} ends at {name}')
            return flops, lockups, parity
        if name in visited:
            raise ChainError(f'chain {chain} loops at {name}')
        visited.add(name)
        if kind == 'flop':
            flops.append(name)
            # the scan flops have only QN
            pin = 'QN' if 'QN' in netlist.instances[name][1] else 'Q'
            parity ^= 1 if pin == 'QN' else 0
        else:
            lockups.append(name)
            pin = 'Q'
        net = netlist.pin_net(name, pin)
        if net is None:
            raise ChainError(f'chain {chain}: {name} drives nothing')


def read_stitching(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 8 and words[0] == 'chain' and words[2] == 'length':
            chains[int(words[1])] = (int(words[3]), words[5].replace('\\', ''), words[7].replace('\\', ''))
    if not chains:
        raise CheckError(f'{path} lists no chains')
    return chains


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain of the netlist')
    parser.add_argument('--netlist', help='default: written from the final database')
    parser.add_argument('--stitching', help='chain report of the stitching stage, compared with the traced chains '
                        '(default: the one in the build, "none" to skip)')
    parser.add_argument('--sim', help='command template of the gate-level simulator (default: $SIM_GATE_RUN)')
    parser.add_argument('--out', help='folder for models and logs')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    args.sim = args.sim or command_template('SIM_GATE_RUN')
    args.out = args.out or build_dir() / 'own' / 'scan'
    if not args.netlist:
        args.netlist = netlist_of(final_database(), build_dir() / 'own')
    if not args.stitching:
        args.stitching = build_dir() / 'reports' / 'scan_chains.txt'
    elif args.stitching == 'none':
        args.stitching = None
    print(f'netlist {args.netlist}')

    netlist = Netlist(args.netlist)
    netlist.connect(read_pin_directions(kit_lefs()))
    all_flops = {name for name, (master, _) in netlist.instances.items() if FLOP_CELLS.match(cell_kind(master)[0])}

    failed = False
    chains = []
    try:
        for chain in range(CHAINS):
            chains.append(trace_chain(netlist, chain))
    except ChainError as error:
        print(f'FAIL: {error}')
        return FAILED

    on_chains = set()
    for chain, (flops, lockups, parity) in enumerate(chains):
        on_chains.update(flops)
        print(f'chain {chain}: {len(flops)} flops, {len(lockups)} lockup latches, '
              f'{"inverting" if parity else "not inverting"}, first {flops[0]}, last {flops[-1]}')
    lengths = [len(flops) for flops, _, _ in chains]
    print(f'flops on chains {len(on_chains)} of {len(all_flops)}, lengths {min(lengths)} to {max(lengths)}')
    if on_chains != all_flops:
        missing = sorted(all_flops - on_chains)
        print(f'FAIL: {len(missing)} flops are on no chain, for example {", ".join(missing[:5])}')
        failed = True

    if args.stitching:
        if not Path(args.stitching).exists():
            raise CheckError(f'missing stitching report {args.stitching}')
        listed = read_stitching(args.stitching)
        for chain, (flops, _, _) in enumerate(chains):
            traced = (len(flops), flops[0], flops[-1])
            if listed.get(chain) != traced:
                print(f'FAIL: chain {chain} is traced as {traced} but the stitching report lists {listed.get(chain)}')
                failed = True

    out = Path(args.out)
    models = write_cell_models(out / 'cells')
    plusargs = [f'+seed={args.seed}']
    for chain, (_, _, parity) in enumerate(chains):
        plusargs += [f'+length{chain}={lengths[chain]}', f'+invert{chain}={parity}']
    files = models + [Path(args.netlist).resolve()] + macro_models() + [ROOT / 'flow/checks/own_scan_tb.sv']
    code, log = simulate(args.sim, 'own_scan_tb', files, plusargs, out / 'scan_shift.log')
    for line in log.splitlines():
        if line.startswith(('chain ', 'ERROR', 'SCAN')) or 'mismatches' in line:
            print(f'  {line}')
    if 'SCAN PASS' in log and code == 0:
        print(f'shift simulation: {2 * max(lengths) + 16} shifts at 10 ns, every chain flushed')
    elif 'SCAN FAIL' in log:
        print(f'FAIL: the shift simulation found mismatches (see {out / "scan_shift.log"})')
        failed = True
    else:
        raise CheckError(f'the shift simulation ended without a verdict, exit {code} (see {out / "scan_shift.log"})')

    if failed:
        return FAILED
    print('PASS')
    return 0


if __name__ == '__main__':
    run_main(main)
