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
  // one input register and three stages after it.
  logic [3:0] dark_latch;

  always_ff @(posedge clk) dark_latch <= rst ? '0 : {dark_latch[2:0], commit_replica};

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
  // full is lost and counted.
  localparam int DEPTH = 1 << QUEUE_LOG2;

  (* ram_style = "distributed" *) logic [28:0] queue [DEPTH];

  logic [QUEUE_LOG2:0] head;
  logic [QUEUE_LOG2:0] tail;
  logic                empty;
  logic                full;
  logic                release_hit;
  logic [28:0]         waiting;

  assign empty       = head == tail;
  assign full        = (tail - head) == (QUEUE_LOG2 + 1)'(DEPTH);
  assign release_hit = ~empty & ~shot_open_replica;
  assign waiting     = queue[head[QUEUE_LOG2-1:0]];

  // The write enable takes no reset: a word written in reset lies beyond the cleared tail, where
  // no read reaches it before it is written again.
  always_ff @(posedge clk)
    if (hit_valid_replica && !full)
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

  // STAGE 2: WINDOW BIN AND DARK INTERVAL
  // A dark hit lies in [S_k + WS + 1, S_k + WS + LEN + 1), so its coarse difference d is 1 to LEN.
  // With LEN = 2^m that is d / 2^m = 0 with d mod 2^m nonzero, or d = 2^m, which needs no carry chain.
  logic        hit_2, marker_2;
  logic        dark_2, unlit_outside_2;
  logic        in_dark;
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

  function automatic logic within_length(logic [23:0] difference, int unsigned log2_length);
    logic [23:0] blocks, rest;
    blocks = difference >> log2_length;
    rest   = difference & ((24'd1 << log2_length) - 24'd1);
    return (blocks == '0 && rest != '0) || (blocks == 24'd1 && rest == '0);
  endfunction

  always_comb
    case (setting_replica)
      2'd1:    in_dark = within_length(coarse_1, 8);
      2'd2:    in_dark = within_length(coarse_1, 9);
      default: in_dark = within_length(coarse_1, 7);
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
    dark_2     <= dark_1 & in_dark & ~rst;
    unlit_outside_2 <= (lead_in_1 | (dark_1 & ~in_dark)) & ~rst;
    marker_2   <= marker_1 & ~rst;
    window_2   <= ($signed({{8{coarse_1[23]}}, coarse_1}) <<< shift) + 32'(fine_1);
    sequence_2 <= sequence_1;
    extended_2 <= extended_1;
  end

  // STAGE 3: EVENT WORD
  // 0 to 4,095 has w[31:12] clear. -160 to -1 has w[31:8] set and w[7:0] at least 96, and its
  // slot w + 160 is w[7:0] + 160 modulo 256.
  logic in_window, in_preroll;
  logic [7:0] preroll_index;

  assign in_window     = hit_2 && window_2[31:12] == '0;
  assign in_preroll    = hit_2 && &window_2[31:8] && (window_2[7] || (window_2[6] && window_2[5]));
  assign preroll_index = window_2[7:0] + 8'd160;

  always_ff @(posedge clk)
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= in_window | in_preroll | marker_2;
      if (marker_2)
        wr_data <= {EVENT_MARKER, 1'b0, extended_2, sequence_2};
      else if (in_window)
        wr_data <= {EVENT_HIT, 6'd0, window_2[11:0]};
      else
        wr_data <= {EVENT_PREROLL, 10'd0, preroll_index};
    end

  // QUEUE POINTERS, MARKER AND COUNTS
  // The counts take their increments one cycle late, from registers, which keeps the FIFO's ready
  // and the window compare off the carry chains. The status read sees them one cycle later.
  logic refused;
  logic dropped_in_dwell;
  logic counted_hit, counted_preroll, counted_outside, counted_refused, counted_lost, counted_dark;
  logic [31:0] dark_hits, dark_total;

  // The commit comes when no hit of the ending dwell is in flight, so the dark count is latched there.
  assign dark_total = counted_dark && !(&dark_hits) ? dark_hits + 1'b1 : dark_hits;

  assign refused = wr_en & ~wr_ready;

  always_ff @(posedge clk)
    if (rst) begin
      counted_hit     <= 1'b0;
      counted_preroll <= 1'b0;
      counted_outside <= 1'b0;
      counted_refused <= 1'b0;
      counted_lost    <= 1'b0;
      counted_dark    <= 1'b0;
    end else begin
      counted_hit     <= wr_en && wr_ready && wr_data[19:18] == EVENT_HIT;
      counted_preroll <= wr_en && wr_ready && wr_data[19:18] == EVENT_PREROLL;
      counted_outside <= (hit_2 && !in_window && !in_preroll) || unlit_outside_2;
      counted_refused <= refused && wr_data[19:18] != EVENT_MARKER;
      counted_lost    <= refused && wr_data[19:18] == EVENT_MARKER;
      counted_dark    <= dark_2;
    end

  always_ff @(posedge clk)
    if (rst) begin
      head             <= '0;
      tail             <= '0;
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

      if (refused && wr_data[19:18] != EVENT_MARKER)
        dropped_in_dwell <= 1'b1;

      if (wr_en && wr_data[19:18] == EVENT_MARKER) begin
        dwell_dropped    <= dropped_in_dwell;
        dropped_in_dwell <= 1'b0;
      end

      if (dark_latch[3]) begin
        dark_count <= dark_total;
        dark_hits  <= '0;
      end else begin
        dark_hits  <= dark_total;
      end
    end

endmodule
