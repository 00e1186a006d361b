#!/usr/bin/env bash
# Usage: tests/synth/check_alu_map.sh [MAP]   (MAP defaults to flow/ecp5_alu_map.v)
# Proves with Yosys's SAT solver that alu_map_cases.sv mapped through the carry-chain map, with
# each chain head's CIN made a free input, equals the RTL for every input and every CIN.
set -uo pipefail
cd "$(dirname "$0")/../.."

map=${1:-flow/ecp5_alu_map.v}
out=build/synth-check
mkdir -p "$out"
rm -f "$out/gate.v" "$out/map.log" "$out/prove.log"
[ -f "$map" ] || { echo "FAIL alu map: no map $map"; exit 1; }

# MAP, AS flow/synth.tcl DOES
cat > "$out/map.tcl" <<TCL
yosys read_verilog -sv tests/synth/alu_map_cases.sv
yosys synth_ecp5 -top alu_map_cases -run :map_gates
yosys techmap -map +/techmap.v -map $map
yosys synth_ecp5 -top alu_map_cases -run map_gates:
yosys select -assert-min 12 a:ecp5_alu_head
yosys cd alu_map_cases
yosys add -input free_carry 1
foreach head [yosys tee -q -s result.string select -list a:ecp5_alu_head] {
  set name [lindex [split \$head /] end]
  if {[string index \$name 0] ne "\\\$"} { set name "\\\\\$name" }
  yosys connect -port \$name CIN free_carry
}
yosys cd
yosys rename alu_map_cases gate
yosys write_verilog -noattr $out/gate.v
TCL
if ! yosys -c "$out/map.tcl" -l "$out/map.log" > /dev/null 2>&1; then
  echo "FAIL alu map: synthesis failed, see $out/map.log"
  exit 1
fi

# PROOF
yosys -l "$out/prove.log" -p "
  read_verilog -sv tests/synth/alu_map_cases.sv
  rename alu_map_cases gold
  cd gold
  add -input free_carry 1
  cd
  read_verilog $out/gate.v
  read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
  setattr -mod -unset lib_whitebox -unset abc9_box -unset whitebox CCU2C LUT4 LUT2
  proc
  hierarchy -check
  flatten -wb gate
  miter -equiv -flatten -make_assert gold gate miter
  hierarchy -top miter
  flatten -wb
  opt -fast
  sat -verify -prove-asserts -show-inputs miter" > /dev/null 2>&1
if grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log"; then
  echo "PASS alu map: $(grep -cE '^ +CCU2C #' "$out/gate.v") CCU2C cells equal the RTL for every input and every head CIN"
  exit 0
fi
echo "FAIL alu map: the mapped netlist differs from the RTL or the proof did not finish, see $out/prove.log"
grep -E "^\s+\\\\in_" "$out/prove.log" | head -n 20
exit 1
