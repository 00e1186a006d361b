// Self-checking testbench of one TDC channel against a reference of the tap code, acceptance and calibration.
module tdc_channel_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import "DPI-C" function void exit(input int status);

  localparam int     TAPS        = 512;
  localparam longint PERIOD      = 8_000_000;
  localparam longint CAL_HALF    = 20_345_052;       // 24.576 MHz
  localparam int     BATCH       = 1 << 20;
  localparam int     BLANK       = 4;
  localparam int     LATENCY     = 9;
  localparam int     ENCODER_OUT = 6;                // sample c leaves the encoder in cycle c + 6
  localparam int     INIT_CYCLES = 512;
  localparam int     PASS_CYCLES = 549;              // cycles after the batch hit that skip
  localparam int     DWELL       = 40_000;           // cycles between boundaries

  // DUT
  logic        clk = 1'b1;
  logic        rst = 1'b1;
  logic        pin = 1'b0;
  logic        cal_osc = 1'b0;
  logic        on_detector = 1'b1;
  logic [23:0] coarse = '0;
  logic [1:0]  setting = 2'd0;
  logic        boundary = 1'b0;
  logic        commit = 1'b0;
  logic        hit_valid;
  logic [23:0] hit_coarse;
  logic [4:0]  hit_bin;
  logic [8:0]  hit_tap;
  logic [4:0]  snap_addr = '0;
  logic [20:0] snap_width;
  logic [7:0]  table_id;
  logic [2:0]  table_status;
  logic [31:0] cal_batches;
  logic [31:0] cal_skipped;

  tdc_channel #(.SYNC(1'b0), .CHAIN(0)) dut (.*, .clk_switch(clk));

  // The edge that starts cycle c is at c PERIOD.
  always #(PERIOD / 2) clk = ~clk;

  // With +forward=1 the oscillator runs at exactly 62.5 MHz and rises 5 ns
  // before a sampling edge, so every first sighting lands on the same tap two
  // cycles after the one before, and each read of the histogram meets the
  // write of the previous hit.
  longint cal_half = CAL_HALF;

  initial begin
    if ($test$plusargs("forward=1")) begin
      cal_half = PERIOD;
      #(PERIOD + 3_000_000);
    end
    forever #(cal_half) cal_osc = ~cal_osc;
  end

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

  // TAP DELAYS
  longint delay [TAPS];
  longint delay_min, delay_max;
  int     taps_per_period;
  int     batches_wanted;
  bit     expect_range;
  bit     uniform;
  bit     forward;

  // TABLES, index 0 the default
  typedef struct {
    int bin_of [3][TAPS];
    int widths [3][32];
    bit range;
  } table_t;

  table_t active_table;
  table_t ready_table;
  bit     table_ready = 1'b0;
  int     ready_cycle = -1;

  function automatic table_t default_table();
    table_t result;
    for (int setting_index = 0; setting_index < 3; setting_index++) begin
      int count = 32 >> setting_index;
      for (int tap = 0; tap < TAPS; tap++)
        result.bin_of[setting_index][tap] = (tap * count / 384 > count - 1) ? count - 1 : tap * count / 384;
      for (int bin = 0; bin < 32; bin++)
        result.widths[setting_index][bin] = (bin < count) ? BATCH / count : 0;
    end
    result.range = 1'b0;
    return result;
  endfunction

  // The interface formula: Q(k) = 2 C(k) + h[k], bin_B(k) = min(B - 1, Q(k) >> (21 - log2 B)).
  function automatic table_t table_from(int histogram [TAPS]);
    table_t result;
    longint below = 0;
    for (int setting_index = 0; setting_index < 3; setting_index++)
      for (int bin = 0; bin < 32; bin++)
        result.widths[setting_index][bin] = 0;
    result.range = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      longint centre = 2 * below + histogram[tap];
      for (int setting_index = 0; setting_index < 3; setting_index++) begin
        int count = 32 >> setting_index;
        int bin = int'(centre >> (16 + setting_index));
        if (bin > count - 1)
          bin = count - 1;
        result.bin_of[setting_index][tap] = bin;
        result.widths[setting_index][bin] += histogram[tap];
      end
      if (tap >= 480 && histogram[tap] != 0)
        result.range = 1'b1;
      below += histogram[tap];
    end
    return result;
  endfunction

  // REFERENCE ENCODER
  // s[i] = maj(t[i-1], t[i], t[i+1]) with the end taps repeated, the tap code
  // the largest i in 0 to 510 with s[i] = 1 and s[i+1] = 0.
  function automatic void encode(input logic [TAPS-1:0] code, output bit found, output int tap_code);
    logic [TAPS-1:0] lower, upper, smooth, edges;
    found = 1'b0;
    tap_code = 0;
    if (code == '0 || code == '1)
      return;
    lower  = {code[TAPS-2:0], code[0]};
    upper  = {code[TAPS-1], code[TAPS-1:1]};
    smooth = (lower & code) | (lower & upper) | (code & upper);
    edges  = smooth & ~{1'b1, smooth[TAPS-1:1]};
    if (edges == '0)
      return;
    for (int word = TAPS / 32 - 1; word >= 0; word--)
      if (edges[32*word +: 32] != '0) begin
        for (int tap = 32 * word + 31; tap >= 32 * word; tap--)
          if (edges[tap]) begin
            found = 1'b1;
            tap_code = tap;
            return;
          end
      end
  endfunction

  // HISTORY OF THE INPUTS, by cycle
  int  cycle = 0;
  int  reset_end = -1;                     // first cycle with rst low
  bit  switch_at [64];
  int  coarse_at [64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    coarse <= coarse + 1'b1;
    if (cycle % 1_000_000 == 0)
      $display("cycle %0d, %0d calibration edges, %0d batches", cycle, accepted_calibration, batches_done);
  end

  // Inputs are sampled mid-cycle, after the edge that started the cycle.
  always @(negedge clk) begin
    switch_at[cycle % 64] = on_detector;
    coarse_at[cycle % 64] = int'(coarse);
    if (!rst && reset_end < 0)
      reset_end = cycle;
  end

  // EXPECTED EVENTS
  typedef struct {
    int label;
    int tap_code;
  } hit_t;

  hit_t expected_hits [$];
  bit   previous_found = 1'b0;
  int   histogram [TAPS];                  // batch being counted
  int   finished [TAPS];                   // batch whose pass runs
  int   counted = 0;
  int   accepted_calibration = 0;
  int   accepted_detector = 0;
  int   batches_done = 0;
  int   batch_end_cycle = -1;              // cycle of the hit that filled the batch
  int   pass_end = -1;                     // last cycle of its pass
  bit   calibration_in_dwell = 1'b0;

  // Sample c is on the line output during cycle c + 1. A calibration edge is
  // counted in cycle c + 6, unless the histogram is still being cleared after
  // reset or a pass runs.
  always @(negedge clk) begin
    automatic int  label = cycle - 1;
    bit  found;
    int  tap_code;
    automatic bit  on_input = 1'b1;
    automatic bit  on_oscillator = 1'b1;

    if (cycle >= 8) begin
      encode(dut.sample, found, tap_code);
      for (int back = 0; back <= BLANK; back++) begin
        on_input      &= switch_at[(label - back) % 64];
        on_oscillator &= !switch_at[(label - back) % 64];
      end

      if (reset_end >= 0 && label >= reset_end && found && !previous_found) begin
        if (on_input) begin
          expected_hits.push_back('{label, tap_code});
          accepted_detector++;
        end
        if (on_oscillator) begin
          automatic int at = label + ENCODER_OUT;
          accepted_calibration++;
          calibration_in_dwell = 1'b1;
          if (at >= reset_end + INIT_CYCLES && at > pass_end) begin
            histogram[tap_code]++;
            counted++;
            if (counted == BATCH) begin
              finished = histogram;
              for (int tap = 0; tap < TAPS; tap++)
                histogram[tap] = 0;
              counted = 0;
              batch_end_cycle = at;
              pass_end = at + PASS_CYCLES;
            end
          end
        end
      end
      previous_found = found;
    end
  end

  // PASS COMPLETION
  int batch_count_cycle = -1;
  int batch_count_expected;

  always @(negedge clk)
    if (batch_count_cycle >= 0 && cycle == batch_count_cycle) begin
      check(int'(dut.calibration.batches) == batch_count_expected, "the batch counter did not count the batch");
      batch_count_cycle = -1;
    end

  always @(negedge clk) begin
    if (batch_end_cycle >= 0 && cycle == batch_end_cycle + 33) begin
      // The scan starts reading: the histogram must hold exactly the batch.
      automatic int wrong = 0;
      for (int tap = 0; tap < TAPS; tap++)
        if (int'(dut.calibration.histogram[tap]) != finished[tap])
          wrong++;
      check(wrong == 0, $sformatf("histogram differs at %0d taps before the pass", wrong));
    end
    if (batch_end_cycle >= 0 && cycle == batch_end_cycle + PASS_CYCLES + 1) begin
      automatic table_t computed = table_from(finished);
      automatic int     half = ~dut.calibration.active_half;
      automatic int     wrong_entries = 0;
      automatic int     wrong_widths = 0;
      automatic int     last_nonzero = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        automatic logic [11:0] entry = dut.calibration.table_ram[half * TAPS + tap];
        if (entry != 12'({computed.bin_of[2][tap][2:0], computed.bin_of[1][tap][3:0], computed.bin_of[0][tap][4:0]}))
          wrong_entries++;
        if (finished[tap] != 0)
          last_nonzero = tap;
      end
      for (int bin = 0; bin < 32; bin++)
        if (int'(dut.calibration.widths[half * 32 + bin]) != computed.widths[0][bin])
          wrong_widths++;
      check(wrong_entries == 0, $sformatf("%0d table entries differ from the formula", wrong_entries));
      check(wrong_widths == 0, $sformatf("%0d H_32 widths differ from the formula", wrong_widths));
      check(dut.calibration.table_ready == 1'b1, "table not ready after the pass");
      check(dut.calibration.ready_range == computed.range, "RANGE differs from the batch");
      if (!forward)
        check(computed.range == expect_range, "RANGE is not the one this chain should give");
      // The batch counter steps one cycle after the table is ready.
      check(int'(dut.calibration.batches) == batches_done, "the batch counter counted before the table was ready");
      batch_count_cycle = cycle + 1;
      batch_count_expected = batches_done + 1;

      // The code density spans exactly one period: every first sighting
      // lies within one period of taps from the shortest delay.
      if (!forward)
        check(last_nonzero < taps_per_period + 3,
              $sformatf("code density reaches tap %0d, one period is %0d taps", last_nonzero, taps_per_period));
      if (uniform && !forward) begin
        automatic int empty = 0;
        for (int tap = 0; tap < 384; tap++)
          if (finished[tap] == 0)
            empty++;
        check(empty == 0 && last_nonzero == 383,
              $sformatf("uniform chain: %0d empty taps below 384, last %0d", empty, last_nonzero));
      end

      ready_table = computed;
      table_ready = 1'b1;
      ready_cycle = cycle;
      batches_done++;
      batch_end_cycle = -1;
    end
  end

  // TABLE ACTIVATION AND HITS
  logic [7:0] previous_id = '0;
  bit [2:0]   commit_history = '0;        // the channel registers commit at its input and table_id at its output
  int         hit_count = 0;
  longint     pulse_time [$];                 // detector pulses of the phase sweep
  bit         sweeping = 1'b0;

  always @(negedge clk) begin
    if (!rst && table_id != previous_id) begin
      check(commit_history[2], "table changed without a commit three cycles before");
      check(table_ready, "table changed with none ready");
      check(table_id == previous_id + 1'b1, "table_id did not step by one");
      active_table = ready_table;
      table_ready = 1'b0;
    end
    previous_id = table_id;
    commit_history = {commit_history[1:0], commit};

    if (hit_valid) begin
      hit_t expected;
      hit_count++;
      if (expected_hits.size() == 0) begin
        check(1'b0, $sformatf("unexpected hit, coarse %0d tap %0d", hit_coarse, hit_tap));
      end else begin
        int bin_expected;
        expected = expected_hits.pop_front();
        bin_expected = active_table.bin_of[setting][expected.tap_code];
        check(cycle == expected.label + LATENCY, $sformatf("hit of cycle %0d left in cycle %0d", expected.label, cycle));
        check(int'(hit_coarse) == coarse_at[expected.label % 64], "hit_coarse is not the cycle of the first sighting");
        check(int'(hit_tap) == expected.tap_code, $sformatf("tap %0d, expected %0d", hit_tap, expected.tap_code));
        check(int'(hit_bin) == bin_expected, $sformatf("bin %0d, expected %0d (tap %0d, setting %0d)",
                                                       hit_bin, bin_expected, hit_tap, setting));
      end
    end else if (expected_hits.size() != 0 && cycle > expected_hits[0].label + LATENCY) begin
      check(1'b0, $sformatf("hit of cycle %0d never left", expected_hits[0].label));
      void'(expected_hits.pop_front());
    end
  end

  // BOUNDARY, COMMIT AND SNAPSHOT
  int boundary_cycle = -1;

  always @(negedge clk) begin
    if (boundary_cycle >= 0 && cycle == boundary_cycle + 35) begin
      automatic int count = 32 >> setting;
      automatic int wrong = 0;
      for (int bin = 0; bin < count; bin++) begin
        snap_addr = 5'(bin);
        #1;
        if (int'(snap_width) != active_table.widths[setting][bin])
          wrong++;
      end
      check(wrong == 0, $sformatf("%0d snapshot widths differ (setting %0d)", wrong, setting));
    end
  end

  task automatic dwell_boundary();
    next_cycle();
    boundary = 1'b1;
    boundary_cycle = cycle;
    next_cycle();
    boundary = 1'b0;
    next_cycle(2);
    check(table_status[2] == !calibration_in_dwell, "no-calibration flag does not match the dwell");
    calibration_in_dwell = 1'b0;
    next_cycle(45);
    commit = 1'b1;
    setting = 2'((setting + 1) % 3);
    next_cycle();
    commit = 1'b0;
  endtask

  // STIMULUS
  // Inputs change one femtosecond after the edge that starts their cycle, so
  // the edge itself still sees the old value.
  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(input longint width);
    pin = 1'b1;
    #(width);
    pin = 1'b0;
  endtask

  // One pulse per step of 16 ps across a whole period, each first sighted
  // once, and its time counted back from the sampling edge matches the pulse.
  task automatic phase_sweep(input int steps);
    next_cycle();
    on_detector = 1'b1;
    next_cycle(8);
    sweeping = 1'b1;
    for (int step = 0; step < steps; step++) begin
      longint start;
      @(posedge clk);
      #(PERIOD * 2 + (PERIOD * step) / steps);
      start = $time;
      pulse_time.push_back(start);
      pulse(3_000_000);
      #(PERIOD * 6);
    end
    repeat (20) @(posedge clk);
    sweeping = 1'b0;
  endtask

  // Calibration time with short detector windows, pulses in and out of them.
  task automatic calibrate(input int cycles);
    int done = 0;
    while (done < cycles) begin
      next_cycle();
      on_detector = 1'b0;
      next_cycle(983);
      #(1_234_567 + 3_000 * (done % 1000));
      pulse(2_000_000);
      next_cycle();
      on_detector = 1'b1;
      next_cycle(6);
      #(4_444_444);
      pulse(3_000_000);
      next_cycle(7);
      done += 1000;
    end
    next_cycle();
    on_detector = 1'b0;
  endtask

  // TIME CHECK OF THE SWEEP
  // With the default table on a uniform chain, c B - b is the pulse time
  // plus the delay of tap 0, in bins of 250 ps, within one bin.
  int true_time_checked = 0;

  always @(negedge clk)
    if (hit_valid && sweeping && uniform && !dut.calibration.calibrated && pulse_time.size() != 0) begin
      automatic longint start = pulse_time.pop_front();
      automatic longint measured = longint'(hit_coarse) * 32 - longint'(hit_bin);
      automatic longint truth_fs = start + delay[0];
      automatic longint difference = measured * 250_000 - truth_fs;
      if (setting == 2'd0) begin
        check(difference > -250_000 && difference < 250_000,
              $sformatf("pulse at %0d fs measured %0d bins, %0d fs off", start, measured, difference));
        true_time_checked++;
      end
    end

  initial begin
    string folder;
    int    file;
    if (!$value$plusargs("tap_delays=%s", folder))
      $fatal(1, "+tap_delays is not given");
    if (!$value$plusargs("batches=%d", batches_wanted))
      batches_wanted = 1;
    expect_range = $test$plusargs("range=1");
    forward = $test$plusargs("forward=1");
    uniform = folder.substr(folder.len() - 7, folder.len() - 1) == "uniform";
    file = $fopen({folder, "/chain0.memh"}, "r");
    delay_min = 64'h7fffffffffffffff;
    delay_max = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      void'($fscanf(file, "%h", delay[tap]));
      if (delay[tap] < delay_min) delay_min = delay[tap];
      if (delay[tap] > delay_max) delay_max = delay[tap];
    end
    $fclose(file);
    taps_per_period = 0;
    for (int tap = 0; tap < TAPS; tap++)
      if (delay[tap] < delay_min + PERIOD)
        taps_per_period++;

    active_table = default_table();
    for (int tap = 0; tap < TAPS; tap++)
      histogram[tap] = 0;

    next_cycle(10);
    rst = 1'b0;

    // Default table: every phase once, against true time
    hit_count = 0;
    phase_sweep(500);
    check(hit_count == 500, $sformatf("%0d hits from 500 pulses", hit_count));
    if (uniform)
      check(true_time_checked == 500, $sformatf("%0d of 500 pulses checked against true time", true_time_checked));

    // Calibration batches, with a dwell boundary every DWELL cycles
    while (batches_done < batches_wanted || table_ready) begin
      calibrate(DWELL);
      dwell_boundary();
    end

    // A dwell with no calibration time at all
    next_cycle();
    on_detector = 1'b1;
    next_cycle(2000);
    dwell_boundary();

    // Calibrated table: every phase once again
    hit_count = 0;
    pulse_time.delete();
    phase_sweep(300);
    check(hit_count == 300, $sformatf("%0d hits from 300 pulses after calibration", hit_count));
    check(int'(table_id) == batches_wanted, $sformatf("table_id %0d after %0d batches", table_id, batches_wanted));
    check(table_status[0] == 1'b1, "calibrated flag not set");
    check(table_status[1] == expect_range, "range flag of the active table");

    // Every accepted calibration edge was counted or skipped
    check(int'(cal_batches) * BATCH + int'(dut.calibration.batch_hits) + int'(cal_skipped) == accepted_calibration,
          $sformatf("batches %0d, batch %0d, skipped %0d against %0d accepted", cal_batches,
                    dut.calibration.batch_hits, cal_skipped, accepted_calibration));
    check(expected_hits.size() == 0, "expected hits left over");
    check(accepted_detector > 800, $sformatf("only %0d detector hits accepted", accepted_detector));

    $display("%0d detector hits, %0d calibration edges, %0d skipped, %0d batches",
             accepted_detector, accepted_calibration, cal_skipped, cal_batches);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
