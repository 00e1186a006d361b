#!/usr/bin/env bash
# Runs the carry-chain map proof on copies of the map with a fault planted; each must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

plants=build/synth-check/plants
mkdir -p "$plants"
status=0

plant() {
  local name=$1 from=$2 to=$3
  local copy="$plants/$name.v"
  sed "s/$from/$to/" flow/ecp5_alu_map.v > "$copy"
  if cmp -s flow/ecp5_alu_map.v "$copy"; then
    echo "FAIL planted $name: the pattern is not in the map"
    status=1
    return
  fi
  if tests/synth/check_alu_map.sh "$copy" > "$plants/$name.log" 2>&1; then
    echo "FAIL planted $name: the proof passed"
    status=1
  else
    echo "PASS planted $name: caught"
  fi
}

# head generating CI on A only, so it propagates the chain's own FCI
plant head_b_low 'assign PB\[i\] = CI;' "assign PB[i] = 1'b0;"
# carry out taken from the last bit's sum
plant carry_out_shifted 'assign CO\[Y_WIDTH-1\] = SUM\[Y_WIDTH+1\];' 'assign CO[Y_WIDTH-1] = SUM[Y_WIDTH];'
# lower carries of even positions from the wrong cell
plant lower_carry_cell 'FCO\[(i+1)\/2-1\]' 'FCO[(i+1)\/2]'

exit $status
