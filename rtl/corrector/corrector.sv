// Dead-time, pile-up and width correction of one channel's finished dwell into frame buffers.
module corrector (
  input  logic                  clk,
  input  logic                  rst,

  // IDLE BANK OF THE HISTOGRAM ENGINE
  input  logic                  dwell_ready,
  output logic                  dwell_done,
  output logic [12:0]           read_addr_a,
  output logic [12:0]           read_addr_b,
  input  logic [31:0]           read_data_a,
  input  logic [31:0]           read_data_b,

  // DWELL SNAPSHOT
  input  logic [31:0]           snap_shots,
  input  logic [1:0]            snap_setting,
  input  logic [12:0]           snap_dead_bins,

  // WIDTH FACTORS FROM THE SHARED ENGINE
  output logic                  factors_waiting,
  input  logic                  factor_we,
  input  logic [4:0]            factor_addr,
  input  logic [21:0]           factor_data,   // {exponent, mantissa without its leading one}
  input  logic                  factors_done,

  // BACKGROUND STAGE
  output logic                  stage_request,
  input  logic                  stage_grant,
  output logic                  word_next,     // a word enters the word register on the next edge
  output logic                  word_valid,
  output logic                  word_buffer,   // zero without a word
  output logic [31:0]           word_data,     // zero without a word
  output logic                  word_subtract, // a word of a dwell with shots

  // FRAME BUFFERS
  /* verilator lint_off PROCASSINIT */ // never reset, so a reset cannot make a false toggle
  output logic [1:0]            buffer_full = 2'b00,
  output logic [1:0][4:0]       buffer_meta = '0,     // {segment, saturated}
  /* verilator lint_on PROCASSINIT */
  input  logic [1:0]            buffer_free
);

  // DWELL STATE
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FACTORS,
    READ,
    FINISH
  } phase_t;

  phase_t      phase;
  logic        done_pulse;
  logic [31:0] shots;
  logic [1:0]  setting;
  logic [12:0] dead_bins;            // D, with 0 taken as 1
  logic [4:0]  last_bin;             // B - 1
  logic        deep;                 // 1 - D lies before the pre-roll

  always_comb begin
    case (setting)
      2'd1:    last_bin = 5'd15;
      2'd2:    last_bin = 5'd7;
      default: last_bin = 5'd31;
    endcase
  end

  // CREDITS
  // A credit is a free buffer. A return that arrives while its buffer is
  // being written is ignored, because only the publication that follows can
  // hand that buffer back.
  logic [1:0]  free_seen, credit, writing, publish;
  logic        start_segment, segment_buffer;

  always_ff @(posedge clk) begin
    free_seen <= buffer_free;
    if (rst) begin
      credit  <= 2'b00;
      writing <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start_segment && segment_buffer == 1'(buffer)) begin
          credit[buffer]  <= 1'b0;
          writing[buffer] <= 1'b1;
        end else begin
          if ((buffer_free[buffer] ^ free_seen[buffer]) && !writing[buffer]) credit[buffer] <= 1'b1;
          if (publish[buffer]) writing[buffer] <= 1'b0;
        end
      end
    end
  end

  // READ ISSUE
  // w runs from max(-160, 1 - D) through 4,095 on port A and w - D + 1 on port B. Port B data is
  // taken from bin 0 on and only at or above -160. Otherwise port B reads w mod 4,096, a window
  // bin, because the engine has a single pre-roll read port per bank, which port A holds up to
  // bin -1.
  logic signed [13:0] bin, bin_next;
  logic signed [14:0] trailing;
  logic               issue, segment_open, trailing_valid, bins_done;
  logic [4:0]         segments_published;

  assign bin_next       = bin + 14'sd1;
  assign start_segment  = phase == READ && !segment_open && !bins_done && credit != 2'b00 && stage_grant;
  assign segment_buffer = !credit[0];
  assign issue          = phase == READ && !bins_done && (segment_open || start_segment);

  // STAGE REQUEST
  // A register, so that the route from a corrector to the array's rotation
  // and the route from the rotation back to a corrector each take a cycle of
  // their own: the correctors sit by their histogram engines across the die.
  // The register is set two cycles ahead, in the second-last read before a
  // segment boundary, so that the grant arrives with the boundary and an
  // owner with a credit keeps the stage without a gap. It is set too in the
  // last read, at a boundary or as the credit comes back, which asks a cycle
  // later. The pre-roll reads give no word and never ask before their second
  // last one. Bins -2 and -1 are the only pre-roll bins with a low byte of FE
  // or FF, because the pre-roll starts no earlier than -160. A pre-roll of
  // one bin, with D = 2, asks in that read.
  logic       segment_ending, stage_ask;
  logic [1:0] credit_arriving;

  assign segment_ending  = bin[7:1] == 7'h7F && bin[13:1] != 13'h7FF;
  assign credit_arriving = (buffer_free ^ free_seen) & ~writing;
  assign stage_ask       = phase == READ && !bins_done && (credit != 2'b00 || credit_arriving != 2'b00)
                           && (!segment_open || segment_ending);

  always_ff @(posedge clk) begin
    if (rst) stage_request <= 1'b0;
    else     stage_request <= stage_ask;
  end

  assign trailing_valid = !bin[13] && trailing >= -15'sd160;
  assign deep           = dead_bins > 13'd161;

  logic       issue_valid, issue_preroll, issue_trailing_valid, issue_tag;
  logic [4:0] issue_index;
  logic       current_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      done_pulse  <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      done_pulse  <= 1'b0;
      issue_valid <= issue;

      case (phase)
        IDLE:    if (dwell_ready) phase <= LOAD;
        LOAD:    phase <= FACTORS;
        FACTORS: if (factors_done) phase <= READ;
        READ: if (bins_done) phase <= FINISH;
        FINISH: if (segments_published == 5'd16 && credit == 2'b11) begin
          phase      <= IDLE;
          done_pulse <= 1'b1;
        end
        default: phase <= IDLE;
      endcase
    end

    // Snapshot fields are stable from the dwell boundary to dwell_done.
    if (phase == IDLE) begin
      shots     <= snap_shots;
      setting   <= snap_setting;
      dead_bins <= snap_dead_bins == 13'd0 ? 13'd1 : snap_dead_bins;
    end

    // bins_done and segment_open are kept in registers beside bin, from the next value of bin, so
    // the credit and issue decisions do not wait on the compares.
    if (phase == LOAD) begin
      bin          <= deep ? -14'sd160 : 14'sd1 - 14'(signed'({1'b0, dead_bins}));
      trailing     <= deep ? -15'sd159 - 15'(signed'({2'b0, dead_bins}))
                           : 15'sd2 - 15'(signed'({1'b0, dead_bins, 1'b0}));
      bins_done    <= 1'b0;
      segment_open <= dead_bins != 13'd1;
    end else if (issue) begin
      bin          <= bin_next;
      trailing     <= trailing + 15'sd1;
      bins_done    <= bin_next == 14'sd4096;
      segment_open <= bin_next[13] || bin_next[7:0] != 8'd0;
    end

    if (start_segment) current_tag <= segment_buffer;

    if (rst) begin
      read_addr_a <= 13'd0;
      read_addr_b <= 13'd0;
    end else if (issue) begin
      read_addr_a <= bin[12:0];
      read_addr_b <= trailing_valid ? trailing[12:0] : {1'b0, bin[11:0]};
    end
    issue_preroll        <= bin[13];
    issue_trailing_valid <= trailing_valid;
    issue_index          <= bin[4:0] & last_bin;
    issue_tag            <= start_segment ? segment_buffer : current_tag;
  end

  // RUNNING SUM
  // The engine answers one cycle after it sees the address, so the data of an
  // issue is taken two edges after it. S(w + 1) = S(w) + N(w) - N(w - D + 1)
  // keeps a single adder in the loop.
  logic        wait_valid, wait_preroll, wait_trailing_valid, wait_tag;
  logic [4:0]  wait_index;
  logic        data_valid, data_preroll, data_tag;
  logic [4:0]  data_index;
  logic [31:0] data_count, data_trailing;
  logic        step_valid, step_preroll, step_tag;
  logic [4:0]  step_index;
  logic [31:0] step_count;
  logic signed [32:0] step_delta;
  logic [44:0] prior_sum;

  always_ff @(posedge clk) begin
    wait_valid          <= !rst && issue_valid;
    wait_preroll        <= issue_preroll;
    wait_trailing_valid <= issue_trailing_valid;
    wait_tag            <= issue_tag;
    wait_index          <= issue_index;

    data_valid    <= !rst && wait_valid;
    data_preroll  <= wait_preroll;
    data_tag      <= wait_tag;
    data_index    <= wait_index;
    data_count    <= read_data_a;
    data_trailing <= wait_trailing_valid ? read_data_b : 32'd0;

    step_valid   <= !rst && data_valid;
    step_preroll <= data_preroll;
    step_tag     <= data_tag;
    step_index   <= data_index;
    step_count   <= data_count;
    step_delta   <= signed'({1'b0, data_count}) - signed'({1'b0, data_trailing});

    if (phase == LOAD)   prior_sum <= '0;
    else if (step_valid) prior_sum <= prior_sum + 45'(step_delta);
  end

  // WIDTH FACTORS
  // Block RAM, because as LUT RAM the factors took 12 cells and their read multiplexers in each
  // corrector. The memory is written only while the corrector waits for its factors.
  logic [4:0]  factor_raddr;
  logic [21:0] factor_read;
  (* ram_style = "block" *) logic [21:0] factor_memory [32];

  assign factors_waiting = phase == FACTORS;

  always_ff @(posedge clk) begin
    if (factor_we) factor_memory[factor_addr] <= factor_data;
    factor_read <= factor_memory[factor_raddr];
  end

  // ARITHMETIC
  logic        out_valid, out_saturated, out_tag;
  logic [31:0] out_bits;

  corrector_datapath datapath (
    .clk            (clk),
    .rst            (rst),
    .shots          (shots),
    .in_valid       (step_valid && !step_preroll),
    .in_count       (step_count),
    .in_prior       (prior_sum),
    .in_index       (step_index),
    .in_tag         (step_tag),
    .factor_addr    (factor_raddr),
    .factor_data    (factor_read),
    .out_valid      (out_valid),
    .out_bits       (out_bits),
    .out_saturated  (out_saturated),
    .out_tag        (out_tag)
  );

  // Gated with the reset, so no pulse leaves in its first cycle.
  assign dwell_done = done_pulse && !rst;

  // WORD REGISTER
  // Cleared while there is no result, because the stage takes the OR of
  // every corrector's word.
  logic       has_shots;
  logic [7:0] out_bin;

  assign word_next = out_valid && !rst;

  always_ff @(posedge clk) begin
    if (phase == LOAD) has_shots <= shots != 32'd0;

    word_valid    <= word_next;
    word_subtract <= word_next && has_shots;
    word_buffer   <= word_next && out_tag;
    word_data     <= word_next ? out_bits : 32'd0;
  end

  // PUBLICATION
  // A buffer is published on the edge that writes its last bin through the
  // four steps of the background stage, never before.
  localparam int STAGE_STEPS = 4;

  logic [3:0] out_segment;
  logic       out_any_saturated, write_last, write_saturated;
  logic [STAGE_STEPS-1:0] passing_last, passing_buffer, passing_saturated;
  logic       publish_buffer;

  assign publish_buffer = passing_buffer[STAGE_STEPS-1];

  always_ff @(posedge clk) begin
    if (rst || phase == LOAD) begin
      write_last         <= 1'b0;
      passing_last       <= '0;
      out_bin            <= 8'd0;
      out_segment        <= 4'd0;
      out_any_saturated  <= 1'b0;
      segments_published <= 5'd0;
      publish            <= 2'b00;
    end else begin
      write_last      <= out_valid && out_bin == 8'd255;
      write_saturated <= out_any_saturated || out_saturated;
      if (out_valid) begin
        out_bin           <= out_bin + 8'd1;
        out_any_saturated <= out_bin != 8'd255 && (out_any_saturated || out_saturated);
      end

      passing_last      <= {passing_last[STAGE_STEPS-2:0], write_last};
      passing_buffer    <= {passing_buffer[STAGE_STEPS-2:0], word_buffer};
      passing_saturated <= {passing_saturated[STAGE_STEPS-2:0], write_saturated};

      publish <= 2'b00;
      if (passing_last[STAGE_STEPS-1]) begin
        publish[publish_buffer]     <= 1'b1;
        buffer_full[publish_buffer] <= !buffer_full[publish_buffer];
        buffer_meta[publish_buffer] <= {out_segment, passing_saturated[STAGE_STEPS-1]};
        out_segment                 <= out_segment + 4'd1;
        segments_published          <= segments_published + 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (phase == READ || phase == FINISH))
      assert (bins_done == (bin == 14'sd4096) && segment_open == (bin[13] || bin[7:0] != 8'd0))
        else $error("corrector: a bin flag differs from the bin");

  always_ff @(posedge clk)
    if (!rst && stage_grant)
      assert (start_segment) else $error("corrector: the background stage was granted and not taken");
`endif

endmodule
