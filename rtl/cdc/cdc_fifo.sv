// Dual-clock FIFO with Gray pointers in LUT RAM, reset as a unit from either side.
/* verilator lint_off PROCASSINIT */  // registers start from configuration, and some are never reset
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("cdc_fifo needs DEPTH_LOG2 of 2 or more");
  end

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // A reset on one side raises that side's request. The other side clears its pointer, holds it and
  // acknowledges. Each side refuses transfers, with its pointers and its view of the other pointer
  // cleared, until its own reset is over and all four handshake signals are low again, so an entry
  // written before a reset is never read after the reader has seen that reset.
  logic wr_request = 1'b0;
  logic wr_acknowledge = 1'b0;
  logic rd_request = 1'b0;
  logic rd_acknowledge = 1'b0;
  logic rd_request_seen, rd_acknowledge_seen;
  logic wr_request_seen, wr_acknowledge_seen;
  logic wr_hold = 1'b1;
  logic rd_hold;

  logic [WIDTH-1:0] storage [2**DEPTH_LOG2];

  logic [POINTER_BITS-1:0] wr_binary = '0;
  logic [POINTER_BITS-1:0] wr_gray = '0;
  logic [POINTER_BITS-1:0] rd_binary = '0;
  logic [POINTER_BITS-1:0] rd_gray = '0;
  logic [POINTER_BITS-1:0] rd_gray_seen, wr_gray_seen;

  // WRITE SIDE
  cdc_sync #(.WIDTH(2)) wr_handshake_sync (
    .clk(wr_clk), .rst(1'b0),
    .d({rd_request, rd_acknowledge}), .q({rd_request_seen, rd_acknowledge_seen})
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst)                   wr_request <= 1'b1;
    else if (rd_acknowledge_seen) wr_request <= 1'b0;
    wr_acknowledge <= rd_request_seen;
  end

  // The hold is a register, so the reset copy that drives wr_rst reaches only flop inputs and never
  // the storage's write enable or the writer's ready. It starts a cycle after wr_rst and ends a
  // cycle after the handshake. A word accepted in the first cycle of wr_rst is written with its
  // pointer, as a word accepted a cycle earlier would be, before the hold clears the pointer.
  logic wr_hold_next;

  assign wr_hold_next = wr_rst | wr_request | wr_acknowledge | rd_request_seen | rd_acknowledge_seen;

  always_ff @(posedge wr_clk) wr_hold <= wr_hold_next;

  cdc_sync #(.WIDTH(POINTER_BITS)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_hold), .d(rd_gray), .q(rd_gray_seen)
  );

  logic full;
  assign full     = wr_gray == {~rd_gray_seen[POINTER_BITS-1 -: 2], rd_gray_seen[POINTER_BITS-3:0]};
  assign wr_ready = !wr_hold && !full;

  always_ff @(posedge wr_clk)
    if (wr_en && wr_ready) storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en && wr_ready) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end

  // READ SIDE
  cdc_sync #(.WIDTH(2)) rd_handshake_sync (
    .clk(rd_clk), .rst(1'b0),
    .d({wr_request, wr_acknowledge}), .q({wr_request_seen, wr_acknowledge_seen})
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst)                   rd_request <= 1'b1;
    else if (wr_acknowledge_seen) rd_request <= 1'b0;
    rd_acknowledge <= wr_request_seen;
  end

  assign rd_hold = rd_rst | rd_request | rd_acknowledge | wr_request_seen | wr_acknowledge_seen;

  cdc_sync #(.WIDTH(POINTER_BITS)) wr_pointer_sync (
    .clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_seen)
  );

  assign rd_valid = !rd_hold && (rd_gray != wr_gray_seen);
  assign rd_data  = storage[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk)
    if (rd_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en && rd_valid) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end

endmodule
