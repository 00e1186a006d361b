#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = ROOT / "constraints" / "pins-release-1.0.txt"
PLACEMENT = re.compile(r"^\s*(LOCATE|IOBUF)\b")


def frozen_lines(lpf_text, ports_text):
    lines = []
    for line in lpf_text.splitlines():
        if PLACEMENT.match(line):
            lines.append("lpf " + " ".join(line.split()))
    for line in ports_text.splitlines():
        if line.strip():
            lines.append("ports " + line.strip())
    return lines


def read_reference(path):
    if not path.is_file():
        sys.exit(f"check_pin_freeze: no reference {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not any(line.startswith("lpf LOCATE") for line in lines) or not any(line.startswith("ports ") for line in lines):
        sys.exit(f"check_pin_freeze: {path} holds no LOCATE line or no ports.csv row")
    return lines


def write_reference(commit, path):
    def show(name):
        return subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"],
                              check=True, capture_output=True, text=True).stdout

    lines = frozen_lines(show("constraints/otdr.lpf"), show("constraints/ports.csv"))
    header = [f"# Pin plan of release 1.0, taken from commit {commit} by scripts/check_pin_freeze.py --write.",
              "# Generated file: the LOCATE and IOBUF lines of constraints/otdr.lpf and the rows of",
              "# constraints/ports.csv, with runs of white space reduced to one space."]
    path.write_text("\n".join(header + lines) + "\n")
    print(f"check_pin_freeze: wrote {len(lines)} lines from {commit} to {path}")


def main():
    parser = argparse.ArgumentParser(description="the pin plan must equal that of release 1.0")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "otdr.lpf")
    parser.add_argument("--ports", type=Path, default=ROOT / "constraints" / "ports.csv")
    parser.add_argument("--reference", type=Path, default=REFERENCE)
    parser.add_argument("--write", metavar="COMMIT", help="write the reference from a commit instead")
    options = parser.parse_args()

    if options.write:
        write_reference(options.write, options.reference)
        return 0

    expected = read_reference(options.reference)
    for path in (options.lpf, options.ports):
        if not path.is_file():
            sys.exit(f"check_pin_freeze: no file {path}")
    actual = frozen_lines(options.lpf.read_text(), options.ports.read_text())

    missing = [line for line in expected if line not in actual]
    added = [line for line in actual if line not in expected]
    for line in missing:
        print(f"release 1.0 line missing or changed: {line}")
    for line in added:
        print(f"line not in release 1.0: {line}")
    if missing or added or len(actual) != len(expected):
        print(f"check_pin_freeze: FAIL, {len(missing)} lines missing, {len(added)} added, "
              f"{len(actual)} against {len(expected)}")
        return 1
    print(f"check_pin_freeze: {len(actual)} LOCATE, IOBUF and ports.csv lines equal those of release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
