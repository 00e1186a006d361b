#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
unit="$1"
folder="$root/tests/unit/$unit"
# RTL and SIM may point at copies with a planted fault.
rtl="${RTL:-$root/rtl}"
sim="${SIM:-$root/sim}"
out="$root/build/unit/$unit"
mkdir -p "$out"

total_passed=0
total_failed=0
status=0

# BENCHES, SIDE BY SIDE
# Each bench builds and runs in the background, leaving its logs and exit
# codes, and the results are read in the order of benches.txt.
bench_run() {
  local bench=$1
  shift
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -I"$folder" --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
       "$@" "$folder/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo 1 > "$out/$bench.build.code"
    return
  fi
  echo 0 > "$out/$bench.build.code"
  "$out/$bench/$bench" +verilator+rand+reset+2 > "$out/$bench.log" 2>&1
  echo $? > "$out/$bench.code"
}

# @YOSYS@ names Yosys's data folder, whose ECP5 cell models simulate a synthesis view.
if ! yosys_data=$(yosys-config --datdir) || [ ! -f "$yosys_data/ecp5/cells_sim.v" ]; then
  echo "FAIL: no Yosys data folder with ecp5/cells_sim.v (yosys-config --datdir)"
  exit 1
fi

benches=()
while read -r bench sources; do
  [ -z "$bench" ] && continue
  case "$bench" in \#*) continue ;; esac
  files=()
  for source in $sources; do
    source="${source//@RTL@/$rtl}"
    source="${source//@SIM@/$sim}"
    source="${source//@TEST@/$folder}"
    source="${source//@YOSYS@/$yosys_data}"
    files+=("$source")
  done
  rm -f "$out/$bench.build.code" "$out/$bench.code"
  bench_run "$bench" "${files[@]}" &
  benches+=("$bench")
done < "$folder/benches.txt"
wait

for bench in "${benches[@]}"; do
  if [ "$(cat "$out/$bench.build.code" 2>/dev/null)" != 0 ]; then
    echo "FAIL $bench: build failed, see $out/$bench.build.log"
    tail -n 20 "$out/$bench.build.log"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  code=$(cat "$out/$bench.code" 2>/dev/null || echo 1)
  grep -E "^(PASS|FAIL|ERROR)" "$out/$bench.log" | head -n 60
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$bench.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL $bench: no summary line (exit $code), see $out/$bench.log"
    tail -n 5 "$out/$bench.log"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$code" -ne 0 ] || [ "$failed" -ne 0 ]; then status=1; fi
done

echo "$total_passed passed, $total_failed failed"
exit $status
