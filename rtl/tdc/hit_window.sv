// Turns a detector channel's hits into window-bin events for its histogram.
module hit_window #(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        hit_valid,           // detector channel
  input  logic [23:0] hit_coarse,
  input  logic [4:0]  hit_bin,

  input  logic        shot_open,           // from sync_tracker
  input  logic        sync_found,
  input  logic [23:0] sync_coarse,
  input  logic [4:0]  sync_bin,
  input  logic [1:0]  sync_kind,

  input  logic [1:0]  setting,
  input  logic [23:0] window_start,
  input  logic        commit,
  input  logic [15:0] marker_sequence,     // ending dwell, held at commit
  input  logic        marker_extended,

  output logic        wr_en,               // to the channel's cdc_fifo
  output logic [19:0] wr_data,
  input  logic        wr_ready,

  output logic [31:0] hits,
  output logic [31:0] prerolls,
  output logic [31:0] outside,
  output logic [31:0] dropped,
  output logic [15:0] overflows,
  output logic [15:0] unsynced,
  output logic [15:0] markers_lost,
  output logic [31:0] dark_count,          // dark hits of the dwell that ended at the last commit
  output logic        dwell_dropped        // a hit was refused in the last dwell
);

  import tdc_pkg::*;

  // SCHEDULER INPUTS
  // Registered here, one cycle after the scheduler, so the long route from the middle of the device
  // ends in a flop. A set changes only at a commit, 16 cycles before a period ends, when no hit is
  // in flight, so the extra cycle changes no event.
  logic [1:0]  setting_replica;
  logic [23:0] window_start_replica;
  logic        commit_replica;
  logic [15:0] marker_sequence_replica;
  logic        marker_extended_replica;

  always_ff @(posedge clk) begin
    setting_replica         <= setting;
    window_start_replica    <= window_start;
    commit_replica          <= rst ? 1'b0 : commit;
    marker_sequence_replica <= marker_sequence;
    marker_extended_replica <= marker_extended;
  end

  // The dark count is latched once the dark hits released up to the window's commit are counted,
  // one input register and four stages after it.
  logic [4:0] dark_latch;

  always_ff @(posedge clk) dark_latch <= rst ? '0 : {dark_latch[3:0], commit_replica};

  // SYNC TRACKER AND HIT INPUTS
  // Registered here as well, because one tracker feeds all eight windows across the die. The hits
  // take the same cycle, so the window acts exactly as before, one cycle later against the
  // scheduler's commit, at which no hit is in flight.
  logic        shot_open_replica;
  logic        sync_found_replica;
  logic [23:0] sync_coarse_replica;
  logic [4:0]  sync_bin_replica;
  logic [1:0]  sync_kind_replica;
  logic        hit_valid_replica;
  logic [23:0] hit_coarse_replica;
  logic [4:0]  hit_bin_replica;

  always_ff @(posedge clk) begin
    shot_open_replica   <= shot_open;
    sync_found_replica  <= sync_found;
    sync_coarse_replica <= sync_coarse;
    sync_bin_replica    <= sync_bin;
    sync_kind_replica   <= sync_kind;
    hit_valid_replica   <= hit_valid && !rst;
    hit_coarse_replica  <= hit_coarse;
    hit_bin_replica     <= hit_bin;
  end

  // QUEUE
  // Hits wait here while their shot's sync is open. A hit with the queue
  // full is lost and counted. The fill level is kept as a thermometer code,
  // filled[i] set while more than i hits wait, so that empty and full are
  // flops and the release decision takes no pointer compare. In the fourth
  // release 1.1 run the compare of head and tail was 4 to 7 levels from tail
  // into lead_in_1, dark_1 and marker_wanted (8.653 ns on field seed 2).
  localparam int DEPTH = 1 << QUEUE_LOG2;

  (* ram_style = "distributed" *) logic [28:0] queue [DEPTH];

  logic [QUEUE_LOG2:0] head;
  logic [QUEUE_LOG2:0] tail;
  logic [DEPTH-1:0]    filled;
  logic                empty;
  logic                full;
  logic                push;
  logic                release_hit;
  logic [28:0]         waiting;

  assign empty       = ~filled[0];
  assign full        = filled[DEPTH-1];
  assign push        = hit_valid_replica & ~full;
  assign release_hit = ~empty & ~shot_open_replica;
  assign waiting     = queue[head[QUEUE_LOG2-1:0]];

  // The write enable takes no reset: a word written in reset lies beyond the cleared tail, where
  // no read reaches it before it is written again.
  always_ff @(posedge clk)
    if (push)
      queue[tail[QUEUE_LOG2-1:0]] <= {hit_coarse_replica, hit_bin_replica};

  // MARKER REQUEST
  logic        marker_wanted;
  logic [15:0] wanted_sequence;
  logic        wanted_extended;
  logic        marker_go;

  assign marker_go = marker_wanted & ~(release_hit & sync_found_replica);

  // STAGE 1: COARSE AND FINE DIFFERENCES
  // The coarse difference is exact modulo 2^24 and read as a signed number,
  // which holds while |c_hit - c_sync - WS| < 2^23, true for any valid
  // configuration. Hits of lead-in and dark shots take the same difference
  // from S_k, which the sync tracker gives as their sync_coarse.
  logic        hit_1, marker_1;
  logic        dark_1, lead_in_1;
  logic [23:0] coarse_1;
  logic signed [6:0] fine_1;
  logic [15:0] sequence_1;
  logic        extended_1;

  // STAGE 2: WINDOW BIN AND DARK INTERVAL BITS
  // A dark hit lies in [S_k + WS + 1, S_k + WS + LEN + 1), so its coarse difference d is 1 to LEN.
  // With LEN = 2^m, m = 7 to 9, that is d / 2^m = 0 with d mod 2^m nonzero, or d = 2^m, which
  // needs no carry chain: stage 2 registers whether d[23:10] is zero, d[9:7] and whether d[6:0] is
  // nonzero, and stage 3 decides from those. Decided in stage 2 from d itself, the test was 6 to 7
  // levels from coarse_1 into dark_2 (8.197 ns on field seed 2 of the fourth release 1.1 run).
  logic        hit_2, marker_2;
  logic        dark_2, lead_in_2;
  logic        high_zero_2, low_nonzero_2;
  logic [2:0]  middle_2;
  logic signed [31:0] window_2;
  logic [15:0] sequence_2;
  logic        extended_2;

  logic [4:0] shift;

  always_comb
    case (setting_replica)
      2'd1:    shift = 5'd4;
      2'd2:    shift = 5'd3;
      default: shift = 5'd5;
    endcase

  always_ff @(posedge clk) begin
    hit_1      <= release_hit & sync_found_replica & ~rst;
    dark_1     <= release_hit & ~sync_found_replica & (sync_kind_replica == SHOT_DARK) & ~rst;
    lead_in_1  <= release_hit & ~sync_found_replica & (sync_kind_replica == SHOT_LEAD_IN) & ~rst;
    marker_1   <= marker_go & ~rst;
    coarse_1   <= waiting[28:5] - sync_coarse_replica - window_start_replica;
    fine_1     <= $signed({2'b0, sync_bin_replica}) - $signed({2'b0, waiting[4:0]});
    sequence_1 <= wanted_sequence;
    extended_1 <= wanted_extended;

    hit_2      <= hit_1 & ~rst;
    dark_2     <= dark_1 & ~rst;
    lead_in_2  <= lead_in_1 & ~rst;
    high_zero_2   <= coarse_1[23:10] == '0;
    middle_2      <= coarse_1[9:7];
    low_nonzero_2 <= coarse_1[6:0] != '0;
    marker_2   <= marker_1 & ~rst;
    window_2   <= ($signed({{8{coarse_1[23]}}, coarse_1}) <<< shift) + 32'(fine_1);
    sequence_2 <= sequence_1;
    extended_2 <= extended_1;
  end

  // STAGE 3: RANGE FLAGS AND DARK DECISION
  // 0 to 4,095 has w[31:12] clear. -160 to -1 has w[31:8] set and w[7:0] at least 96, and its
  // slot w + 160 is w[7:0] + 160 modulo 256. The flags are registered before the event word is
  // formed: tested in the cycle that formed the word, they were 5 to 6 levels from window_2 into
  // wr_data, wr_en and counted_outside (8.338 ns on golden seed 4 of the fourth release 1.1 run).
  logic        in_dark;
  logic        hit_3, marker_3, in_window_3, in_preroll_3;
  logic        dark_3, unlit_outside_3;
  logic [11:0] bin_3;
  logic [7:0]  preroll_index_3;
  logic [15:0] sequence_3;
  logic        extended_3;

  // d in [1, 2^m]: with m = 7, d[23:7] = 0 and d[6:0] nonzero, or d[23:7] = 1 and d[6:0] zero;
  // m = 8 and 9 likewise, with d[7] and d[8:7] joining the low part.
  always_comb
    case (setting_replica)
      2'd1:    in_dark = high_zero_2 & ~middle_2[2] & (middle_2[1] ^ (middle_2[0] | low_nonzero_2));
      2'd2:    in_dark = high_zero_2 & (middle_2[2] ^ (middle_2[1] | middle_2[0] | low_nonzero_2));
      default: in_dark = high_zero_2 & ~middle_2[2] & ~middle_2[1] & (middle_2[0] ^ low_nonzero_2);
    endcase

  always_ff @(posedge clk) begin
    hit_3           <= hit_2 & ~rst;
    marker_3        <= marker_2 & ~rst;
    in_window_3     <= hit_2 && window_2[31:12] == '0 && !rst;
    in_preroll_3    <= hit_2 && &window_2[31:8] && (window_2[7] || (window_2[6] && window_2[5])) && !rst;
    dark_3          <= dark_2 & in_dark & ~rst;
    unlit_outside_3 <= (lead_in_2 | (dark_2 & ~in_dark)) & ~rst;
    bin_3           <= window_2[11:0];
    preroll_index_3 <= window_2[7:0] + 8'd160;
    sequence_3      <= sequence_2;
    extended_3      <= extended_2;
  end

  // STAGE 4: EVENT WORD
  // The word's kind is also kept as three flags, so that the counts of written and refused words
  // take one flag and the FIFO's ready, not a decode of wr_data beside the FIFO's full compare
  // (6 levels from the FIFO's write pointer into counted_hit on golden seed 2 of the fourth
  // release 1.1 run).
  logic wr_hit, wr_preroll, wr_marker;

  always_ff @(posedge clk)
    if (rst) begin
      wr_en      <= 1'b0;
      wr_hit     <= 1'b0;
      wr_preroll <= 1'b0;
      wr_marker  <= 1'b0;
    end else begin
      wr_en      <= in_window_3 | in_preroll_3 | marker_3;
      wr_hit     <= in_window_3 & ~marker_3;
      wr_preroll <= in_preroll_3 & ~in_window_3 & ~marker_3;
      wr_marker  <= marker_3;
      if (marker_3)
        wr_data <= {EVENT_MARKER, 1'b0, extended_3, sequence_3};
      else if (in_window_3)
        wr_data <= {EVENT_HIT, 6'd0, bin_3};
      else
        wr_data <= {EVENT_PREROLL, 10'd0, preroll_index_3};
    end

  // QUEUE POINTERS, MARKER AND COUNTS
  // The counts take their increments one cycle late, from registers, which keeps the FIFO's ready
  // and the window compare off the carry chains. The status read sees them one cycle later.
  logic dropped_in_dwell;
  logic counted_hit, counted_preroll, counted_outside, counted_refused, counted_lost, counted_dark;
  logic [31:0] dark_hits, dark_total;

  // The commit comes when no hit of the ending dwell is in flight, so the dark count is latched there.
  assign dark_total = counted_dark && !(&dark_hits) ? dark_hits + 1'b1 : dark_hits;

  always_ff @(posedge clk)
    if (rst) begin
      counted_hit     <= 1'b0;
      counted_preroll <= 1'b0;
      counted_outside <= 1'b0;
      counted_refused <= 1'b0;
      counted_lost    <= 1'b0;
      counted_dark    <= 1'b0;
    end else begin
      counted_hit     <= wr_hit && wr_ready;
      counted_preroll <= wr_preroll && wr_ready;
      counted_outside <= (hit_3 && !in_window_3 && !in_preroll_3) || unlit_outside_3;
      counted_refused <= (wr_hit || wr_preroll) && !wr_ready;
      counted_lost    <= wr_marker && !wr_ready;
      counted_dark    <= dark_3;
    end

  always_ff @(posedge clk)
    if (rst) begin
      head             <= '0;
      tail             <= '0;
      filled           <= '0;
      marker_wanted    <= 1'b0;
      wanted_sequence  <= '0;
      wanted_extended  <= 1'b0;
      hits             <= '0;
      prerolls         <= '0;
      outside          <= '0;
      dropped          <= '0;
      overflows        <= '0;
      unsynced         <= '0;
      markers_lost     <= '0;
      dropped_in_dwell <= 1'b0;
      dwell_dropped    <= 1'b0;
      dark_hits        <= '0;
      dark_count       <= '0;
    end else begin
      if (hit_valid_replica) begin
        if (full)
          overflows <= overflows + 1'b1;
        else
          tail <= tail + 1'b1;
      end

      if (push && !release_hit)
        filled <= {filled[DEPTH-2:0], 1'b1};
      else if (release_hit && !push)
        filled <= {1'b0, filled[DEPTH-1:1]};

      if (release_hit) begin
        head <= head + 1'b1;
        if (!sync_found_replica && sync_kind_replica == SHOT_LIT)
          unsynced <= unsynced + 1'b1;
      end

      if (commit_replica) begin
        marker_wanted   <= 1'b1;
        wanted_sequence <= marker_sequence_replica;
        wanted_extended <= marker_extended_replica;
      end else if (marker_go) begin
        marker_wanted <= 1'b0;
      end

      if (counted_hit)     hits         <= hits + 1'b1;
      if (counted_preroll) prerolls     <= prerolls + 1'b1;
      if (counted_outside) outside      <= outside + 1'b1;
      if (counted_refused) dropped      <= dropped + 1'b1;
      if (counted_lost)    markers_lost <= markers_lost + 1'b1;

      if ((wr_hit || wr_preroll) && !wr_ready)
        dropped_in_dwell <= 1'b1;

      if (wr_marker) begin
        dwell_dropped    <= dropped_in_dwell;
        dropped_in_dwell <= 1'b0;
      end

      if (dark_latch[4]) begin
        dark_count <= dark_total;
        dark_hits  <= '0;
      end else begin
        dark_hits  <= dark_total;
      end
    end

`ifndef SYNTHESIS
  // The kind flags must be those of the word, and set only with wr_en.
  always_ff @(posedge clk)
    if (!rst)
      assert ({wr_hit, wr_preroll, wr_marker} ==
              (wr_en ? {wr_data[19:18] == EVENT_HIT, wr_data[19:18] == EVENT_PREROLL, wr_data[19:18] == EVENT_MARKER} : 3'b000))
        else $error("hit_window: kind flags %b for word %h, wr_en %b", {wr_hit, wr_preroll, wr_marker}, wr_data, wr_en);

  // The thermometer code must give the fill level of the pointers in every cycle.
  logic [QUEUE_LOG2:0] level;

  assign level = tail - head;

  always_ff @(posedge clk)
    if (!rst)
      assert (filled == DEPTH'((32'd1 << level) - 32'd1))
        else $error("hit_window: fill code %b for %0d waiting hits", filled, level);
`endif

endmodule
