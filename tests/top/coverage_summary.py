#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"^C '(.*)' (\d+)\s*$")


def fields(text):
    parts = text.split("\x01")
    result = {}
    for part in parts:
        if "\x02" in part:
            name, value = part.split("\x02", 1)
            result[name] = value
    return result


# A point names its first line, and its span (S) lists every line of the block.
def lines_of(info):
    span = info.get("S", info.get("l", "0"))
    lines = set()
    for part in span.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.update(range(int(first), int(last) + 1))
        elif part:
            lines.add(int(part))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from merged Verilator coverage data.")
    parser.add_argument("data")
    parser.add_argument("rtl")
    parser.add_argument("--minimum", type=float, required=True, metavar="PERCENT",
                        help="the least line coverage that passes")
    options = parser.parse_args()
    data, rtl = Path(options.data), Path(options.rtl).resolve()
    if not data.is_file():
        print(f"coverage: no data in {data}")
        return 1
    if not rtl.is_dir():
        print(f"coverage: no RTL folder {rtl}")
        return 1

    hits = defaultdict(int)
    for line in data.read_text(errors="replace").splitlines():
        match = POINT.match(line)
        if not match:
            continue
        info = fields(match.group(1))
        if not info.get("page", "").startswith(("v_line", "v_branch")):
            continue
        path = Path(info.get("f", "")).resolve()
        if rtl not in path.parents:
            continue
        name = str(path.relative_to(rtl.parent))
        for line in lines_of(info):
            hits[(name, line)] += int(match.group(2))
    if not hits:
        print("coverage: no line points of the RTL in the data")
        return 1

    by_file = defaultdict(lambda: [0, 0])
    for (name, _line), count in hits.items():
        by_file[name][1] += 1
        by_file[name][0] += count > 0
    for name in sorted(by_file):
        covered, total = by_file[name]
        print(f"{name:40s} {covered:5d} / {total:5d}  {100.0 * covered / total:5.1f} %")

    # Compared unrounded, so 89.96 % fails.
    covered = sum(value[0] for value in by_file.values())
    total = sum(value[1] for value in by_file.values())
    figure = 100.0 * covered / total
    met = figure >= options.minimum
    print(f"RTL line coverage: {covered} of {total} lines, {figure:.1f} %, "
          f"{'at least' if met else 'under'} {options.minimum:g} %")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
