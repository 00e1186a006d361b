// Width factors of one dwell from the width and sync fine-bin snapshots.
module corrector_factors (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  setting,

  output logic [4:0]  width_addr,
  input  logic [20:0] width_count,
  output logic [4:0]  sync_addr,
  input  logic [31:0] sync_count,

  output logic        factor_we,
  output logic [4:0]  factor_waddr,
  output logic [21:0] factor_wdata,    // {exponent, mantissa without its leading one}

  input  logic [31:0] dark_count,
  input  logic [31:0] dark_shots,
  input  logic [31:0] background,
  input  logic        background_source,
  output logic        background_we,
  output logic        background_measured,   // word address bit, 1 for the measured word
  output logic [32:0] background_wdata,      // {overflow, binary32}
  output logic        done
);

  logic [4:0] last_bin;
  logic [4:0] last_step;            // division steps less one

  always_comb begin
    case (setting)
      2'd1:    begin last_bin = 5'd15; last_step = 5'd20; end
      2'd2:    begin last_bin = 5'd7;  last_step = 5'd21; end
      default: begin last_bin = 5'd31; last_step = 5'd19; end
    endcase
  end

  // TERM FETCH
  // The snapshot RAMs sit in clk_sample and are read asynchronously, so every
  // address is held for at least two cycles before its data is taken.
  logic        fetching, fetch_settled, fetch_last_term;
  logic [4:0]  fetch_k, fetch_s;
  logic        divider_busy, result_valid;
  logic        term_valid, term_first, term_last, fetch;
  logic [4:0]  term_k;
  logic [31:0] term_sync;
  logic [20:0] term_width;
  logic [1:0]  pass;
  logic        last_pass, start_of_k_blocked;
  logic [36:0] sync_total;

  assign last_pass          = pass == 2'd3 || (pass == 2'd1 && term_width[20:18] == 3'd0);
  assign start_of_k_blocked = fetch_s == 5'd0 && fetch_k != 5'd0 && (result_valid || divider_busy);
  assign fetch              = fetching && fetch_settled && !start_of_k_blocked && (!term_valid || last_pass);
  assign fetch_last_term    = fetch_k == last_bin && fetch_s == last_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching      <= 1'b0;
      fetch_settled <= 1'b0;
      term_valid    <= 1'b0;
      pass          <= 2'd0;
      sync_addr     <= 5'd0;
      width_addr    <= 5'd0;
    end else begin
      if (start) begin
        fetching      <= 1'b1;
        fetch_settled <= 1'b0;
        fetch_k       <= 5'd0;
        fetch_s       <= 5'd0;
        sync_addr     <= 5'd0;
        width_addr    <= 5'd0;
        sync_total    <= '0;
      end else if (fetch) begin
        fetch_settled <= 1'b0;
        fetching      <= !fetch_last_term;
        fetch_s       <= fetch_s == last_bin ? 5'd0 : fetch_s + 5'd1;
        fetch_k       <= fetch_s == last_bin ? fetch_k + 5'd1 : fetch_k;
        sync_addr     <= (fetch_s == last_bin ? 5'd0 : fetch_s + 5'd1) & last_bin;
        width_addr    <= (fetch_s == last_bin ? 5'd0 - fetch_k - 5'd1 : fetch_s + 5'd1 - fetch_k) & last_bin;
        if (fetch_k == 5'd0) sync_total <= sync_total + 37'(sync_count);
      end else begin
        fetch_settled <= 1'b1;
      end

      if (fetch) begin
        term_valid <= 1'b1;
        pass       <= 2'd0;
      end else if (term_valid) begin
        term_valid <= !last_pass;
        pass       <= pass + 2'd1;
      end
    end

    if (fetch) begin
      term_sync  <= sync_count;
      term_width <= width_count;
      term_k     <= fetch_k;
      term_first <= fetch_s == 5'd0;
      term_last  <= fetch_s == last_bin;
    end
  end

  // PASSES, P x H IN 16 x 18 PIECES
  // Operands and product are both registered, so the product follows a pass
  // by two cycles.
  logic [15:0] multiply_a;
  logic [17:0] multiply_b;
  logic [1:0]  operand_pass;
  logic        operand_valid, operand_first, operand_last;
  logic [4:0]  operand_k;
  logic [33:0] product;
  logic [1:0]  product_pass;
  logic        product_valid, product_first, product_last;
  logic [4:0]  product_k;

  always_ff @(posedge clk) begin
    multiply_a <= pass[0] ? term_sync[31:16] : term_sync[15:0];
    multiply_b <= pass[1] ? {15'd0, term_width[20:18]} : term_width[17:0];
    product    <= multiply_a * multiply_b;

    operand_valid <= !rst && term_valid;
    operand_pass  <= pass;
    operand_first <= term_first && pass == 2'd0;
    operand_last  <= term_last && last_pass;
    operand_k     <= term_k;

    product_valid <= !rst && operand_valid;
    product_pass  <= operand_pass;
    product_first <= operand_first;
    product_last  <= operand_last;
    product_k     <= operand_k;
  end

  // ACCUMULATE
  logic [57:0] accumulator, addend, sum, result;
  logic [4:0]  result_k;

  always_comb begin
    case (product_pass)
      2'd0:    addend = 58'(product);
      2'd1:    addend = {8'd0, product, 16'd0};
      2'd2:    addend = {6'd0, product, 18'd0};
      default: addend = {product[23:0], 34'd0};
    endcase
  end

  assign sum = (product_first ? 58'd0 : accumulator) + addend;

  always_ff @(posedge clk) begin
    if (product_valid) accumulator <= sum;
    if (product_valid && product_last) begin
      result   <= sum;
      result_k <= product_k;
    end
  end

  // DIVIDE, q = floor(sum P 2^(36 - log2 B) / weighted sum)
  // The dividend starts as sum P 2^11 for every setting, and B = 16 and 8
  // take one and two more steps, so a quotient above 19 bits saturates.
  // Non-restoring steps keep one adder and no remainder mux; a remainder
  // that leaves its range only does so after a saturating quotient bit.
  logic [59:0] remainder, shifted, step;
  logic        negative;
  logic [57:0] divisor;
  logic [23:0] quotient;
  logic [4:0]  divide_count;
  logic [4:0]  divide_k;
  logic        dividing, rounding, normalizing, no_sync;
  logic [18:0] rounded;
  logic [17:0] factor;
  logic [4:0]  exponent;
  logic        take, write_pulse, done_pulse;

  // BACKGROUND ESTIMATE, b = C / (4,096 n) TOWARD ZERO
  // The divider takes C and 2 n, each shifted up one bit a cycle until its
  // leading one is at the top, so the first step compares C with n. The
  // dividend shifts through the step adder with the divisor masked off. An
  // operand still without its leading one after 31 shifts is zero.
  logic        estimate_load, estimate_normalizing, estimating, estimate_pack, estimate_used;
  logic        estimate_zero, estimate_extended, overflow, estimate_write;
  logic [4:0]  dividend_shift, divisor_shift;
  logic [7:0]  estimate_exponent;
  logic        dividend_ready, divisor_ready;

  assign take       = result_valid && !divider_busy;
  assign negative   = remainder[59];
  assign shifted    = {remainder[58:0], 1'b0};
  assign step       = shifted + ({2'd0, divisor & {58{!estimate_normalizing}}} ^ {60{!negative}}) + 60'(!negative);
  assign rounded    = {1'b0, quotient[18:1]} + 19'(quotient[0]);

  assign estimate_exponent = 8'd114 + 8'(divisor_shift) - 8'(dividend_shift) + 8'(!estimate_extended);
  assign dividend_ready    = remainder[31];
  assign divisor_ready     = divisor[32];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      divider_busy <= 1'b0;
      dividing     <= 1'b0;
      rounding     <= 1'b0;
      normalizing  <= 1'b0;
      write_pulse  <= 1'b0;
      done_pulse   <= 1'b0;
      estimate_load        <= 1'b0;
      estimate_normalizing <= 1'b0;
      estimating           <= 1'b0;
      estimate_pack        <= 1'b0;
      estimate_used        <= 1'b0;
      estimate_write       <= 1'b0;
    end else begin
      write_pulse    <= 1'b0;
      done_pulse     <= 1'b0;
      estimate_write <= 1'b0;

      if (product_valid && product_last) result_valid <= 1'b1;
      else if (take)                     result_valid <= 1'b0;

      if (take) begin
        divider_busy <= 1'b1;
        dividing     <= 1'b1;
        divisor      <= result;
        divide_k     <= result_k;
        remainder    <= {12'd0, sync_total, 11'd0};
        no_sync      <= sync_total == 37'd0;
        quotient     <= '0;
        divide_count <= last_step;
      end else if (dividing) begin
        remainder    <= step;
        quotient     <= {quotient[22:0], !step[59]};
        divide_count <= divide_count - 5'd1;
        // An estimate whose first quotient bit is zero takes one more step,
        // so that its fraction is always in bits 22 to 0 of the last 24.
        if (divide_count == 5'd0 && estimating && !quotient[23] && !estimate_extended) begin
          divide_count      <= 5'd0;
          estimate_extended <= 1'b1;
        end else if (divide_count == 5'd0) begin
          dividing      <= 1'b0;
          rounding      <= !estimating;
          estimate_pack <= estimating;
        end
      end else if (rounding) begin
        rounding    <= 1'b0;
        normalizing <= 1'b1;
        exponent    <= 5'd17;
        if (no_sync)                        factor <= 18'd32768;
        else if (quotient[21:19] != 3'd0 || rounded[18]) factor <= 18'h3FFFF;
        else                                factor <= rounded[17:0];
      end else if (normalizing) begin
        if (factor[17] || exponent == 5'd0) begin
          normalizing   <= 1'b0;
          divider_busy  <= divide_k == last_bin;
          estimate_load <= divide_k == last_bin;
          write_pulse   <= 1'b1;
          factor_waddr  <= divide_k;
          factor_wdata  <= {exponent, factor[16:0]};
        end else begin
          factor   <= {factor[16:0], 1'b0};
          exponent <= exponent - 5'd1;
        end
      end else if (estimate_load) begin
        estimate_load        <= 1'b0;
        estimate_normalizing <= 1'b1;
        estimate_extended    <= 1'b0;
        remainder            <= {28'd0, dark_count};
        divisor              <= {25'd0, dark_shots, 1'b0};
        dividend_shift       <= 5'd0;
        divisor_shift        <= 5'd0;
        overflow             <= &dark_count;
      end else if (estimate_normalizing) begin
        if (!dividend_ready) begin
          remainder      <= step;
          dividend_shift <= dividend_shift + 5'd1;
        end
        if (!divisor_ready) begin
          divisor       <= {25'd0, divisor[31:0], 1'b0};
          divisor_shift <= divisor_shift + 5'd1;
        end
        if ((!dividend_ready && dividend_shift == 5'd31) || (!divisor_ready && divisor_shift == 5'd31)) begin
          estimate_normalizing <= 1'b0;
          estimate_zero        <= 1'b1;
          estimate_pack        <= 1'b1;
        end else if (dividend_ready && divisor_ready) begin
          estimate_normalizing <= 1'b0;
          estimate_zero        <= 1'b0;
          estimating           <= 1'b1;
          dividing             <= 1'b1;
          quotient             <= '0;
          divide_count         <= 5'd24;
        end
      end else if (estimate_pack) begin
        estimate_pack       <= 1'b0;
        estimating          <= 1'b0;
        estimate_used       <= 1'b1;
        estimate_write      <= 1'b1;
        background_measured <= 1'b1;
        if (estimate_zero) background_wdata <= {overflow, 32'd0};
        else               background_wdata <= {overflow, 1'b0, estimate_exponent, quotient[23:1]};
      end else if (estimate_used) begin
        estimate_used       <= 1'b0;
        divider_busy        <= 1'b0;
        estimate_write      <= 1'b1;
        background_measured <= 1'b0;
        background_wdata    <= {1'b0, background_source ? background_wdata[31:0] : background};
        done_pulse          <= 1'b1;
      end
    end
  end

  // The pulses are gated with the reset, so no memory is written in a reset cycle.
  assign factor_we     = write_pulse && !rst;
  assign background_we = estimate_write && !rst;
  assign done          = done_pulse && !rst;

endmodule
