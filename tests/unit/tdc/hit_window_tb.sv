// Self-checking testbench of hit_window's queue, drops, marker order and dark shots, with hits driven directly.
module hit_window_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function void exit(input int status);

  logic        clk = 1'b1;
  logic        rst = 1'b1;
  logic        hit_valid = 1'b0;
  logic [23:0] hit_coarse = '0;
  logic [4:0]  hit_bin = '0;
  logic        shot_open = 1'b0;
  logic        sync_found = 1'b0;
  logic [23:0] sync_coarse = '0;
  logic [4:0]  sync_bin = '0;
  logic [1:0]  setting = 2'd0;
  logic [23:0] window_start = 24'd10;
  logic        commit = 1'b0;
  logic [15:0] marker_sequence = 16'h1234;
  logic        marker_extended = 1'b1;
  logic        wr_en;
  logic [19:0] wr_data;
  logic        wr_ready = 1'b1;
  logic [31:0] hits, prerolls, outside, dropped;
  logic [15:0] overflows, unsynced, markers_lost;
  logic        dwell_dropped;
  logic [1:0]  sync_kind = 2'd0;          // 0 lit, 2 lead-in, 3 dark
  logic [31:0] dark_count;

  hit_window dut (.*);

  always #4000 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic hit(input int coarse_value, input int bin_value);
    hit_valid  = 1'b1;
    hit_coarse = 24'(coarse_value);
    hit_bin    = 5'(bin_value);
    next_cycle();
    hit_valid  = 1'b0;
  endtask

  logic [19:0] written [$];

  always @(negedge clk)
    if (wr_en && wr_ready)
      written.push_back(wr_data);

  // UNLIT SHOTS
  // The tracker decides an unlit shot with sync_found low, the shot's kind and sync_coarse = S_k.
  task automatic decide_unlit(input logic [1:0] kind, input int reference, input int bin);
    sync_found  = 1'b0;
    sync_kind   = kind;
    sync_coarse = 24'(reference);
    sync_bin    = 5'(bin);
    shot_open   = 1'b0;
  endtask

  task automatic pulse_commit();
    commit = 1'b1;
    next_cycle();
    commit = 1'b0;
  endtask

  // Only markers may reach the FIFO from an unlit shot.
  task automatic check_markers_only(input string what);
    int others;
    others = 0;
    foreach (written[index])
      if (written[index][19:18] != 2'd2) others++;
    check(others == 0, $sformatf("%s: %0d words other than markers written", what, others));
    written.delete();
  endtask

  // A dark shot at each setting, with hits one cycle either side of both edges of
  // [S_k + WS + 1, S_k + WS + LEN + 1) and fine bins at both ends of the period.
  task automatic dark_edges(input int bin_setting, input int reference, input int start);
    int length, first, before_outside, before_hits, before_prerolls, before_unsynced;
    int offsets [10];
    int fine_bins [10];
    length = bin_setting == 2 ? 512 : bin_setting == 1 ? 256 : 128;
    offsets = '{0, 0, 1, 1, length / 2, length, length, length + 1, length + 1, -1};
    fine_bins = '{0, 31, 0, 31, 7, 0, 31, 0, 31, 5};
    setting      = 2'(bin_setting);
    window_start = 24'(start);
    next_cycle(3);
    written.delete();
    before_outside  = int'(outside);
    before_hits     = int'(hits);
    before_prerolls = int'(prerolls);
    before_unsynced = int'(unsynced);
    shot_open = 1'b1;
    first = reference + start;
    for (int index = 0; index < 10; index++)
      hit(first + offsets[index], fine_bins[index]);
    next_cycle(2);
    decide_unlit(2'd3, reference, 17);
    next_cycle(20);
    check(int'(outside) - before_outside == 5,
          $sformatf("setting %0d: %0d dark shot hits outside, expected 5 (S_k + WS - 1, S_k + WS twice, S_k + WS + LEN + 1 twice)",
                    bin_setting, int'(outside) - before_outside));
    check(int'(hits) == before_hits && int'(prerolls) == before_prerolls && int'(unsynced) == before_unsynced,
          $sformatf("setting %0d: a dark shot hit counted as a hit, pre-roll or unsynced", bin_setting));
    pulse_commit();
    next_cycle(8);
    check(dark_count == 32'd5, $sformatf("setting %0d: dark count %0d, expected 5", bin_setting, dark_count));
    check_markers_only($sformatf("setting %0d dark shot", bin_setting));
  endtask

  initial begin
    next_cycle(3);
    rst = 1'b0;
    next_cycle(2);

    // A hit before any shot has no sync
    hit(100, 0);
    next_cycle(5);
    check(unsynced == 16'd1 && written.size() == 0, "hit before any shot was not dropped as unsynced");

    // Twenty hits while the sync is open: sixteen wait, four overflow
    shot_open = 1'b1;
    for (int index = 0; index < 20; index++)
      hit(1000 + 12 + index, index);
    next_cycle();                         // the window registers its inputs
    check(overflows == 16'd4, $sformatf("%0d overflows, expected 4", overflows));
    check(written.size() == 0, "a hit left while the sync was open");

    // The sync arrives at coarse 1000, bin 3: w = (c - 1000 - 10) 32 - b + 3
    sync_found  = 1'b1;
    sync_coarse = 24'd1000;
    sync_bin    = 5'd3;
    shot_open   = 1'b0;
    next_cycle(25);
    check(written.size() == 16, $sformatf("%0d events after the sync, expected 16", written.size()));
    for (int index = 0; index < 16 && index < written.size(); index++)
      check(written[index] == {2'd0, 6'd0, 12'((2 + index) * 32 - index + 3)},
            $sformatf("event %0d is %h", index, written[index]));
    written.delete();

    // The marker follows the hits released before the commit
    commit = 1'b1;
    hit(1011, 0);
    commit = 1'b0;
    next_cycle(8);
    check(written.size() == 2 && written[1] == {2'd2, 1'b0, 1'b1, 16'h1234},
          "marker missing or before the hit");
    written.delete();

    // Refused writes: a hit counts as dropped, a marker as lost
    wr_ready = 1'b0;
    hit(1020, 0);
    next_cycle(6);
    commit = 1'b1;
    next_cycle();
    commit = 1'b0;
    next_cycle(7);                        // input register, marker request, four stages, count
    wr_ready = 1'b1;
    check(dropped == 32'd1 && markers_lost == 16'd1, "refused hit or marker not counted");
    check(dwell_dropped == 1'b1, "dwell_dropped not set by the refused hit");
    commit = 1'b1;
    next_cycle();
    commit = 1'b0;
    next_cycle(6);
    check(dwell_dropped == 1'b0, "dwell_dropped still set after a dwell without refusals");

    // Window edges at B = 32: w = 0, -32, -33, -160, -161, 4066, 4095 and 4096
    written.delete();
    hit(1010, 3);
    hit(1009, 3);
    hit(1009, 4);
    hit(1005, 3);
    hit(1005, 4);
    hit(1137, 1);
    hit(1138, 4);
    hit(1138, 3);
    next_cycle(8);
    check(written.size() == 6, $sformatf("%0d edge events, expected 6", written.size()));
    if (written.size() == 6) begin
      check(written[0] == {2'd0, 6'd0, 12'd0}, "w = 0 not a hit in bin 0");
      check(written[1] == {2'd1, 10'd0, 8'd128}, "w = -32 not pre-roll index 128");
      check(written[2] == {2'd1, 10'd0, 8'd127}, "w = -33 not pre-roll index 127");
      check(written[3] == {2'd1, 10'd0, 8'd0}, "w = -160 not pre-roll index 0");
      check(written[4] == {2'd0, 6'd0, 12'd4066}, "w = 4066 not a hit");
      check(written[5] == {2'd0, 6'd0, 12'd4095}, "w = 4095 not a hit");
    end
    check(outside == 32'd2, $sformatf("outside %0d, expected 2 (-161 and 4096)", outside));

    // B = 8: the pre-roll is still -160 to -1
    setting = 2'd2;
    written.delete();
    hit(1010, 3 + 5);            // w = -5
    hit(1009, 3);                // w = -8
    hit(1009, 4);                // w = -9
    hit(990, 3);                 // w = -160
    hit(990, 4);                 // w = -161, outside
    next_cycle(8);
    check(written.size() == 4 && written[0] == {2'd1, 10'd0, 8'd155} && written[1] == {2'd1, 10'd0, 8'd152}
          && written[2] == {2'd1, 10'd0, 8'd151} && written[3] == {2'd1, 10'd0, 8'd0},
          "pre-roll at B = 8");
    check(outside == 32'd3, "w = -161 at B = 8 not outside");

    // DARK INTERVAL AT EACH SETTING
    // The last one lies across the wrap of the coarse counter.
    dark_edges(0, 5000, 10);
    dark_edges(1, 9000, 1000);
    dark_edges(2, (1 << 24) - 300, 40);

    // LEAD-IN SHOT: every hit outside, even inside the dark interval
    begin
      int before_outside;
      setting      = 2'd0;
      window_start = 24'd10;
      next_cycle(3);
      before_outside = int'(outside);
      shot_open = 1'b1;
      hit(20000 + 10 + 1, 4);
      hit(20000 + 10 + 64, 4);
      hit(20000 + 10 + 128, 4);
      hit(20000 + 10 - 1, 4);
      hit(20000 + 10 + 300, 4);
      decide_unlit(2'd2, 20000, 3);
      next_cycle(12);
      check(int'(outside) - before_outside == 5, $sformatf("%0d lead-in hits outside, expected 5", int'(outside) - before_outside));
      pulse_commit();
      next_cycle(8);
      check(dark_count == 32'd0, $sformatf("dark count %0d after a lead-in shot, expected 0", dark_count));
      check_markers_only("lead-in shot");
    end

    // DARK COUNT LATCHED AT THE COMMIT AND RESTARTED
    // Three dark hits in one dwell, two in the next: the count holds 3 through the second dwell and
    // then shows 2, not 5.
    decide_unlit(2'd3, 30000, 0);
    next_cycle(2);
    for (int index = 0; index < 3; index++) hit(30000 + 10 + 5 + index, 0);
    next_cycle(6);
    pulse_commit();
    next_cycle(8);
    check(dark_count == 32'd3, $sformatf("dark count %0d after the first dwell, expected 3", dark_count));
    decide_unlit(2'd3, 31000, 0);
    next_cycle(2);
    hit(31000 + 10 + 50, 0);
    hit(31000 + 10 + 51, 0);
    next_cycle(6);
    check(dark_count == 32'd3, $sformatf("dark count %0d before the second commit, expected 3 held", dark_count));
    pulse_commit();
    next_cycle(8);
    check(dark_count == 32'd2, $sformatf("dark count %0d after the second dwell, expected 2", dark_count));

    // DARK HIT RELEASED IN THE CYCLE OF THE COMMIT
    // As with the marker order, the hit released with the commit belongs to the ending dwell, and the
    // one a cycle later to the next.
    decide_unlit(2'd3, 32000, 0);
    next_cycle(2);
    hit(32000 + 10 + 20, 0);
    next_cycle(4);
    commit = 1'b1;
    hit(32000 + 10 + 21, 0);
    commit = 1'b0;
    hit(32000 + 10 + 22, 0);
    next_cycle(8);
    check(dark_count == 32'd2, $sformatf("dark count %0d with a hit released at the commit, expected 2", dark_count));
    pulse_commit();
    next_cycle(8);
    check(dark_count == 32'd1, $sformatf("dark count %0d for the hit released after the commit, expected 1", dark_count));
    check_markers_only("dark shots");

    // A LIT SHOT AFTER THE DARK ONES
    sync_kind   = 2'd0;
    sync_found  = 1'b1;
    sync_coarse = 24'd33000;
    sync_bin    = 5'd0;
    next_cycle(2);
    hit(33000 + 10 + 2, 0);
    next_cycle(8);
    check(written.size() == 1 && written[0] == {2'd0, 6'd0, 12'd64}, "lit hit after the dark shots not written as bin 64");
    written.delete();
    pulse_commit();
    next_cycle(8);
    check(dark_count == 32'd0, $sformatf("dark count %0d after a dwell without dark hits, expected 0", dark_count));
    written.delete();

    check(hits == 32'd21 && prerolls == 32'd7, $sformatf("hits %0d prerolls %0d", hits, prerolls));
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
