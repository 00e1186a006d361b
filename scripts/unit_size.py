#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter

COLUMNS = ['LUT4', 'CCU2C', 'PFUMX', 'L6MUX21', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'MULT18X18D', 'DP16KD']

parser = argparse.ArgumentParser(description='Cells of one unit of a synthesized netlist, counted by instance prefix.')
parser.add_argument('netlist', help='Yosys JSON netlist, for example build/synth/field/otdr_top.json')
parser.add_argument('prefix', help='instance prefix, for example u_correctors')
parser.add_argument('--top', default='otdr_top')
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    modules = json.load(handle)['modules']
if arguments.top not in modules:
    sys.exit('unit_size: no module %s in %s' % (arguments.top, arguments.netlist))

# LUT4 equivalents count a CCU2C as its two LUT4 halves
count = Counter(cell['type'] for name, cell in modules[arguments.top]['cells'].items()
                if name.startswith(arguments.prefix + '.'))
if not count:
    sys.exit('unit_size: no cell under %s' % arguments.prefix)

print('| Unit | LUT4 equivalents | ' + ' | '.join(COLUMNS) + ' |')
print('|---|' + '---:|' * (len(COLUMNS) + 1))
print('| %s | %d | %s |' % (arguments.prefix, count['LUT4'] + 2 * count['CCU2C'],
                            ' | '.join(str(count[column]) for column in COLUMNS)))
