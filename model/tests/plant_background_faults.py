#!/usr/bin/env python3
# Usage: python3 model/tests/plant_background_faults.py [--model DIR], fails unless every planted fault is caught
import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]

# EXACT HELPERS FOR THE PLANTED CODE
HELPERS = '''

from fractions import Fraction as _PlantedFraction
import math as _planted_math


def _planted_value(bits):
    magnitude = _PlantedFraction((bits & 0x7FFFFF) | 1 << 23) * _PlantedFraction(2) ** (((bits >> 23) & 0xFF) - 150)
    return -magnitude if bits >> 31 else magnitude


def _planted_round(value, nearest):
    if value == 0:
        return 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if _PlantedFraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude * _PlantedFraction(2) ** (23 - exponent)
    mantissa = round(scaled) if nearest else _planted_math.floor(scaled)
    if mantissa == 1 << 24:
        mantissa, exponent = 1 << 23, exponent + 1
    return (0x80000000 if value < 0 else 0) | (exponent + 127) << 23 | (mantissa - (1 << 23))


_planted_subtract = subtract_background
_planted_estimate = dark_background
'''

# PLANTED FAULTS
# Each fault replaces a module-level function, so correct_window sees it too
# when it calls the function by name. A fault names its check and the test
# that holds the input of the verification table, and both must fail.
FAULTS = [
    ("subtraction rounded to nearest", "test_subtraction", "test_subtraction_planted_fault_inputs[r1_b2m26]", '''
def subtract_background(bits, background_bits):
    if bits in (0, 0x7F800000) or background_bits == 0:
        return _planted_subtract(bits, background_bits)
    return _planted_round(_planted_value(bits) - _planted_value(background_bits), nearest=True)
'''),
    ("b ignored below 2^-20 r", "test_subtraction", "test_subtraction_planted_fault_inputs[r1_b2m30]", '''
def subtract_background(bits, background_bits):
    if bits not in (0, 0x7F800000) and background_bits != 0:
        if _planted_value(background_bits) < _planted_value(bits) / 2 ** 20:
            return bits
    return _planted_subtract(bits, background_bits)
'''),
    ("+0.0 given for r = +0.0", "test_subtraction", "test_subtraction_planted_fault_inputs[r0_b1]", '''
def subtract_background(bits, background_bits):
    if bits == 0:
        return 0
    return _planted_subtract(bits, background_bits)
'''),
    ("estimate rounded to nearest", "test_dark_background", "test_dark_background_rounds_toward_zero[C2_n3]", '''
def dark_background(dark_count, dark_shots):
    if dark_count == 0 or dark_shots == 0:
        return 0
    return _planted_round(_PlantedFraction(dark_count, 4096 * dark_shots), nearest=True)
'''),
    ("background not subtracted", "test_judging_rule", "test_judging_rule_planted_fault_input", '''
def subtract_background(bits, background_bits):
    return bits
'''),
    ("background subtracted twice", "test_judging_rule", "test_judging_rule_planted_fault_input", '''
def subtract_background(bits, background_bits):
    once = _planted_subtract(bits, background_bits)
    if once == 0x7F800000 or background_bits == 0:
        return once
    return _planted_round(_planted_value(once) - _planted_value(background_bits), nearest=False)
'''),
]


def copy_model(model, folder):
    target = folder / "model"
    shutil.copytree(model / "otdr_model", target / "otdr_model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    (target / "tests").mkdir()
    for name in ("conftest.py", "test_background.py"):
        shutil.copy(model / "tests" / name, target / "tests" / name)
    return target


def run_check(target, selection):
    # Exit status 1 means tests ran and failed. An import or collection error
    # (2), a usage error (4) or no selected test (5) is not a caught fault.
    where = ["tests/test_background.py::" + selection] if "[" in selection else \
        ["-k", selection, "tests/test_background.py"]
    command = [sys.executable, "-m", "pytest", "-q", "-rf", "-p", "no:cacheprovider"] + where
    result = subprocess.run(command, cwd=target, capture_output=True, text=True, timeout=900)
    lines = (result.stdout + result.stderr).strip().splitlines()
    failed = [line.split()[1] for line in lines if line.startswith("FAILED ")]
    return result.returncode, lines[-1] if lines else "no output", failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, default=MODEL)
    model = parser.parse_args().model.resolve()

    problems = 0
    with tempfile.TemporaryDirectory() as folder:
        target = copy_model(model, Path(folder) / "clean")
        selections = sorted({check for _, check, _, _ in FAULTS} | {test for _, _, test, _ in FAULTS})
        for selection in selections:
            status, summary, _ = run_check(target, selection)
            print(f"unmodified model, {selection}: exit {status}, {summary}")
            problems += status != 0

        for index, (name, check, test, code) in enumerate(FAULTS):
            target = copy_model(model, Path(folder) / f"fault{index}")
            with open(target / "otdr_model" / "corrector_fixed.py", "a") as source:
                source.write(HELPERS + code)
            for selection, named in ((test, True), (check, False)):
                status, summary, failed = run_check(target, selection)
                verdict = {0: "ESCAPED", 1: "caught"}.get(status, "ERROR")
                stray = [node for node in failed if not node.split("::")[-1].startswith(test)]
                if status == 1 and named and (stray or not failed):
                    verdict = "ERROR, not the named test"
                print(f"{name}, {selection}: {verdict} (exit {status}), {summary}")
                if named or verdict != "caught":
                    for node in failed:
                        print(f"  failed {node}")
                problems += verdict != "caught"

    print("every planted fault failed its check on its input" if problems == 0 else f"{problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
