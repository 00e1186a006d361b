// Eight correctors sharing one width-factor engine, against the fixed-point model.
module tb_corrector_array;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int BINS     = 4096;
  localparam logic [31:0] POISON      = 32'hDEAD_BEEF;
  localparam int          PREROLL     = 160;
  localparam logic [20:0] WIDTH_STALE = 21'h0A5A5A;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clk_sample = 1'b0;
  logic rst_sample = 1'b1;
  logic boundary = 1'b0;

  always #8 clk = !clk;
  always #4 clk_sample = !clk_sample;

  // DUT
  logic [CHANNELS-1:0]            dwell_ready = '0;
  logic [CHANNELS-1:0]            dwell_done;
  logic [CHANNELS-1:0][12:0]      read_addr_a, read_addr_b;
  logic [CHANNELS-1:0][31:0]      read_data_a, read_data_b;
  logic [31:0]                    snap_shots;
  logic [1:0]                     snap_setting;
  logic [CHANNELS-1:0][12:0]      snap_dead_bins;
  logic [31:0]                    snap_dark_shots;
  logic [CHANNELS-1:0][31:0]      snap_dark_count;
  logic [32:0]                    background_data;
  logic [CHANNELS-1:0][4:0]       width_addr;
  logic [CHANNELS-1:0][20:0]      width_count;
  logic [4:0]                     sync_snapshot_addr;
  logic [CHANNELS-1:0]            buffer_we;
  logic [CHANNELS-1:0][8:0]       buffer_addr;
  logic [CHANNELS-1:0][31:0]      buffer_data;
  logic [CHANNELS-1:0][1:0]       buffer_full;
  logic [CHANNELS-1:0][1:0][4:0]  buffer_meta;
  logic [CHANNELS-1:0][1:0]       buffer_free = '0;
  logic [20:0]                    widths [CHANNELS][32];
  logic [31:0]                    syncs [32];

  corrector_array #(.CHANNELS(CHANNELS)) dut (
    .clk_sample          (clk_sample),
    .rst_sample          (rst_sample),
    .boundary            (boundary),
    .sync_snapshot_addr  (sync_snapshot_addr),
    .sync_snapshot_count (syncs[sync_snapshot_addr]),
    .clk                 (clk),
    .rst                 (rst),
    .dwell_ready         (dwell_ready),
    .dwell_done          (dwell_done),
    .read_addr_a         (read_addr_a),
    .read_addr_b         (read_addr_b),
    .read_data_a         (read_data_a),
    .read_data_b         (read_data_b),
    .snap_shots          (snap_shots),
    .snap_setting        (snap_setting),
    .snap_dead_bins      (snap_dead_bins),
    .snap_dark_shots     (snap_dark_shots),
    .snap_dark_count     (snap_dark_count),
    .snap_background     ('0),
    .snap_background_source ('0),
    .background_addr     (4'd0),
    .background_data     (background_data),
    .width_addr          (width_addr),
    .width_count         (width_count),
    .buffer_we           (buffer_we),
    .buffer_addr         (buffer_addr),
    .buffer_data         (buffer_data),
    .buffer_full         (buffer_full),
    .buffer_meta         (buffer_meta),
    .buffer_free         (buffer_free)
  );

  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    if (failed < 30) $display("FAIL %0t %s", $time, message);
    failed++;
  endtask

  // GROUP OF EIGHT DWELLS
  int          period_bins;
  logic [31:0] counts [CHANNELS][PREROLL + BINS];   // bin w at w + 160
  logic [31:0] expected [CHANNELS][BINS];
  logic        expected_saturated [CHANNELS][16];
  logic [31:0] group_syncs [32];

  task automatic read_values(input int file, input int number, output logic [31:0] values [$]);
    logic [31:0] value;
    values = {};
    for (int i = 0; i < number; i++) begin
      if ($fscanf(file, "%h", value) != 1) $fatal(1, "short scenario file");
      values.push_back(value);
    end
  endtask

  task automatic load(input int channel, input string path);
    int file;
    logic [31:0] header [$];
    logic [31:0] values [$];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    read_values(file, 5, header);
    if (channel == 0) begin
      snap_setting = 2'(header[0]);
      snap_shots   = header[2];
      period_bins  = snap_setting == 2'd1 ? 16 : snap_setting == 2'd2 ? 8 : 32;
    end else if (snap_setting != 2'(header[0]) || snap_shots != header[2]) begin
      $fatal(1, "%s: setting or shots differ within the group", path);
    end
    snap_dead_bins[channel] = 13'(header[1]);
    for (int i = 0; i < 32; i++) widths[channel][i] = 21'h1FFFFF;
    read_values(file, period_bins, values);
    foreach (values[i]) widths[channel][i] = 21'(values[i]);
    read_values(file, period_bins, values);
    if (channel == 0) begin
      for (int i = 0; i < 32; i++) group_syncs[i] = POISON;
      foreach (values[i]) group_syncs[i] = values[i];
    end else begin
      foreach (values[i])
        if (group_syncs[i] != values[i]) $fatal(1, "%s: sync counts differ within the group", path);
    end
    read_values(file, period_bins, values);  // factors, checked through the results
    read_values(file, PREROLL, values);
    foreach (values[i]) counts[channel][i] = values[i];
    read_values(file, BINS, values);
    foreach (values[i]) counts[channel][PREROLL + i] = values[i];
    read_values(file, BINS, values);
    foreach (values[i]) expected[channel][i] = values[i];
    read_values(file, 16, values);
    foreach (values[i]) expected_saturated[channel][i] = values[i][0];
    $fclose(file);
  endtask

  // The array copies the sync counts in clk_sample after a boundary.
  task automatic copy_syncs();
    syncs = group_syncs;
    @(posedge clk_sample) boundary <= 1'b1;
    @(posedge clk_sample) boundary <= 1'b0;
    repeat (34) @(posedge clk_sample);
  endtask

  // IDLE BANKS
  function automatic logic [31:0] bank(input int channel, input logic [12:0] address);
    int w = int'($signed(address));
    if (w < -PREROLL) return POISON;
    return counts[channel][w + PREROLL];
  endfunction

  // WIDTH SNAPSHOTS
  // An address that changed on the last edge reads as stale data, so a factor
  // taken before its address has been held for two cycles fails the frames.
  logic [CHANNELS-1:0][4:0] width_addr_seen;

  always @(posedge clk) width_addr_seen <= width_addr;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_snapshot
    assign width_count[c] = width_addr[c] == width_addr_seen[c] ? widths[c][width_addr[c]] : WIDTH_STALE;
  end

  // PACKETIZERS
  logic [31:0] frame [CHANNELS][512];
  logic [1:0]  granted [CHANNELS];
  logic [1:0]  full_seen [CHANNELS];
  int          return_at [CHANNELS][2];
  int          segment_expected [CHANNELS];
  int          returned_segments [CHANNELS];
  int          max_delay = 0;
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check_segment(input int channel, input int buffer);
    int segment = segment_expected[channel];
    int bad = 0;
    if (segment > 15) begin
      fail($sformatf("channel %0d published a seventeenth segment", channel));
      return;
    end
    if (!granted[channel][buffer]) fail($sformatf("channel %0d buffer %0d published without a credit", channel, buffer));
    if (buffer_meta[channel][buffer] !== {4'(segment), expected_saturated[channel][segment]})
      fail($sformatf("channel %0d segment %0d meta %b", channel, segment, buffer_meta[channel][buffer]));
    for (int i = 0; i < 256; i++) begin
      logic [31:0] got = frame[channel][buffer * 256 + i];
      if (got !== expected[channel][segment * 256 + i]) begin
        if (bad < 3) fail($sformatf("channel %0d bin %0d got %h expected %h", channel, segment * 256 + i, got,
                                    expected[channel][segment * 256 + i]));
        else failed++;
        bad++;
      end else begin
        passed++;
      end
    end
    segment_expected[channel]++;
  endtask

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      int returns;
      returns = 0;
      read_data_a[c] <= bank(c, read_addr_a[c]);
      read_data_b[c] <= bank(c, read_addr_b[c]);
      if (rst) begin
        granted[c]   <= 2'b00;
        return_at[c] <= '{-1, -1};
        full_seen[c] <= buffer_full[c];
        if (buffer_we[c]) fail($sformatf("channel %0d frame write during reset", c));
        if (dwell_done[c]) fail($sformatf("channel %0d dwell_done during reset", c));
      end else begin
        if (buffer_we[c]) begin
          if (!granted[c][buffer_addr[c][8]])
            fail($sformatf("channel %0d write to buffer %0d without a credit", c, buffer_addr[c][8]));
          frame[c][buffer_addr[c]] <= buffer_data[c];
        end
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (buffer_full[c][buffer] != full_seen[c][buffer]) begin
            check_segment(c, buffer);
            granted[c][buffer]   <= 1'b0;
            return_at[c][buffer] <= cycle + $urandom_range(max_delay, 0);
          end else if (return_at[c][buffer] >= 0 && cycle >= return_at[c][buffer]) begin
            buffer_free[c][buffer] <= !buffer_free[c][buffer];
            granted[c][buffer]     <= 1'b1;
            return_at[c][buffer]   <= -1;
            returns++;
          end
        end
        // Both buffers can come back in one cycle.
        returned_segments[c] <= returned_segments[c] + returns;
        full_seen[c] <= buffer_full[c];
      end
    end
  end

  // SHARED WRITE PORT AND SERVICE ORDER
  // A factor memory is written only while its corrector waits, only one at a
  // time, and never in a reset cycle. The order of factors_done is recorded.
  string served = "";
  int    group_start;
  int    offered_at [CHANNELS];
  int    wait_limit;
  int    longest_factor_wait = 0;
  logic [CHANNELS-1:0] memory_we, waiting, factors_done;

  // The eighth channel served has its factors after the figure of the turn
  // table, counted from dwell_ready with the background write in every turn,
  // and width counts at or above 2^18 add up to 256 cycles to each turn.
  localparam int WIDE_COUNTS = 256;

  function automatic int factor_wait_limit(input int period);
    return (period == 32 ? 17_156 : period == 16 ? 4_877 : 2_909) + CHANNELS * WIDE_COUNTS;
  endfunction

  for (genvar c = 0; c < CHANNELS; c++) begin : g_probe
    assign memory_we[c]    = dut.u_corrector[c].corrector.factor_we;
    assign waiting[c]      = dut.u_corrector[c].corrector.factors_waiting;
    assign factors_done[c] = dut.u_corrector[c].corrector.factors_done;
  end

  always @(posedge clk) begin
    int writers;
    writers = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (memory_we[c]) begin
        writers++;
        if (rst) fail($sformatf("channel %0d factor memory written in a reset cycle", c));
        else if (!waiting[c])
          fail($sformatf("channel %0d factor memory written while not waiting", c));
      end
      if (!rst && dwell_ready[c]) offered_at[c] = cycle;
      if (!rst && factors_done[c]) begin
        int waited;
        waited = cycle - offered_at[c];
        served = {served, $sformatf("%0d", c)};
        $display("channel %0d: width factors after %0d cycles, %0d after its dwell_ready", c, cycle - group_start,
                 waited);
        if (waited > longest_factor_wait) longest_factor_wait = waited;
        if (waited > wait_limit)
          fail($sformatf("channel %0d waited %0d cycles for its factors, more than %0d", c, waited, wait_limit));
        else passed++;
      end
    end
    if (writers > 1) fail($sformatf("%0d factor memories written in one cycle", writers));
  end

  // RESETS
  task automatic return_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      buffer_free[c]       <= ~buffer_free[c];
      granted[c]           <= 2'b11;
      returned_segments[c] <= 0;
      segment_expected[c]  = 0;
    end
  endtask

  task automatic reset_for(input int cycles);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    return_credits();
  endtask

  // The engine's normalizer ends on the next edge when this holds, and its
  // write is then due in the cycle after that edge. It is sampled mid-cycle,
  // and the reset is raised just after that edge, so the edge itself still
  // runs and the write falls in the first reset cycle.
  logic write_soon = 1'b0;

  always @(negedge clk)
    write_soon <= dut.u_factors.normalizing && (dut.u_factors.factor[17] || dut.u_factors.exponent == 5'd0);

  // GROUP RUN
  task automatic check_order(input string name, input string got, input string want, input bit prefix);
    string wanted = want;
    if (prefix) wanted = want.substr(0, got.len() - 1);
    if (got != wanted) fail($sformatf("%s: factors served in the order %s, expected %s", name, got, wanted));
    else passed++;
  endtask

  task automatic run_group(input string name, input int reset_after, input int offsets [CHANNELS],
                           input string order, input string order_after);
    int  step = 0;
    bit  reset_taken = 0;
    bit  finished [CHANNELS];
    int  done_count;
    int  offer_at [CHANNELS] = offsets;
    foreach (finished[c]) finished[c] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      segment_expected[c]  = 0;
      returned_segments[c] = 0;
    end
    served = "";
    group_start = cycle;
    forever begin
      for (int c = 0; c < CHANNELS; c++) dwell_ready[c] <= step == offer_at[c];
      @(posedge clk);
      step++;

      for (int c = 0; c < CHANNELS; c++) begin
        if (dwell_done[c] && !rst) begin
          if (finished[c]) fail($sformatf("%s: channel %0d dwell_done twice", name, c));
          finished[c] = 1;
          if (segment_expected[c] != 16)
            fail($sformatf("%s: channel %0d dwell_done after %0d segments", name, c, segment_expected[c]));
          else passed++;
          if (granted[c] != 2'b11 || returned_segments[c] != 16)
            fail($sformatf("%s: channel %0d dwell_done before the last credit", name, c));
          else passed++;
        end
      end

      if (reset_after != 0 && !reset_taken && step >= reset_after && write_soon) begin
        reset_taken = 1;
        check_order({name, " before the reset"}, served, order, 1'b1);
        if (served.len() >= CHANNELS) fail({name, ": every channel was served before the reset"});
        $display("%s: reset at step %0d after %s", name, step, served);
        #1 rst = 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        return_credits();
        // Every dwell is offered again in the first cycle after the reset.
        served = "";
        foreach (finished[c]) finished[c] = 0;
        step = 0;
        group_start = cycle + 1;
        offer_at = '{default: 0};
        dwell_ready <= '1;
        @(posedge clk);
        step = 1;
        continue;
      end

      done_count = 0;
      foreach (finished[c]) done_count += finished[c];
      if (done_count == CHANNELS) break;
      if (step > 400_000) begin
        fail($sformatf("%s: %0d of %0d channels finished", name, done_count, CHANNELS));
        break;
      end
    end
    dwell_ready <= '0;
    if (reset_after != 0 && !reset_taken) fail({name, ": the reset was never taken"});
    check_order(name, served, reset_after != 0 ? order_after : order, 1'b0);
    $display("%s: factors served in the order %s, all finished after %0d cycles", name, served, step);
  endtask

  initial begin
    string list, line, name, order, order_after;
    string paths [CHANNELS];
    int    file, reset_after, groups;
    int    longest_wide_wait;
    longint dark_count, dark_shots;
    int    offsets [CHANNELS];
    if (!$value$plusargs("groups=%s", list)) $fatal(1, "no +groups=");
    file = $fopen(list, "r");
    if (file == 0) $fatal(1, "cannot open %s", list);

    foreach (granted[c]) begin
      granted[c]           = 2'b00;
      full_seen[c]         = 2'b00;
      return_at[c]         = '{-1, -1};
      returned_segments[c] = 0;
      offered_at[c]        = 0;
    end
    repeat (3) @(posedge clk);
    rst_sample <= 1'b0;
    reset_for(2);

    groups = 0;
    longest_wide_wait = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %s %s %d %d %s %s %s %s %s %s %s %s", name, reset_after,
                  offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5], offsets[6], offsets[7],
                  order, order_after, dark_count, dark_shots, paths[0], paths[1], paths[2], paths[3], paths[4],
                  paths[5], paths[6], paths[7]) != 22)
        $fatal(1, "unparsed group line: %s", line);
      for (int c = 0; c < CHANNELS; c++) load(c, paths[c]);
      snap_dark_count = {CHANNELS{32'(dark_count)}};
      snap_dark_shots = 32'(dark_shots);
      wait_limit = factor_wait_limit(period_bins);
      max_delay  = groups == 0 ? 0 : groups == 1 ? 300 : 3000;
      copy_syncs();
      @(posedge clk);
      longest_factor_wait = 0;
      run_group(name, reset_after, offsets, order, order_after);
      $display("%s: longest wait for factors %0d cycles, limit %0d", name, longest_factor_wait, wait_limit);
      if (period_bins == 32 && longest_factor_wait > longest_wide_wait) longest_wide_wait = longest_factor_wait;
      groups++;
      repeat (20) @(posedge clk);
    end
    $fclose(file);
    if (groups == 0) $fatal(1, "no groups in %s", list);

    // The longest turns must take the eighth channel past the release 1.0
    // bound of 18,692 cycles, which left out the background write.
    if (longest_wide_wait <= 18_692)
      fail($sformatf("longest wait for factors at B = 32 %0d cycles, within the release 1.0 bound", longest_wide_wait));
    else passed++;
    $display("array: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // PORT RULES
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst && ($signed(read_addr_a[c]) < -13'sd160 || $signed(read_addr_b[c]) < -13'sd160))
        fail($sformatf("channel %0d read address below -160", c));
      if (!rst && read_addr_a[c][12] && read_addr_b[c][12])
        fail($sformatf("channel %0d addresses the pre-roll on both ports", c));
    end
  end

endmodule
