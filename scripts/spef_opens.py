#!/usr/bin/env python3
"""Nets of a SPEF file whose connections are not all joined by the net's resistors.

Prints one line per such net, 'open NAME', then 'nets N open M'. A net whose *CONN section names two or more
connections is open when its *RES section leaves them in more than one group; a net with a single connection is
not judged. Exits with 2 when the file cannot be read or holds no net, so that a caller never takes a broken file
for a clean one.
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main(path):
    names = {}
    nets = 0
    opened = []
    net = None
    section = None
    conns = []
    parent = {}

    def close():
        if net is None or len(conns) < 2:
            return
        groups = {find(parent, conn) for conn in conns}
        if len(groups) > 1:
            opened.append(names.get(net, net))

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                section = 'names'
            elif key == '*D_NET':
                close()
                nets += 1
                net, section, conns, parent = fields[1], None, [], {}
            elif key in ('*CONN', '*CAP', '*RES', '*INDUC'):
                section = key
            elif key == '*END':
                close()
                net, section = None, None
            elif section == 'names' and key.startswith('*') and len(fields) == 2:
                names[key] = fields[1]
            elif section == '*CONN' and key in ('*I', '*P'):
                conns.append(fields[1])
            elif section == '*RES' and len(fields) >= 4:
                a, b = find(parent, fields[1]), find(parent, fields[2])
                parent[a] = b
    if nets == 0:
        print(f'spef_opens: no net in {path}', file=sys.stderr)
        return 2
    for name in opened:
        print(f'open {name}')
    print(f'nets {nets} open {len(opened)}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 2:
        print('usage: spef_opens.py FILE.spef', file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1]))
    except OSError as error:
        print(f'spef_opens: {error}', file=sys.stderr)
        sys.exit(2)
