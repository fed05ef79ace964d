import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'flow' / 'checks'))

from check_support import Netlist, build_dir, final_database, kit_lefs, netlist_of, read_pin_directions, run_main
from own_scan import trace_chain


def main():
    parser = argparse.ArgumentParser(description='copy of a netlist with one scan flop taken out of shift')
    parser.add_argument('--netlist', help='default: written from the final database')
    parser.add_argument('--out', required=True, help='broken copy, never the real netlist')
    parser.add_argument('--chain', type=int, default=5)
    args = parser.parse_args()

    source = Path(args.netlist or netlist_of(final_database(), build_dir() / 'own')).resolve()
    target = Path(args.out).resolve()
    if target == source:
        raise SystemExit('the broken copy must not replace the netlist')

    netlist = Netlist(source)
    netlist.connect(read_pin_directions(kit_lefs()))
    flops, _, _ = trace_chain(netlist, args.chain)
    victim = flops[len(flops) // 2]

    # the flop keeps its place in the chain, but with its scan enable tied low it loads D during shift
    text = source.read_text()
    name = re.escape(victim)
    start = re.search(rf'(\\{name} |\b{name}\b)\s*\(', text)
    if not start:
        raise SystemExit(f'{victim} not found in {source}')
    end = text.index(';', start.end())
    body, count = re.subn(r'\.SE\([^)]*\)', ".SE(1'b0)", text[start.end():end])
    if count != 1:
        raise SystemExit(f'{victim} has no scan enable')
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start.end()] + body + text[end:])
    print(f'{target}: chain {args.chain} flop {len(flops) // 2 + 1} of {len(flops)} ({victim}) has SE tied low')
    return 0


if __name__ == '__main__':
    run_main(main)
