#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/top"
out="${RATE_OUT:-$root/build/rate}"
dwells="${RATE_DWELLS:-5}"
python="${PYTHON:-python3}"
mkdir -p "$out"

# SOURCES
# Simulation files replace the RTL files of the same name, as in run.sh.
list() { sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$1" | sed "s|^[[:space:]]*|$root/|"; }
mapfile -t sim_files < <(list "$root/sim/files.f")
sources=()
while read -r file; do
  replaced=0
  for sim_file in "${sim_files[@]}"; do
    [ "$(basename "$sim_file")" = "$(basename "$file")" ] && replaced=1
  done
  [ $replaced -eq 0 ] && sources+=("$file")
done < <(list "$root/rtl/files.f")
sources+=("${sim_files[@]}")

# SCENARIO FROM THE MODEL
rm -rf "$out/scenario"
if ! "$python" "$here/rate_scenario.py" "$out/scenario" --dwells "$dwells" > "$out/scenario.log" 2>&1; then
  cat "$out/scenario.log"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$out/scenario.log"

# BUILD AND RUN
# The board parts on the control pins, as in run.sh.
models=("$root/tests/models/spi_dac_model.sv" "$root/tests/models/i2c_sensor_model.sv"
        "$root/tests/models/mdio_phy_model.sv" "$root/tests/models/spi_flash_model.sv")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SHORTREAL \
       --top-module tb_rate -Mdir "$out/obj" -o tb_rate -I"$here" \
       "${sources[@]}" "${models[@]}" "$here/tb_net_pkg.sv" "$here/tb_report_pkg.sv" "$here/tb_rgmii_phy.sv" \
       "$here/tb_lvds.sv" "$here/tb_host.sv" "$here/tb_top.sv" "$here/tb_rate.sv" \
       > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -n 20
  echo "0 passed, 1 failed"
  exit 1
fi

limit=$((2 * dwells + 8))
(cd "$out" && timeout 14400 "$out/obj/tb_rate" +case=rate +scenario="$out/scenario" \
   +tap_delays="$out/scenario" +limit_ms="$limit") > "$out/rate.log" 2>&1
code=$?
grep -E "^ERROR|^FAIL|RATE|frames compared|%Error|Verilator: \\\$finish" "$out/rate.log" | head -n 60
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/rate.log" | tail -n 1)
if [ "$code" = 0 ] && [ "$summary" = "1 passed, 0 failed" ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "rate: exit $code, see $out/rate.log"
echo "0 passed, 1 failed"
exit 1
