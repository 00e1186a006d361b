// Sync snapshot copy of the corrector array across consecutive dwells, clk_sample resets and skewed markers.
module tb_corrector_array_copy;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int BINS     = 4096;
  localparam int PERIOD   = 32;
  localparam int PREROLL  = 160;
  localparam int ITEMS    = 16;
  localparam int WAIT_LIMIT = 18_692;   // eighth channel at B = 32 with the widest counts
  localparam logic [31:0] POISON       = 32'hDEAD_BEEF;
  localparam logic [31:0] RESET_POISON = 32'h5A5A_0BAD;
  localparam logic [20:0] WIDTH_STALE  = 21'h0A5A5A;

  // clk_sample edges fall between clk_hist edges, so the order of the bench's
  // processes in the two domains never depends on the simulator.
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clk_sample = 1'b0;
  logic rst_sample = 1'b1;
  logic boundary = 1'b0;

  always #8 clk = !clk;
  initial begin
    #2;
    forever #4 clk_sample = !clk_sample;
  end

  // DUT
  logic [CHANNELS-1:0]            dwell_ready = '0;
  logic [CHANNELS-1:0]            dwell_done;
  logic [CHANNELS-1:0][12:0]      read_addr_a, read_addr_b;
  logic [CHANNELS-1:0][31:0]      read_data_a, read_data_b;
  logic [31:0]                    snap_shots = '0;
  logic [1:0]                     snap_setting = '0;
  logic [CHANNELS-1:0][12:0]      snap_dead_bins = '0;
  logic [CHANNELS-1:0][4:0]       width_addr;
  logic [CHANNELS-1:0][20:0]      width_count;
  logic [4:0]                     sync_snapshot_addr;
  logic [31:0]                    sync_snapshot_count;
  logic [CHANNELS-1:0]            buffer_we;
  logic [CHANNELS-1:0][8:0]       buffer_addr;
  logic [CHANNELS-1:0][31:0]      buffer_data;
  logic [CHANNELS-1:0][1:0]       buffer_full;
  logic [CHANNELS-1:0][1:0][4:0]  buffer_meta;
  logic [CHANNELS-1:0][1:0]       buffer_free = '0;
  logic [20:0]                    widths [CHANNELS][PERIOD];

  corrector_array #(.CHANNELS(CHANNELS)) dut (
    .clk_sample          (clk_sample),
    .rst_sample          (rst_sample),
    .boundary            (boundary),
    .sync_snapshot_addr  (sync_snapshot_addr),
    .sync_snapshot_count (sync_snapshot_count),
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
    .width_addr          (width_addr),
    .width_count         (width_count),
    .buffer_we           (buffer_we),
    .buffer_addr         (buffer_addr),
    .buffer_data         (buffer_data),
    .buffer_full         (buffer_full),
    .buffer_meta         (buffer_meta),
    .buffer_free         (buffer_free)
  );

  // RESULTS PER CHECK
  localparam int CHECKS = 3;
  localparam int CONSECUTIVE = 0, RESET = 1, SKEW = 2;

  string check_names [CHECKS] = '{"consecutive dwells", "reset during the copy", "skewed markers"};
  int    check_passed [CHECKS] = '{default: 0};
  int    check_failed [CHECKS] = '{default: 0};
  int    check = CONSECUTIVE;
  int    messages = 0;

  task automatic fail(input string message);
    if (messages < 40) $display("FAIL %0t [%s] %s", $time, check_names[check], message);
    messages++;
    check_failed[check]++;
  endtask

  task automatic pass();
    check_passed[check]++;
  endtask

  // SYNC TRACKER
  // sync_tracker counts the syncs of each dwell from shots played at its
  // ports. Its snapshot word is not defined during rst_sample, so the bench
  // hands the array a marker value there that any write in a reset cycle
  // leaves in the copy.
  localparam int SHOT_PERIOD = 130;
  localparam int SYNC_LAG    = 8;
  localparam int SYNC_GUARD  = 4;

  logic        shot_start = 1'b0;
  logic        sync_close = 1'b0;
  logic        hit_valid = 1'b0;
  logic [23:0] hit_coarse = '0;
  logic [4:0]  hit_bin = '0;
  logic [31:0] tracker_count;
  logic [23:0] sample_cycle = '0;

  always @(posedge clk_sample) sample_cycle <= sample_cycle + 1'b1;

  sync_tracker tracker (
    .clk(clk_sample), .rst(rst_sample),
    .hit_valid, .hit_coarse, .hit_bin, .shot_start, .shot_kind(2'd0), .shot_reference(24'd0),
    .sync_close, .boundary,
    .shot_open(), .sync_done(), .sync_found(), .sync_coarse(), .sync_bin(), .sync_kind(),
    .dwell_shots(), .missed(),
    .snap_addr(sync_snapshot_addr), .snap_count(tracker_count)
  );

  assign sync_snapshot_count = rst_sample ? RESET_POISON : tracker_count;

  // One shot with its sync in fine bin `bin`, from a falling clk_sample edge.
  // The sync hit leaves its channel HIT_LATENCY cycles after its first sighting.
  task automatic play_shot(input logic [4:0] bin);
    logic [23:0] start_cycle;
    for (int cycle = 0; cycle < SHOT_PERIOD; cycle++) begin
      @(negedge clk_sample);
      if (cycle == 0) start_cycle = sample_cycle;
      shot_start = cycle == 0;
      sync_close = cycle == SYNC_LAG + SYNC_GUARD;
      hit_valid  = cycle == SYNC_LAG + tdc_pkg::HIT_LATENCY;
      hit_coarse = start_cycle + 24'(SYNC_LAG);
      hit_bin    = bin;
    end
    @(negedge clk_sample);
    shot_start = 1'b0;
    sync_close = 1'b0;
    hit_valid  = 1'b0;
  endtask

  // Shots of a dwell run in their own process, so that a dwell is counted
  // while the correctors work on the one before. Counting starts 40 cycles
  // after the last boundary, past the tracker's clear, and ends before the
  // next boundary.
  logic [31:0] count_values [PERIOD];
  int          count_requests = 0;
  int          count_finished = 0;

  initial forever begin
    wait (count_requests > count_finished);
    while (rst_sample) @(negedge clk_sample);
    repeat (40) @(negedge clk_sample);
    for (int s = 0; s < PERIOD; s++)
      for (int k = 0; k < int'(count_values[s]); k++)
        play_shot(5'(s));
    count_finished++;
  end

  task automatic count_syncs(input logic [31:0] values [PERIOD]);
    count_values = values;
    count_requests++;
  endtask

  task automatic counted();
    wait (count_finished == count_requests);
  endtask

  // COPY TIMING AND CONTENT
  // Word s must be read in cycle boundary + 1 + s of a boundary taken outside
  // reset, and only that word may change on the edge that ends the cycle. A
  // word changes on no other edge, and on none that ends a reset cycle. No
  // port shows the copy, so it is read through the array's own memory.
  int          copy_due = PERIOD;
  logic        edge_reset = 1'b1;
  int          edge_word = -1;
  logic [31:0] edge_value;
  logic [31:0] copy_image [PERIOD];
  bit          image_valid = 0;
  bit          quiet = 0;         // no boundary is taken, so no word may change

  always @(posedge clk_sample) begin
    edge_reset <= rst_sample;
    edge_word  <= -1;
    if (!rst_sample && copy_due < PERIOD) begin
      edge_word  <= copy_due;
      edge_value <= sync_snapshot_count;
      if (sync_snapshot_addr !== 5'(copy_due))
        fail($sformatf("cycle boundary + %0d addresses word %0d, expected %0d", copy_due + 1,
                       sync_snapshot_addr, copy_due));
      else pass();
    end
    if (rst_sample)         copy_due <= PERIOD;
    else if (boundary)      copy_due <= 0;
    else if (copy_due < PERIOD) copy_due <= copy_due + 1;
  end

  always @(negedge clk_sample) begin
    bit changed;
    changed = 0;
    for (int s = 0; s < PERIOD; s++) begin
      logic [31:0] word;
      word = dut.sync_copy[s];
      if (image_valid && word !== copy_image[s]) begin
        changed = 1;
        if (edge_reset) fail($sformatf("copy word %0d written in a reset cycle", s));
        else if (s != edge_word) fail($sformatf("copy word %0d written outside its copy cycle", s));
      end
      copy_image[s] = word;
    end
    if (edge_word >= 0) begin
      if (copy_image[edge_word] !== edge_value)
        fail($sformatf("copy word %0d holds %h, the snapshot word is %h", edge_word, copy_image[edge_word],
                       edge_value));
      else pass();
    end else if ((edge_reset || quiet) && image_valid && !changed) begin
      pass();
    end
    image_valid = 1;
  end

  // DWELLS AND SNAPSHOTS FROM THE MODEL
  string       item_kind [ITEMS];
  string       item_name [ITEMS];
  int          item_offsets [ITEMS][CHANNELS];
  string       item_paths [ITEMS][CHANNELS];
  logic [31:0] item_syncs [ITEMS][PERIOD];
  int          items = 0;

  logic [31:0] counts [CHANNELS][PREROLL + BINS];   // bin w at w + 160
  logic [31:0] expected [CHANNELS][BINS];
  logic        expected_saturated [CHANNELS][16];

  task automatic read_values(input int file, input int number, output logic [31:0] values [$]);
    logic [31:0] value;
    values = {};
    for (int i = 0; i < number; i++) begin
      if ($fscanf(file, "%h", value) != 1) $fatal(1, "short scenario file");
      values.push_back(value);
    end
  endtask

  function automatic int find(input string name);
    for (int i = 0; i < items; i++) if (item_name[i] == name) return i;
    $fatal(1, "no snapshot or dwell named %s", name);
    return -1;
  endfunction

  task automatic read_list(input string list);
    int          file;
    string       kind;
    logic [31:0] header [$];
    logic [31:0] values [$];
    file = $fopen(list, "r");
    if (file == 0) $fatal(1, "cannot open %s", list);
    while ($fscanf(file, "%s", kind) == 1) begin
      if (items == ITEMS) $fatal(1, "more than %0d entries in %s", ITEMS, list);
      item_kind[items] = kind;
      if ($fscanf(file, "%s", item_name[items]) != 1) $fatal(1, "unnamed entry in %s", list);
      if (kind == "syncs") begin
        read_values(file, PERIOD, values);
        foreach (values[s]) item_syncs[items][s] = values[s];
      end else if (kind == "dwell") begin
        int scenario;
        for (int c = 0; c < CHANNELS; c++)
          if ($fscanf(file, "%d", item_offsets[items][c]) != 1) $fatal(1, "unparsed offsets in %s", list);
        for (int c = 0; c < CHANNELS; c++)
          if ($fscanf(file, "%s", item_paths[items][c]) != 1) $fatal(1, "unparsed paths in %s", list);
        scenario = $fopen(item_paths[items][0], "r");
        if (scenario == 0) $fatal(1, "cannot open %s", item_paths[items][0]);
        read_values(scenario, 5, header);
        if (header[0] != 0) $fatal(1, "%s: the copy tests run at B = 32", item_paths[items][0]);
        read_values(scenario, PERIOD, values);
        read_values(scenario, PERIOD, values);
        foreach (values[s]) item_syncs[items][s] = values[s];
        $fclose(scenario);
      end else begin
        $fatal(1, "unknown entry %s in %s", kind, list);
      end
      items++;
    end
    $fclose(file);
    if (items == 0) $fatal(1, "no entries in %s", list);
  endtask

  task automatic load(input int channel, input string path, input logic [31:0] syncs [PERIOD]);
    int file;
    logic [31:0] header [$];
    logic [31:0] values [$];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    read_values(file, 5, header);
    if (channel == 0) begin
      snap_setting = 2'(header[0]);
      snap_shots   = header[2];
    end else if (snap_setting != 2'(header[0]) || snap_shots != header[2]) begin
      $fatal(1, "%s: setting or shots differ within the dwell", path);
    end
    snap_dead_bins[channel] = 13'(header[1]);
    read_values(file, PERIOD, values);
    foreach (values[i]) widths[channel][i] = 21'(values[i]);
    read_values(file, PERIOD, values);
    foreach (values[i]) if (values[i] != syncs[i]) $fatal(1, "%s: sync counts differ within the dwell", path);
    read_values(file, PERIOD, values);  // factors, checked through the results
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

  // IDLE BANKS
  function automatic logic [31:0] bank(input int channel, input logic [12:0] address);
    int w = int'($signed(address));
    if (w < -PREROLL) return POISON;
    return counts[channel][w + PREROLL];
  endfunction

  // WIDTH SNAPSHOTS
  // An address that changed on the last edge reads as stale data.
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
  int          wrong_words = 0;      // of the dwell in progress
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
        wrong_words++;
        if (bad < 3) fail($sformatf("channel %0d bin %0d got %h expected %h", channel, segment * 256 + i, got,
                                    expected[channel][segment * 256 + i]));
        else check_failed[check]++;
        bad++;
      end else begin
        pass();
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
            return_at[c][buffer] <= cycle + $urandom_range(40, 0);
          end else if (return_at[c][buffer] >= 0 && cycle >= return_at[c][buffer]) begin
            buffer_free[c][buffer] <= !buffer_free[c][buffer];
            granted[c][buffer]     <= 1'b1;
            return_at[c][buffer]   <= -1;
            returns++;
          end
        end
        returned_segments[c] <= returned_segments[c] + returns;
        full_seen[c] <= buffer_full[c];
      end
    end
  end

  // SERVICE OF THE WAITING CHANNELS
  // Each channel is served once per dwell, behind at most seven others, and
  // a factor memory is written only while its corrector waits, one at a
  // time and never in a reset cycle. The order is free.
  int served_count [CHANNELS];
  int served_behind [CHANNELS];
  int ready_at [CHANNELS];
  logic [CHANNELS-1:0] memory_we, waiting, factors_done;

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
        else if (!waiting[c]) fail($sformatf("channel %0d factor memory written while not waiting", c));
      end
      if (!rst && dwell_ready[c]) begin
        ready_at[c]      = cycle;
        served_behind[c] = 0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || !factors_done[c]) continue;
      served_count[c]++;
      if (served_behind[c] > CHANNELS - 1)
        fail($sformatf("channel %0d served behind %0d others", c, served_behind[c]));
      else pass();
      if (cycle - ready_at[c] > WAIT_LIMIT)
        fail($sformatf("channel %0d had its factors %0d cycles after dwell_ready", c, cycle - ready_at[c]));
      else pass();
      for (int other = 0; other < CHANNELS; other++)
        if (other != c && waiting[other]) served_behind[other]++;
    end
    if (writers > 1) fail($sformatf("%0d factor memories written in one cycle", writers));
  end

  // CLK_HIST RESET AND CREDITS
  task automatic return_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      buffer_free[c]       <= ~buffer_free[c];
      granted[c]           <= 2'b11;
      returned_segments[c] <= 0;
    end
  endtask

  task automatic release_hist();
    @(negedge clk) rst = 1'b0;
    @(posedge clk) return_credits();
  endtask

  // DWELL RUN
  task automatic run_dwell(input int item);
    int  step = 0;
    bit  finished [CHANNELS];
    int  done_count;
    if (item_kind[item] != "dwell") $fatal(1, "%s is not a dwell", item_name[item]);
    wrong_words = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      load(c, item_paths[item][c], item_syncs[item]);
      finished[c]          = 0;
      segment_expected[c]  = 0;
      returned_segments[c] = 0;
      served_count[c]      = 0;
    end
    forever begin
      for (int c = 0; c < CHANNELS; c++) dwell_ready[c] <= step == item_offsets[item][c];
      @(posedge clk);
      step++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (dwell_done[c] && !rst) begin
          if (finished[c]) fail($sformatf("%s: channel %0d dwell_done twice", item_name[item], c));
          finished[c] = 1;
          if (segment_expected[c] != 16)
            fail($sformatf("%s: channel %0d dwell_done after %0d segments", item_name[item], c,
                           segment_expected[c]));
          else pass();
          if (granted[c] != 2'b11 || returned_segments[c] != 16)
            fail($sformatf("%s: channel %0d dwell_done before the last credit", item_name[item], c));
          else pass();
        end
      end
      done_count = 0;
      foreach (finished[c]) done_count += finished[c];
      if (done_count == CHANNELS) break;
      if (step > 100_000) begin
        fail($sformatf("%s: %0d of %0d channels finished", item_name[item], done_count, CHANNELS));
        break;
      end
    end
    dwell_ready <= '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (served_count[c] != 1)
        fail($sformatf("%s: channel %0d served %0d times", item_name[item], c, served_count[c]));
      else pass();
    end
    $display("%s: finished after %0d cycles, %0d frame words wrong", item_name[item], step, wrong_words);
    repeat (20) @(posedge clk);
  endtask

  // Dwells run from one process so that the dwell task is built once.
  int dwell_request = -1;

  initial forever begin
    wait (dwell_request >= 0);
    run_dwell(dwell_request);
    dwell_request = -1;
  end

  task automatic offer(input string name);
    dwell_request = find(name);
    wait (dwell_request < 0);
  endtask

  // BOUNDARIES
  // Every sample-domain step starts at a falling clk_sample edge. The marker
  // of a boundary follows its commit 48 cycles later, so dwells are offered
  // only after that.
  task automatic pulse_boundary();
    counted();
    @(negedge clk_sample) boundary = 1'b1;
    @(negedge clk_sample) boundary = 1'b0;
  endtask

  task automatic wait_commit();
    repeat (60) @(negedge clk_sample);
    @(posedge clk);
  endtask

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  initial begin
    string list;
    if (!$value$plusargs("copies=%s", list)) $fatal(1, "no +copies=");
    read_list(list);
    foreach (granted[c]) begin
      granted[c]           = 2'b00;
      full_seen[c]         = 2'b00;
      return_at[c]         = '{-1, -1};
      returned_segments[c] = 0;
      ready_at[c]          = 0;
      served_behind[c]     = 0;
    end

    repeat (4) @(negedge clk_sample);
    rst_sample = 1'b0;
    repeat (3) @(negedge clk_sample);
    release_hist();

    // Consecutive dwells, every sync in bin 0 and then every sync in bin 5.
    // Dwell n is counted while the correctors work on dwell n - 1.
    check = CONSECUTIVE;
    @(negedge clk_sample);
    count_syncs(item_syncs[find("consecutive_bin0")]);
    pulse_boundary();
    count_syncs(item_syncs[find("consecutive_bin5")]);
    wait_commit();
    offer("consecutive_bin0");
    pulse_boundary();
    count_syncs(item_syncs[find("reset_cut_first")]);
    wait_commit();
    offer("consecutive_bin5");

    // A clk_sample reset with its clk_hist reset in cycle boundary + 10 of
    // the copy. Boundaries come in cycle boundary + 12 and in the last reset
    // cycle, and the next one 40 cycles after the reset.
    check = RESET;
    pulse_boundary();
    repeat (8) @(negedge clk_sample);
    for (int step = 10; step <= 18; step++) begin
      @(negedge clk_sample);
      boundary = step == 12 || step == 17;
      if (step == 10) begin
        rst_sample = 1'b1;
        rst        = 1'b1;
      end
      if (step == 18) rst_sample = 1'b0;
    end
    quiet = 1;
    repeat (6) @(negedge clk_sample);
    release_hist();
    repeat (40) @(negedge clk_sample);
    quiet = 0;
    count_syncs(item_syncs[find("reset_later_boundary")]);
    pulse_boundary();
    count_syncs(item_syncs[find("reset_cut_second")]);
    wait_commit();
    offer("reset_later_boundary");

    // The same reset with a boundary in cycle boundary + 11 and in the first
    // cycle after the reset. The clk_hist reset ends two clk_hist cycles
    // later. A tracker just out of reset has counted no dwell, so the copy of
    // that boundary is checked word by word against the snapshot port only,
    // and the dwell after it must come out whole.
    @(negedge clk_sample);
    pulse_boundary();
    repeat (8) @(negedge clk_sample);
    for (int step = 10; step <= 15; step++) begin
      @(negedge clk_sample);
      boundary = step == 11 || step == 15;
      if (step == 10) begin
        rst_sample = 1'b1;
        rst        = 1'b1;
      end
      if (step == 15) rst_sample = 1'b0;
    end
    @(negedge clk_sample) boundary = 1'b0;
    release_hist();
    count_syncs(item_syncs[find("reset_next_boundary")]);
    pulse_boundary();
    wait_commit();
    offer("reset_next_boundary");

    // Markers on different clk_hist cycles, from the head of the rotation at
    // channel 0 after a clk_hist reset.
    check = SKEW;
    @(negedge clk) rst = 1'b1;
    repeat (3) @(negedge clk);
    release_hist();
    @(negedge clk_sample);
    count_syncs(item_syncs[find("skew_ahead")]);
    pulse_boundary();
    count_syncs(item_syncs[find("skew_late")]);
    wait_commit();
    offer("skew_ahead");
    pulse_boundary();
    wait_commit();
    offer("skew_late");

    begin
      for (int i = 0; i < CHECKS; i++) begin
        // A check that ran nothing counts as failed.
        if (check_passed[i] == 0) check_failed[i]++;
        $display("check %s: %0d passed, %0d failed", check_names[i], check_passed[i], check_failed[i]);
        passed += check_passed[i];
        failed += check_failed[i];
      end
      $display("copy: %0d passed, %0d failed", passed, failed);
    end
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
