#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/netlist"
top="$root/tests/top"
out="${SMOKE_OUT:-$root/build/smoke}"
# SMOKE_NETLIST may point at a copy with a planted fault.
netlist="${SMOKE_NETLIST:-$out/otdr_netlist.v}"
test_name="${SMOKE_CASE:-default_table}"
scenario="${SMOKE_SCENARIO:-$root/tests/cases/top/default_table}"
# The netlist keeps the default PHY reset of 10 ms, which the case waits out.
limit_ms="${SMOKE_LIMIT_MS:-32}"
mkdir -p "$out"

fail() {
  echo "FAIL $test_name: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# MODELS
# Yosys's own models for the logic cells, the project's for every cell that
# Yosys ships without a behaviour, and the tap model for the delay lines.
lattice="$(yosys-config --datdir 2>/dev/null)/lattice"
for file in common_sim.vh ccu2c_sim.vh; do
  [ -f "$lattice/$file" ] || fail "no Yosys simulation model $lattice/$file"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$scenario/frames.txt" ] || fail "no scenario in $scenario"

list() { sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$1" | sed "s|^[[:space:]]*|$root/|"; }

# The tap model needs the packages of the RTL. Every other design file is in the netlist.
mapfile -t packages < <(list "$root/rtl/files.f" | xargs grep -l '^[[:space:]]*package\b')
[ ${#packages[@]} -gt 0 ] || fail "rtl/files.f lists no package"

# The netlist's DP16KD model covers every width that synthesis infers, so it
# replaces the project's model of the two instantiated modes.
mapfile -t models < <(list "$root/sim/files.f" | grep -v '/dp16kd\.sv$')
[ ${#models[@]} -gt 0 ] || fail "sim/files.f lists no models"

sources=("${packages[@]}" "$netlist" "$lattice/common_sim.vh" "$lattice/ccu2c_sim.vh" "${models[@]}"
         "$here/dp16kd.sv" "$here/mult18x18d.sv" "$here/tbuf.v" "$here/otdr_top_shell.sv"
         "$root/tests/models/spi_dac_model.sv" "$root/tests/models/i2c_sensor_model.sv"
         "$root/tests/models/mdio_phy_model.sv" "$root/tests/models/spi_flash_model.sv")

# BLOCK RAM MODEL
# The netlist's DP16KD model must agree with the RTL run's model in the two
# instantiated modes before the long build starts.
mkdir -p "$out/dp16kd"
sed 's/^module DP16KD /module DP16KD_REFERENCE /' "$root/sim/primitives/dp16kd.sv" > "$out/dp16kd/reference.sv"
if ! verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd \
     -Mdir "$out/dp16kd/obj" -o tb_dp16kd "$here/dp16kd.sv" "$out/dp16kd/reference.sv" \
     "$here/tb_dp16kd.sv" > "$out/dp16kd/build.log" 2>&1; then
  grep -E "%Error" "$out/dp16kd/build.log" | head -n 20
  fail "the DP16KD model bench does not build, see $out/dp16kd/build.log"
fi
"$out/dp16kd/obj/tb_dp16kd" > "$out/dp16kd/run.log" 2>&1
grep -E "^ERROR|cycles compared" "$out/dp16kd/run.log" | head -n 11
grep -q "^1 passed, 0 failed$" "$out/dp16kd/run.log" || fail "the DP16KD model differs from sim/primitives/dp16kd.sv"

# BUILD
# NO_INCLUDES leaves out Yosys's flop and I/O wrappers, which the netlist
# never uses and which would clash with the project's OFS1P3DX.
build_start=$(date +%s)
if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SHORTREAL \
     --timescale 1ps/1ps +define+NO_INCLUDES +define+NETLIST -I"$lattice" -I"$top" \
     --top-module tb_top -Mdir "$out/obj" -o tb_top \
     "${sources[@]}" "$top/tb_net_pkg.sv" "$top/tb_report_pkg.sv" "$top/tb_rgmii_phy.sv" \
     "$top/tb_lvds.sv" "$top/tb_host.sv" "$top/tb_top.sv" > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -n 20
  fail "the netlist bench does not build, see $out/build.log"
fi
build_seconds=$(( $(date +%s) - build_start ))
echo "built the netlist bench in ${build_seconds} s"

# RUN
log="$out/$test_name.log"
run_start=$(date +%s)
(cd "$out" && timeout 14400 "$out/obj/tb_top" +case="$test_name" +scenario="$scenario" \
   +tap_delays="$scenario" +limit_ms="$limit_ms") > "$log" 2>&1
code=$?
run_seconds=$(( $(date +%s) - run_start ))
echo "ran $test_name in ${run_seconds} s"

# VERDICT
# The case itself compares every frame. The count is checked here too, so a
# run that compares nothing cannot pass.
expected=$(awk '$1 == "frames" {print $2}' "$scenario/scenario.txt")
compared=$(sed -n 's/.* \([0-9]*\) frames compared, \([0-9]*\) differ$/\1 \2/p' "$log" | tail -n 1)
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
grep -E "^ERROR|^FAIL|%Error" "$log" | head -n 8
[ -n "$compared" ] && echo "frames compared and differing: $compared, expected $expected"
if [ "$code" = 0 ] && [ "$summary" = "1 passed, 0 failed" ] && [ -n "$expected" ] &&
   [ "$compared" = "$expected 0" ]; then
  echo "PASS $test_name on the netlist ($(grep -E "^- Verilator: \\\$finish" "$log" | sed 's/.*finish at //;s/;.*//'))"
  echo "1 passed, 0 failed"
else
  fail "exit $code, see $log"
fi
