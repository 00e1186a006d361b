// Per-bin arithmetic of the corrector, from count and running sum to a binary32 rate.
module corrector_datapath
  import corrector_tables::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] shots,

  input  logic        in_valid,
  input  logic [31:0] in_count,
  input  logic [44:0] in_prior,
  input  logic [4:0]  in_index,      // w mod B
  input  logic        in_tag,

  output logic [4:0]  factor_addr,
  input  logic [21:0] factor_data,   // {exponent, mantissa without its leading one}

  output logic        out_valid,
  output logic [31:0] out_bits,
  output logic        out_saturated,
  output logic        out_tag
);

  localparam int STAGES = 16;
  localparam int FACTOR_STAGE = 15;
  localparam logic [17:0] LN2_Q18 = 18'd181705;

  // SIDEBAND
  // valid, tag and w mod B travel with every bin. The saturated flag joins at
  // stage 1 and the zero flag at stage 2, and both override the arithmetic at
  // the output.
  logic       valid [1:STAGES];
  logic       tag   [1:STAGES];
  logic [4:0] index [1:FACTOR_STAGE];
  logic       zero  [2:STAGES];
  logic       saturated [1:STAGES];

  always_ff @(posedge clk) begin
    valid[1] <= !rst && in_valid;
    tag[1]   <= in_tag;
    index[1] <= in_index;
    for (int stage = 2; stage <= STAGES; stage++) begin
      valid[stage]     <= !rst && valid[stage - 1];
      tag[stage]       <= tag[stage - 1];
      saturated[stage] <= saturated[stage - 1];
    end
    for (int stage = 2; stage <= FACTOR_STAGE; stage++) index[stage] <= index[stage - 1];
    for (int stage = 3; stage <= STAGES; stage++) zero[stage] <= zero[stage - 1];
  end

  // 1: LIVE SHOTS L = shots - S, L - N, REGIME AND SATURATION
  // Only the sign of the wide difference is kept. A positive L is below 2^32.
  // x < 1/2 when 2N < L. A dwell without shots gives +0.0 in every bin and
  // never saturates, since its frames carry NO_SHOTS instead.
  logic [31:0] live1, numerator1;
  logic        small1, zero1;
  logic [31:0] live, difference;
  logic        borrow, small_ratio;
  /* verilator lint_off UNUSEDSIGNAL */ // bits 44:32 of a positive L are zero
  logic [45:0] live_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign live_wide            = {14'd0, shots} - {1'b0, in_prior};
  assign live                 = live_wide[31:0];
  assign {borrow, difference} = {1'b0, live} - {1'b0, in_count};
  assign small_ratio          = {in_count, 1'b0} < {1'b0, live};

  always_ff @(posedge clk) begin
    live1        <= live;
    numerator1   <= small_ratio ? in_count : difference;
    small1       <= small_ratio;
    zero1     <= in_count == 32'd0 || shots == 32'd0;
    saturated[1] <= shots != 32'd0 && (live_wide[45] || borrow || difference == 32'd0);
  end

  // 2: NORMALIZE L AND NUMERATOR BY 16, 8 AND 4
  logic [31:0] live2, numerator2;
  logic [2:0]  live_coarse2, numerator_coarse2;
  logic        small2;
  logic        live_by16, live_by8, live_by4;
  logic        numerator_by16, numerator_by8, numerator_by4;
  logic [31:0] live_step16, live_step8, live_step4;
  logic [31:0] numerator_step16, numerator_step8, numerator_step4;

  assign live_by16        = live1[31:16] == 16'd0;
  assign live_step16      = live_by16 ? {live1[15:0], 16'd0} : live1;
  assign live_by8         = live_step16[31:24] == 8'd0;
  assign live_step8       = live_by8 ? {live_step16[23:0], 8'd0} : live_step16;
  assign live_by4         = live_step8[31:28] == 4'd0;
  assign live_step4       = live_by4 ? {live_step8[27:0], 4'd0} : live_step8;
  assign numerator_by16   = numerator1[31:16] == 16'd0;
  assign numerator_step16 = numerator_by16 ? {numerator1[15:0], 16'd0} : numerator1;
  assign numerator_by8    = numerator_step16[31:24] == 8'd0;
  assign numerator_step8  = numerator_by8 ? {numerator_step16[23:0], 8'd0} : numerator_step16;
  assign numerator_by4    = numerator_step8[31:28] == 4'd0;
  assign numerator_step4  = numerator_by4 ? {numerator_step8[27:0], 4'd0} : numerator_step8;

  always_ff @(posedge clk) begin
    live2             <= live_step4;
    live_coarse2      <= {live_by16, live_by8, live_by4};
    numerator2        <= numerator_step4;
    numerator_coarse2 <= {numerator_by16, numerator_by8, numerator_by4};
    small2            <= small1;
    zero[2]           <= zero1 && !saturated[1];
  end

  // 3: NORMALIZE BY 2 AND 1, EXPONENT OF THE QUOTIENT, RECIPROCAL TABLE
  // The L mantissa is 1.24 and the numerator mantissa 1.17, both truncated.
  logic [4:0]  recip_index3;
  logic [16:0] recip_a2_3;
  logic [17:0] recip_t3;
  logic        live_by2, live_by1, numerator_by2, numerator_by1;
  logic [4:0]  live_exponent, numerator_exponent;
  logic [31:0] live_step2, numerator_step2;
  /* verilator lint_off UNUSEDSIGNAL */ // bits below the mantissas are truncated, and a table is read in parts
  logic [31:0] live_step1, numerator_step1;
  logic [60:0] recip_entry_a2, recip_entry_a1, recip_entry_a0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] numerator_mantissa [3:6];
  logic signed [6:0] exponent [3:7];
  logic        small_delay [3:14];

  assign live_by2           = live2[31:30] == 2'd0;
  assign live_step2         = live_by2 ? {live2[29:0], 2'd0} : live2;
  assign live_by1           = !live_step2[31];
  assign live_step1         = live_by1 ? {live_step2[30:0], 1'b0} : live_step2;
  assign live_exponent      = ~{live_coarse2, live_by2, live_by1};
  assign numerator_by2      = numerator2[31:30] == 2'd0;
  assign numerator_step2    = numerator_by2 ? {numerator2[29:0], 2'd0} : numerator2;
  assign numerator_by1      = !numerator_step2[31];
  assign numerator_step1    = numerator_by1 ? {numerator_step2[30:0], 1'b0} : numerator_step2;
  assign numerator_exponent = ~{numerator_coarse2, numerator_by2, numerator_by1};
  assign recip_entry_a2     = reciprocal_entry(live_step1[30:26]);

  always_ff @(posedge clk) begin
    recip_index3          <= live_step1[30:26];
    recip_a2_3            <= recip_entry_a2[16:0];
    recip_t3              <= live_step1[25:8];
    numerator_mantissa[3] <= numerator_step1[31:14];
    exponent[3]           <= 7'(signed'({2'b0, numerator_exponent})) - 7'(signed'({2'b0, live_exponent}));
    small_delay[3]        <= small2;
    for (int stage = 4; stage <= 6; stage++) numerator_mantissa[stage] <= numerator_mantissa[stage - 1];
    for (int stage = 4; stage <= 7; stage++) exponent[stage] <= exponent[stage - 1];
    for (int stage = 4; stage <= 14; stage++) small_delay[stage] <= small_delay[stage - 1];
  end

  // 4-6: RECIPROCAL OF L, 1 / m = a0 - t (a1 - a2 t), ROUNDED AND CLAMPED
  // a1 and a0 are read from the carried index, which is narrower than the
  // coefficients.
  /* verilator lint_off UNUSEDSIGNAL */ // the low byte is below the rounded 18-bit reciprocal
  logic [26:0] recip_raw;           // rounding bias included
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  recip_index4, recip_index5;
  logic [17:0] recip6;

  always_ff @(posedge clk) begin
    recip_index4 <= recip_index3;
    recip_index5 <= recip_index4;
  end

  assign recip_entry_a1 = reciprocal_entry(recip_index3);
  assign recip_entry_a0 = reciprocal_entry(recip_index5);

  corrector_quadratic #(
    .A0_BITS  (27),
    .OUT_BITS (27)
  ) reciprocal (
    .clk       (clk),
    .a2        (recip_a2_3),
    .t         (recip_t3),
    .a1        (recip_entry_a1[33:17]),
    .inner_add (1'b0),
    .a0        (recip_entry_a0[60:34]),
    .outer_add (1'b0),
    .value     (recip_raw)
  );

  always_ff @(posedge clk) begin
    if (recip_raw[26])       recip6 <= 18'h3FFFF;
    else if (!recip_raw[25]) recip6 <= 18'h20000;
    else                     recip6 <= recip_raw[25:8];
  end

  // 7-8: QUOTIENT, x = N / L OR y = (L - N) / L, AND THE SHIFT OF x
  // Quotient bits 34:17 are shifted right by -1 - exponent through a one-hot
  // multiplicand.
  /* verilator lint_off UNUSEDSIGNAL */ // low product bits are below the 1.25 quotient that is kept
  logic [35:0] product7;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] quotient [8:12];      // bits 35:10 of the normalized quotient
  logic [17:0] shift8;
  logic signed [6:0] exponent_normal [8:12];
  logic signed [6:0] exponent_adjusted;
  logic [4:0]  shift_amount;

  assign exponent_adjusted = exponent[7] - 7'(signed'({1'b0, !product7[35]}));
  assign shift_amount      = 5'(-7'sd1 - exponent_adjusted);

  always_ff @(posedge clk) begin
    product7 <= numerator_mantissa[6] * recip6;

    quotient[8]        <= product7[35] ? product7[35:10] : product7[34:9];
    exponent_normal[8] <= exponent_adjusted;
    shift8             <= shift_amount > 5'd17 ? 18'd0 : 18'h20000 >> shift_amount;
    for (int stage = 9; stage <= 12; stage++) begin
      quotient[stage]        <= quotient[stage - 1];
      exponent_normal[stage] <= exponent_normal[stage - 1];
    end
  end

  // 9-10: x WITH 24 FRACTION BITS, SERIES OR LOGARITHM TABLE
  // The leading one is added as a one-hot term, decoded from the exponent
  // again rather than carried.
  /* verilator lint_off UNUSEDSIGNAL */ // bits below the 23 kept bits of x are truncated
  logic [35:0] shift_product9;
  logic [59:0] function_entry_a2, function_entry_a1, function_entry_a0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  leading_amount;
  logic [23:1] leading;
  logic [22:0] fixed_full;           // bits 23:1
  logic [21:0] fixed;                // bits 22:1
  logic [4:0]  function_index;
  logic [4:0]  function_index_delay [10:12];
  logic [16:0] function_a2_10;
  logic [17:0] function_t10;

  assign leading_amount    = 5'(-7'sd1 - exponent_normal[9]);
  assign leading           = leading_amount > 5'd22 ? 23'd0 : 23'h400000 >> leading_amount;
  assign fixed_full        = leading | shift_product9[35:13];
  assign fixed             = fixed_full[22] ? 22'h3FFFFF : fixed_full[21:0];
  assign function_index    = small_delay[9] ? {1'b0, fixed[21:18]} : {1'b1, quotient[9][24:21]};
  assign function_entry_a2 = function_entry(function_index);

  always_ff @(posedge clk) begin
    shift_product9 <= quotient[8][24:7] * shift8;

    function_index_delay[10] <= function_index;
    function_a2_10           <= function_entry_a2[16:0];
    function_t10             <= small_delay[9] ? fixed[17:0] : quotient[9][20:3];
    for (int stage = 11; stage <= 12; stage++) function_index_delay[stage] <= function_index_delay[stage - 1];
  end

  // 11-12: g(x) = a0 + t (a1 + a2 t) OR ln m = a0 + t (a1 - a2 t)
  // For the logarithm e 80 2^-25 is added to a0 while the multipliers run.
  // It trims the 18-bit ln 2 of the next product to 25 fraction bits. g and
  // ln m stay below 2^26, so the wider sum equals ln m plus the trim.
  logic [29:0] function_value;
  logic [5:0]  octaves;
  logic [11:0] trim;

  assign function_entry_a1 = function_entry(function_index_delay[10]);
  assign function_entry_a0 = function_entry(function_index_delay[12]);
  assign octaves           = 6'(-exponent_normal[12]);
  assign trim              = {octaves, 6'd0} + {2'd0, octaves, 4'd0};

  corrector_quadratic #(
    .A0_BITS  (30),
    .OUT_BITS (30)
  ) series_or_log (
    .clk       (clk),
    .a2        (function_a2_10),
    .t         (function_t10),
    .a1        (function_entry_a1[33:17]),
    .inner_add (small_delay[10]),
    .a0        (small_delay[12] ? 30'(function_entry_a0[59:34]) : 30'(function_entry_a0[59:34]) + 30'(trim)),
    .outer_add (1'b1),
    .value     (function_value)
  );

  // 13: OPERANDS OF x (g - 1) OR e ln 2, AND THE ADDEND
  logic [17:0] operand_a13, operand_b13;
  logic [29:0] addend13;
  logic signed [8:0] lambda_exponent13;

  always_ff @(posedge clk) begin
    operand_a13       <= small_delay[12] ? quotient[12][25:8] : {12'd0, octaves};
    operand_b13       <= small_delay[12] ? function_value[23:6] : LN2_Q18;
    addend13          <= small_delay[12] ? 30'(quotient[12]) : function_value;
    lambda_exponent13 <= small_delay[12] ? 9'(exponent_normal[12]) - 9'sd25 : -9'sd25;
  end

  // 14-15: LAMBDA WITH 25 FRACTION BITS, NORMALIZED
  logic [35:0] product14;
  logic [29:0] addend14;
  logic signed [8:0] lambda_exponent14, lambda_exponent15;
  /* verilator lint_off UNUSEDSIGNAL */ // the lowest bits only reach the rounding of the widest case
  logic [29:0] lambda;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] lambda_top15;

  always_ff @(posedge clk) begin
    product14         <= operand_a13 * operand_b13;
    addend14          <= addend13;
    lambda_exponent14 <= lambda_exponent13;
  end

  assign lambda = small_delay[14] ? 30'(product14[35:11]) + addend14 : {product14[22:0], 7'd0} - addend14;

  always_ff @(posedge clk) begin
    casez (lambda[29:25])
      5'b1????: begin lambda_top15 <= lambda[29:11]; lambda_exponent15 <= lambda_exponent14 + 9'sd12; end
      5'b01???: begin lambda_top15 <= lambda[28:10]; lambda_exponent15 <= lambda_exponent14 + 9'sd11; end
      5'b001??: begin lambda_top15 <= lambda[27:9];  lambda_exponent15 <= lambda_exponent14 + 9'sd10; end
      5'b0001?: begin lambda_top15 <= lambda[26:8];  lambda_exponent15 <= lambda_exponent14 + 9'sd9;  end
      5'b00001: begin lambda_top15 <= lambda[25:7];  lambda_exponent15 <= lambda_exponent14 + 9'sd8;  end
      default:  begin lambda_top15 <= lambda[24:6];  lambda_exponent15 <= lambda_exponent14 + 9'sd7;  end
    endcase
  end

  // 16: ROUND LAMBDA TO 18 BITS, READ F
  logic [18:0] lambda_round;
  logic [17:0] lambda_mantissa16, width_mantissa16;
  logic signed [8:0] exponent16;

  assign lambda_round = {1'b0, lambda_top15[18:1]} + 19'(lambda_top15[0]);
  // F is read from block RAM, a cycle after its address.
  assign factor_addr  = index[FACTOR_STAGE - 1];

  always_ff @(posedge clk) begin
    lambda_mantissa16 <= lambda_round[18] ? 18'h20000 : lambda_round[17:0];
    width_mantissa16  <= {1'b1, factor_data[16:0]};
    exponent16        <= lambda_exponent15 + 9'(lambda_round[18]) + 9'(factor_data[21:17]) - 9'sd32;
  end

  // WIDTH SCALING AND BINARY32, TRUNCATED
  // The last product is packed without a register, because the corrector
  // registers the word on its way to the frame buffer.
  /* verilator lint_off UNUSEDSIGNAL */ // bits below the binary32 fraction are truncated
  logic [35:0] width_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  biased;

  assign width_product = lambda_mantissa16 * width_mantissa16;
  assign biased        = 8'(exponent16 + (width_product[35] ? 9'sd162 : 9'sd161));

  always_comb begin
    if (zero[STAGES])           out_bits = 32'h0000_0000;
    else if (saturated[STAGES]) out_bits = 32'h7F80_0000;
    else if (width_product[35]) out_bits = {1'b0, biased, width_product[34:12]};
    else                        out_bits = {1'b0, biased, width_product[33:11]};
  end

  assign out_valid     = valid[STAGES];
  assign out_tag       = tag[STAGES];
  assign out_saturated = saturated[STAGES];

endmodule
