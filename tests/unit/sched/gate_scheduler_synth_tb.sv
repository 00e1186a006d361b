// The scheduler bench on the synthesis view: SYNTHESIS defined, so the output stages, the set and
// next registers of each gate and the shot flag copies are the LUT4 and TRELLIS_FF instances that
// reach the netlist, simulated with Yosys's ECP5 cell models. Every gate and trigger is checked
// cycle by cycle as in the RTL view.
`timescale 1ns/1ps
module gate_scheduler_synth_tb;
  gate_scheduler_tb bench ();
endmodule
