#!/usr/bin/env python3
"""Writes a copy of a DEF without the cells of one spare group and without their connections."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--group', default='spare_g21')
    args = parser.parse_args()
    text = open(args.def_path).read()
    prefix = re.escape(args.group) + '_'

    # components of the group
    components = re.search(r'^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$', text, re.M | re.S)
    if not components:
        raise SystemExit('no COMPONENTS in the DEF')
    statement = re.compile(rf'^\s*- {prefix}\S+ [^;]*?\s;[ \t]*\n', re.M)
    body, dropped = statement.subn('', components.group(2))
    if not dropped:
        raise SystemExit(f'no cell of {args.group} in the DEF')
    text = (text[:components.start()] + f'COMPONENTS {int(components.group(1)) - dropped} ;' + body
            + text[components.end(2):])

    # the group's own nets go, and its pins come off every other net
    nets = re.search(r'^NETS (\d+) ;$(.*?)^END NETS$', text, re.M | re.S)
    if not nets:
        raise SystemExit('no NETS in the DEF')
    body, removed = statement.subn('', nets.group(2))
    body, detached = re.subn(rf'\( {prefix}\S+ \S+ \) ?', '', body)
    text = (text[:nets.start()] + f'NETS {int(nets.group(1)) - removed} ;' + body + text[nets.end(2):])

    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'{args.group}: {dropped} cells and {removed} nets taken out, {detached} pins taken off other nets')


if __name__ == '__main__':
    main()
