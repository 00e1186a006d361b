#!/usr/bin/env python3
# Usage: python3 model/tests/plant_frame_faults.py [--model DIR] [NAME ...], fails unless every planted fault is caught
import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
REPO = MODEL.parent

# PLANTED FAULTS
# name, file, text, replacement, test file, test selection. The text must occur exactly once.
FAULTS = [
    ("dark_shots left out of the header", "frames.py",
     'background, measured, snapshot["dark_shots"])', "background, measured, 0)",
     "test_frames.py", "header_bytes"),
    ("measured background never selected", "frames.py",
     'used = measured if snapshot["background_source"] else snapshot["background"]',
     'used = snapshot["background"]', "test_frames.py", "subtract_the_background"),
    ("DARK_OVERFLOW never set", "frames.py",
     'return used, measured, snapshot["dark_count"] >= DARK_COUNT_MAX', "return used, measured, False",
     "test_frames.py", "dark_overflow"),
    ("measured background used whatever the source", "frames.py",
     'used = measured if snapshot["background_source"] else snapshot["background"]', "used = measured",
     "test_frames.py", "release_1_0_bins"),
    ("backgrounds dropped in a dwell without shots", "frames.py",
     "    measured = corrector.dark_background(",
     "    if not snapshot['shots']:\n        return 0, 0, False\n    measured = corrector.dark_background(",
     "test_frames.py", "still_carries"),
    ("double-precision trace without the background", "frames.py",
     "    return rates - background", "    return rates", "test_frames.py", "double_trace"),
    ("dark interval one cycle early", "datapath.py",
     "first = self.sync_lag + window_start + 1", "first = self.sync_lag + window_start",
     "test_dark_shots.py", "edges"),
    ("lead-in shot taken as a dark shot", "datapath.py",
     "        if phase == cycle - 2:\n            return SHOT_LEAD_IN",
     "        if phase == cycle - 2:\n            return SHOT_DARK", "test_dark_shots.py", "shot_pattern"),
    ("shot pattern counted over the run", "datapath.py",
     "kind = config.shot_kind(shot - first_shot)", "kind = config.shot_kind(shot)",
     "test_dark_shots.py", "restarts"),
    ("dark count without saturation", "datapath.py",
     "min(dwell.dark_count[channel] + 1, DARK_COUNT_MAX)", "dwell.dark_count[channel] + 1",
     "test_dark_shots.py", "saturates"),
    ("DARK_INTERVAL 1 accepted", "datapath.py",
     "<= 15 or self.dark_interval == 1:", "<= 15:",
     "test_dark_shots.py", "configuration_rule"),
    ("subnormal BACKGROUND accepted", "datapath.py",
     "0 < bits >> 23 < 255", "bits >> 23 < 255", "test_dark_shots.py", "configuration_rule"),
    ("hits of a lead-in shot counted as dark hits", "datapath.py",
     "if kind == SHOT_DARK and dark_first <= cycle < dark_end:", "if dark_first <= cycle < dark_end:",
     "test_scenario.py", "unlit_shots_keep"),
    ("hits of unlit shots left out of OUTSIDE", "datapath.py",
     "                dwell.outside[channel] += 1\n                found.append(Hit(shot, channel, cycle, int(tap), fine, window, \"outside\"))",
     "                found.append(Hit(shot, channel, cycle, int(tap), fine, window, \"outside\"))",
     "test_scenario.py", "stimulus_and_counters"),
    ("2^-24 subtracted with a zero background", "frames.py",
     "words, saturated = trace_fixed(dwell.histogram[channel], snapshot, bins, corrector, used)",
     "words, saturated = trace_fixed(dwell.histogram[channel], snapshot, bins, corrector, used or 0x33800000)",
     "test_scenario.py", "release_1_0_frames"),
    ("measured formed with one dark shot too many", "frames.py",
     'corrector.dark_background(snapshot["dark_count"], snapshot["dark_shots"])',
     'corrector.dark_background(snapshot["dark_count"], snapshot["dark_shots"] + 1)',
     "test_scenario.py", "measured_follows"),
    ("background not subtracted", "frames.py",
     "words, saturated = trace_fixed(dwell.histogram[channel], snapshot, bins, corrector, used)",
     "words, saturated = trace_fixed(dwell.histogram[channel], snapshot, bins, corrector)",
     "test_scenario.py", "judging_rule"),
    ("host background ignored", "frames.py",
     'used = measured if snapshot["background_source"] else snapshot["background"]', "used = measured",
     "test_scenario.py", "host_background"),
    ("dark count carried into the next dwell, caught by the scenario's own check", "datapath.py",
     "        results.append(dwell)\n",
     "        if results:\n            dwell.dark_count += results[-1].dark_count\n        results.append(dwell)\n",
     "test_scenario.py", "each_dwell"),
    ("dark count carried into the next dwell, scenario check off", "datapath.py",
     "        results.append(dwell)\n",
     "        if results:\n            dwell.dark_count += results[-1].dark_count\n        results.append(dwell)\n",
     "test_scenario.py", "each_dwell"),
    ("dark hits at twice the set rate", "scenario.py",
     "    mean_ps = 1e6 / rate\n", "    mean_ps = 1e6 / (2 * rate)\n", "test_scenario.py", "committed"),
]

CHECK_OFF = ("scenario.py", "    scenario.check(scenario, result)\n", "")


def copy_model(model, folder):
    target = folder / "model"
    shutil.copytree(model / "otdr_model", target / "otdr_model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(model / "tests", target / "tests",
                    ignore=shutil.ignore_patterns("__pycache__", "toy_chain"))
    # test_scenario compares with the committed scenarios, which it finds beside the model.
    shutil.copytree(REPO / "tests" / "cases" / "top", folder / "tests" / "cases" / "top")
    return target


def plant(target, file_name, text, replacement):
    path = target / "otdr_model" / file_name
    source = path.read_text()
    if source.count(text) != 1:
        raise RuntimeError(f"{file_name}: the planted text occurs {source.count(text)} times")
    path.write_text(source.replace(text, replacement))


def run_check(target, test_file, selection):
    # Exit status 1 means tests ran and failed. An import or collection error
    # (2), a usage error (4) or no selected test (5) is not a caught fault.
    command = [sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider", "-k", selection,
               f"tests/{test_file}"]
    result = subprocess.run(command, cwd=target, capture_output=True, text=True, timeout=1800)
    lines = (result.stdout + result.stderr).strip().splitlines()
    failed = [line for line in lines if line.startswith(("FAILED", "ERROR", "E  "))]
    return result.returncode, (failed[0] if failed else lines[-1] if lines else "no output")[:160]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, default=MODEL)
    parser.add_argument("names", nargs="*", help="parts of fault names, every fault by default")
    args = parser.parse_args()
    model = args.model.resolve()
    faults = [fault for fault in FAULTS if not args.names or any(part in fault[0] for part in args.names)]

    problems = 0
    with tempfile.TemporaryDirectory() as folder:
        target = copy_model(model, Path(folder) / "clean")
        for test_file, selection in sorted({(fault[4], fault[5]) for fault in faults}):
            status, summary = run_check(target, test_file, selection)
            print(f"unmodified model, {test_file} -k {selection}: exit {status}, {summary}")
            problems += status != 0

        for index, (name, file_name, text, replacement, test_file, selection) in enumerate(faults):
            target = copy_model(model, Path(folder) / f"fault{index}")
            plant(target, file_name, text, replacement)
            if "check off" in name:
                plant(target, *CHECK_OFF)
            status, summary = run_check(target, test_file, selection)
            verdict = {0: "ESCAPED", 1: "caught"}.get(status, "ERROR")
            print(f"{name}, {test_file} -k {selection}: {verdict} (exit {status}), {summary}")
            problems += status != 1

    print("every planted fault failed its check" if problems == 0 else f"{problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
