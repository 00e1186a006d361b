#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "unit" / "tdc" / "planted"

# Each fault: file, original text, planted text, and the run that must fail.
FAULTS = {
    "exact_transition": ("sim/tdc_delay_line.sv",
                         "if (sorted_delay[middle] <= age)",
                         "if (sorted_delay[middle] < age)",
                         "tdc_line_tb_bubbly"),
    "every_sighting": ("rtl/tdc/tdc_encoder.sv",
                       "edge_first <= found_4 & ~found_5;",
                       "edge_first <= found_4;",
                       "tdc_channel_tb_uniform"),
    "no_majority": ("rtl/tdc/tdc_encoder.sv",
                    "assign smooth = (lower & sample) | (lower & upper) | (sample & upper);",
                    "assign smooth = sample;",
                    "tdc_channel_tb_bubbly"),
    "short_blanking": ("rtl/tdc/tdc_channel.sv",
                       ".sample_tag({coarse_replica, &switch_history, ~|switch_history}),",
                       ".sample_tag({coarse_replica, &switch_history[BLANK-1:0], ~|switch_history[BLANK-1:0]}),",
                       "tdc_channel_tb_uniform"),
    "centre_without_count": ("rtl/tdc/tdc_calibration.sv",
                             "{below, 1'b0} + 22'(scan_count_2)",
                             "{below, 1'b0}",
                             "tdc_channel_tb_uniform"),
    "swap_at_boundary": ("rtl/tdc/tdc_calibration.sv",
                         "if (commit & table_ready) begin",
                         "if ((commit | boundary) & table_ready) begin",
                         "tdc_channel_tb_uniform"),
    "no_forwarding": ("rtl/tdc/tdc_calibration.sv",
                      "forward_2    <= wrote_1 && wrote_addr_1 == rmw_addr_1;",
                      "forward_2    <= 1'b0;",
                      "tdc_channel_tb_uniform_forward"),
    "range_late": ("rtl/tdc/tdc_calibration.sv",
                   "scan_tap_1 >= 9'(RANGE_TAP)",
                   "scan_tap_1 >= 9'(RANGE_TAP + 16)",
                   "tdc_channel_tb_fast"),
    "fine_time_added": ("rtl/tdc/hit_window.sv",
                        "$signed({2'b0, sync_bin_replica}) - $signed({2'b0, waiting[4:0]})",
                        "$signed({2'b0, waiting[4:0]}) - $signed({2'b0, sync_bin_replica})",
                        "tdc_window_tb_uniform"),
    "last_sync": ("rtl/tdc/sync_tracker.sv",
                  "assign found_now  = shot_open & hit_valid & accept;",
                  "assign found_now  = (shot_open | sync_found) & hit_valid & accept;",
                  "tdc_window_tb_uniform"),
    "unlit_sync_taken": ("rtl/tdc/sync_tracker.sv",
                         "assign found_now  = shot_open & hit_valid & accept;",
                         "assign found_now  = shot_open & hit_valid;",
                         "sync_tracker_tb"),
    "accept_on_time": ("rtl/tdc/sync_tracker.sv",
                       "if (start_delay[HIT_LATENCY-2]) accept    <= held_kind == SHOT_LIT;",
                       "if (start_late)                 accept    <= held_kind == SHOT_LIT;",
                       "sync_tracker_tb"),
    "unlit_missed": ("rtl/tdc/sync_tracker.sv",
                     "assign missed_now = open_lit & ((open & start_late) | (shot_open & close_late & ~hit_valid));",
                     "assign missed_now = (open & start_late) | (shot_open & close_late & ~hit_valid);",
                     "sync_tracker_tb"),
    "open_shot_not_missed": ("rtl/tdc/sync_tracker.sv",
                             "assign missed_now = open_lit & ((open & start_late) | (shot_open & close_late & ~hit_valid));",
                             "assign missed_now = open_lit & shot_open & close_late & ~hit_valid;",
                             "sync_tracker_tb"),
    "kind_ignored": ("rtl/tdc/sync_tracker.sv",
                     "held_kind      <= shot_kind;",
                     "held_kind      <= SHOT_LIT;",
                     "sync_tracker_tb"),
    "kind_not_held": ("rtl/tdc/sync_tracker.sv",
                      "if (shot_start) begin",
                      "if (1'b1) begin",
                      "sync_tracker_tb"),
    "reference_not_held": ("rtl/tdc/sync_tracker.sv",
                           "if (start_late) open_reference <= held_reference;",
                           "open_reference <= shot_reference;",
                           "sync_tracker_tb"),
    "queue_never_full": ("rtl/tdc/hit_window.sv",
                         "assign full        = filled[DEPTH-1];",
                         "assign full        = 1'b0;",
                         "hit_window_tb"),
}


def main():
    chosen = sys.argv[1:] or list(FAULTS)
    caught = missed = 0
    for name in chosen:
        if name not in FAULTS:
            print(f"MISSED {name}: no such fault")
            missed += 1
            continue
        path, original, planted, run = FAULTS[name]
        copy = WORK / name
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        shutil.copytree(ROOT / "sim", copy / "sim")
        target = copy / path
        text = target.read_text()
        if text.count(original) != 1:
            print(f"MISSED {name}: the original text occurs {text.count(original)} times in {path}")
            missed += 1
            continue
        target.write_text(text.replace(original, planted))
        environment = dict(os.environ, RTL=str(copy / "rtl"), SIM=str(copy / "sim"), OUT=str(copy / "out"))
        result = subprocess.run([str(ROOT / "tests/unit/tdc/run.sh"), run], env=environment,
                                capture_output=True, text=True)
        (copy / "run.log").write_text(result.stdout + result.stderr)
        first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), "")
        if result.returncode == 0:
            print(f"MISSED {name}: {run} passed with the fault")
            missed += 1
        else:
            print(f"caught {name} in {run}: {first[:110]}")
            caught += 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
