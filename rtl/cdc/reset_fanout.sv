// Copies of a synchronized reset, one flop for each unit it serves.
/* verilator lint_off PROCASSINIT */  // the copies start from configuration, as the stages do
module reset_fanout #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_in,      // asynchronous request, as given to reset_sync
  input  logic              rst,         // reset_sync output
  output logic [COPIES-1:0] rst_out
);

`ifdef SYNTHESIS
  // Each copy is an instance, because Yosys merges identical inferred flops,
  // which would drive every unit from one flop again. M stays open, because
  // nextpnr's packer rejects a tied bypass input.
  /* verilator lint_off PINMISSING */
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    TRELLIS_FF #(
      .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("SET")
    ) flop (
      .CLK(clk), .LSR(rst_in), .CE(1'b1), .DI(rst), .Q(rst_out[copy])
    );
  end
  /* verilator lint_on PINMISSING */
`else
  logic [COPIES-1:0] copies = '1;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) copies <= '1;
    else        copies <= {COPIES{rst}};

  assign rst_out = copies;
`endif

endmodule
