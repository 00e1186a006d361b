#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=${1:-$root/rtl/eth}
out=${ETH_BUILD:-$root/build/eth}

# Registers without a reset start from values drawn with this seed, so a run can be repeated.
seed=${ETH_SEED:-1}
if ! expr "$seed" : '[1-9][0-9]\{0,9\}$' > /dev/null || [ "$seed" -gt 2147483647 ]; then
  echo "ETH_SEED must be a whole number from 1 to 2147483647, not '$seed'"; echo "0 passed, 1 failed"; exit 1
fi

${PYTHON:-python3} "$root/tests/unit/eth/gen_cases.py" "$out/cases"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_eth -Mdir "$out/obj" -o tb_eth \
  "$root/rtl/cdc/cdc_sync.sv" "$root/rtl/cdc/cdc_handshake.sv" "$root/rtl/cdc/cdc_fifo.sv" \
  "$root/sim/primitives/oddrx1f.sv" "$root/sim/primitives/iddrx1f.sv" "$root/sim/primitives/delayg.sv" \
  "$root/sim/primitives/dp16kd.sv" \
  "$unit/crc32.sv" "$unit/rgmii_io.sv" "$unit/mac_rx.sv" "$unit/rx_parser.sv" "$unit/mac_tx.sv" \
  "$unit/frame_buffer.sv" "$unit/packetizer.sv" "$unit/tx_arbiter.sv" "$unit/tx_frame.sv" \
  "$unit/eth_top.sv" "$root/tests/unit/eth/tb_eth.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "start values seed $seed"
"$out/obj/tb_eth" +verilator+rand+reset+2 +verilator+seed+"$seed" +cases="$out/cases" ${ETH_TESTS:++tests=$ETH_TESTS} \
  > "$out/sim.log" 2>&1 || true
grep -v -e "^PASS" -e "^- " -e " passed, .* failed$" "$out/sim.log" || true
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -n 1)
case "$summary" in
  *" passed, 0 failed") echo "$summary"; exit 0 ;;
  *" passed, "*" failed") echo "$summary"; exit 1 ;;
  *) echo "simulation ended without a summary"; echo "0 passed, 1 failed"; exit 1 ;;
esac
