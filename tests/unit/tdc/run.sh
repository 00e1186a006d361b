#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/tdc"
cases="$root/tests/cases/tdc"
# RTL and SIM may name other copies of rtl/ and sim/, to plant a fault.
rtl="${RTL:-$root/rtl}"
sim="${SIM:-$root/sim}"
out="${OUT:-$root/build/unit/tdc}"
mkdir -p "$out"

channel=("$rtl/tdc/tdc_pkg.sv" "$rtl/tdc/tdc_mux16.sv" "$rtl/tdc/tdc_encoder.sv"
         "$rtl/tdc/tdc_calibration.sv" "$rtl/tdc/tdc_channel.sv" "$sim/tdc_delay_line.sv")
window=("$rtl/tdc/sync_tracker.sv" "$rtl/tdc/hit_window.sv")

# Bench, sources and plusargs of each run
benches=(
  "tdc_line_tb|$rtl/tdc/tdc_pkg.sv $sim/tdc_delay_line.sv|+tap_delays=$cases/bubbly"
  "tdc_channel_tb|${channel[*]}|+tap_delays=$cases/uniform +batches=1"
  "tdc_channel_tb|${channel[*]}|+tap_delays=$cases/bubbly +batches=2"
  "tdc_channel_tb|${channel[*]}|+tap_delays=$cases/fast +batches=1 +range=1"
  "tdc_channel_tb|${channel[*]}|+tap_delays=$cases/uniform +batches=1 +forward=1"
  "tdc_window_tb|${channel[*]} ${window[*]}|+tap_delays=$cases/uniform"
  "hit_window_tb|$rtl/tdc/tdc_pkg.sv ${window[*]}|"
  "sync_tracker_tb|$rtl/tdc/tdc_pkg.sv $rtl/tdc/sync_tracker.sv|"
  "hit_window_saturation|$rtl/tdc/tdc_pkg.sv ${window[*]}|"
)

total_passed=0
total_failed=0
status=0

# SELECTION
# Arguments choose benches or runs by name
selected=()
for entry in "${benches[@]}"; do
  IFS='|' read -r bench sources plusargs <<< "$entry"
  name="$bench"
  if [[ "$plusargs" =~ tap_delays=[^[:space:]]*/([a-z]+) ]]; then
    name="${bench}_${BASH_REMATCH[1]}"
  fi
  if [[ "$plusargs" == *forward=1* ]]; then
    name="${name}_forward"
  fi
  if [ "$#" -gt 0 ] && [[ " $* " != *" $bench "* ]] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  selected+=("$name|$entry")
done

# BUILDS, SIDE BY SIDE
# Each bench is built once, however many runs use it. A bench with a C++ file
# of its own is clocked from there without the timing scheduler, which runs
# the 2^32 cycles of the saturation bench about five times faster.
build() {
  local bench="$1" sources="$2" stamp harness=""
  [ -f "$here/$bench.cpp" ] && harness="$here/$bench.cpp"
  # shellcheck disable=SC2086
  stamp="$(cat $sources "$here/$bench.sv" $harness | md5sum)"
  if [ -x "$out/$bench/$bench" ] && [ -f "$out/$bench/.built" ] \
     && [ "$(cat "$out/$bench/.built")" = "$stamp" ]; then
    return 0
  fi
  rm -rf "$out/$bench"
  if [ -n "$harness" ]; then
    # shellcheck disable=SC2086
    verilator --cc --exe --build -O3 -j 2 -Wno-fatal -MAKEFLAGS OPT_FAST=-O2 \
      --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
      $sources "$here/$bench.sv" "$harness" > "$out/$bench.build.log" 2>&1 || return 1
  else
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ps/1fs -j 2 -Wno-fatal \
      --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
      $sources "$here/$bench.sv" > "$out/$bench.build.log" 2>&1 || return 1
  fi
  echo "$stamp" > "$out/$bench/.built"
}

declare -A building=()
for item in "${selected[@]}"; do
  IFS='|' read -r name bench sources plusargs <<< "$item"
  [ -n "${building[$bench]:-}" ] && continue
  rm -f "$out/$bench.build.code"
  (build "$bench" "$sources"; echo $? > "$out/$bench.build.code") &
  building[$bench]=$!
done
wait

# RUNS, SIDE BY SIDE
for item in "${selected[@]}"; do
  IFS='|' read -r name bench sources plusargs <<< "$item"
  rm -f "$out/$name.code"
  [ "$(cat "$out/$bench.build.code" 2>/dev/null)" = 0 ] || continue
  # The saturation bench took 6.5 minutes beside eight place-and-route runs, and timed out at
  # 20 minutes beside them and the whole CI, so the limit leaves room for a loaded machine.
  # shellcheck disable=SC2086
  (timeout 2400 "$out/$bench/$bench" $plusargs > "$out/$name.log" 2>&1; echo $? > "$out/$name.code") &
done
wait

# RESULTS, IN THE ORDER OF THE LIST
for item in "${selected[@]}"; do
  IFS='|' read -r name bench sources plusargs <<< "$item"
  if [ "$(cat "$out/$bench.build.code" 2>/dev/null)" != 0 ]; then
    echo "FAIL $bench: build failed, see $out/$bench.build.log"
    tail -n 20 "$out/$bench.build.log"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  code=$(cat "$out/$name.code" 2>/dev/null || echo 1)
  grep -E "^(FAIL|ERROR)" "$out/$name.log" | head -n 20
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary line (exit $code), see $out/$name.log"
    tail -n 5 "$out/$name.log"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  echo "$name: $summary"
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$code" -ne 0 ] || [ "$failed" -ne 0 ]; then status=1; fi
done

echo "$total_passed passed, $total_failed failed"
exit $status
