#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/ooc/gate_scheduler
mkdir -p "$out"

# SYNTHESIS
# The project's cell declarations are read first so that slang knows OFS1P3DX and TRELLIS_FF.
yosys -q -l "$out/yosys.log" -p "
  read_slang flow/ecp5_cells.sv rtl/otdr_pkg.sv rtl/sched/sched_pkg.sv rtl/sched/gate_scheduler.sv --top gate_scheduler
  synth_ecp5 -top gate_scheduler
  tee -q -o $out/utilization.txt stat
  write_json $out/gate_scheduler_io.json
  setattr -unset syn_useioff t:TRELLIS_FF
  write_json $out/gate_scheduler.json"

# PLACE AND ROUTE, 125 MHz unit closed at 167 MHz
# Out of context there are no pads, so the trigger and gate registers are timed as fabric
# flip-flops here. Their packing into the I/O cells is shown by the harness run below.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/gate_scheduler.json" --freq 167 --seed 1 --threads 2 \
  --write "$out/routed.json" --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1

grep -E "LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D" "$out/utilization.txt"
grep -E "TRELLIS_COMB|TRELLIS_FF:|TRELLIS_IO|IOLOGIC|DP16KD:|MULT18X18D:" "$out/nextpnr.log"
grep "Max frequency" "$out/nextpnr.log" | tail -n 1

# I/O REGISTER PLACEMENT
# The harness puts the unit beside the real trigger and gate pads. The placed design must show
# every one of the nine registers in an IOLOGIC site.
yosys -q -l "$out/harness.yosys.log" -p "
  read_slang flow/ecp5_cells.sv rtl/otdr_pkg.sv rtl/sched/sched_pkg.sv rtl/sched/gate_scheduler.sv flow/ooc/gate_scheduler.harness.sv --top gate_scheduler_harness
  synth_ecp5 -top gate_scheduler_harness
  write_json $out/harness.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf flow/ooc/gate_scheduler.harness.lpf \
  --json "$out/harness.json" --freq 125 --seed 1 --threads 2 \
  --write "$out/harness.routed.json" -l "$out/harness.nextpnr.log" > /dev/null 2>&1

grep "IOLOGIC component scheduler" "$out/harness.nextpnr.log"
python3 - "$out/harness.routed.json" <<'PY'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
placed = {name: cell["attributes"].get("NEXTPNR_BEL", "?") for name, cell in cells.items()
          if cell["type"] == "IOLOGIC" and name.split("$")[0] in
          ["trig_p"] + [f"gate_p[{c}]" for c in range(8)]}
for name, bel in sorted(placed.items()):
    print(f"IOLOGIC {bel:20s} {name}")
if len(placed) != 9 or any("IOLOGIC" not in bel for bel in placed.values()):
    sys.exit(f"only {len(placed)} of 9 trigger and gate registers placed in IOLOGIC")
print("9 trigger and gate registers placed in IOLOGIC")
PY
