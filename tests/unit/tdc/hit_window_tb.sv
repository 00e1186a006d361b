// Self-checking testbench of hit_window's queue, drops and marker order, with hits driven directly.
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
    next_cycle(6);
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

    check(hits == 32'd20 && prerolls == 32'd7, $sformatf("hits %0d prerolls %0d", hits, prerolls));
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
