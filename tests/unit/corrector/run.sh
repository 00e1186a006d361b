#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

PYTHON="${PYTHON:-python3}"
OUT="${OUT:-build/corrector/unit}"
SEED="${SEED:-1}"
RTL=(rtl/corrector/corrector_tables.sv rtl/corrector/corrector_quadratic.sv
     rtl/corrector/corrector_datapath.sv rtl/corrector/corrector_factors.sv rtl/corrector/corrector.sv
     rtl/corrector/corrector_array.sv)
mkdir -p "$OUT"

passed=0
failed=0

# A step that prints no summary line, or exits non-zero, counts as a failure.
tally() {
  local name=$1 log=$2 status=$3 line
  line=$(grep -E '^[a-z]+: [0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1 || true)
  if [[ $status -ne 0 || -z $line ]]; then
    echo "$name: did not finish (status $status), see $log"
    failed=$((failed + 1))
    return
  fi
  echo "$line"
  passed=$((passed + $(sed -E 's/^[a-z]+: ([0-9]+) passed.*/\1/' <<<"$line")))
  failed=$((failed + $(sed -E 's/.* ([0-9]+) failed.*/\1/' <<<"$line")))
}

single() {
  local name=$1 log=$2
  shift 2
  if "$@" >"$log" 2>&1; then
    echo "$name: 1 passed, 0 failed" >>"$log"
  else
    echo "$name: 0 passed, 1 failed" >>"$log"
  fi
}

# Every step below runs in the background and leaves its log and its exit
# status, and the results are tallied in order once all have ended.
status_of() { cat "$OUT/$1.status" 2>/dev/null || echo 1; }

rm -f "$OUT"/*.status

# TABLES AND LINT
(single tables "$OUT/tables.log" "$PYTHON" scripts/gen_corrector_tables.py --check; echo 0 >"$OUT/tables.status") &
(single lint "$OUT/lint.log" verilator --lint-only -Wall --top-module corrector_array "${RTL[@]}"
 echo 0 >"$OUT/lint.status") &

# VECTORS AND DWELLS FROM THE MODEL
(status=0
 "$PYTHON" tests/unit/corrector/make_cases.py "$OUT/cases" --seed "$SEED" &&
 "$PYTHON" tests/unit/corrector/make_array_cases.py "$OUT/array_cases" --seed "$SEED" &&
 "$PYTHON" tests/unit/corrector/make_copy_cases.py "$OUT/copy_cases" --seed "$SEED" &&
 "$PYTHON" tests/unit/corrector/make_background_cases.py "$OUT/background_cases" --seed "$SEED" || status=$?
 echo "$status" >"$OUT/cases.status") &

# A bench builds at once and runs when the cases are written.
cases_written() {
  while [ ! -f "$OUT/cases.status" ]; do sleep 1; done
  [[ $(cat "$OUT/cases.status") == 0 ]]
}

verilated() {
  local name=$1 top=$2 count=$3 status=0
  shift 3
  verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" --Mdir "$OUT/obj_$name" \
    -o tb ${PRE_FILES:-} "${RTL[@]:0:$count}" "tests/unit/corrector/$top.sv" >"$OUT/build_$name.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]]; then
    cp "$OUT/build_$name.log" "$OUT/$name.log"
  elif ! cases_written; then
    echo "$name: the model wrote no cases" >"$OUT/$name.log"
    status=1
  else
    "$OUT/obj_$name/tb" "$@" >"$OUT/$name.log" 2>&1 || status=$?
  fi
  echo "$status" >"$OUT/$name.status"
}

# DATAPATH, BIT FOR BIT
verilated datapath tb_corrector_datapath 3 +vectors="$OUT/cases/datapath.txt" &

# WHOLE DWELLS WITH CREDITS, STALLS AND A RESET
verilated unit tb_corrector 6 +dwells="$OUT/cases/dwells.txt" +verilator+seed+"$SEED" &

# EIGHT CHANNELS ON ONE FACTOR ENGINE
verilated array tb_corrector_array 6 +groups="$OUT/array_cases/groups.txt" +verilator+seed+"$SEED" &

# SYNC SNAPSHOT COPY, CLK_SAMPLE RESETS AND SKEWED MARKERS, THROUGH THE REAL SYNC TRACKER
PRE_FILES="rtl/tdc/tdc_pkg.sv rtl/tdc/sync_tracker.sv" verilated copy tb_corrector_array_copy 6 +copies="$OUT/copy_cases/copies.txt" +verilator+seed+"$SEED" &

# BACKGROUND SUBTRACTION THROUGH THE SHARED STAGE
verilated background tb_corrector_background 6 +groups="$OUT/background_cases/groups.txt" +verilator+seed+"$SEED" &

# FOUR-STATE OUTPUTS AFTER RESET, ICARUS
(status=0
 iverilog -g2012 -o "$OUT/reset.vvp" "${RTL[@]}" tests/unit/corrector/tb_corrector_reset.sv \
   >"$OUT/build_reset.log" 2>&1 || status=$?
 if [[ $status -eq 0 ]]; then
   vvp -n "$OUT/reset.vvp" >"$OUT/reset.log" 2>&1 || status=$?
 else
   cp "$OUT/build_reset.log" "$OUT/reset.log"
 fi
 echo "$status" >"$OUT/reset.status") &

wait
cases=$(status_of cases)
if [[ $cases -ne 0 ]]; then
  echo "cases: the model scripts failed (status $cases)"
  failed=$((failed + 1))
fi
for name in tables lint datapath unit array copy background reset; do
  tally "$name" "$OUT/$name.log" "$(status_of "$name")"
done

echo "corrector: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
