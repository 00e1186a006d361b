// Adders and compares of the widths and kinds the head uses, for the carry-chain map proof.
module alu_map_cases (
  input  logic [24:0] a, b,
  input  logic [7:0]  c, d,
  input  logic [4:0]  e, f,
  input  logic        carry,
  output logic [24:0] sum_carry, difference,
  output logic [25:0] wide_sum,
  output logic [7:0]  byte_sum, byte_difference,
  output logic [5:0]  small_sum,
  output logic [4:0]  small_difference,
  output logic        less, less_signed, at_least, greater_signed, small_less, small_greater,
  output logic        byte_equal_next, counter_wrap
);
  assign sum_carry        = a + b + 25'(carry);
  assign difference       = a - b;
  assign wide_sum         = {1'b0, a} + {1'b0, b};
  assign byte_sum         = c + d + 8'(carry);
  assign byte_difference  = c - d;
  assign small_sum        = e + f;
  assign small_difference = e - f - 5'(carry);
  assign less             = a < b;
  assign less_signed      = $signed(a[23:0]) < $signed(b[23:0]);
  assign at_least         = c >= d;
  assign greater_signed   = $signed(c[6:0]) > $signed(d[6:0]);
  assign small_less       = e < f;
  assign small_greater    = c[4:0] > e;
  assign byte_equal_next  = c + 8'd1 == d;
  assign counter_wrap     = a[22:0] + 23'(carry) == b[22:0];
endmodule
