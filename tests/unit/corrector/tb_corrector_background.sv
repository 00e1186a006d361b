// Background subtraction and the shared background stage of the eight-channel array, against the fixed-point model.
module tb_corrector_background;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int BINS     = 4096;
  localparam int PREROLL  = 160;
  localparam int LATENCY  = 25;          // read address to frame buffer, through the stage
  localparam int GRANT_WAIT = 1792;      // seven other segments
  localparam int BACKGROUND_WRITE = 64;  // F[B - 1] to factors_done
  localparam logic [31:0] POISON      = 32'hDEAD_BEEF;
  localparam logic [20:0] WIDTH_STALE = 21'h0A5A5A;
  localparam logic [31:0] TOP         = 32'hFFFF_FFFF;

  // Credit sampling, the request and the grant are registers that the port
  // rules leave open, so a wait and a rotation decision are judged with this
  // many cycles of slack. A gap at a pass-on is not, because the waiting
  // corrector has asked long before, and neither is a gap between two
  // segments of an owner alone at the stage whose credit came back this many
  // cycles before its last read.
  localparam int SLACK = 6;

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
  logic [CHANNELS-1:0][31:0]      snap_background;
  logic [CHANNELS-1:0]            snap_background_source;
  logic [3:0]                     background_addr = '0;   // {measured, channel}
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
    .clk_sample             (clk_sample),
    .rst_sample             (rst_sample),
    .boundary               (boundary),
    .sync_snapshot_addr     (sync_snapshot_addr),
    .sync_snapshot_count    (syncs[sync_snapshot_addr]),
    .clk                    (clk),
    .rst                    (rst),
    .dwell_ready            (dwell_ready),
    .dwell_done             (dwell_done),
    .read_addr_a            (read_addr_a),
    .read_addr_b            (read_addr_b),
    .read_data_a            (read_data_a),
    .read_data_b            (read_data_b),
    .snap_shots             (snap_shots),
    .snap_setting           (snap_setting),
    .snap_dead_bins         (snap_dead_bins),
    .snap_dark_shots        (snap_dark_shots),
    .snap_dark_count        (snap_dark_count),
    .snap_background        (snap_background),
    .snap_background_source (snap_background_source),
    .background_addr        (background_addr),
    .background_data        (background_data),
    .width_addr             (width_addr),
    .width_count            (width_count),
    .buffer_we              (buffer_we),
    .buffer_addr            (buffer_addr),
    .buffer_data            (buffer_data),
    .buffer_full            (buffer_full),
    .buffer_meta            (buffer_meta),
    .buffer_free            (buffer_free)
  );

  int passed = 0;
  int failed = 0;

  // Three lines of each kind of failure are printed, the kind being the
  // message without its numbers, and 300 lines in all.
  int fail_lines [string];
  int fail_printed = 0;

  task automatic fail(input string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    if (!fail_lines.exists(kind)) fail_lines[kind] = 0;
    if (fail_lines[kind] < 3 && fail_printed < 300) begin
      $display("FAIL %0t %s", $time, message);
      fail_printed++;
    end
    fail_lines[kind]++;
    failed++;
  endtask

  task automatic check(input bit good, input string message);
    if (good) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      fail(message);
    end
  endtask

  // GROUP OF EIGHT DWELLS
  string       group_name;
  int          period_bins;
  logic [31:0] counts [CHANNELS][PREROLL + BINS];   // bin w at w + 160
  logic [31:0] expected [CHANNELS][BINS];
  logic        expected_saturated [CHANNELS][16];
  logic [32:0] expected_measured [CHANNELS];   // {overflow, measured}
  logic [31:0] expected_used [CHANNELS];
  logic [31:0] group_syncs [32];

  task automatic read_values(input int file, input int number, output logic [31:0] values [$]);
    logic [31:0] value;
    values = {};
    for (int i = 0; i < number; i++) begin
      if ($fscanf(file, "%h", value) != 1) $fatal(1, "short channel file");
      values.push_back(value);
    end
  endtask

  task automatic load(input int channel, input string path);
    int file;
    logic [31:0] header [$];
    logic [31:0] values [$];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    read_values(file, 10, header);
    if (channel == 0) begin
      snap_setting    = 2'(header[0]);
      snap_shots      = header[2];
      snap_dark_shots = header[3];
      period_bins     = snap_setting == 2'd1 ? 16 : snap_setting == 2'd2 ? 8 : 32;
    end else if (snap_setting != 2'(header[0]) || snap_shots != header[2] || snap_dark_shots != header[3]) begin
      $fatal(1, "%s: setting, shots or dark shots differ within the group", path);
    end
    snap_dead_bins[channel]         = 13'(header[1]);
    snap_dark_count[channel]        = header[4];
    snap_background[channel]        = header[5];
    snap_background_source[channel] = header[6][0];
    expected_measured[channel]      = {header[9][0], header[7]};
    expected_used[channel]          = header[8];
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

  task automatic copy_syncs();
    syncs = group_syncs;
    @(posedge clk_sample) boundary <= 1'b1;
    @(posedge clk_sample) boundary <= 1'b0;
    repeat (34) @(posedge clk_sample);
  endtask

  // IDLE BANKS AND WIDTH SNAPSHOTS
  function automatic logic [31:0] bank(input int channel, input logic [12:0] address);
    int w = int'($signed(address));
    if (w < -PREROLL) return POISON;
    return counts[channel][w + PREROLL];
  endfunction

  logic [CHANNELS-1:0][4:0] width_addr_seen;

  always @(posedge clk) width_addr_seen <= width_addr;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_snapshot
    assign width_count[c] = width_addr[c] == width_addr_seen[c] ? widths[c][width_addr[c]] : WIDTH_STALE;
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      read_data_a[c] <= bank(c, read_addr_a[c]);
      read_data_b[c] <= bank(c, read_addr_b[c]);
    end
  end

  // BOOKKEEPING
  // cycle counts rising edges. The monitor sees at edge t what was
  // registered at edge t - 1, and the driver works on the falling edges, so
  // what it sets at cycle t is sampled at edge t.
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int          max_delay = 0;
  logic [31:0] frame [CHANNELS][512];
  logic        written [CHANNELS][2][256];
  int          credits [CHANNELS];             // returned and not yet taken by a segment
  logic [1:0]  granted [CHANNELS];             // returned and not yet published
  int          credit_edge [CHANNELS];
  int          credit_arrivals [CHANNELS][$];  // edges of the held credits, oldest first
  int          buffer_segment [CHANNELS][2];
  int          segments_written [CHANNELS];
  logic [1:0]  full_seen [CHANNELS];
  logic [1:0][4:0] meta_seen [CHANNELS];
  logic        abandoned [CHANNELS];         // reset since the last segment start
  logic        rst_seen = 1'b1;
  int          return_at [CHANNELS][2];
  int          segment_expected [CHANNELS];
  int          returned_segments [CHANNELS];
  logic [8:0]  last_write_addr [CHANNELS];
  logic        last_write [CHANNELS];
  logic        finished [CHANNELS];

  task automatic give_credit(input int channel, input int buffer, input int arrival);
    granted[channel][buffer] = 1'b1;
    credits[channel]++;
    credit_edge[channel]     = arrival;
    credit_arrivals[channel].push_back(arrival);
    for (int i = 0; i < 256; i++) written[channel][buffer][i] = 1'b0;
  endtask

  // READ ISSUE AND THE STAGE
  // A read is issued on the edge where a read address changes, because the
  // addresses stand still at a boundary.
  logic [12:0] last_addr [CHANNELS];
  int          next_bin [CHANNELS];
  int          preroll_reads [CHANNELS];
  int          read_cycle [CHANNELS][BINS];    // edge that registered the address
  int          segment_start [CHANNELS];
  logic        at_boundary [CHANNELS];
  int          boundary_edge [CHANNELS];
  logic        ready [CHANNELS];
  int          ready_since [CHANNELS];
  int          head = 0;
  string       grants = "";
  int          segment_starts = 0;
  int          last_start_edge = 0;
  int          last_start_channel = -1;
  int          last_read_edge [CHANNELS][16];
  int          max_wait = 0;
  int          longest_wait = 0;
  int          waits_checked = 0;
  bit          gap_reported [CHANNELS];
  bit          idle_suspect [CHANNELS];        // waiting at the last edge with no window read seen
  int          last_window_readers = 0;

  // coverage, each must happen for the bench to pass
  int covered_all_eight = 0;
  int covered_head_without_credit = 0;
  int covered_request_at_pass_on = 0;
  int covered_preroll_at_pass_on = 0;
  int covered_longest_estimate = 0;
  int covered_reset_after_pass_on = 0;
  int covered_alone_next_segment = 0;

  // The pre-roll is read from max(-160, 1 - D), with D = 0 taken as 1.
  function automatic int first_bin(input int c);
    int dead = snap_dead_bins[c] == 13'd0 ? 1 : int'(snap_dead_bins[c]);
    return 1 - dead < -PREROLL ? -PREROLL : 1 - dead;
  endfunction

  function automatic int distance(input int from, input int to);
    return (to - from + CHANNELS) % CHANNELS;
  endfunction

  task automatic clear_channel(input int c, input bit with_credits);
    if (with_credits) begin
      credits[c]   = 0;
      granted[c]   = 2'b00;
      credit_arrivals[c].delete();
      return_at[c] = '{-1, -1};
    end
    at_boundary[c]       = 1'b0;
    ready[c]             = 1'b0;
    segments_written[c]  = 0;
    next_bin[c]          = first_bin(c);
    preroll_reads[c]     = 0;
    segment_expected[c]  = 0;
    returned_segments[c] = 0;
    finished[c]          = 1'b0;
    gap_reported[c]      = 1'b0;
    for (int s = 0; s < 16; s++) last_read_edge[c][s] = -1;
  endtask

  task automatic start_segment(input int c, input int w, input int t);
    int  segment = w / 256;
    bit  ahead;
    if (credits[c] == 0)
      fail($sformatf("%s: channel %0d started segment %0d without a credit", group_name, c, segment));
    if (!ready[c]) fail($sformatf("%s: channel %0d started segment %0d without asking", group_name, c, segment));

    // ROTATION
    // A corrector that has asked for longer than the slack and stands
    // between the head and the grant should have had it.
    ahead = 1'b0;
    for (int other = 0; other < CHANNELS; other++)
      if (other != c && ready[other] && t - ready_since[other] > SLACK && distance(head, other) < distance(head, c)) begin
        fail($sformatf("%s: channel %0d granted with channel %0d waiting ahead of it, head %0d", group_name, c, other, head));
        ahead = 1'b1;
      end
    if (!ahead) passed++;

    // NEXT SEGMENT OF AN OWNER ALONE
    // Segments take the oldest credit, so the one for this segment is the
    // oldest still held. With that credit back well before the last read of
    // the segment before, the request is up in that read and the segment
    // must start in the next cycle.
    if (segment >= 1 && last_start_channel == c && last_read_edge[c][segment - 1] >= 0 &&
        credit_arrivals[c].size() != 0 && credit_arrivals[c][0] <= last_read_edge[c][segment - 1] - SLACK) begin
      int last_read = last_read_edge[c][segment - 1];
      covered_alone_next_segment++;
      if (t != last_read + 1)
        fail($sformatf("%s: channel %0d alone at the stage started segment %0d %0d cycles after its last read (credit %0d before)",
                       group_name, c, segment, t - last_read, last_read - credit_arrivals[c][0]));
      else passed++;
    end

    // WAIT FOR THE GRANT
    if (ready[c]) begin
      int waited = t - ready_since[c];
      if (waited > max_wait) max_wait = waited;
      if (waited > longest_wait) longest_wait = waited;
      waits_checked++;
      if (waited > GRANT_WAIT + SLACK)
        fail($sformatf("%s: channel %0d waited %0d cycles for the stage", group_name, c, waited));
      else passed++;
    end

    // COVERAGE
    if (ready[head] == 1'b0 && at_boundary[head] && credits[head] == 0 && head != c)
      covered_head_without_credit++;
    // a request that a returned credit raised within three cycles of a pass-on
    for (int other = 0; other < CHANNELS; other++)
      if (ready[other] && ready_since[other] == credit_edge[other] && ready_since[other] > boundary_edge[other] &&
          t - ready_since[other] >= 1 && t - ready_since[other] <= 3 && segment_starts > 0 && t - last_start_edge == 256)
        covered_request_at_pass_on++;

    if (credits[c] > 0) credits[c]--;
    if (credit_arrivals[c].size() != 0) void'(credit_arrivals[c].pop_front());
    abandoned[c]              = 1'b0;
    segment_start[c]          = t;
    at_boundary[c]            = 1'b0;
    ready[c]                  = 1'b0;
    gap_reported[c]           = 1'b0;
    head                      = (c + 1) % CHANNELS;
    grants                    = {grants, $sformatf("%0d", c)};
    segment_starts++;
    last_start_edge    = t;
    last_start_channel = c;
  endtask

  always @(posedge clk) begin
    int t;
    int window_readers, preroll_readers, writers;
    bit pass_on, zero_read_late;
    t = cycle;
    window_readers  = 0;
    preroll_readers = 0;
    writers         = 0;
    pass_on         = 1'b0;
    zero_read_late  = 1'b0;

    if (rst) begin
      head = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        last_addr[c] = read_addr_a[c];
        clear_channel(c, 1'b1);
        // A publication made on the edge before the reset is first seen on its first edge.
        if (rst_seen && (buffer_full[c] != full_seen[c] || buffer_meta[c] != meta_seen[c]))
          fail($sformatf("%s: channel %0d buffer_full or buffer_meta changed during reset", group_name, c));
        full_seen[c] = buffer_full[c];
        meta_seen[c] = buffer_meta[c];
        abandoned[c] = 1'b1;
        if (buffer_we[c]) fail($sformatf("%s: channel %0d frame write during reset", group_name, c));
        if (dwell_done[c]) fail($sformatf("%s: channel %0d dwell_done during reset", group_name, c));
      end
    end else begin
      // READS
      for (int c = 0; c < CHANNELS; c++) begin
        if (read_addr_a[c] != last_addr[c]) begin
          int w;
          w = int'($signed(read_addr_a[c]));

          // A read of bin 0 from address 0, as with D = 1 after a reset, leaves
          // the address where it was. It is known from bin 1, which follows it
          // in the next cycle, and is taken at its own edge.
          if (w == 1 && next_bin[c] == 0 && last_addr[c] == 13'd0) begin
            if (last_window_readers > 0)
              fail($sformatf("%s: %0d correctors read window bins in one cycle", group_name, last_window_readers + 1));
            read_cycle[c][0] = t - 2;
            start_segment(c, 0, t - 1);
            next_bin[c]    = 1;
            zero_read_late = 1'b1;
          end

          last_addr[c] = read_addr_a[c];
          if (w != next_bin[c]) fail($sformatf("%s: channel %0d read bin %0d, expected %0d", group_name, c, w, next_bin[c]));
          next_bin[c] = w + 1;
          if (w < 0) begin
            preroll_readers++;
            preroll_reads[c]++;
            if (w == -1) begin
              at_boundary[c]   = 1'b1;
              boundary_edge[c] = t;
            end
          end else if (w < BINS) begin
            window_readers++;
            read_cycle[c][w] = t - 1;
            if (w % 256 == 0) start_segment(c, w, t);
            else if (t != segment_start[c] + w % 256)
              fail($sformatf("%s: channel %0d bin %0d read %0d cycles into its segment", group_name, c, w,
                             t - segment_start[c]));
            if (w % 256 == 255) begin
              last_read_edge[c][w / 256] = t;
              pass_on = 1'b1;
              if (w != BINS - 1) begin
                at_boundary[c]   = 1'b1;
                boundary_edge[c] = t;
              end
            end
          end
        end
      end
      if (window_readers > 1) fail($sformatf("%s: %0d correctors read window bins in one cycle", group_name, window_readers));

      // REQUESTS AS SEEN AT THE PORTS
      for (int c = 0; c < CHANNELS; c++) begin
        bit asking;
        asking = at_boundary[c] && credits[c] != 0;
        if (asking && !ready[c]) ready_since[c] = boundary_edge[c] > credit_edge[c] ? boundary_edge[c] : credit_edge[c];
        ready[c] = asking;
      end
      begin
        int together;
        together = 0;
        for (int c = 0; c < CHANNELS; c++) together += ready[c] && ready_since[c] == ready_since[0];
        if (together == CHANNELS && window_readers == 0) covered_all_eight = 1;
      end

      // NO IDLE STAGE WHILE A CORRECTOR WAITS
      // Judged one edge late, because a read of bin 0 may be seen only then.
      for (int c = 0; c < CHANNELS; c++) begin
        if (idle_suspect[c] && !zero_read_late && !gap_reported[c]) begin
          fail($sformatf("%s: stage idle with channel %0d waiting since cycle %0d", group_name, c, ready_since[c]));
          gap_reported[c] = 1'b1;
        end
        idle_suspect[c] = window_readers == 0 && ready[c] && t - ready_since[c] > SLACK && !gap_reported[c];
      end
      last_window_readers = window_readers;
      if (pass_on && preroll_readers > 0)
        for (int c = 0; c < CHANNELS; c++)
          if (ready[c] && t - ready_since[c] > SLACK) covered_preroll_at_pass_on++;

      // WRITES THROUGH THE STAGE
      for (int c = 0; c < CHANNELS; c++) begin
        int returns;
        returns = 0;

        // Words and publications of a segment abandoned by a reset
        if (abandoned[c] && buffer_we[c])
          fail($sformatf("%s: channel %0d bin %0d of buffer %0d written after a reset, before a new segment",
                         group_name, c, buffer_addr[c][7:0], buffer_addr[c][8]));
        if (abandoned[c] && (buffer_full[c] != full_seen[c] || buffer_meta[c] != meta_seen[c]))
          fail($sformatf("%s: channel %0d published after a reset, before a new segment", group_name, c));

        if (buffer_we[c]) begin
          int buffer, bin, w;
          buffer = buffer_addr[c][8];
          bin    = buffer_addr[c][7:0];
          // The words of a channel come in order, so the first bin in a
          // buffer tells which segment it holds.
          if (bin == 0) buffer_segment[c][buffer] = segments_written[c]++;
          w      = buffer_segment[c][buffer] * 256 + bin;
          writers++;
          if (!granted[c][buffer])
            fail($sformatf("%s: channel %0d write to buffer %0d without a credit", group_name, c, buffer));
          else if (t - read_cycle[c][w] != LATENCY)
            fail($sformatf("%s: channel %0d bin %0d written %0d cycles after its read", group_name, c, w,
                           t - read_cycle[c][w]));
          frame[c][buffer_addr[c]] = buffer_data[c];
          written[c][buffer][bin]  = 1'b1;
        end

        // PUBLICATION
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (buffer_full[c][buffer] != full_seen[c][buffer]) begin
            check_segment(c, buffer);
            granted[c][buffer]   = 1'b0;
            return_at[c][buffer] = t + $urandom_range(max_delay, 0);
          end else if (return_at[c][buffer] >= 0 && t >= return_at[c][buffer]) begin
            buffer_free[c][buffer] <= !buffer_free[c][buffer];
            give_credit(c, buffer, t + 1);
            return_at[c][buffer] = -1;
            returns++;
          end
        end
        returned_segments[c] += returns;
        full_seen[c]       = buffer_full[c];
        meta_seen[c]       = buffer_meta[c];
        last_write[c]      = buffer_we[c];
        last_write_addr[c] = buffer_addr[c];

        if (dwell_done[c]) begin
          if (finished[c]) fail($sformatf("%s: channel %0d dwell_done twice", group_name, c));
          finished[c] = 1'b1;
          if (segment_expected[c] != 16 || granted[c] != 2'b11 || returned_segments[c] != 16)
            fail($sformatf("%s: channel %0d dwell_done after %0d segments and %0d returns", group_name, c,
                           segment_expected[c], returned_segments[c]));
          else passed++;
          check_words(c);
        end
      end
      if (writers > 1) fail($sformatf("%s: %0d channels written in one cycle", group_name, writers));
    end

    // PORT RULES
    for (int c = 0; c < CHANNELS; c++)
      if (!rst && ($signed(read_addr_a[c]) < -13'sd160 || $signed(read_addr_b[c]) < -13'sd160))
        fail($sformatf("%s: channel %0d read address below -160", group_name, c));
    rst_seen = rst;
  end

  // A buffer is published on the edge that writes its last bin, and every
  // bin of it has been written through the stage since its credit came back.
  task automatic check_segment(input int c, input int buffer);
    int segment = segment_expected[c];
    int bad = 0;
    int missing = 0;
    if (segment > 15) begin
      fail($sformatf("%s: channel %0d published a seventeenth segment", group_name, c));
      return;
    end
    if (!granted[c][buffer]) fail($sformatf("%s: channel %0d buffer %0d published without a credit", group_name, c, buffer));
    if (!last_write[c] || last_write_addr[c] != {1'(buffer), 8'd255})
      fail($sformatf("%s: channel %0d segment %0d published on an edge without its last bin", group_name, c, segment));
    for (int i = 0; i < 256; i++) missing += !written[c][buffer][i];
    if (missing != 0)
      fail($sformatf("%s: channel %0d segment %0d published with %0d bins unwritten", group_name, c, segment, missing));
    if (buffer_segment[c][buffer] != segment)
      fail($sformatf("%s: channel %0d published segment %0d out of order", group_name, c, buffer_segment[c][buffer]));
    if (buffer_meta[c][buffer] !== {4'(segment), expected_saturated[c][segment]})
      fail($sformatf("%s: channel %0d segment %0d meta %b", group_name, c, segment, buffer_meta[c][buffer]));
    for (int i = 0; i < 256; i++) begin
      logic [31:0] got = frame[c][buffer * 256 + i];
      if (got !== expected[c][segment * 256 + i]) begin
        if (bad < 3) fail($sformatf("%s: channel %0d bin %0d got %h expected %h", group_name, c, segment * 256 + i,
                                    got, expected[c][segment * 256 + i]));
        else failed++;
        bad++;
      end else begin
        passed++;
      end
    end
    segment_expected[c]++;
  endtask

  // BACKGROUND WORDS FOR THE FRAME BUILDER
  // The addresses go round in clk_sample, and each word is compared half a
  // cycle later, from the channel's first publication to its dwell_done.
  int   word_checks [CHANNELS][2];
  int   word_misses [CHANNELS][2];

  always @(posedge clk_sample) begin
    if (rst_sample) background_addr <= '0;
    else background_addr <= background_addr + 4'd1;
  end

  always @(negedge clk_sample) begin
    int c, measured;
    logic [32:0] want;
    c        = background_addr[2:0];
    measured = background_addr[3];
    if (!rst && segment_expected[c] > 0 && !finished[c]) begin
      want = measured ? expected_measured[c] : {1'b0, expected_used[c]};
      word_checks[c][measured]++;
      // bit 32 is the overflow bit of the measured word and 0 in the other
      if (background_data !== want) begin
        if (word_misses[c][measured] == 0)
          fail($sformatf("%s: channel %0d %s background %h expected %h", group_name, c,
                         measured ? "measured" : "subtracted", background_data, want));
        word_misses[c][measured]++;
      end
    end
  end

  // BACKGROUND MEMORY THROUGH A RESET
  // The words are taken from the memory on the first edge of a reset that
  // the driver raises, and every port read of a word must return it until
  // the engine writes that word again.
  logic [32:0] kept [16];
  logic        rewritten [16];
  int          kept_reads [16];
  int          kept_misses [16];
  logic        keeping = 1'b0;
  logic        keep_at_reset = 1'b0;   // set by the driver

  always @(posedge clk) begin
    if (rst && keep_at_reset) begin
      bit nonzero;
      keep_at_reset = 1'b0;
      keeping       = 1'b1;
      nonzero       = 1'b0;
      for (int a = 0; a < 16; a++) begin
        kept[a]        = dut.background_memory[a];
        rewritten[a]   = 1'b0;
        kept_reads[a]  = 0;
        kept_misses[a] = 0;
        nonzero        = nonzero || kept[a] != '0;
      end
      // An all-zero memory would not show a reset that clears it.
      if (!nonzero) fail($sformatf("%s: background memory all zero at a reset", group_name));
    end else if (!rst && keeping && dut.background_we) begin
      int a, unread;
      a = int'({dut.u_factors.background_measured, 3'(dut.serving)});
      if (!rewritten.or()) begin
        unread = 0;
        foreach (kept_reads[i]) unread += kept_reads[i] == 0;
        check(unread == 0, $sformatf("%s: every background word read after the reset before the first write (%0d unread)",
                                     group_name, unread));
      end
      rewritten[a] = 1'b1;
      if (rewritten.and()) keeping = 1'b0;
    end
  end

  always @(negedge clk_sample) begin
    int a;
    a = int'(background_addr);
    if (keeping && !rewritten[a]) begin
      kept_reads[a]++;
      if (background_data !== kept[a]) begin
        if (kept_misses[a] == 0)
          fail($sformatf("%s: background word %0d reads %h after the reset, %h before it", group_name, a,
                         background_data, kept[a]));
        kept_misses[a]++;
      end
    end
  end

  task automatic check_words(input int c);
    for (int measured = 0; measured < 2; measured++) begin
      if (word_checks[c][measured] == 0)
        fail($sformatf("%s: channel %0d %s background never read", group_name, c, measured ? "measured" : "subtracted"));
      else if (word_misses[c][measured] == 0) passed++;
      word_checks[c][measured] = 0;
      word_misses[c][measured] = 0;
    end
  endtask

  // ESTIMATE TIME
  // factors_done follows the write of F[B - 1] by the background write, at
  // most 64 cycles. The probes are the corrector's factor ports.
  logic [CHANNELS-1:0]      probe_we, probe_done;
  logic [CHANNELS-1:0][4:0] probe_addr;
  int                       last_factor [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_probe
    assign probe_we[c]   = dut.u_corrector[c].corrector.factor_we;
    assign probe_addr[c] = dut.u_corrector[c].corrector.factor_addr;
    assign probe_done[c] = dut.u_corrector[c].corrector.factors_done;
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        last_factor[c] = -1;
      end else begin
        if (probe_we[c] && probe_addr[c] == 5'(period_bins - 1)) last_factor[c] = cycle;
        if (probe_done[c]) begin
          int delay;
          delay = cycle - last_factor[c];
          // Without a pre-roll read (D = 1) the corrector stands at segment 0
          // as soon as its factors are in.
          if (first_bin(c) == 0 && next_bin[c] == 0) begin
            at_boundary[c]   = 1'b1;
            boundary_edge[c] = cycle;
          end
          if (last_factor[c] < 0 || delay < 1 || delay > BACKGROUND_WRITE)
            fail($sformatf("%s: channel %0d factors_done %0d cycles after F[B - 1]", group_name, c, delay));
          else passed++;
          if (snap_dark_count[c] == 32'd1 && snap_dark_shots == 32'd1) begin
            covered_longest_estimate++;
            $display("%s: channel %0d with C = 1 and n = 1, factors_done %0d cycles after F[B - 1]",
                     group_name, c, delay);
          end
          last_factor[c] = -1;
        end
      end
    end
  end

  // DRIVER
  // Everything below changes on falling edges, so the next rising edge
  // samples it.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic return_all_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      buffer_free[c] = ~buffer_free[c];
      give_credit(c, 0, cycle);
      give_credit(c, 1, cycle);
    end
  endtask

  task automatic offer_dwells(input int offsets [CHANNELS], input bit at_once);
    int step = 0;
    int offered = 0;
    while (offered < CHANNELS) begin
      for (int c = 0; c < CHANNELS; c++) dwell_ready[c] = at_once || step == offsets[c];
      for (int c = 0; c < CHANNELS; c++) offered += at_once || step == offsets[c];
      @(negedge clk);
      step++;
      if (at_once) break;
    end
    dwell_ready = '0;
  endtask

  // With the credits held back, every corrector reads its pre-roll and then
  // stands at segment 0. The credits are handed out from then on.
  task automatic release_credits(input int delays [CHANNELS], input int sweep [CHANNELS]);
    int start, pending, sweep_next, starts_seen;
    int due [CHANNELS];
    int waited = 0;
    forever begin
      int standing = 0;
      for (int c = 0; c < CHANNELS; c++) standing += at_boundary[c] && next_bin[c] == 0 && cycle - boundary_edge[c] > 4;
      if (standing == CHANNELS) break;
      if (++waited > 100_000) begin
        fail($sformatf("%s: the correctors never stood at segment 0", group_name));
        return;
      end
      @(negedge clk);
    end
    start = cycle;
    for (int c = 0; c < CHANNELS; c++) due[c] = sweep[c] == 99 ? start + delays[c] : -1;
    pending = CHANNELS;
    sweep_next = 0;
    starts_seen = segment_starts;
    while (pending > 0) begin
      // Each swept channel gets its credits a set number of cycles before
      // the end of the segment that has just started.
      if (segment_starts != starts_seen) begin
        starts_seen = segment_starts;
        while (sweep_next < CHANNELS && sweep[sweep_next] == 99) sweep_next++;
        if (sweep_next < CHANNELS) begin
          due[sweep_next] = last_start_edge + 256 + sweep[sweep_next];
          sweep_next++;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (due[c] >= 0 && cycle >= due[c]) begin
          buffer_free[c] = ~buffer_free[c];
          give_credit(c, 0, cycle);
          give_credit(c, 1, cycle);
          due[c] = -1;
          pending--;
        end
      end
      if (cycle - start > 200_000) begin
        fail($sformatf("%s: %0d channels never got their credits", group_name, pending));
        return;
      end
      @(negedge clk);
    end
  endtask

  // A request in the first cycle after a reset cannot come from a corrector,
  // because every corrector is then idle, so it is forced onto the array's
  // request lines from every channel. The grant must go to channel 0. The
  // correctors are still loading their dwells, so their grant inputs are
  // held low for the pulse to keep their port rule.
  logic shield = 1'b0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_shield
    always @(shield)
      if (shield) force dut.u_corrector[c].corrector.stage_grant = 1'b0;
      else        release dut.u_corrector[c].corrector.stage_grant;
  end

  task automatic reset_array(input bit credits_after, input bit dwells_after, input bit request_after);
    bit withdrawn;
    keep_at_reset = 1'b1;
    rst = 1'b1;
    withdrawn = 1'b1;
    repeat (3) begin
      @(negedge clk);
      withdrawn = withdrawn && dut.stage_grant == '0;
    end
    check(withdrawn, $sformatf("%s: no stage grant on the reset edges", group_name));
    rst = 1'b0;
    if (credits_after) return_all_credits();
    if (dwells_after) dwell_ready = '1;
    grants = "";
    if (request_after) begin
      force dut.stage_request = '1;
      shield = 1'b1;
    end
    @(negedge clk);
    dwell_ready = '0;
    if (request_after) begin
      release dut.stage_request;
      check(dut.stage_grant === CHANNELS'(1),
            $sformatf("%s: every channel asking in the first cycle after the reset, grant %b", group_name,
                      dut.stage_grant));
      head = 1;
      @(negedge clk);
      shield = 1'b0;
    end
  endtask

  task automatic run_group(input int hold, input int reset_channel, input int reset_segment, input int reset_offset,
                           input string order, input int offsets [CHANNELS], input int delays [CHANNELS],
                           input int sweep [CHANNELS]);
    int  steps = 0;
    bit  reset_taken = 0;
    int  head_at_reset = -1;
    int  rotation;
    int  done;
    int  failed_before = failed;
    for (int c = 0; c < CHANNELS; c++) clear_channel(c, 1'b0);
    grants = "";

    // The credits after the reset before a held group stay back.
    if (hold != 0 && reset_offset == 0) reset_array(1'b0, 1'b0, 1'b0);
    offer_dwells(offsets, 1'b0);
    if (hold != 0 && reset_offset == 0) release_credits(delays, sweep);

    forever begin
      // RESET AT A SEGMENT'S LAST READ
      if (reset_offset != 0 && !reset_taken && last_read_edge[reset_channel][reset_segment] >= 0 &&
          cycle == last_read_edge[reset_channel][reset_segment] - 1 + reset_offset) begin
        reset_taken   = 1;
        head_at_reset = head;
        $display("%s: reset %0d cycles after the last read of segment %0d of channel %0d, head %0d, grants %s",
                 group_name, reset_offset, reset_segment, reset_channel, head, grants);
        check(segment_expected[reset_channel] == reset_segment,
              $sformatf("%s: segment %0d of channel %0d not yet published at the reset", group_name, reset_segment,
                        reset_channel));
        check(dut.valid1 && dut.valid2 && dut.valid3 && dut.valid4 && dut.tag4[11:9] == 3'(reset_channel),
              $sformatf("%s: four words in the stage at the reset, the oldest of channel %0d", group_name,
                        reset_channel));
        // The next owner's first read was registered on the last edge, and
        // the monitor would see it only on the first reset edge.
        rotation = head;
        for (int c = 0; c < CHANNELS; c++)
          if (c != reset_channel && read_addr_a[c] != last_addr[c] && !read_addr_a[c][12] &&
              read_addr_a[c][7:0] == 8'd0) begin
            rotation = (c + 1) % CHANNELS;
            if (reset_offset == 2) covered_reset_after_pass_on++;
            $display("%s: channel %0d holds the stage at the reset", group_name, c);
          end
        // A held group checks the grant order from channel 0 after its
        // credits, so only a group whose credits come back at once is asked.
        if (hold == 0)
          check(rotation != 0, $sformatf("%s: stage rotation at channel %0d before the reset", group_name, rotation));
        reset_array(hold == 0, 1'b1, hold == 0);
        if (hold != 0) release_credits(delays, sweep);
        continue;
      end

      done = 0;
      for (int c = 0; c < CHANNELS; c++) done += finished[c];
      if (done == CHANNELS) break;
      if (++steps > 600_000) begin
        fail($sformatf("%s: %0d of %0d channels finished", group_name, done, CHANNELS));
        break;
      end
      @(negedge clk);
    end

    if (reset_offset != 0) begin
      check(reset_taken, $sformatf("%s: reset taken", group_name));
      if (hold != 0) check(head_at_reset != 0, $sformatf("%s: head at %0d before the reset", group_name, head_at_reset));
    end
    if (order != "-")
      check(grants == order, $sformatf("%s: stage granted in the order %s", group_name, grants));
    $display("%s: %0d segments through the stage, longest wait for a grant %0d cycles", group_name,
             grants.len(), max_wait);
    check(failed == failed_before, $sformatf("%s: every word, publication, grant and background word", group_name));
  endtask

  initial begin
    string list, name, order;
    string paths [CHANNELS];
    int    file, hold, reset_channel, reset_segment, reset_offset, delay, groups, fields;
    int    offsets [CHANNELS];
    int    delays [CHANNELS];
    int    sweep [CHANNELS];
    if (!$value$plusargs("groups=%s", list)) $fatal(1, "no +groups=");
    file = $fopen(list, "r");
    if (file == 0) $fatal(1, "cannot open %s", list);

    period_bins = 32;
    for (int c = 0; c < CHANNELS; c++) begin
      clear_channel(c, 1'b1);
      full_seen[c]   = 2'b00;
      meta_seen[c]   = '0;
      last_factor[c] = -1;
      credit_edge[c] = 0;
      word_checks[c] = '{0, 0};
      word_misses[c] = '{0, 0};
    end
    repeat (3) @(negedge clk);
    rst_sample = 1'b0;
    rst = 1'b0;

    groups = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %d %d %d %d %d %s", name, hold, reset_channel, reset_segment, reset_offset, delay, order);
      if (fields <= 0) break;
      if (fields != 7) $fatal(1, "unparsed group line after %0d groups", groups);
      foreach (offsets[c]) if ($fscanf(file, "%d", offsets[c]) != 1) $fatal(1, "%s: unparsed offsets", name);
      foreach (delays[c]) if ($fscanf(file, "%d", delays[c]) != 1) $fatal(1, "%s: unparsed credit delays", name);
      foreach (sweep[c]) if ($fscanf(file, "%d", sweep[c]) != 1) $fatal(1, "%s: unparsed sweep", name);
      foreach (paths[c]) if ($fscanf(file, "%s", paths[c]) != 1) $fatal(1, "%s: unparsed paths", name);
      group_name = name;
      for (int c = 0; c < CHANNELS; c++) load(c, paths[c]);
      max_delay = delay;
      max_wait  = 0;
      copy_syncs();
      @(negedge clk);
      if (groups == 0) return_all_credits();
      run_group(hold, reset_channel, reset_segment, reset_offset, order, offsets, delays, sweep);
      groups++;
      wait_cycles(20);
    end
    $fclose(file);
    if (groups == 0) $fatal(1, "no groups in %s", list);

    // COVERAGE
    check(covered_all_eight != 0, "all eight correctors asked for the stage in one cycle");
    check(covered_head_without_credit != 0, "a corrector at the head of the rotation without a credit was passed over");
    check(covered_request_at_pass_on != 0,
          $sformatf("a request came within three cycles of a pass-on (%0d times)", covered_request_at_pass_on));
    check(covered_preroll_at_pass_on != 0,
          $sformatf("pre-roll reads over a pass-on with a corrector waiting (%0d times)", covered_preroll_at_pass_on));
    check(covered_longest_estimate != 0, "the estimate from C = 1 and n = 1 was timed");
    check(covered_reset_after_pass_on != 0, "a reset two cycles after a segment's last read, with the stage passed on");
    check(covered_alone_next_segment != 0,
          $sformatf("an owner alone at the stage with its credit went on to its next segment (%0d times)",
                    covered_alone_next_segment));
    check(waits_checked != 0 && longest_wait > GRANT_WAIT - 256,
          $sformatf("longest wait for the stage %0d cycles over %0d grants", longest_wait, waits_checked));

    $display("background: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
