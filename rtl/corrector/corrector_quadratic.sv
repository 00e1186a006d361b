// Segment polynomial a0 +/- t (a1 +/- a2 t) on two multipliers, with a0 taken two cycles after the others.
module corrector_quadratic #(
  parameter int A0_BITS  = 27,
  parameter int A1_BITS  = 17,
  parameter int A2_BITS  = 17,
  parameter int OUT_BITS = 27
) (
  input  logic                clk,
  input  logic [A2_BITS-1:0]  a2,         // registered
  input  logic [17:0]         t,          // registered, position in the segment, 0.18
  input  logic [A1_BITS-1:0]  a1,
  input  logic                inner_add,
  input  logic [A0_BITS-1:0]  a0,         // two cycles after t
  input  logic                outer_add,  // two cycles after t
  output logic [OUT_BITS-1:0] value       // two cycles after t, not registered
);

  // 1: INNER COEFFICIENT a1 +/- a2 t
  // The first product goes into its adder without a register, which still
  // fits in the period because the adder is only 18 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */ // products are truncated to the next stage's weight
  logic [A2_BITS+17:0] square_term;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]         inner, t_1;

  assign square_term = a2 * t;

  always_ff @(posedge clk) begin
    if (inner_add) inner <= 18'(a1) + 18'(square_term[A2_BITS+17:23]);
    else           inner <= 18'(a1) - 18'(square_term[A2_BITS+17:23]);
    t_1 <= t;
  end

  // 2: t (a1 +/- a2 t)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] linear_term;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) linear_term <= inner * t_1;

  // RESULT
  assign value = outer_add ? OUT_BITS'(a0) + OUT_BITS'(linear_term[35:14])
                           : OUT_BITS'(a0) - OUT_BITS'(linear_term[35:14]);

endmodule
