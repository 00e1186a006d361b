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
  localparam int     LENGTH      = 128;
  localparam int     DARK_INTERVAL = 4;           // shot n of a dwell: lead-in at n mod 16 = 14, dark at 15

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

  logic [1:0]  shot_kind;
  logic [23:0] shot_reference;

  sync_tracker tracker (
    .clk, .rst, .hit_valid(sync_valid), .hit_coarse(sync_hit_coarse), .hit_bin(sync_hit_bin),
    .shot_start, .shot_kind, .shot_reference, .sync_close, .boundary, .shot_open,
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

  function automatic logic [1:0] kind_of(int shot);
    int slot;
    slot = (shot % DWELL_SHOTS) % (1 << DARK_INTERVAL);
    if (slot == (1 << DARK_INTERVAL) - 1) return 2'd3;
    if (slot == (1 << DARK_INTERVAL) - 2) return 2'd2;
    return 2'd0;
  endfunction

  function automatic int reference_of(int shot);
    return FIRST + shot * TRIG_PERIOD + SYNC_LAG;
  endfunction

  wire running = cycle >= FIRST && shot_of(cycle) < SHOTS;
  wire [31:0] phase = phase_of(cycle);
  wire [31:0] lag = SYNC_LAG;

  assign shot_start  = running && phase == 0;
  assign shot_kind      = running ? kind_of(shot_of(cycle)) : 2'd0;
  assign shot_reference = 24'(reference_of(shot_of(cycle)));
  assign sync_close  = running && phase == lag + SYNC_GUARD;
  assign sync_on     = running && phase >= lag - SYNC_GUARD - BLANK && phase < lag + SYNC_GUARD;
  assign detector_on = running && phase >= lag + WINDOW - 1 - BLANK && phase < lag + WINDOW + LENGTH + SYNC_GUARD;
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
  // jittering sync. Every 37th shot from the fifth has no sync, nor has every
  // lit shot that follows a dark one at k % 128 == 16, and some shots have a
  // second one. Unlit shots have a sync pulse on time in two of three, which
  // must be ignored. A lead-in shot has its hit inside the dark interval, and
  // a dark shot one of the offsets below from S_k + WS, either side of both
  // edges of the interval.
  longint sync_time [SHOTS];
  longint hit_time [SHOTS];
  bit     has_sync [SHOTS];
  bit     sync_pulse [SHOTS];
  int     dark_offsets [6] = '{0, 1, 37, LENGTH - 1, LENGTH, LENGTH + 1};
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
      has_sync[shot]   = kind_of(shot) == 2'd0 && (shot % 37) != 5 && (shot % 128) != 16;
      sync_pulse[shot] = has_sync[shot] || (kind_of(shot) != 2'd0 && shot % 3 != 0);
      if (kind_of(shot) != 2'd0) begin
        automatic int offset = kind_of(shot) == 2'd2 ? 10 : dark_offsets[(shot / 16) % 6];
        sync_time[shot] = expected;
        hit_time[shot]  = longint'(reference_of(shot) + WINDOW + offset) * PERIOD - 4_000_000;
      end else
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
      if (kind_of(shot) == 2'd0)
        hit_time[shot] = sync_time[shot] + delay;
      #(sync_time[shot] - $time);
      if (sync_pulse[shot]) begin
        sync_pin = 1'b1;
        #(2_000_000);
        sync_pin = 1'b0;
        // A second sync three cycles later, often still accepted, must be ignored.
        if (has_sync[shot] && shot % 8 >= 2 && shot % 5 == 2) begin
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

  // Hits of unlit shots are judged by the cycle the channel reports, which is what the hit window
  // sees. The offsets reached are kept, so that a run that misses an edge of the interval fails.
  int  dark_expected [SHOTS / DWELL_SHOTS];
  int  dark_total = 0;
  bit  offset_reached [int];

  always @(negedge clk) begin
    if (!rst && hit_valid) begin
      event_shot = shot_of(int'(hit_coarse));
      check(event_shot >= 0 && event_shot < SHOTS, "detector hit outside every shot");
      if (event_shot >= 0 && event_shot < SHOTS && kind_of(event_shot) != 2'd0) begin
        automatic int offset = int'(hit_coarse) - reference_of(event_shot) - WINDOW;
        if (kind_of(event_shot) == 2'd3 && offset >= 1 && offset <= LENGTH) begin
          dark_expected[event_shot / DWELL_SHOTS]++;
          dark_total++;
        end else begin
          expected_outside++;
        end
        if (kind_of(event_shot) == 2'd3) offset_reached[offset] = 1'b1;
      end
    end

    if (!rst && wr_en) begin
      case (wr_data[19:18])
        2'd0, 2'd1: begin
          automatic int     shot = event_shot;
          automatic longint window_bin = (wr_data[19:18] == 2'd0) ? longint'(wr_data[11:0])
                                                                   : longint'(wr_data[7:0]) - 160;
          automatic longint error_fs = window_bin * BIN_FS - true_fs(shot);
          check(kind_of(shot) == 2'd0, $sformatf("event of unlit shot %0d (kind %0d)", shot, kind_of(shot)));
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
      end else if (kind_of(shot) == 2'd0) begin
        expected_unsynced++;
      end
    end

  // DECISIONS
  // Every shot is decided once. An unlit shot is decided without a sync at the delayed sync_close,
  // the same phase as a lit shot whose sync was missed, with its kind and S_k. A lit shot is
  // decided with kind 0, also when it follows a dark shot without a sync.
  int decisions [SHOTS];
  int missed_phases [int];
  int unlit_phases [int];
  int missed_after_dark = 0;

  always @(negedge clk)
    if (!rst && sync_done) begin
      automatic int shot = shot_of(cycle);
      if (shot >= 0 && shot < SHOTS) begin
        decisions[shot]++;
        if (kind_of(shot) != 2'd0) begin
          unlit_phases[phase_of(cycle)] = 1;
          check(!sync_found, $sformatf("unlit shot %0d decided with a sync", shot));
          check(sync_kind == kind_of(shot), $sformatf("unlit shot %0d decided with kind %0d", shot, sync_kind));
          check(sync_coarse == 24'(reference_of(shot)),
                $sformatf("unlit shot %0d decided with sync_coarse %0d, expected S_k = %0d", shot, sync_coarse,
                          reference_of(shot)));
        end else begin
          check(sync_kind == 2'd0, $sformatf("lit shot %0d decided with kind %0d", shot, sync_kind));
          if (!sync_found) begin
            missed_phases[phase_of(cycle)] = 1;
            if (shot > 0 && kind_of(shot - 1) == 2'd3) missed_after_dark++;
          end
        end
      end
    end

  // DARK COUNT
  // Latched at each commit for the dwell that ends there, and held until the next one.
  always @(negedge clk)
    if (running && shot_of(cycle) % DWELL_SHOTS == DWELL_SHOTS - 1) begin
      automatic int dwell = shot_of(cycle) / DWELL_SHOTS;
      if (phase == TRIG_PERIOD - 17)
        check(int'(dark_count) == (dwell == 0 ? 0 : dark_expected[dwell - 1]),
              $sformatf("dark count %0d before commit %0d, expected the last dwell's %0d held", dark_count, dwell,
                        dwell == 0 ? 0 : dark_expected[dwell - 1]));
      if (phase == TRIG_PERIOD - 6)
        check(int'(dark_count) == dark_expected[dwell],
              $sformatf("dark count %0d after commit %0d, expected %0d", dark_count, dwell, dark_expected[dwell]));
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

  int first_phase;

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
    check(hits + prerolls + dropped + outside + unsynced + dark_total == SHOTS, "a detector hit is not accounted for");
    check(dark_total > 0, "no dark hit");
    foreach (dark_offsets[index])
      check(offset_reached.exists(dark_offsets[index]),
            $sformatf("no dark shot hit reported at S_k + WS + %0d", dark_offsets[index]));
    foreach (decisions[shot])
      if (decisions[shot] != 1) check(1'b0, $sformatf("shot %0d decided %0d times", shot, decisions[shot]));
    check(missed_phases.num() == 1 && unlit_phases.num() == 1 && missed_phases.first(first_phase) &&
          unlit_phases.exists(first_phase),
          $sformatf("unlit shots decided at %0d phases, missed lit shots at %0d, not the same single phase",
                    unlit_phases.num(), missed_phases.num()));
    check(missed_after_dark > 0, "no lit shot without a sync after a dark shot");
    $display("%0d hits, %0d pre-roll, %0d outside, %0d dropped, %0d without sync", hits, prerolls, outside,
             dropped, unsynced);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
