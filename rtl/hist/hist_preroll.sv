// Pre-roll counts of one bank in LUT RAM, read asynchronously on one port.
module hist_preroll
  import otdr_pkg::PREROLL_BINS;
(
  input  logic        clk,

  input  logic        write,
  input  logic [7:0]  write_slot,
  input  logic [31:0] write_data,

  input  logic [7:0]  read_slot,
  output logic [31:0] read_data
);

  logic [31:0] counts [PREROLL_BINS];

  always_ff @(posedge clk) begin
    if (write) counts[write_slot] <= write_data;
  end

  assign read_data = counts[read_slot];

endmodule
