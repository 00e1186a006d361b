// Whole dwells through one corrector and its factor engine against the fixed-point model, with stalls and a reset.
module tb_corrector;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BINS    = 4096;
  localparam int PREROLL = 160;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clk_sample = 1'b0;
  logic        rst_sample = 1'b1;
  logic        boundary = 1'b0;

  always #8 clk = !clk;
  always #4 clk_sample = !clk_sample;

  // DUT
  logic        dwell_ready = 1'b0;
  logic        dwell_done;
  logic [12:0] read_addr_a, read_addr_b;
  logic [31:0] read_data_a, read_data_b;
  logic [31:0] snap_shots;
  logic [1:0]  snap_setting;
  logic [12:0] snap_dead_bins;
  logic [4:0]  width_addr, sync_snapshot_addr;
  logic        buffer_we;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_data;
  logic [1:0]  buffer_full;
  logic [1:0][4:0] buffer_meta;
  logic [1:0]  buffer_free = 2'b00;
  logic [20:0] widths [32];
  logic [31:0] syncs [32];

  corrector_array #(.CHANNELS(1)) dut (
    .clk_sample          (clk_sample),
    .rst_sample          (rst_sample),
    .boundary            (boundary),
    .sync_snapshot_addr  (sync_snapshot_addr),
    .sync_snapshot_count (syncs[sync_snapshot_addr]),
    .clk            (clk),
    .rst            (rst),
    .dwell_ready    (dwell_ready),
    .dwell_done     (dwell_done),
    .read_addr_a    (read_addr_a),
    .read_addr_b    (read_addr_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .snap_shots     (snap_shots),
    .snap_setting   (snap_setting),
    .snap_dead_bins (snap_dead_bins),
    .width_addr     (width_addr),
    .width_count    (widths[width_addr]),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_data    (buffer_data),
    .buffer_full    (buffer_full),
    .buffer_meta    (buffer_meta),
    .buffer_free    (buffer_free)
  );

  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    if (failed < 30) $display("FAIL %0t %s", $time, message);
    failed++;
  endtask

  // SCENARIO
  int          period_bins, reset_at;
  real         flat_rate;
  logic [31:0] counts [PREROLL + BINS];  // bin w at w + 160
  logic [31:0] expected [BINS];
  logic        expected_saturated [16];

  task automatic read_values(input int file, input int number, output logic [31:0] values [$]);
    logic [31:0] value;
    values = {};
    for (int i = 0; i < number; i++) begin
      if ($fscanf(file, "%h", value) != 1) $fatal(1, "short scenario file");
      values.push_back(value);
    end
  endtask

  task automatic load(input string path);
    int file;
    logic [31:0] header [$];
    logic [31:0] values [$];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    read_values(file, 5, header);
    snap_setting   = 2'(header[0]);
    snap_dead_bins = 13'(header[1]);
    snap_shots     = header[2];
    reset_at       = int'(header[3]);
    flat_rate      = real'(header[4]) * 1.0e-12;
    period_bins           = snap_setting == 2'd1 ? 16 : snap_setting == 2'd2 ? 8 : 32;
    for (int i = 0; i < 32; i++) begin
      widths[i] = 21'h1FFFFF;         // entries past B are never to be read
      syncs[i]  = POISON;
    end
    read_values(file, period_bins, values);
    foreach (values[i]) widths[i] = 21'(values[i]);
    read_values(file, period_bins, values);
    foreach (values[i]) syncs[i] = values[i];
    read_values(file, period_bins, values);  // factors, checked through the results
    read_values(file, PREROLL, values);
    foreach (values[i]) counts[i] = values[i];
    read_values(file, BINS, values);
    foreach (values[i]) counts[PREROLL + i] = values[i];
    read_values(file, BINS, values);
    foreach (values[i]) expected[i] = values[i];
    read_values(file, 16, values);
    foreach (values[i]) expected_saturated[i] = values[i][0];
    $fclose(file);
  endtask

  // IDLE BANK
  // Bins below -160 do not exist, so they read as poison and must be dropped
  // by the corrector.
  function automatic logic [31:0] bank(input logic [12:0] address);
    int w = int'($signed(address));
    if (w < -PREROLL) return POISON;
    return counts[w + PREROLL];
  endfunction

  always @(posedge clk) begin
    read_data_a <= bank(read_addr_a);
    read_data_b <= bank(read_addr_b);
  end

  // PACKETIZER
  logic [31:0] frame [512];
  logic [1:0]  granted = 2'b00;
  logic [1:0]  full_seen = 2'b00;
  int          return_at [2] = '{-1, -1};
  int          segment_expected = 0;
  int          max_delay = 0;
  int          cycle = 0;
  int          returned_segments = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic real binary32(input logic [31:0] bits);
    real value = 1.0 + real'(bits[22:0]) / 8388608.0;
    int  exponent = int'(bits[30:23]) - 127;
    if (bits[30:0] == 31'd0) return 0.0;
    while (exponent > 0) begin value = value * 2.0; exponent--; end
    while (exponent < 0) begin value = value / 2.0; exponent++; end
    return bits[31] ? -value : value;
  endfunction

  task automatic check_segment(input int buffer);
    int segment = segment_expected;
    int bad = 0;
    if (!granted[buffer]) fail($sformatf("buffer %0d published without a credit", buffer));
    if (buffer_meta[buffer] !== {4'(segment), expected_saturated[segment]})
      fail($sformatf("segment %0d meta %b", segment, buffer_meta[buffer]));
    for (int i = 0; i < 256; i++) begin
      logic [31:0] got = frame[buffer * 256 + i];
      if (got !== expected[segment * 256 + i]) begin
        if (bad < 3) fail($sformatf("bin %0d got %h expected %h", segment * 256 + i, got,
                                    expected[segment * 256 + i]));
        else failed++;
        bad++;
      end else begin
        passed++;
      end
      if (flat_rate > 0.0) begin
        real value = binary32(got);
        if (value / flat_rate - 1.0 > 1.0e-3 || value / flat_rate - 1.0 < -1.0e-3)
          fail($sformatf("bin %0d not flat: %g against %g", segment * 256 + i, value, flat_rate));
      end
    end
    segment_expected++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      // The packetizer drops whatever waits and returns both credits once the
      // reset is over.
      granted   <= 2'b00;
      return_at <= '{-1, -1};
      full_seen <= buffer_full;
      if (buffer_we) fail("frame write during reset");
      if (dwell_done) fail("dwell_done during reset");
    end else begin
      if (buffer_we) begin
        if (!granted[buffer_addr[8]]) fail($sformatf("write to buffer %0d without a credit", buffer_addr[8]));
        frame[buffer_addr] <= buffer_data;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_full[buffer] != full_seen[buffer]) begin
          check_segment(buffer);
          granted[buffer]   <= 1'b0;
          return_at[buffer] <= cycle + $urandom_range(max_delay, 0);
        end else if (return_at[buffer] >= 0 && cycle >= return_at[buffer]) begin
          buffer_free[buffer] <= !buffer_free[buffer];
          granted[buffer]     <= 1'b1;
          return_at[buffer]   <= -1;
          returned_segments   <= returned_segments + 1;
        end
      end
      full_seen <= buffer_full;
    end
  end

  // DWELLS
  string paths [$];
  int    dwells_done = 0;

  task automatic reset_for(input int cycles);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    // An access in the first cycle after the reset ends: both credits come
    // back and the next dwell is offered at once.
    buffer_free <= ~buffer_free;
    granted     <= 2'b11;
    returned_segments = 0;
  endtask

  // The sync counts reach the engine through the array's copy, which is
  // taken in clk_sample after a boundary.
  task automatic copy_syncs();
    @(posedge clk_sample) boundary <= 1'b1;
    @(posedge clk_sample) boundary <= 1'b0;
    repeat (34) @(posedge clk_sample);
  endtask

  task automatic run_dwell(input string path, input bit with_reset);
    int started;
    load(path);
    segment_expected  = 0;
    returned_segments = 0;
    dwell_ready <= 1'b1;
    @(posedge clk);
    dwell_ready <= 1'b0;
    started = cycle;
    while (!dwell_done) begin
      @(posedge clk);
      if (dut.u_corrector[0].corrector.factors_done) $display("%s: width factors after %0d cycles", path, cycle - started);
      if (with_reset && segment_expected == reset_at && buffer_we) begin
        reset_for(5);
        return;
      end
      if (cycle - started > 400_000) begin
        fail($sformatf("%s: no dwell_done", path));
        return;
      end
    end
    if (segment_expected != 16) fail($sformatf("%s: dwell_done after %0d segments", path, segment_expected));
    else passed++;
    if (granted != 2'b11 || returned_segments != 16) fail($sformatf("%s: dwell_done before the last credit", path));
    else passed++;
    dwells_done++;
    $display("%s: dwell_done after %0d cycles", path, cycle - started);
  endtask

  initial begin
    string list;
    int    file;
    string line;
    if (!$value$plusargs("dwells=%s", list)) $fatal(1, "no +dwells=");
    file = $fopen(list, "r");
    if (file == 0) $fatal(1, "cannot open %s", list);
    while ($fgets(line, file) > 0)
      if (line.len() > 1) paths.push_back(line.substr(0, line.len() - 2));
    $fclose(file);
    if (paths.size() == 0) $fatal(1, "no dwells in %s", list);

    repeat (3) @(posedge clk);
    rst_sample <= 1'b0;
    load(paths[0]);
    copy_syncs();
    @(posedge clk);
    reset_for(2);
    foreach (paths[i]) begin
      max_delay = (i % 4 == 0) ? 0 : (i % 4 == 1) ? 8 : (i % 4 == 2) ? 300 : 3000;
      load(paths[i]);
      if (i != 0) begin
        copy_syncs();
        @(posedge clk);
      end
      if (reset_at != 0) begin
        run_dwell(paths[i], 1'b1);
        // The dwell that was cut by the reset is offered again from the start.
      end
      run_dwell(paths[i], 1'b0);
      repeat ($urandom_range(20, 0)) @(posedge clk);
    end
    if (dwells_done != paths.size()) fail("not every dwell finished");
    $display("unit: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // PORT RULES
  always @(posedge clk) begin
    if (!rst && ($signed(read_addr_a) < -13'sd160 || $signed(read_addr_b) < -13'sd160))
      fail("read address below -160");
    if (!rst && read_addr_a[12] && read_addr_b[12])
      fail("both ports address the pre-roll");
  end

endmodule
