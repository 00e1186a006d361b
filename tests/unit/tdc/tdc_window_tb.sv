// Self-checking testbench of a detector and the sync chain through sync_tracker and hit_window, against true time.
module tdc_window_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import "DPI-C" function void exit(input int status);

  localparam longint PERIOD      = 8_000_000;
  localparam longint CAL_HALF    = 20_345_052;
  localparam int     BLANK       = 4;
  localparam int     TRIG_PERIOD = 400;
  localparam int     SYNC_LAG    = 8;
  localparam int     SYNC_GUARD  = 4;
  localparam int     WINDOW      = 3;             // WS_c
  localparam int     SHOTS       = 640;
  localparam int     DWELL_SHOTS = 64;
  localparam longint BIN_FS      = 250_000;       // B = 32

  // CLOCK, COARSE AND CYCLE
  logic        clk = 1'b1;
  logic        rst = 1'b1;
  logic [23:0] coarse = '0;
  int          cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    coarse <= coarse + 1'b1;
  end

  // CHANNELS
  logic        cal_osc = 1'b0;
  logic        detector_pin = 1'b0;
  logic        sync_pin = 1'b0;
  logic        detector_on, sync_on;
  logic        boundary, commit;
  logic [1:0]  setting = 2'd0;

  always #(CAL_HALF) cal_osc = ~cal_osc;

  logic        hit_valid, sync_valid;
  logic [23:0] hit_coarse, sync_hit_coarse;
  logic [4:0]  hit_bin, sync_hit_bin;
  logic [8:0]  hit_tap, sync_tap;
  logic [20:0] snap_width;
  logic [7:0]  table_id, sync_table_id;
  logic [2:0]  table_status, sync_table_status;
  logic [31:0] batches, skipped, sync_batches, sync_skipped;
  logic [20:0] sync_snap_width;

  tdc_channel #(.SYNC(1'b0), .CHAIN(0)) detector (
    .clk, .clk_switch(clk), .rst, .pin(detector_pin), .cal_osc, .on_detector(detector_on), .coarse, .setting,
    .boundary, .commit, .hit_valid, .hit_coarse, .hit_bin, .hit_tap, .snap_addr(5'd0), .snap_width,
    .table_id, .table_status, .cal_batches(batches), .cal_skipped(skipped)
  );

  tdc_channel #(.SYNC(1'b1), .CHAIN(8)) sync_chain (
    .clk, .clk_switch(clk), .rst, .pin(sync_pin), .cal_osc, .on_detector(sync_on), .coarse, .setting,
    .boundary, .commit, .hit_valid(sync_valid), .hit_coarse(sync_hit_coarse), .hit_bin(sync_hit_bin),
    .hit_tap(sync_tap), .snap_addr(5'd0), .snap_width(sync_snap_width),
    .table_id(sync_table_id), .table_status(sync_table_status), .cal_batches(sync_batches),
    .cal_skipped(sync_skipped)
  );

  // TRACKER AND WINDOW
  logic        shot_start, sync_close;
  logic        shot_open, sync_done, sync_found;
  logic [23:0] sync_coarse;
  logic [4:0]  sync_bin;
  logic [1:0]  sync_kind;
  logic [31:0] dark_count;
  logic [31:0] dwell_shots, missed;
  logic [4:0]  snap_addr = '0;
  logic [31:0] snap_count;

  sync_tracker tracker (
    .clk, .rst, .hit_valid(sync_valid), .hit_coarse(sync_hit_coarse), .hit_bin(sync_hit_bin),
    .shot_start, .shot_kind(2'd0), .shot_reference(24'd0), .sync_close, .boundary, .shot_open,
    .sync_done, .sync_found, .sync_coarse, .sync_bin, .sync_kind, .dwell_shots, .missed, .snap_addr, .snap_count
  );

  logic        wr_en, wr_ready = 1'b1;
  logic [19:0] wr_data;
  logic [15:0] marker_sequence = '0;
  logic [31:0] hits, prerolls, outside, dropped;
  logic [15:0] overflows, unsynced, markers_lost;
  logic        dwell_dropped;

  hit_window window (
    .clk, .rst, .hit_valid, .hit_coarse, .hit_bin, .shot_open, .sync_found, .sync_coarse, .sync_bin,
    .sync_kind, .setting, .window_start(24'(WINDOW)), .commit, .marker_sequence, .marker_extended(marker_sequence[0]),
    .wr_en, .wr_data, .wr_ready, .hits, .prerolls, .outside, .dropped, .overflows, .unsynced,
    .markers_lost, .dark_count, .dwell_dropped
  );

  // SCHEDULE
  // Shot k starts at cycle T_k = FIRST + k TRIG_PERIOD, as the interface's
  // timing table gives it for this configuration.
  localparam int FIRST = 700;

  function automatic int shot_of(int at);
    return (at - FIRST) / TRIG_PERIOD;
  endfunction

  function automatic int phase_of(int at);
    return (at - FIRST) % TRIG_PERIOD;
  endfunction

  wire running = cycle >= FIRST && shot_of(cycle) < SHOTS;
  wire [31:0] phase = phase_of(cycle);
  wire [31:0] lag = SYNC_LAG;

  assign shot_start  = running && phase == 0;
  assign sync_close  = running && phase == lag + SYNC_GUARD;
  assign sync_on     = running && phase >= lag - SYNC_GUARD - BLANK && phase < lag + SYNC_GUARD;
  assign detector_on = running && phase >= lag + WINDOW - 1 - BLANK && phase < lag + WINDOW + 128 + 1;
  assign boundary    = running && phase == TRIG_PERIOD - 64 && shot_of(cycle) % DWELL_SHOTS == DWELL_SHOTS - 1;
  assign commit      = running && phase == TRIG_PERIOD - 16 && shot_of(cycle) % DWELL_SHOTS == DWELL_SHOTS - 1;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // TRUE TIMES OF EACH SHOT
  // Shot k % 8 == 0 has its hit in the pre-roll and a late sync, k % 8 == 1
  // past the window and an early sync, the others inside the window with a
  // jittering sync. Every 37th shot from the fifth has no sync, and some
  // shots have a second one.
  longint sync_time [SHOTS];
  longint hit_time [SHOTS];
  bit     has_sync [SHOTS];
  int     shots_in_dwell = 0;

  // The tap-0 delays of the two uniform chains differ by 50 ps.
  function automatic longint true_fs(int shot);
    return ((hit_time[shot] + 700_000) - (sync_time[shot] + 650_000)) - WINDOW * 32 * BIN_FS;
  endfunction

  initial begin
    next_cycle(10);
    rst = 1'b0;
  end

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    wait (cycle == FIRST - 100);
    for (int shot = 0; shot < SHOTS; shot++) begin
      automatic longint expected = longint'(FIRST + shot * TRIG_PERIOD + SYNC_LAG) * PERIOD;
      automatic longint delay;
      has_sync[shot] = (shot % 37) != 5;
      case (shot % 8)
        0: begin
          sync_time[shot] = expected + 3_000_000;
          delay = longint'(WINDOW) * PERIOD - 500_000 - (longint'(shot) * 97_001) % 7_000_000;
        end
        1: begin
          sync_time[shot] = expected - 3_000_000;
          delay = longint'(WINDOW + 128) * PERIOD + 500_000 + (longint'(shot) * 31_013) % 1_500_000;
        end
        default: begin
          sync_time[shot] = expected + (longint'(shot) * 1_234_567) % PERIOD - PERIOD / 2;
          delay = longint'(WINDOW + 4 + shot % 100) * PERIOD + (longint'(shot) * 125_003) % PERIOD;
        end
      endcase
      hit_time[shot] = sync_time[shot] + delay;
      #(sync_time[shot] - $time);
      if (has_sync[shot]) begin
        sync_pin = 1'b1;
        #(2_000_000);
        sync_pin = 1'b0;
        // A second sync three cycles later, often still accepted, must be ignored.
        if (shot % 8 >= 2 && shot % 5 == 2) begin
          #(22_000_000);
          sync_pin = 1'b1;
          #(2_000_000);
          sync_pin = 1'b0;
        end
      end
      #(hit_time[shot] - $time);
      detector_pin = 1'b1;
      #(3_000_000);
      detector_pin = 1'b0;
    end
  end

  // FIFO refusals: two stretches in the fourth dwell
  always @(posedge clk) begin
    #1;
    wr_ready = !(cycle >= FIRST + 200 * TRIG_PERIOD && cycle < FIRST + 203 * TRIG_PERIOD);
  end

  // EVENTS
  // Each shot has one detector hit, so the shot of an event is that of the
  // last hit. Its window bin must be the true delay within one bin, because
  // each of the two times is quantized to less than a bin.
  int  event_shot = -1;
  int  markers = 0;
  int  expected_hits = 0, expected_prerolls = 0, expected_dropped = 0;
  int  expected_outside = 0, expected_unsynced = 0;

  always @(negedge clk) begin
    if (!rst && hit_valid) begin
      event_shot = shot_of(int'(hit_coarse));
      check(event_shot >= 0 && event_shot < SHOTS, "detector hit outside every shot");
    end

    if (!rst && wr_en) begin
      case (wr_data[19:18])
        2'd0, 2'd1: begin
          automatic int     shot = event_shot;
          automatic longint window_bin = (wr_data[19:18] == 2'd0) ? longint'(wr_data[11:0])
                                                                   : longint'(wr_data[7:0]) - 160;
          automatic longint error_fs = window_bin * BIN_FS - true_fs(shot);
          check(has_sync[shot], $sformatf("event of shot %0d, which had no sync", shot));
          check(error_fs > -BIN_FS && error_fs < BIN_FS,
                $sformatf("shot %0d: window bin %0d, true %0d fs, off by %0d fs", shot, window_bin,
                          true_fs(shot), error_fs));
          check(wr_data[19:18] == ((shot % 8 == 0) ? 2'd1 : 2'd0),
                $sformatf("shot %0d written as kind %0d", shot, wr_data[19:18]));
          if (!wr_ready)
            expected_dropped++;
          else if (wr_data[19:18] == 2'd0)
            expected_hits++;
          else
            expected_prerolls++;
        end
        2'd2: begin
          // The k-th commit presents sequence k, and odd sequences are marked extended.
          check(wr_data[15:0] == 16'(markers), "marker carries another sequence");
          check(wr_data[16] == markers[0], "marker carries another extended flag");
          check(wr_data[17] == 1'b0, "marker bit 17 set");
          markers++;
        end
        default: check(1'b0, "event kind 3 was written");
      endcase
    end
  end

  always @(posedge clk)
    if (commit) begin
      #1;
      marker_sequence = marker_sequence + 1'b1;
    end

  // SHOT BOOKKEEPING, once each shot's sync is decided
  always @(negedge clk)
    if (running && phase == TRIG_PERIOD - 100) begin
      automatic int shot = shot_of(cycle);
      if (has_sync[shot]) begin
        shots_in_dwell++;
        if (shot % 8 == 1)
          expected_outside++;
      end else begin
        expected_unsynced++;
      end
    end

  // DWELL CHECKS
  // Early in the first shot after a dwell: the tracker's snapshot holds the
  // sync fine bins of the dwell, their sum is the shots with a sync, and the
  // marker has passed with the dwell's refusal flag.
  int boundaries = 0;

  always @(negedge clk)
    if (cycle > FIRST + 10 && (cycle - FIRST - 10) % (DWELL_SHOTS * TRIG_PERIOD) == 0) begin
      automatic int total = 0;
      for (int bin = 0; bin < 32; bin++) begin
        snap_addr = 5'(bin);
        #1;
        total += int'(snap_count);
      end
      check(total == shots_in_dwell, $sformatf("snapshot holds %0d shots, expected %0d", total, shots_in_dwell));
      check(int'(dwell_shots) == shots_in_dwell, $sformatf("dwell_shots %0d, expected %0d", dwell_shots, shots_in_dwell));
      check(dwell_dropped == (boundaries == 3), "dwell_dropped flag of the dwell");
      shots_in_dwell = 0;
      boundaries++;
    end

  // The sync phase is known, so the sync fine bin of every shot is checked too.
  always @(negedge clk)
    if (sync_done && sync_found) begin
      automatic int     shot = shot_of(int'(sync_coarse));
      automatic longint measured = longint'(sync_coarse) * 32 - longint'(sync_bin);
      automatic longint error_fs = measured * BIN_FS - (sync_time[shot] + 650_000);
      check(error_fs > -BIN_FS && error_fs < BIN_FS, $sformatf("sync of shot %0d off by %0d fs", shot, error_fs));
    end

  initial begin
    wait (cycle == FIRST + SHOTS * TRIG_PERIOD + 200);
    check(boundaries == SHOTS / DWELL_SHOTS, $sformatf("%0d dwells checked", boundaries));
    check(int'(hits) == expected_hits, $sformatf("hits %0d, expected %0d", hits, expected_hits));
    check(int'(prerolls) == expected_prerolls, $sformatf("prerolls %0d, expected %0d", prerolls, expected_prerolls));
    check(int'(dropped) == expected_dropped && expected_dropped > 0,
          $sformatf("dropped %0d, expected %0d", dropped, expected_dropped));
    check(int'(outside) == expected_outside && expected_outside > 0,
          $sformatf("outside %0d, expected %0d", outside, expected_outside));
    check(int'(missed) == expected_unsynced, $sformatf("missed %0d, expected %0d", missed, expected_unsynced));
    check(int'(unsynced) == expected_unsynced, $sformatf("unsynced %0d, expected %0d", unsynced, expected_unsynced));
    check(markers == SHOTS / DWELL_SHOTS, $sformatf("%0d markers, expected %0d", markers, SHOTS / DWELL_SHOTS));
    check(int'(overflows) == 0 && int'(markers_lost) == 0, "queue overflow or lost marker");
    check(hits + prerolls + dropped + outside + unsynced == SHOTS, "a detector hit is not accounted for");
    $display("%0d hits, %0d pre-roll, %0d outside, %0d dropped, %0d without sync", hits, prerolls, outside,
             dropped, unsynced);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
