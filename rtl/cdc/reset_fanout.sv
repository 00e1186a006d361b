// Copies of a synchronized reset as a two-level registered tree, one branch for each unit it serves.
/* verilator lint_off PROCASSINIT */  // the copies start from configuration, as the stages do
module reset_fanout #(
  parameter int COPIES = 2,
  /* verilator lint_off UNUSEDPARAM */  // the simulation model has no LUT
  parameter bit FIXED  = 1'b0     // a pass-through LUT before each first-level flop, so it can be fixed
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst_in,      // asynchronous request, as given to reset_sync
  input  logic              rst,         // reset_sync output
  output logic [COPIES-1:0] rst_out,
  output logic [COPIES-1:0] rst_first    // each branch's first-level flop: rst_out one cycle early
);

  // The first level fans out across the device, flop to flop. The second level has the unit's
  // whole load and is placed among it, so no reset path carries a long route and a LUT together.
  // Every branch has the same depth, so every unit leaves reset on the same edge.
`ifdef SYNTHESIS
  // Each copy is an instance, because Yosys merges identical inferred flops,
  // which would drive every unit from one flop again. M stays open, because
  // nextpnr's packer rejects a tied bypass input.
  /* verilator lint_off PINMISSING */
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic branch;

    for (genvar level = 0; level < 2; level++) begin : g_level
      logic d, q;

      TRELLIS_FF #(
        .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("SET")
      ) flop (
        .CLK(clk), .LSR(rst_in), .CE(1'b1), .DI(d), .Q(q)
      );

      if (level == 0) begin : g_first
        if (FIXED) begin : g_through
          LUT4 #(.INIT(16'hAAAA)) through (.A(rst), .B(1'b0), .C(1'b0), .D(1'b0), .Z(d));
        end else begin : g_direct
          assign d = rst;
        end
        assign branch           = q;
        assign rst_first[copy] = q;
      end else begin : g_second
        assign d             = branch;
        assign rst_out[copy] = q;
      end
    end
  end
  /* verilator lint_on PINMISSING */
`else
  logic [COPIES-1:0] branches = '1;
  logic [COPIES-1:0] copies = '1;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      branches <= '1;
      copies   <= '1;
    end else begin
      branches <= {COPIES{rst}};
      copies   <= branches;
    end

  assign rst_out   = copies;
  assign rst_first = branches;
`endif

endmodule
