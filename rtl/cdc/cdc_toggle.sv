// Pulse crossing: a pulse flips a toggle, and every change of the synchronized toggle is a pulse.
/* verilator lint_off PROCASSINIT */  // registers start from configuration, and some are never reset
module cdc_toggle (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // SOURCE
  // The toggle is never reset, because clearing it would show up as a pulse on the other side.
  logic toggle = 1'b0;

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst) toggle <= ~toggle;

  // DESTINATION
  logic toggle_seen;
  logic toggle_last = 1'b0;
  logic reset_last  = 1'b1;     // dst_rst one edge late

  cdc_sync #(.WIDTH(1)) toggle_sync (
    .clk(dst_clk), .rst(1'b0), .d(toggle), .q(toggle_seen)
  );

  // While in reset the destination follows the toggle silently, so a change swallowed there never pulses later.
  // The pulse stays masked for one edge after the reset. A change made while the destination clock stood still
  // reaches toggle_seen on the second edge, the one on which reset_sync ends the reset, and toggle_last only on
  // the third.
  always_ff @(posedge dst_clk) begin
    toggle_last <= toggle_seen;
    reset_last  <= dst_rst;
  end

  assign dst_pulse = (toggle_seen != toggle_last) && !dst_rst && !reset_last;

endmodule
