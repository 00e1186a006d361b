// The eight correctors with the width-factor engine, sync snapshot copy and background stage that they share.
module corrector_array #(
  parameter int CHANNELS = 8
) (
  // SYNC SNAPSHOT COPY, clk_sample
  input  logic                           clk_sample,
  input  logic                           rst_sample,
  input  logic                           boundary,
  output logic [4:0]                     sync_snapshot_addr,
  input  logic [31:0]                    sync_snapshot_count,

  input  logic                           clk,
  input  logic                           rst,

  // IDLE BANKS OF THE HISTOGRAM ENGINES
  input  logic [CHANNELS-1:0]            dwell_ready,
  output logic [CHANNELS-1:0]            dwell_done,
  output logic [CHANNELS-1:0][12:0]      read_addr_a,
  output logic [CHANNELS-1:0][12:0]      read_addr_b,
  input  logic [CHANNELS-1:0][31:0]      read_data_a,
  input  logic [CHANNELS-1:0][31:0]      read_data_b,

  // DWELL SNAPSHOT
  input  logic [31:0]                    snap_shots,
  input  logic [1:0]                     snap_setting,
  input  logic [CHANNELS-1:0][12:0]      snap_dead_bins,
  output logic [CHANNELS-1:0][4:0]       width_addr,
  input  logic [CHANNELS-1:0][20:0]      width_count,

  // BACKGROUND BUNDLE OF THE SNAPSHOT
  input  logic [31:0]                    snap_dark_shots,
  input  logic [CHANNELS-1:0][31:0]      snap_dark_count,
  input  logic [CHANNELS-1:0][31:0]      snap_background,
  input  logic [CHANNELS-1:0]            snap_background_source,

  // BACKGROUND MEMORY, READ FROM clk_sample
  input  logic [3:0]                     background_addr,   // {measured, channel}
  output logic [32:0]                    background_data,   // {overflow, binary32}

  // FRAME BUFFERS
  output logic [CHANNELS-1:0]            buffer_we,
  output logic [CHANNELS-1:0][8:0]       buffer_addr,
  output logic [CHANNELS-1:0][31:0]      buffer_data,
  output logic [CHANNELS-1:0][1:0]       buffer_full,
  output logic [CHANNELS-1:0][1:0][4:0]  buffer_meta,
  input  logic [CHANNELS-1:0][1:0]       buffer_free
);

  localparam int CHANNEL_BITS = CHANNELS > 1 ? $clog2(CHANNELS) : 1;

  // SYNC SNAPSHOT COPY
  // The tracker's snapshot has a single read port, so it is copied in the 32
  // cycles after a boundary, before the commit. No corrector waits for factors
  // before the marker that follows the commit, and the copy is read
  // asynchronously from clk_hist like the width snapshots.
  logic [5:0]  copy_step;
  logic [31:0] sync_copy [32];
  logic [4:0]  sync_addr;
  logic [31:0] sync_count;

  always_ff @(posedge clk_sample) begin
    if (rst_sample)         copy_step <= 6'd32;
    else if (boundary)      copy_step <= '0;
    else if (!copy_step[5]) copy_step <= copy_step + 6'd1;
  end

  assign sync_snapshot_addr = copy_step[4:0];

  always_ff @(posedge clk_sample) begin
    if (!rst_sample && !copy_step[5]) sync_copy[copy_step[4:0]] <= sync_snapshot_count;
  end

  assign sync_count = sync_copy[sync_addr];

  // ROTATION OVER THE WAITING CHANNELS
  logic [CHANNELS-1:0]     factors_waiting;
  logic [CHANNEL_BITS-1:0] head, serving, chosen;
  logic                    any_waiting, engine_busy, engine_start, engine_done;
  logic [1:0]              engine_setting;

  // Searched from the far end of the rotation back to the head, so the
  // waiting channel nearest the head wins.
  always_comb begin
    chosen      = head;
    any_waiting = 1'b0;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      if (factors_waiting[(int'(head) + step) % CHANNELS]) begin
        chosen      = CHANNEL_BITS'((int'(head) + step) % CHANNELS);
        any_waiting = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy  <= 1'b0;
      engine_start <= 1'b0;
      head         <= '0;
      serving      <= '0;
    end else begin
      engine_start <= 1'b0;
      if (!engine_busy && any_waiting) begin
        engine_busy    <= 1'b1;
        engine_start   <= 1'b1;
        serving        <= chosen;
        engine_setting <= snap_setting;
      end else if (engine_done) begin
        engine_busy <= 1'b0;
        head        <= serving == CHANNEL_BITS'(CHANNELS - 1) ? '0 : serving + 1'b1;
      end
    end
  end

  // WIDTH-FACTOR ENGINE
  // serving is set one cycle before the engine's first address, so the
  // select is held as long as the address before any data is taken.
  logic [4:0]  engine_width_addr;
  logic        factor_we;
  logic [4:0]  factor_addr;
  logic [21:0] factor_data;
  logic        background_we, background_measured;
  logic [32:0] background_wdata;

  // An AND-OR select maps to fewer LUTs than the index select here.
  logic [31:0] served_dark_count, served_background;

  always_comb begin
    served_dark_count = '0;
    served_background = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      served_dark_count = served_dark_count | (snap_dark_count[c] & {32{serving == CHANNEL_BITS'(c)}});
      served_background = served_background | (snap_background[c] & {32{serving == CHANNEL_BITS'(c)}});
    end
  end

  corrector_factors u_factors (
    .clk          (clk),
    .rst          (rst),
    .start        (engine_start),
    .setting      (engine_setting),
    .width_addr   (engine_width_addr),
    .width_count  (width_count[serving]),
    .sync_addr    (sync_addr),
    .sync_count   (sync_count),
    .factor_we    (factor_we),
    .factor_waddr (factor_addr),
    .factor_wdata (factor_data),
    .dark_count          (served_dark_count),
    .dark_shots          (snap_dark_shots),
    .background          (served_background),
    .background_source   (snap_background_source[serving]),
    .background_we       (background_we),
    .background_measured (background_measured),
    .background_wdata    (background_wdata),
    .done         (engine_done)
  );

  // BACKGROUND MEMORY
  // Word {measured, channel} is written in the channel's turn of the engine
  // and stays until its next turn, which follows its dwell_done. The frame
  // builder reads it from clk_sample, a listed crossing like the sync copy.
  logic [32:0] background_memory [16];
  logic [30:0] stage_background;   // sign clear
  logic [2:0]  next_channel;

  always_ff @(posedge clk) begin
    if (background_we) background_memory[{background_measured, 3'(serving)}] <= background_wdata;
  end

  assign background_data = background_memory[background_addr];

  // STAGE GRANT ROTATION
  // A grant is a one-cycle pulse, taken by its corrector in the same cycle,
  // and the stage is held for the 256 reads of one segment. The next owner
  // is chosen in the last of those cycles. The requests are registers in the
  // correctors, so a request crosses the die in one cycle and the grant in
  // the next. The rotation is kept as a mask of the channels after the last
  // one granted: the lowest asking channel under the mask wins, and without
  // one the lowest asking channel, which is the search from the head round
  // the channels in a few levels of logic.
  logic [CHANNELS-1:0] stage_request, stage_grant, stage_after, stage_masked, stage_pick;
  logic [CHANNELS-1:0] pick_after, pick_any;
  logic                stage_asked, asked_after, stage_busy;
  logic [7:0]          stage_count;

  assign stage_masked = stage_request & stage_after;

  always_comb begin
    pick_after  = '0;
    pick_any    = '0;
    asked_after = 1'b0;
    stage_asked = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      pick_after[c] = stage_masked[c] && !asked_after;
      pick_any[c]   = stage_request[c] && !stage_asked;
      asked_after   = asked_after || stage_masked[c];
      stage_asked   = stage_asked || stage_request[c];
    end
    stage_pick = asked_after ? pick_after : pick_any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_grant <= '0;
      stage_busy  <= 1'b0;
      stage_after <= '1;
    end else begin
      stage_grant <= '0;
      stage_count <= stage_count + 8'd1;
      if (stage_count == 8'd255) stage_busy <= 1'b0;
      if ((!stage_busy || stage_count == 8'd255) && stage_asked) begin
        stage_grant <= stage_pick;
        stage_busy  <= 1'b1;
        stage_count <= 8'd0;
      end
      // The channels above the one granted, taken from the grant a cycle
      // later, which is long before the next choice.
      if (stage_grant != '0) stage_after <= ~(stage_grant | (stage_grant - 1'b1));
    end
  end

  // CORRECTORS
  logic [CHANNELS-1:0]       word_next, word_valid, word_buffer, word_subtract;
  logic [CHANNELS-1:0][31:0] word_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_corrector
    assign width_addr[c] = engine_width_addr;

    corrector corrector (
      .clk             (clk),
      .rst             (rst),
      .dwell_ready     (dwell_ready[c]),
      .dwell_done      (dwell_done[c]),
      .read_addr_a     (read_addr_a[c]),
      .read_addr_b     (read_addr_b[c]),
      .read_data_a     (read_data_a[c]),
      .read_data_b     (read_data_b[c]),
      .snap_shots      (snap_shots),
      .snap_setting    (snap_setting),
      .snap_dead_bins  (snap_dead_bins[c]),
      .factors_waiting (factors_waiting[c]),
      .factor_we       (factor_we && serving == CHANNEL_BITS'(c)),
      .factor_addr     (factor_addr),
      .factor_data     (factor_data),
      .factors_done    (engine_done && serving == CHANNEL_BITS'(c)),
      .stage_request   (stage_request[c]),
      .stage_grant     (stage_grant[c]),
      .word_next       (word_next[c]),
      .word_valid      (word_valid[c]),
      .word_buffer     (word_buffer[c]),
      .word_data       (word_data[c]),
      .word_subtract   (word_subtract[c]),
      .buffer_full     (buffer_full[c]),
      .buffer_meta     (buffer_meta[c]),
      .buffer_free     (buffer_free[c])
    );
  end

  // MERGE OF THE WORD STREAMS
  // Every corrector clears its word register while it has no result, so an
  // OR is the multiplexer. The owner's b is read one cycle ahead, beside the
  // word registers. Segments pass whole and in bin order, so the bin is
  // counted here.
  logic        merged_valid, merged_subtract, merged_buffer;
  logic [7:0]  merged_bin;
  logic [31:0] merged_result;
  logic [2:0]  merged_channel;

  always_comb begin
    merged_valid    = 1'b0;
    merged_subtract = 1'b0;
    merged_buffer   = 1'b0;
    merged_result   = '0;
    merged_channel  = '0;
    next_channel    = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      merged_valid    = merged_valid | word_valid[c];
      merged_subtract = merged_subtract | word_subtract[c];
      merged_buffer   = merged_buffer | word_buffer[c];
      merged_result   = merged_result | word_data[c];
      merged_channel  = merged_channel | (word_valid[c] ? 3'(c) : 3'd0);
      next_channel    = next_channel | (word_next[c] ? 3'(c) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage_background <= background_memory[{1'b0, next_channel}][30:0];
    if (rst)               merged_bin <= 8'd0;
    else if (merged_valid) merged_bin <= merged_bin + 8'd1;
  end

  // 1: ORDER THE OPERANDS
  // A saturated bin, b = +0.0 and a dwell without shots pass r unchanged,
  // and r = +0.0 gives -b. Otherwise the larger operand goes first. Positive
  // normal words order like their integers, and r = b cancels to +0.0 later.
  logic        pass, empty, result_larger;
  logic        valid1, sign1, zero1;
  logic [11:0] tag1;
  logic [7:0]  exponent1, distance1;
  logic [23:0] larger1, smaller1;

  assign pass          = !merged_subtract || merged_result[30:23] == 8'hFF || stage_background[30:0] == 31'd0;
  assign empty         = merged_result[30:0] == 31'd0;
  assign result_larger = merged_result[30:0] > stage_background[30:0];

  always_ff @(posedge clk) begin
    valid1 <= !rst && merged_valid;
    tag1   <= {merged_channel, merged_buffer, merged_bin};
    sign1  <= !pass && !result_larger;
    zero1  <= pass && empty;
    if (pass || result_larger) begin
      exponent1 <= merged_result[30:23];
      larger1   <= {1'b1, merged_result[22:0]};
    end else begin
      exponent1 <= stage_background[30:23];
      larger1   <= {1'b1, stage_background[22:0]};
    end
    if (pass || empty)      smaller1 <= 24'd0;
    else if (result_larger) smaller1 <= {1'b1, stage_background[22:0]};
    else                    smaller1 <= {1'b1, merged_result[22:0]};
    distance1 <= result_larger ? merged_result[30:23] - stage_background[30:23]
                               : stage_background[30:23] - merged_result[30:23];
  end

  // 2: ALIGN
  // The shift right is 16 bits in LUTs and then 0 to 15 through two spare
  // multipliers, as a product with a one-hot factor, which costs far fewer
  // LUTs than a barrel shifter. Guard and round bits stay exact and
  // everything below them goes into the sticky bit, as in the model, so
  // truncating the difference is exact rounding toward zero. The lost bits
  // are masked from the operand beside the multipliers, to keep a reduction
  // off their outputs.
  logic [26:0] extended, coarse;
  logic [14:0] fine_mask;
  logic        coarse_lost, fine_lost, far;
  logic [15:0] align_factor;        // 2^(15 - fine shift)
  logic [33:0] align_low;
  /* verilator lint_off UNUSEDSIGNAL */ // the lost bits, and a 9 x 16-bit product of a one-hot factor is below 2^24
  logic [24:0] align_high;
  logic [41:0] align_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        valid2, sign2, zero2;
  logic [11:0] tag2;
  logic [7:0]  exponent2;
  logic [23:0] larger2;
  logic [26:0] aligned2;

  assign extended      = {smaller1, 3'b000};
  assign far           = distance1 >= 8'd27;
  assign coarse        = distance1[4] ? {16'd0, extended[26:16]} : extended;
  assign coarse_lost   = distance1[4] && extended[15:0] != 16'd0;
  assign align_factor  = 16'h8000 >> distance1[3:0];
  assign fine_mask     = 15'h7FFF >> (4'd15 - distance1[3:0]);
  assign fine_lost     = (coarse[14:0] & fine_mask) != 15'd0;
  assign align_low     = coarse[17:0] * align_factor;
  assign align_high    = coarse[26:18] * align_factor;
  assign align_product = {align_high[23:0], 18'd0} | {8'd0, align_low};

  always_ff @(posedge clk) begin
    valid2    <= !rst && valid1;
    tag2      <= tag1;
    sign2     <= sign1;
    zero2     <= zero1;
    exponent2 <= exponent1;
    larger2   <= larger1;
    if (far) aligned2 <= {26'd0, smaller1 != 24'd0};
    else     aligned2 <= {align_product[41:16], align_product[15] | fine_lost | coarse_lost};
  end

  // 3: SUBTRACT, SHIFT BY 16 WHEN THE TOP 16 BITS CANCEL, COUNT LEADING ZEROS
  // After the coarse shift the leading one is in the top 16 bits unless the
  // difference is zero, which gives +0.0.
  logic [26:0] difference;
  logic        top_cancelled;
  logic [3:0]  top_zeros, low_zeros, leading_zeros;
  logic        valid3, sign3, zero3, coarse3, cancelled3;
  logic [11:0] tag3;
  logic [7:0]  exponent3;
  logic [3:0]  leading_zeros3;
  logic [26:0] difference3;
  logic [15:0] normalize_factor3;   // 2^leading zeros

  assign difference    = {larger2, 3'b000} - aligned2;
  assign top_cancelled = difference[26:11] == 16'd0;

  always_comb begin
    top_zeros = 4'd15;
    for (int position = 11; position <= 26; position++)
      if (difference[position]) top_zeros = 4'(26 - position);
    low_zeros = 4'd15;
    for (int position = 0; position <= 10; position++)
      if (difference[position]) low_zeros = 4'(10 - position);
    leading_zeros = top_cancelled ? low_zeros : top_zeros;
  end

  always_ff @(posedge clk) begin
    valid3            <= !rst && valid2;
    tag3              <= tag2;
    sign3             <= sign2;
    zero3             <= zero2;
    exponent3         <= exponent2;
    coarse3           <= top_cancelled;
    cancelled3        <= difference == 27'd0;
    leading_zeros3    <= leading_zeros;
    normalize_factor3 <= 16'd1 << leading_zeros;
    difference3       <= top_cancelled ? {difference[10:0], 16'd0} : difference;
  end

  // 4: NORMALIZE AND PACK, TRUNCATED
  // The shift left goes through two more multipliers like the alignment.
  /* verilator lint_off UNUSEDSIGNAL */ // product bits above 26 and the bits outside the fraction
  logic [33:0] normalize_low;
  logic [24:0] normalize_high;
  logic [26:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  packed_exponent;
  logic        valid4;
  logic [11:0] tag4;
  logic [31:0] bits4;

  assign normalize_low   = difference3[17:0] * normalize_factor3;
  assign normalize_high  = difference3[26:18] * normalize_factor3;
  assign normalized      = {normalize_high[8:0], 18'd0} | normalize_low[26:0];
  assign packed_exponent = exponent3 - 8'(leading_zeros3) - (coarse3 ? 8'd16 : 8'd0);

  always_ff @(posedge clk) begin
    valid4 <= !rst && valid3;
    if (rst) begin
      tag4 <= '0;
    end else if (valid3) begin
      tag4  <= tag3;
      bits4 <= zero3 || cancelled3 ? 32'd0 : {sign3, packed_exponent, normalized[25:3]};
    end
  end

  // FRAME BUFFERS
  // The write is gated with the reset, so nothing is written in its first cycle.
  for (genvar c = 0; c < CHANNELS; c++) begin : u_buffer
    assign buffer_we[c]   = valid4 && tag4[11:9] == 3'(c) && !rst;
    assign buffer_addr[c] = tag4[8:0];
    assign buffer_data[c] = bits4;
  end

endmodule
