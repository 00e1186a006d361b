"""Invert one LUT4 of the smoke-test netlist, so that the smoke test can be seen to fail."""
import argparse
import re
import sys


def plant(text, net):
    # A LUT4 instance is written as its INIT, its name, then its pins, Z last.
    pattern = re.compile(r"(  LUT4 #\(\n    \.INIT\(16'h)([0-9a-fA-F]{4})(\)\n  \) (\S+) +\((?:\n    \.\w+\([^\n]*\),)*"
                         r"\n    \.Z\((?:\\)?" + re.escape(net) + r" ?\)\n  \);)")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit('plant_fault: %d LUT4 cells drive %s, expected exactly one' % (len(found), net))
    match = found[0]
    inverted = '%04X' % (~int(match.group(2), 16) & 0xFFFF)
    print('plant_fault: %s INIT %s -> %s' % (match.group(4), match.group(2).upper(), inverted))
    return text[:match.start(2)] + inverted + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('net', help='net driven by the LUT4 to invert, without the escape backslash')
    parser.add_argument('out')
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    planted = plant(text, args.net)
    with open(args.out, 'w') as handle:
        handle.write(planted)
    return 0


if __name__ == '__main__':
    sys.exit(main())
