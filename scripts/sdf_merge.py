#!/usr/bin/env python3
import argparse
import sys


def interconnect_key(line):
    fields = line.split()
    if len(fields) < 5 or fields[0] != '(INTERCONNECT':
        raise ValueError('unreadable INTERCONNECT line: %s' % line.strip())
    return fields[1], fields[2]


def instances(path):
    found = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('(INSTANCE'):
                found.append(text)
    return found


# A repair pass loads the routed netlist again, and nextpnr derives some cell
# delays differently for a loaded netlist (the second half of a carry cell,
# the LUT RAM halves, a few I/O registers). The cell sections therefore come
# from the first pass and every INTERCONNECT line from the repair pass.
def merge(cells_path, routes_path, out_path):
    routes = {}
    with open(routes_path) as handle:
        for line in handle:
            if line.lstrip().startswith('(INTERCONNECT'):
                key = interconnect_key(line)
                if key in routes:
                    raise ValueError('%s: connection %s -> %s given twice' % (routes_path, key[0], key[1]))
                routes[key] = line
    if not routes:
        raise ValueError('%s holds no INTERCONNECT line' % routes_path)
    used = set()
    changed = 0
    with open(cells_path) as source, open(out_path, 'w') as out:
        for line in source:
            if line.lstrip().startswith('(INTERCONNECT'):
                key = interconnect_key(line)
                if key not in routes:
                    raise ValueError('connection %s -> %s of %s is not in %s' % (key[0], key[1], cells_path,
                                                                                routes_path))
                used.add(key)
                if routes[key] != line:
                    changed += 1
                line = routes[key]
            out.write(line)
    missing = set(routes) - used
    if missing:
        first = sorted(missing)[0]
        raise ValueError('%d connections of %s are not in %s, for example %s -> %s' %
                         (len(missing), routes_path, cells_path, first[0], first[1]))
    if sorted(instances(cells_path)) != sorted(instances(routes_path)):
        raise ValueError('%s and %s do not hold the same cells' % (cells_path, routes_path))
    return len(used), changed


def main():
    parser = argparse.ArgumentParser(description='SDF of a hold-repair pass: the cell delays of the first pass '
                                                 'with the net delays of the repair pass.')
    parser.add_argument('--cells', required=True, help='SDF of the first pass')
    parser.add_argument('--routes', required=True, help='SDF of the repair pass')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        total, changed = merge(options.cells, options.routes, options.out)
    except (OSError, ValueError) as error:
        print('sdf_merge: ERROR: %s' % error, file=sys.stderr)
        return 2
    print('sdf_merge: %d connections, %d with new routed delays' % (total, changed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
