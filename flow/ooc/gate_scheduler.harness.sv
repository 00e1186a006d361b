// Placement harness that puts the scheduler's trigger and gate registers beside real LVDS pads.
module gate_scheduler_harness (
  input  logic       clk,
  input  logic       rst,
  input  logic       safe_off,
  input  logic       run,
  output logic       trig_p,
  output logic [7:0] gate_p
);

  // The top level's reset tree: rst_load is the first level, the scheduler's rst the second.
  logic rst_second;

  always_ff @(posedge clk) rst_second <= rst;

  /* verilator lint_off PINCONNECTEMPTY */
  gate_scheduler scheduler (
    .clk, .rst(rst_second), .rst_phase(rst_second), .rst_load(rst), .safe_off, .outputs_enabled(!safe_off), .run,
    .config_valid(1'b0), .config_data(sched_pkg::CONFIG_RESET), .config_pending(),
    .freed_gray({8{2'b01}}), .hist_reset(1'b0), .event_discard(),
    .sync_done(1'b0), .sync_found(1'b0), .event_refused('0), .table_id('0), .table_status('0),
    .coarse(), .trig(trig_p), .gate(gate_p), .on_detector(), .shot_start(), .sync_close(),
    .boundary(), .commit(), .setting(), .window_start(), .snapshot_common(), .snapshot_channel(), .snapshot_background(),
    .dwell_sequence(), .running(), .extended_event(), .missed_event()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
