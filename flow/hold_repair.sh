#!/usr/bin/env bash
# Usage: flow/hold_repair.sh SEED   (after flow/pnr.sh has routed the seed; PNR_OUT, PNR_ROUTER, PNR_TIMEOUT and PNR_HOLD_PASSES as there)
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?usage: flow/hold_repair.sh SEED}
out=${PNR_OUT:-build/pnr}/seed$seed
router=${PNR_ROUTER:-router1}
limit=${PNR_TIMEOUT:-4h}
rm -rf "$out"/repair*
if [ -d "$out/first" ]; then
  cp "$out/first/otdr_top.sdf" "$out/first/report.json" "$out/first/nextpnr.log" "$out/first/routed.json" \
    "$out/first/otdr_top.config" "$out/"
  sed -i '/^repair /d; /^ecppack /d' "$out/status"
fi

# Hold is taken with the clock-arrival estimate of the global network
# (scripts/sdf_timing.py), which nextpnr does not see. Each failure is mended
# by a further pass that loads the routed netlist and lengthens one routed
# connection on the failure's earliest path (flow/hold_repair.py), up to
# PNR_HOLD_PASSES passes. The SDF of a repair pass keeps the cell delays of
# the first pass (scripts/sdf_merge.py), and the nextpnr figures of the last
# pass are appended to the log, so that the summary judges the routing that
# is packed.
python=${PYTHON:-python3}
passes=${PNR_HOLD_PASSES:-6}
mkdir -p "$out/first"
cp "$out/otdr_top.sdf" "$out/report.json" "$out/nextpnr.log" "$out/routed.json" "$out/otdr_top.config" "$out/first/"
for pass in $(seq 1 "$passes") final; do
  check=0
  "$python" scripts/sdf_timing.py "$out/otdr_top.sdf" --netlist "$out/routed.json" --report "$out/first/report.json" \
    --skip-io --json "$out/repair-check$pass.json" > "$out/repair-check$pass.txt" 2>&1 || check=$?
  if [ "$check" -gt 1 ]; then
    cat "$out/repair-check$pass.txt" >&2
    echo "hold_repair.sh: seed $seed: the hold check before repair pass $pass could not run" >&2
    echo "repair 2" >> "$out/status"
    exit 2
  fi
  count=$("$python" -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["hold_repairs"]["failures"]))' \
    "$out/repair-check$pass.json")
  echo "hold_repair.sh: seed $seed: $count hold failures with the estimate before repair pass $pass"
  if [ "$count" -eq 0 ] || [ "$pass" = final ]; then
    break
  fi

  # From the second pass on a repair may also take wires of a small net in
  # its way, once the free wires have taken what they can, and route that net
  # again around it. A pass whose router fails is run again with free wires
  # only, and if that fails too the seed keeps the routing of the pass before.
  status=1
  for move in $([ "$pass" -gt 1 ] && echo 1) 0; do
    status=0
    HOLD_REPAIRS="$out/repair-check$pass.json" HOLD_REPORT="$out/first/report.json" \
    HOLD_REPAIR_OUT="$out/repair$pass.json" HOLD_MOVE=$move \
    timeout "$limit" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --json "$out/routed.json" --lpf constraints/otdr.lpf --no-place \
      --pre-route flow/hold_repair.py --router "$router" --seed "$seed" --threads 1 \
      --report "$out/repair-report.json" --detailed-timing-report \
      --sdf "$out/repair-routes.sdf" --write "$out/repair-routed.json" \
      --textcfg "$out/repair.config" -l "$out/repair$pass.log" > "$out/repair$pass.txt" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
      break
    fi
    grep -E "ERROR|Error" "$out/repair$pass.txt" | tail -n 4 >&2 || true
    echo "hold_repair.sh: seed $seed: repair pass $pass failed with moving set to $move" >&2
    cp "$out/repair$pass.txt" "$out/repair$pass-move$move.failed"
  done
  if [ "$status" -ne 0 ]; then
    echo "hold_repair.sh: seed $seed: keeping the routing of the pass before $pass" >&2
    rm -f "$out/repair$pass.json" "$out"/repair-routes.sdf "$out"/repair-routed.json "$out"/repair.config \
      "$out"/repair-report.json
    break
  fi
  grep "^hold_repair: [0-9]" "$out/repair$pass.txt" || true
  "$python" scripts/sdf_merge.py --cells "$out/first/otdr_top.sdf" --routes "$out/repair-routes.sdf" \
    --out "$out/otdr_top.sdf"
  mv "$out/repair-routed.json" "$out/routed.json"
  mv "$out/repair.config" "$out/otdr_top.config"
  mv "$out/repair-report.json" "$out/report.json"
  rm -f "$out/repair-routes.sdf"
  { echo; echo "Hold repair pass $pass (flow/hold_repair.py), the routing that is packed:"; \
    cat "$out/repair$pass.log"; } >> "$out/nextpnr.log"
done
echo "repair 0" >> "$out/status"

