// The clk_sample reset of the top level: its synchronizer and one copy per unit.
module reset_fanout_harness #(
  parameter int COPIES = otdr_pkg::CHAINS + otdr_pkg::CHANNELS + 8   // SAMPLE_RESETS of otdr_top
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst
);

  logic rst_sync;

  reset_sync synchronizer (.clk, .rst_in, .rst_out(rst_sync));

  reset_fanout #(.COPIES(COPIES)) copies (.clk, .rst_in, .rst(rst_sync), .rst_out(rst), .rst_first());

endmodule
