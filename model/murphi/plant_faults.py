#!/usr/bin/env python3
# Usage: python3 model/murphi/plant_faults.py [--build DIR] [--seconds N] [--rumur-flags FLAGS] [--only NAME ...], fails unless every planted fault is caught
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODEL = ROOT / "model" / "murphi" / "bank_ownership.m"
RUMUR_FLAGS = "--threads 2 --deadlock-detection stuck --pack-state off"

# PLANTED FAULTS
# Each edit must match the model exactly once. A liveness fault runs without
# the covers, because rumur reports an unhit cover before it tries liveness.
FAULTS = [
    {
        "name": "freed copy not cleared at reset",
        "expect": 'invariant "hits wait on an engine that is clearing"',
        "edits": [
            ("  sched.view[e] := 0;\n", ""),
            ("    corr[e].writing := false;\n    background[e].written := false;\n",
             "    corr[e].writing := false;\n    sched.view[e] := 0;\n    background[e].written := false;\n"),
        ],
    },
    {
        "name": "bank released at the last write",
        "expect": "frame header from another dwell's snapshot",
        "edits": [("    & forall b: Buffer do corr[e].credit[b] end\n", "\n")],
    },
    {
        "name": "packetizer ignores fill order",
        "expect": "dwell sent without its first segment",
        "edits": [(" & chan[e].ready[b] & chan[e].next_send = b\n", " & chan[e].ready[b]\n")],
    },
    {
        "name": "one credit returned after reset",
        "expect": "liveness",
        "covers": False,
        "edits": [("""    for b: Buffer do
      chan[e].free_pending[b] := true;
    end;
    chan[e].flush := false;""", """    chan[e].free_pending[0] := true;
    chan[e].flush := false;""")],
    },
    {
        "name": "publication at the last read",
        "expect": "frame sent from a stale or partial buffer",
        "edits": [
            ("    stage.slot_buffer := corr[e].next_fill;\n",
             "    stage.slot_buffer := corr[e].next_fill;\n    publish(e, corr[e].next_fill);\n"),
            ("  publish(stage.slot_engine, stage.slot_buffer);\n", ""),
        ],
    },
    {
        "name": "background word written again before dwell_done",
        "expect": "frame header with another dwell's background word",
        "edits": [("-- PACKETIZER AND MAC\n", """-- PACKETIZER AND MAC
ruleset e: Engine do
  rule "background word written again"
    !hist_held & corr[e].busy & corr[e].step != WAIT_FACTORS
  ==>
  begin
    background[e].dwell := 0;
  end;
endruleset;

""")],
    },
    {
        "name": "stage granted while its owner reads",
        "expect": 'invariant "both correctors hold the background stage"',
        "edits": [("    !hist_held & asks(e) & stage_free() & turn_of(e)\n",
                   "    !hist_held & asks(e) & turn_of(e)\n")],
    },
    {
        "name": "segment starts on its credit alone",
        "expect": "segment starts without the background stage",
        "edits": [
            ("    !hist_held & asks(e) & stage_free() & turn_of(e)\n", "    !hist_held & asks(e)\n"),
            ("    corr[e].token := true;\n", ""),
        ],
    },
    {
        "name": "marker written at the boundary",
        "expect": "dark count",
        "edits": [
            ("""  took_boundary := false;
  sched.boundaries := (sched.boundaries + 1) % 4;
""", """  took_boundary := false;
  for e: Engine do
    push(e, MARKER);
  end;
  sched.boundaries := (sched.boundaries + 1) % 4;
"""),
            ("""    if !fifo_open() then
      error "marker refused by an event FIFO in reset";
    endif;
    push(e, MARKER);
""", ""),
        ],
    },
    {
        "name": "stage kept by its owner through a reset",
        "expect": "liveness",
        "covers": False,
        "edits": [
            ("  corr[e].token := false;\n  undefine corr[e].step;\n",
             "  undefine corr[e].step;\n"),
            ("    corr[e].writing := false;\n    background[e].written := false;\n",
             "    corr[e].writing := false;\n    corr[e].token := false;\n    background[e].written := false;\n"),
        ],
    },
]

COVER = re.compile(r'^[ \t]*cover "[^"]*"[^;]*;\n', re.MULTILINE)


def plant(text, fault):
    for old, new in fault["edits"]:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"edit matches {count} times: {old.strip()[:60]!r}")
        text = text.replace(old, new)
    if not fault.get("covers", True):
        text, removed = COVER.subn("", text)
        if removed == 0:
            raise ValueError("no cover to take out")
    return text


def reported(log):
    if "No error found" in log:
        return "no error"
    if "ran past" in log:
        return log.strip().splitlines()[-1]
    match = re.search(r"error trace for the error:\s*\n\s*\n?\s*(.+)", log)
    if match:
        return match.group(1).strip()
    for line in log.splitlines():
        if "liveness" in line and ("violated" in line or "failed" in line):
            return line.strip()
    return "no report"


def states(log):
    match = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", log)
    return match.group(1) if match else "?"


def run(fault, index, build, seconds, cc, flags):
    stem = f"fault_{index:02d}"
    source = build / f"{stem}.m"
    source.write_text(plant(MODEL.read_text(), fault))
    subprocess.run(["rumur", *shlex.split(flags), "--output", str(build / f"{stem}.c"), str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([cc, "-std=c11", "-O2", "-mcx16", "-o", str(build / stem), str(build / f"{stem}.c"), "-lpthread"],
                   check=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(build / stem)], capture_output=True, text=True, timeout=seconds)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as stopped:
        log = (stopped.stdout or b"").decode(errors="replace") + f"\nran past {seconds} s\n"
    (build / f"{stem}.log").write_text(log)
    return reported(log), states(log), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model/faults")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--rumur-flags", default=RUMUR_FLAGS)
    parser.add_argument("--only", nargs="*", help="fault names to run")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    cc = os.environ.get("CC", "cc")
    chosen = [f for f in FAULTS if not args.only or f["name"] in args.only]
    if args.only and len(chosen) != len(args.only):
        sys.exit("plant_faults: unknown fault name")

    missed = []
    for index, fault in enumerate(FAULTS):
        if fault not in chosen:
            continue
        try:
            report, count, seconds = run(fault, index, build, args.seconds, cc, args.rumur_flags)
        except (ValueError, subprocess.CalledProcessError) as failure:
            report, count, seconds = f"not run: {failure}", "?", 0.0
        caught = fault["expect"] in report
        print(f"{'caught' if caught else 'MISSED'}  {fault['name']}: {report} ({count} states, {seconds:.0f} s)")
        if not caught:
            missed.append(fault["name"])

    if missed:
        sys.exit(f"plant_faults: not caught: {', '.join(missed)}, logs in {build}")
    print(f"plant_faults: all {len(chosen)} planted faults caught")


if __name__ == "__main__":
    main()
