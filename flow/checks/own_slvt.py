import argparse
from collections import Counter

from check_support import (FAILED, PHYSICAL_CELLS, CheckError, Netlist, build_dir, cell_kind, final_database,
                           netlist_of, run_main)


def main():
    parser = argparse.ArgumentParser(description='share of SLVT cells among the standard cells')
    parser.add_argument('--netlist', help='default: written from the final database')
    parser.add_argument('--maximum', type=float, default=25.0, help='largest SLVT share in percent')
    args = parser.parse_args()

    if not args.netlist:
        args.netlist = netlist_of(final_database(), build_dir() / 'own')
    print(f'netlist {args.netlist}')
    netlist = Netlist(args.netlist)
    flavours = Counter()
    unknown = Counter()
    for master, _ in netlist.instances.values():
        cell, flavour = cell_kind(master)
        if flavour is None:
            if not master.startswith('fakeram7_'):
                unknown[master] += 1
            continue
        if PHYSICAL_CELLS.match(cell):
            continue
        flavours[flavour] += 1
    if unknown:
        raise CheckError(f'masters of no known threshold: {", ".join(sorted(unknown))}')
    total = sum(flavours.values())
    if total == 0:
        raise CheckError(f'{args.netlist} holds no standard cells')

    share = 100.0 * flavours['SL'] / total
    print(f'standard cells {total} (taps, fill and decap left out): '
          + ', '.join(f'{name} {flavours[key]}' for key, name in (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'),
                                                                  ('SRAM', 'SRAM'))))
    print(f'SLVT share {share:.2f}% (at most {args.maximum:.0f}%)')
    if share > args.maximum:
        print(f'FAIL: {share:.2f}% of the cells are SLVT')
        return FAILED
    print('PASS')
    return 0


if __name__ == '__main__':
    run_main(main)
