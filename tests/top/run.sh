#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/top"
out="${TB_OUT:-$root/build/top}"
set_name="${TB_SET:-ci}"
only="${TB_CASES:-}"
jobs="${TB_JOBS:-2}"
coverage="${TB_COVERAGE:-0}"
scenarios="${TB_SCENARIOS:-$root/tests/cases/top}"
rtl_list="${RTL_LIST:-$root/rtl/files.f}"
sim_list="${SIM_LIST:-$root/sim/files.f}"
mkdir -p "$out"

passed=0
failed=0
declare -a failures=()

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); failures+=("$1"); echo "FAIL $1"; }

# SOURCES
# Simulation files replace the RTL files of the same name (delay line, I/O cells).
list() { sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$1" | sed "s|^[[:space:]]*|$root/|"; }
sources=()
if [ -f "$rtl_list" ] && [ -f "$sim_list" ]; then
  mapfile -t sim_files < <(list "$sim_list")
  while read -r file; do
    name=$(basename "$file")
    replaced=0
    for sim_file in "${sim_files[@]}"; do
      [ "$(basename "$sim_file")" = "$name" ] && replaced=1
    done
    [ $replaced -eq 0 ] && sources+=("$file")
  done < <(list "$rtl_list")
  sources+=("${sim_files[@]}")
fi

# SUPPORT SELF-TEST AND FOUR-STATE RUN
# Both run in the background beside the Verilator build and the cases. Each
# writes its verdict line to a file, and the results are printed in the usual
# order once the cases are done.
support() {
  mkdir -p "$out/support"
  if python3 "$here/support_vectors.py" "$out/support/vectors.txt" &&
     verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --top-module tb_support -Mdir "$out/support/obj" -o tb_support \
       "$here/tb_net_pkg.sv" "$here/tb_rgmii_phy.sv" "$here/tb_support.sv" \
       > "$out/support/build.log" 2>&1 &&
     "$out/support/obj/tb_support" +vectors="$out/support/vectors.txt" > "$out/support/run.log" 2>&1 &&
     grep -q "^[0-9]* passed, 0 failed$" "$out/support/run.log"; then
    echo "PASS support: $(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/support/run.log")"
  else
    grep -h -E "^FAIL|Error" "$out/support/"*.log | head -n 20
    echo "FAIL support: self-test of the PHY model, builders and checks"
  fi
}

fourstate() {
  mkdir -p "$out/fourstate"
  if [ ${#sources[@]} -eq 0 ]; then
    echo "FAIL fourstate: no design sources"
  elif ! iverilog -g2012 -o "$out/fourstate/tb_fourstate.vvp" -s tb_fourstate \
         "${sources[@]}" "$here/tb_fourstate.sv" > "$out/fourstate/build.log" 2>&1; then
    grep -E "error|sorry" "$out/fourstate/build.log" | head -n 20
    echo "FAIL fourstate: Icarus rejects the design, see $out/fourstate/build.log"
  elif (cd "$out/fourstate" && timeout 3600 vvp -n tb_fourstate.vvp \
          +tap_delays="$scenarios/default_table" > run.log 2>&1) &&
       grep -q "^[0-9]* passed, 0 failed$" "$out/fourstate/run.log"; then
    echo "PASS fourstate: $(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/fourstate/run.log" | tail -n 1)"
  else
    grep -E "^FAIL|ERROR|error" "$out/fourstate/run.log" | head -n 12
    echo "FAIL fourstate: see $out/fourstate/run.log"
  fi
}

# The last line of a background job's output is its verdict, and a job that
# left no verdict has failed.
verdict() {
  local name="$1" file="$2" last
  last=$(tail -n 1 "$file" 2>/dev/null)
  head -n -1 "$file" 2>/dev/null
  case "$last" in
    "PASS $name"*) pass "${last#PASS }" ;;
    "FAIL $name"*) fail "${last#FAIL }" ;;
    *)             fail "$name: ended without a verdict" ;;
  esac
}

rm -f "$out/support.out" "$out/fourstate.out"
support > "$out/support.out" 2>&1 &
support_job=$!
fourstate_job=""
if [ -z "$only" ] || [[ " $only " == *" fourstate "* ]]; then
  fourstate > "$out/fourstate.out" 2>&1 &
  fourstate_job=$!
fi

# TEST LIST
selected=()
while read -r test case_name scenario limit sets args; do
  case "$test" in ''|\#*) continue ;; esac
  if [ -n "$only" ]; then
    [[ " $only " == *" $test "* ]] || continue
  else
    [[ ",$sets," == *",$set_name,"* ]] || continue
  fi
  selected+=("$test|$case_name|$scenario|$limit|$args")
done < "$here/cases.txt"
if [ -n "$only" ]; then
  for name in $only; do
    [ "$name" = fourstate ] && continue
    found=0
    for item in "${selected[@]}"; do [ "${item%%|*}" = "$name" ] && found=1; done
    [ $found -eq 0 ] && fail "$name: no such test in tests/top/cases.txt"
  done
fi

# BUILDS
# A case whose plusargs name +image=golden runs on a second build with
# FIELD_IMAGE = 0. Both builds run side by side, each on every core, because
# every case waits for its own build. A build that no selected case needs is
# left out.
image_of() { [[ " $1 " == *" +image=golden "* ]] && echo golden || echo field; }

declare -A bench=([field]="$out/obj" [golden]="$out/obj_golden")
declare -A build_log=([field]="$out/build.log" [golden]="$out/build_golden.log")
declare -A wanted=() built=() build_jobs=()
for item in "${selected[@]}"; do wanted[$(image_of "${item##*|}")]=1; done

build() {
  local image="$1" started=$SECONDS
  local flags=(--binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SHORTREAL
               --top-module tb_top -Mdir "${bench[$image]}" -o tb_top -I"$here")
  [ "$image" = golden ] && flags+=(-GFIELD_IMAGE=0)
  [ "$coverage" = 1 ] && flags+=(--coverage-line)
  local models=("$root/tests/models/spi_dac_model.sv" "$root/tests/models/i2c_sensor_model.sv"
                "$root/tests/models/mdio_phy_model.sv" "$root/tests/models/spi_flash_model.sv")
  rm -f "${bench[$image]}.seconds"
  verilator "${flags[@]}" "${sources[@]}" "${models[@]}" "$here/tb_net_pkg.sv" \
    "$here/tb_report_pkg.sv" "$here/tb_rgmii_phy.sv" "$here/tb_lvds.sv" "$here/tb_host.sv" \
    "$here/tb_top.sv" > "${build_log[$image]}" 2>&1 || return 1
  echo $((SECONDS - started)) > "${bench[$image]}.seconds"
}

if [ ${#sources[@]} -eq 0 ]; then
  fail "build: rtl/files.f or sim/files.f is missing"
else
  for image in field golden; do
    [ -n "${wanted[$image]:-}" ] || continue
    build "$image" &
    build_jobs[$image]=$!
  done
  for image in field golden; do
    [ -n "${build_jobs[$image]:-}" ] || continue
    if wait "${build_jobs[$image]}"; then
      built[$image]=1
      echo "built tb_top, $image image, from ${#sources[@]} design files in $(cat "${bench[$image]}.seconds") s"
    else
      grep -E "%Error" "${build_log[$image]}" | head -n 20
      fail "build: tb_top of the $image image does not build, see ${build_log[$image]}"
    fi
  done
fi

# CASES
run_test() {
  local test="$1" case_name="$2" scenario="$3" limit="$4"
  shift 4
  local folder="$scenarios/default_table" log="$out/$test.log"
  [ "$scenario" != "-" ] && folder="$scenarios/$scenario"
  local binary="${bench[$(image_of "$*")]}/tb_top"
  mkdir -p "$out/$test"
  # sensor_reads alone takes close to two hours with coverage on a busy machine
  (cd "$out/$test" && rm -f coverage.dat &&
   timeout 14400 "$binary" +case="$case_name" +scenario="$folder" +tap_delays="$folder" \
     +limit_ms="$limit" "$@" +verilator+coverage+file+"$out/$test/coverage.dat") > "$log" 2>&1
  echo $? > "$out/$test.code"
}

# The background jobs above are not cases, so the cases are counted by their own ids.
case_jobs=()
running_cases() {
  local count=0 job
  for job in "${case_jobs[@]}"; do
    kill -0 "$job" 2>/dev/null && count=$((count + 1))
  done
  echo "$count"
}

for item in "${selected[@]}"; do
  IFS='|' read -r test case_name scenario limit args <<< "$item"
  [ -n "${built[$(image_of "$args")]:-}" ] || continue
  while [ "$(running_cases)" -ge "$jobs" ]; do sleep 1; done
  # shellcheck disable=SC2086
  run_test "$test" "$case_name" "$scenario" "$limit" $args &
  case_jobs+=($!)
done
[ ${#case_jobs[@]} -gt 0 ] && wait "${case_jobs[@]}"

for item in "${selected[@]}"; do
  test="${item%%|*}"
  log="$out/$test.log"
  if [ -z "${built[$(image_of "${item##*|}")]:-}" ]; then
    fail "$test: not run, tb_top of the $(image_of "${item##*|}") image did not build"
    continue
  fi
  code=$(cat "$out/$test.code" 2>/dev/null || echo 1)
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ "$code" = 0 ] && [ "$summary" = "1 passed, 0 failed" ]; then
    pass "$test ($(grep -E "^- Verilator: \\\$finish" "$log" | sed 's/.*finish at //;s/;.*//'))"
  else
    grep -E "^ERROR|^FAIL|%Error" "$log" | head -n 8
    fail "$test: exit $code, see $log"
  fi
done

# BACKGROUND RESULTS
wait "$support_job"
verdict support "$out/support.out"
if [ -n "$fourstate_job" ]; then
  wait "$fourstate_job"
  verdict fourstate "$out/fourstate.out"
fi

# COVERAGE
# Only the data of this run's cases is merged, never a file left by an earlier run.
if [ "$coverage" = 1 ]; then
  data=()
  missing=()
  for item in "${selected[@]}"; do
    test="${item%%|*}"
    if [ -n "${built[$(image_of "${item##*|}")]:-}" ] && [ -f "$out/$test/coverage.dat" ]; then
      data+=("$out/$test/coverage.dat")
    else
      missing+=("$test")
    fi
  done
  minimum=90
  rm -f "$out/coverage.dat" "$out/coverage_rtl.txt"
  rm -rf "$out/annotated"
  if [ ${#selected[@]} -eq 0 ]; then
    fail "coverage: no case ran, so there is no line coverage"
  elif [ ${#missing[@]} -gt 0 ]; then
    fail "coverage: no data from ${missing[*]}"
  elif ! verilator_coverage --write "$out/coverage.dat" "${data[@]}" > "$out/coverage_merge.log" 2>&1; then
    fail "coverage: verilator_coverage cannot merge the data, see $out/coverage_merge.log"
  elif ! verilator_coverage --annotate "$out/annotated" "$out/coverage.dat" > "$out/coverage.txt" 2>&1; then
    fail "coverage: verilator_coverage cannot annotate the sources, see $out/coverage.txt"
  else
    python3 "$here/coverage_summary.py" --minimum "$minimum" "$out/coverage.dat" "$root/rtl" \
      > "$out/coverage_rtl.txt" 2>&1
    status=$?
    cat "$out/coverage_rtl.txt"
    last=$(tail -n 1 "$out/coverage_rtl.txt")
    if [ $status -eq 0 ] && [[ "$last" == "RTL line coverage: "* ]]; then
      pass "coverage: ${last#RTL line coverage: }"
    else
      fail "coverage: ${last:-the summary printed nothing} (exit $status)"
    fi
  fi
fi

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
