// Bus crossing under a four-phase request and acknowledge, one transfer at a time.
/* verilator lint_off PROCASSINIT */  // registers start from configuration, and some are never reset
module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0,
  parameter bit SOURCE_HOLDS = 1'b0   // the source keeps src_data still while the request is up
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The request and acknowledge are never reset. A reset on either side only stops that side from
  // starting or delivering a transfer, so a transfer in flight finishes its four phases and is
  // delivered exactly once, after the destination leaves reset.
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held = INIT;
  logic [WIDTH-1:0] offered;
  logic [WIDTH-1:0] delivered = INIT;
  logic             presenting = 1'b0;

  // SOURCE
  cdc_sync #(.WIDTH(1)) acknowledge_sync (
    .clk(src_clk), .rst(1'b0), .d(acknowledge), .q(acknowledge_seen)
  );

  assign src_ready = !src_rst && !request && !acknowledge_seen;

  always_ff @(posedge src_clk)
    if (src_valid && src_ready) begin
      if (!SOURCE_HOLDS) held <= src_data;
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end

  // A source that holds its data still saves the copy, which for the configuration set is over a
  // thousand flops. The destination takes the data only while the request is up.
  assign offered = SOURCE_HOLDS ? src_data : held;

`ifndef SYNTHESIS
  logic [WIDTH-1:0] src_data_before;

  always_ff @(posedge src_clk) begin
    src_data_before <= src_data;
    if (SOURCE_HOLDS && request)
      assert (src_data == src_data_before) else $error("cdc_handshake: the source data changed under the request");
  end
`endif

  // DESTINATION
  cdc_sync #(.WIDTH(1)) request_sync (
    .clk(dst_clk), .rst(1'b0), .d(request), .q(request_seen)
  );

  // The held bus has been stable for two destination edges when the request is seen. The valid is
  // gated by the reset, and the acknowledge waits for a cycle in which the valid was really shown,
  // so a destination in reset never acknowledges a transfer that it dropped.
  always_ff @(posedge dst_clk)
    if (request_seen && !acknowledge && !presenting) begin
      delivered  <= offered;
      presenting <= 1'b1;
    end else if (presenting && !dst_rst) begin
      presenting  <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end

  assign dst_valid = presenting && !dst_rst;
  assign dst_data  = delivered;

endmodule
