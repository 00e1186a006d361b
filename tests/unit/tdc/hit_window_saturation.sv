// Saturation of hit_window's dark count, with a dark hit released in every cycle for more than 2^32 cycles.
module hit_window_saturation (
  input logic clk
);

  localparam longint unsigned START        = 8;
  localparam longint unsigned FIRST_HITS   = (64'd1 << 32) + 3;     // 2^32 - 1 and four more
  localparam longint unsigned SECOND_HITS  = 3;
  localparam longint unsigned FIRST_END    = START + FIRST_HITS;
  localparam longint unsigned FIRST_COMMIT = FIRST_END + 20;
  localparam longint unsigned SECOND_START = FIRST_COMMIT + 40;
  localparam longint unsigned SECOND_END   = SECOND_START + SECOND_HITS;
  localparam longint unsigned SECOND_COMMIT = SECOND_END + 20;
  localparam int              REFERENCE    = 5000;                   // S_k of the dark shot
  localparam int              WINDOW       = 10;

  // DUT
  logic        rst = 1'b1;
  logic        hit_valid = 1'b0;
  logic [23:0] hit_coarse = '0;
  logic        commit = 1'b0;
  logic        wr_en;
  logic [19:0] wr_data;
  logic [31:0] hits, prerolls, outside, dropped, dark_count;
  logic [15:0] overflows, unsynced, markers_lost;
  logic        dwell_dropped;

  hit_window dut (
    .clk, .rst, .hit_valid, .hit_coarse, .hit_bin(5'd9), .shot_open(1'b0), .sync_found(1'b0),
    .sync_coarse(24'(REFERENCE)), .sync_bin(5'd4), .sync_kind(2'd3), .setting(2'd0), .window_start(24'(WINDOW)),
    .commit, .marker_sequence(16'd7), .marker_extended(1'b0), .wr_en, .wr_data, .wr_ready(1'b1),
    .hits, .prerolls, .outside, .dropped, .overflows, .unsynced, .markers_lost, .dark_count, .dwell_dropped
  );

  // STIMULUS
  // Hits walk over the 128 cycles of the dark interval [S_k + WS + 1, S_k + WS + 129).
  longint unsigned cycle = 0;
  int              passed = 0, failed = 0, words = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle      <= cycle + 1;
    rst        <= cycle < 3;
    hit_valid  <= (cycle >= START && cycle < FIRST_END) || (cycle >= SECOND_START && cycle < SECOND_END);
    hit_coarse <= 24'(REFERENCE + WINDOW + 1) + 24'(cycle % 128);
    commit     <= cycle == FIRST_COMMIT || cycle == SECOND_COMMIT;
  end

  always @(posedge clk) begin
    if (wr_en && wr_data[19:18] != 2'd2) words++;

    if (cycle == FIRST_COMMIT + 20)
      check(dark_count == 32'hFFFF_FFFF,
            $sformatf("dark count %h after 2^32 + 3 dark hits, expected FFFFFFFF", dark_count));

    if (cycle == SECOND_COMMIT + 20) begin
      check(dark_count == 32'd3, $sformatf("dark count %0d in the dwell after the saturated one, expected 3", dark_count));
      check(overflows == 0 && outside == 0 && unsynced == 0 && hits == 0 && prerolls == 0 && words == 0,
            $sformatf("overflows %0d, outside %0d, unsynced %0d, hits %0d, pre-rolls %0d, %0d words besides markers",
                      overflows, outside, unsynced, hits, prerolls, words));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
