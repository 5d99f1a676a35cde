#!/usr/bin/env python3
"""Flatten the nets of one scope of a SAIF file into a table of activities.

Each net below the scope is named by its path from the scope, with the instances joined by dots as in a flattened
netlist (u_fbf.gen_lane[3].u_lane.step_i[2]). The table gives its toggle density in transitions a nanosecond and its
share of time at 1.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
UNIT_PS = {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3, 'us': 1e6}


def read_tree(text):
    """The file as nested lists, one list a parenthesis."""
    root = []
    stack = [root]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == '(':
            stack.append([])
        elif token == ')':
            if len(stack) < 2:
                sys.exit('FAIL the SAIF file closes more parentheses than it opens')
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or root[0][0] != 'SAIFILE':
        sys.exit('FAIL the SAIF file is not one SAIFILE form')
    return root[0]


def walk(node, path, nets):
    """Collect the nets of node and of the instances below it, by path."""
    for item in node[2:] if node[0] == 'INSTANCE' else node[1:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == 'INSTANCE':
            walk(item, path + [item[1].replace('\\', '')], nets)
        elif item[0] == 'NET':
            for net in item[1:]:
                values = {entry[0]: float(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                if 'TC' not in values or 'T1' not in values:
                    sys.exit(f"FAIL net {'/'.join(path)}/{net[0]} has no TC or T1")
                nets['.'.join(path + [net[0].replace('\\', '')])] = values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('saif')
    parser.add_argument('--scope', required=True, help='instance path of the design under test, joined by /')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.saif) as handle:
        tree = read_tree(''.join(line for line in handle if not line.lstrip().startswith('//')))
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and item[0] != 'INSTANCE'}
    if 'DURATION' not in header or 'TIMESCALE' not in header:
        sys.exit('FAIL the SAIF file has no DURATION or TIMESCALE')
    duration = float(header['DURATION'][0])
    scale = re.fullmatch(r'(\d+)\s*([a-z]*)', ' '.join(header['TIMESCALE']).replace(' ', ''))
    if not scale or scale.group(2) not in UNIT_PS or duration <= 0:
        sys.exit(f"FAIL the SAIF file's TIMESCALE {header['TIMESCALE']} or DURATION {duration} can't be read")
    duration_ns = duration * float(scale.group(1)) * UNIT_PS[scale.group(2)] / 1e3

    node = tree
    for name in [part for part in args.scope.split('/') if part]:
        children = [item for item in node[1:] if isinstance(item, list) and item[:1] == ['INSTANCE']
                    and item[1].replace('\\', '') == name]
        if len(children) != 1:
            sys.exit(f'FAIL the SAIF file has no instance {name} of the scope {args.scope}')
        node = children[0]
    nets = {}
    walk(node, [], nets)
    if not nets:
        sys.exit(f'FAIL no net of the SAIF file lies under {args.scope}')

    with open(args.out, 'w') as handle:
        for name in sorted(nets):
            values = nets[name]
            handle.write(f"{name}\t{values['TC'] / duration_ns:.6g}\t{values['T1'] / duration:.6g}\n")
    print(f'ok   {len(nets)} nets under {args.scope} over {duration_ns:.0f} ns')


if __name__ == '__main__':
    main()
