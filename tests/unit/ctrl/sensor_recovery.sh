#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
folder="$root/tests/unit/ctrl"
rtl="${RTL:-$root/rtl}"
out="$root/build/unit/ctrl/sensor_recovery"
shards="${SHARDS:-4}"
mkdir -p "$out"
rm -f "$out"/shard*.log "$out"/shard*.code

# The bench runs about twice as fast compiled at -O2 as at Verilator's -Os.
if ! verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" -Wno-fatal -Wno-lint -Wno-style -I"$folder" \
     --top-module sensor_recovery_tb -Mdir "$out/obj" -o sensor_recovery_tb \
     "$root/tests/models/i2c_sensor_model.sv" "$rtl/ctrl/sensor_i2c.sv" "$folder/sensor_recovery_tb.sv" \
     > "$out/build.log" 2>&1; then
  echo "FAIL sensor_recovery_tb: build failed, see $out/build.log"
  tail -n 20 "$out/build.log"
  echo "sensor_recovery_tb: 0 passed, 1 failed"
  exit 1
fi

# SHARDS
# Each shard runs every Nth point. A shard stopped by the time limit leaves its
# unfinished points to count as failed.
for ((shard = 0; shard < shards; shard++)); do
  (timeout 900 "$out/obj/sensor_recovery_tb" +verilator+rand+reset+2 +shards="$shards" +shard="$shard" \
     > "$out/shard$shard.log" 2>&1
   echo $? > "$out/shard$shard.code") &
done
wait

passed=0
failed=0
grep -E "^reading " "$out/shard0.log"
for ((shard = 0; shard < shards; shard++)); do
  log="$out/shard$shard.log"
  code=$(cat "$out/shard$shard.code" 2>/dev/null || echo 1)
  planned=$(sed -n 's/^points: \([0-9]*\) of [0-9]*$/\1/p' "$log" | head -n 1)
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -n "$summary" ]; then
    shard_passed=${summary%% passed*}
    shard_failed=${summary#*, }
    shard_failed=${shard_failed%% failed}
    if [ "$code" -ne 0 ] && [ "$shard_failed" -eq 0 ]; then
      echo "FAIL shard $shard: exit $code after its summary, see $log"
      shard_failed=1
    fi
  else
    shard_passed=$(grep -c "^PASS " "$log")
    if [ -n "$planned" ] && [ $((planned - shard_passed)) -gt 0 ]; then
      shard_failed=$((planned - shard_passed))
    else
      shard_failed=1
    fi
    echo "FAIL shard $shard: no summary (exit $code), $shard_failed points failed or unfinished, see $log"
    tail -n 5 "$log" | sed -e '$a\'
  fi
  passed=$((passed + shard_passed))
  failed=$((failed + shard_failed))
done
cat "$out"/shard*.log | grep -E "^(FAIL|ERROR|MODEL)" | head -n 60

echo "sensor_recovery_tb: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
