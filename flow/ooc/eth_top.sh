#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/ooc/eth_top
mkdir -p $out

sources="flow/ecp5_cells.sv flow/ooc/eth_top.pads.sv
  rtl/cdc/cdc_sync.sv rtl/cdc/cdc_handshake.sv rtl/cdc/cdc_fifo.sv
  rtl/eth/crc32.sv rtl/eth/mac_rx.sv rtl/eth/rx_parser.sv rtl/eth/mac_tx.sv
  rtl/eth/frame_buffer.sv rtl/eth/packetizer.sv rtl/eth/tx_arbiter.sv rtl/eth/tx_frame.sv
  rtl/eth/eth_top.sv"

yosys -l $out/yosys.log -p "read_slang $(echo $sources) --top eth_top; synth_ecp5 -top eth_top -json $out/eth_top.json; tee -o $out/stat.txt stat" > /dev/null

# The block RAM outputs are over 4 ns into their registers, which leaves
# little of the 6 ns target for the route. A higher timing weight keeps those
# registers next to the RAM on every seed tried.
seed=${SEED:-1}
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json $out/eth_top.json --freq 167 --seed $seed --threads 2 --placer-heap-timingweight 30 \
  --report $out/report-$seed.json --log $out/nextpnr-$seed.log > /dev/null 2>&1 || status=$?
grep -E "Total LUT4s|Total DFFs|DP16KD:|MULT18X18D:" $out/nextpnr-$seed.log | head -4
grep "Max frequency" $out/nextpnr-$seed.log | tail -5
exit $status
