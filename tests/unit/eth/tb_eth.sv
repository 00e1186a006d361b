// Self-checking testbench of the Ethernet unit with RGMII PHY and corrector models.
`timescale 1ns / 1fs

module tb_eth;

  localparam int CHANNELS = 8;
  localparam int RX_CASES = 22;

  // STIMULUS AND EXPECTED DATA
  logic [47:0]  cfg         [7];
  logic [129:0] snap        [9];
  logic [129:0] snap_next   [9];
  logic [32:0]  background  [16];
  logic [32:0]  background_next [16];
  logic [8:0]   trace_meta  [80];
  logic [31:0]  trace_words [80*256];
  logic [256:0] replies     [6];
  logic [39:0]  tx_index    [86];
  logic [7:0]   tx_bytes    [100000];
  logic [59:0]  rx_index    [RX_CASES];
  logic [7:0]   rx_bytes    [4000];
  logic [224:0] rx_commands [RX_CASES];
  string        rx_names    [RX_CASES];

  localparam int NEXT_DWELL = 64;           // traces 64 to 79 carry the next dwell
  localparam int REPLY_BASE = 80;

  // CLOCKS
  logic clk_sample = 0, clk_txc = 0, clk_hist = 0, clk_reg = 0, phy_rxc = 0;
  realtime phy_quarter = 2.0002;           // +100 ppm against 125 MHz

  always #4 clk_sample = ~clk_sample;
  initial begin #2; forever #4 clk_txc = ~clk_txc; end
  initial begin #3.1; forever #8.0004 clk_hist = ~clk_hist; end
  initial begin #1.7; forever #10 clk_reg = ~clk_reg; end

  // RESETS
  logic rst_sample = 1, rst_hist = 1, rst_reg = 1, rst_rx = 1;

  // DUT
  logic                          clk_rx;
  logic                          eth_txc, eth_tx_ctl;
  logic [3:0]                    eth_txd;
  logic [3:0]                    eth_rxd = 0;
  logic                          eth_rx_ctl = 0;

  logic [CHANNELS-1:0]           buffer_we;
  logic [CHANNELS-1:0][8:0]      buffer_addr;
  logic [CHANNELS-1:0][31:0]     buffer_data;
  logic [CHANNELS-1:0][1:0]      buffer_full;
  logic [CHANNELS-1:0][1:0][4:0] buffer_meta;
  logic [CHANNELS-1:0][1:0]      buffer_free;

  logic [129:0]                  snapshot_common;
  logic [CHANNELS-1:0][60:0]     snapshot_channel;
  logic [3:0]                    background_addr;
  logic [32:0]                   background_data;

  logic                          command_valid, command_read;
  logic [224:0]                  command_data;
  logic                          reply_write = 0, reply_ready;
  logic [256:0]                  reply_data = 0;
  logic                          rx_counts_valid, tx_counts_valid;
  logic [15:0]                   rx_dropped_add, rx_bad_fcs_add, tx_frames_add;

  eth_top dut (
    .clk_sample, .rst_sample, .clk_txc, .clk_hist, .rst_hist, .clk_reg, .rst_reg, .clk_rx, .rst_rx,
    .eth_txc, .eth_txd, .eth_tx_ctl, .eth_rxc(phy_rxc), .eth_rxd, .eth_rx_ctl,
    .buffer_we, .buffer_addr, .buffer_data, .buffer_full, .buffer_meta, .buffer_free,
    .snapshot_common, .snapshot_channel, .background_addr, .background_data,
    .command_valid, .command_data, .command_read,
    .reply_write, .reply_data, .reply_ready,
    .head_mac(cfg[0]), .head_ip(cfg[1][31:0]), .trace_port(cfg[2][15:0]),
    .host_mac(cfg[3]), .host_ip(cfg[4][31:0]), .host_port(cfg[5][15:0]), .epoch(cfg[6][15:0]),
    .rx_counts_valid, .rx_dropped_add, .rx_bad_fcs_add, .tx_counts_valid, .tx_frames_add
  );

  // SNAPSHOT AND BACKGROUND MEMORY
  // The corrector array's background memory is read asynchronously at {measured, channel}.
  logic next_dwell = 0;

  assign snapshot_common = next_dwell ? snap_next[0] : snap[0];
  for (genvar c = 0; c < CHANNELS; c++) begin : g_snapshot
    assign snapshot_channel[c] = next_dwell ? snap_next[c+1][60:0] : snap[c+1][60:0];
  end
  assign background_data = next_dwell ? background_next[background_addr] : background[background_addr];

  // TEST ACCOUNTING
  int    errors = 0, passed = 0, failed = 0, test_errors;
  string test_name;
  bit    in_test = 0;
  int    stray_errors = 0;
  string first_stray;

  // +tests=<name>,<name> runs only those tests, besides the power-up check and the closing
  // check of errors outside any test
  string selection = "";

  function automatic bit wanted(string name);
    string list, key;
    if (selection == "") return 1;
    list = {",", selection, ","};
    key  = {",", name, ","};
    for (int k = 0; k + key.len() <= list.len(); k++)
      if (list.substr(k, k + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  task automatic test_begin(string name);
    test_name   = name;
    test_errors = errors;
    in_test     = 1;
  endtask

  task automatic test_end();
    in_test = 0;
    if (errors == test_errors) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  // An error between tests, before the first or after the last is kept for the closing check,
  // since no test would count it.
  function automatic void error(string message);
    errors++;
    if (!in_test) begin
      stray_errors++;
      if (stray_errors == 1) first_stray = $sformatf("%0t: %s", $realtime, message);
      if (stray_errors <= 8) $display("ERROR [outside any test] %0t: %s", $realtime, message);
    end else if (errors - test_errors <= 8) begin
      $display("ERROR [%s] %0t: %s", test_name, $realtime, message);
    end
  endfunction

  // PHY RECEIVE MODEL
  // Each byte period starts a quarter period before the rising edge of RXC,
  // so the data is centred on both edges as an internally delayed PHY sends it.
  logic [9:0] phy_queue [$];               // {dv, er, byte}

  initial begin
    forever begin
      logic [9:0] item;
      item = phy_queue.size() != 0 ? phy_queue.pop_front() : 10'd0;
      eth_rxd    = item[3:0];
      eth_rx_ctl = item[9];
      #(phy_quarter) phy_rxc = 1;
      #(phy_quarter);
      eth_rxd    = item[7:4];
      eth_rx_ctl = item[9] ^ item[8];
      #(phy_quarter) phy_rxc = 0;
      #(phy_quarter);
    end
  end

  task automatic phy_send_case(int index, bit truncate = 0, int keep = 0);
    int offset = int'(rx_index[index][59:36]);
    int length = int'(rx_index[index][35:20]);
    int error_at = int'(rx_index[index][19:4]);
    if (truncate) length = keep;
    for (int k = 0; k < length; k++)
      phy_queue.push_back({1'b1, k == error_at + 8, rx_bytes[offset + k]});
    for (int k = 0; k < 12; k++) phy_queue.push_back(10'd0);
  endtask

  task automatic phy_drain();
    while (phy_queue.size() != 0) @(posedge phy_rxc);
    repeat (40) @(posedge phy_rxc);
  endtask

  // REGISTER SIDE
  logic         reader_on = 1;
  logic [224:0] commands [$];
  longint       dropped_total = 0, bad_fcs_total = 0, frames_total = 0;

  assign command_read = command_valid && reader_on;

  always @(posedge clk_reg) begin
    if (command_read) commands.push_back(command_data);
    if (rx_counts_valid) begin
      dropped_total += rx_dropped_add;
      bad_fcs_total += rx_bad_fcs_add;
    end
    if (tx_counts_valid) frames_total += tx_frames_add;
  end

  // Reply FIFO model of the test: ids and the time each was accepted
  int      reply_queue [$];
  realtime reply_time  [$];

  task automatic write_reply(int id, bit first_cycle = 0);
    bit done = 0;
    realtime limit = $realtime + 100_000.0;
    if (!first_cycle) begin
      @(posedge clk_reg);
      #1;
    end
    while (!done) begin
      if ($realtime > limit) begin
        error("reply FIFO never ready");
        return;
      end
      if (reply_ready) begin
        reply_write = 1;
        reply_data  = replies[id];
        reply_queue.push_back(REPLY_BASE + id);
        reply_time.push_back($realtime);
        done = 1;
      end
      @(posedge clk_reg);
      #1;
      reply_write = 0;
    end
  endtask

  // CORRECTOR MODELS
  typedef enum int {HELD, PUBLISHED, ONWIRE, SENT, DISCARDED, RESET_WAIT} buffer_state_t;

  buffer_state_t state        [CHANNELS][2];
  int            published_id [CHANNELS][2];
  realtime       publish_time [CHANNELS][2];
  logic [1:0]    free_seen    [CHANNELS];
  logic          we_model     [CHANNELS];
  logic [8:0]    addr_model   [CHANNELS];
  logic [31:0]   data_model   [CHANNELS];
  logic [1:0]    full_model   [CHANNELS];
  logic [4:0]    meta_model   [CHANNELS][2];
  int            credit_count = 0;
  logic          rst_hist_last = 1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_corrector
    assign buffer_we[c]      = we_model[c];
    assign buffer_addr[c]    = addr_model[c];
    assign buffer_data[c]    = data_model[c];
    assign buffer_full[c]    = full_model[c];
    assign buffer_meta[c][0] = meta_model[c][0];
    assign buffer_meta[c][1] = meta_model[c][1];
  end

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      we_model[c]   = 0;
      addr_model[c] = 0;
      data_model[c] = 0;
      full_model[c] = 0;
      free_seen[c]  = 0;
      for (int i = 0; i < 2; i++) begin
        state[c][i]        = RESET_WAIT;
        published_id[c][i] = -1;
        meta_model[c][i]   = 0;
      end
    end

  // A credit may come back only for a buffer whose frame has left, was
  // dropped by a reset, or after a reset of the corrector.
  always @(posedge clk_hist) begin
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 2; i++)
        if (buffer_free[c][i] != free_seen[c][i]) begin
          free_seen[c][i] = buffer_free[c][i];
          credit_count++;
          if (rst_hist_last)
            error($sformatf("credit of channel %0d buffer %0d returned during a clk_hist reset", c, i));
          else if (state[c][i] == SENT || state[c][i] == DISCARDED || state[c][i] == RESET_WAIT)
            state[c][i] = HELD;
          else
            error($sformatf("credit of channel %0d buffer %0d returned in state %s", c, i, state[c][i].name()));
        end
    rst_hist_last = rst_hist;
  end

  // Every wait of the testbench has a limit, so a broken unit fails the test
  // at hand and the tests after it still run.
  task automatic fill(int c, int i, int id, int pause_at = -1, int pause_cycles = 0);
    realtime limit = $realtime + 300_000.0;
    while (state[c][i] != HELD && $realtime < limit) @(posedge clk_hist);
    if (state[c][i] != HELD) begin
      error($sformatf("no credit for channel %0d buffer %0d", c, i));
      return;
    end
    if (int'(trace_meta[id][8:6]) != c || int'(trace_meta[id][5]) != i)
      error($sformatf("test bug: trace %0d is not channel %0d buffer %0d", id, c, i));
    for (int k = 0; k < 256; k++) begin
      if (k == pause_at) begin
        @(posedge clk_hist);
        #1 we_model[c] = 0;
        repeat (pause_cycles) @(posedge clk_hist);
      end
      @(posedge clk_hist);
      #1;
      we_model[c]   = 1;
      addr_model[c] = {1'(i), 8'(k)};
      data_model[c] = trace_words[id*256 + k];
    end
    @(posedge clk_hist);
    #1 we_model[c] = 0;
    published_id[c][i] = id;
  endtask

  // Each channel is filled by a process of its own, buffer i with trace first_id + i. The test
  // waits on a count of these processes rather than with wait fork, because Verilator 5.046 splits
  // a process this large between a wait fork and the declaration of its trigger, and the bench
  // then fails to compile.
  int fills_running = 0;

  task automatic fill_aside(int c, logic [1:0] buffers, int first_id);
    fills_running++;
    fork
      begin
        for (int i = 0; i < 2; i++)
          if (buffers[i]) fill(c, i, first_id + i);
        fills_running--;
      end
    join_none
  endtask

  task automatic wait_fills();
    wait (fills_running == 0);
  endtask

  // Called 1 ns after a clk_hist edge
  function automatic void publish(int c, int i);
    meta_model[c][i] = trace_meta[published_id[c][i]][4:0];
    full_model[c][i] = ~full_model[c][i];
    state[c][i]        = PUBLISHED;
    publish_time[c][i] = $realtime;
  endfunction

  // PHY TRANSMIT MODEL
  logic [3:0] tx_low;
  logic       tx_enable;
  logic [7:0] frame [2000];
  int         frame_length = 0, gap = 100, frames_seen = 0;
  int         current_id = -1, last_channel = CHANNELS - 1;
  bit         expect_truncated = 0, in_frame = 0;
  realtime    frame_start, frame_end_time [128];
  int         trace_frames_seen = 0;

  // TX_CTL carries TX_EN in the high half of TXC and TX_EN xor TX_ER in the low half. A byte is
  // taken only at a falling edge that follows a rising one, because eth_txc can show a falling
  // edge at time 0 when the simulator settles it from a random start value.
  bit         tx_high_seen = 0;

  always @(posedge eth_txc) begin
    tx_low       = eth_txd;
    tx_enable    = eth_tx_ctl;
    tx_high_seen = 1;
  end

  always @(negedge eth_txc)
    if (tx_high_seen) begin
      logic [7:0] value;
      tx_high_seen = 0;
      value = {eth_txd, tx_low};
      if (eth_tx_ctl != tx_enable) error(tx_enable ? "TX_ER asserted" : "TX_ER asserted with TX_EN low");
      if (tx_enable) begin
        if (!in_frame) begin
          if (gap < 12) error($sformatf("inter-frame gap of %0d bytes", gap));
          gap_log.push_back(gap);
          in_frame     = 1;
          frame_length = 0;
          frame_start  = $realtime;
        end
        if (frame_length < 2000) frame[frame_length] = value;
        frame_length++;
        if (frame_length == 9) frame_started();
      end else begin
        if (in_frame) frame_finished();
        if (in_frame || gap < 1000) gap = in_frame ? 1 : gap + 1;
        in_frame = 0;
      end
    end

  function automatic int expected_length(int id);
    return int'(tx_index[id][15:0]);
  endfunction

  function automatic int trace_channel(int id);
    return int'(trace_meta[id][8:6]);
  endfunction

  // The arbiter of the unit decides a few cycles before the preamble, so a
  // reply accepted 400 ns before it must win and one accepted in the last
  // 100 ns cannot.
  function automatic void frame_started();
    int      candidate = -1;
    realtime oldest;
    for (int k = 0; k < 7; k++)
      if (frame[k] != 8'h55) error("bad preamble");
    if (frame[7] != 8'hD5) error("bad SFD");

    if (reply_queue.size() != 0 && reply_time[0] < $realtime - 400) begin
      current_id = reply_queue.pop_front();
      void'(reply_time.pop_front());
      return;
    end

    for (int step = 1; step <= CHANNELS && candidate < 0; step++) begin
      int c = (last_channel + step) % CHANNELS;
      for (int i = 0; i < 2; i++)
        if (state[c][i] == PUBLISHED && (candidate < 0 || publish_time[c][i] < oldest)) begin
          candidate = 2 * c + i;
          oldest    = publish_time[c][i];
        end
    end

    if (candidate >= 0) begin
      int c = candidate / 2, i = candidate % 2;
      if ($realtime - publish_time[c][i] < 30)
        error($sformatf("trace frame started %0t after its publication", $realtime - publish_time[c][i]));
      state[c][i]  = ONWIRE;
      current_id   = published_id[c][i];
      last_channel = c;
    end else if (reply_queue.size() != 0 && reply_time[0] < $realtime - 100) begin
      current_id = reply_queue.pop_front();
      void'(reply_time.pop_front());
    end else begin
      current_id = -1;
      error("frame started with nothing complete to send");
    end
  endfunction

  function automatic void frame_finished();
    int id = current_id;
    int length = frame_length - 8;
    int offset;
    int mismatches = 0;
    frames_seen++;
    if (id < 0) return;
    offset = int'(tx_index[id][39:16]);

    if (expect_truncated) begin
      expect_truncated = 0;
      if (length >= expected_length(id)) error("frame was not cut by the reset");
      for (int k = 0; k < length && k < expected_length(id); k++)
        if (frame[k+8] != tx_bytes[offset + k]) mismatches++;
      if (mismatches != 0) error($sformatf("cut frame %0d differs in %0d bytes", id, mismatches));
      if (id < REPLY_BASE) state[trace_channel(id)][int'(trace_meta[id][5])] = DISCARDED;
      return;
    end

    if (length != expected_length(id))
      error($sformatf("frame %0d has %0d bytes, expected %0d", id, length, expected_length(id)));
    if (id < REPLY_BASE) header_fields(id, offset, length);
    for (int k = 0; k < length && k < expected_length(id); k++)
      if (frame[k+8] != tx_bytes[offset + k]) begin
        if (mismatches < 4)
          error($sformatf("frame %0d byte %0d is %02x, expected %02x", id, k, frame[k+8], tx_bytes[offset + k]));
        mismatches++;
      end
    if (id < REPLY_BASE) begin
      int c = trace_channel(id), i = int'(trace_meta[id][5]);
      if (state[c][i] == ONWIRE) state[c][i] = SENT;
      trace_frames_seen++;
    end
    frame_end_time[id] = $realtime;
    sent_log.push_back(id);
  endfunction

  int sent_log [$];
  int gap_log [$];

  // TRACE HEADER FIELDS
  // Names every length, checksum and header field of a trace frame that differs, ahead of the
  // byte-level report. Offsets are from the destination MAC.
  string field_name  [20] = '{"IPv4 total length", "IPv4 checksum", "UDP length", "magic", "version",
                              "channel", "setting", "segment", "sequence", "window_start", "shots",
                              "flags", "table_id", "reserved", "dead_bins", "epoch", "triggers",
                              "background", "measured", "dark_shots"};
  int    field_start [20] = '{16, 24, 38, 42, 46, 47, 48, 49, 50, 54, 58, 62, 64, 65, 66, 68, 70, 74, 78, 82};
  int    field_bytes [20] = '{2, 2, 2, 4, 1, 1, 1, 1, 4, 4, 4, 2, 1, 1, 2, 2, 4, 4, 4, 4};

  function automatic void header_fields(int id, int offset, int length);
    for (int f = 0; f < 20; f++) begin
      logic [31:0] seen, want;
      seen = '0;
      want = '0;
      if (field_start[f] + field_bytes[f] > length) break;
      for (int k = 0; k < field_bytes[f]; k++) begin
        seen = {seen[23:0], frame[field_start[f] + k + 8]};
        want = {want[23:0], tx_bytes[offset + field_start[f] + k]};
      end
      if (seen != want)
        error($sformatf("frame %0d %s is %0h, expected %0h", id, field_name[f], seen, want));
    end
  endfunction

  // TASKS AND FUNCTIONS
  task automatic wait_frames(int count, int timeout_us = 200);
    int target = frames_seen + count;
    realtime limit = $realtime + timeout_us * 1000.0;
    while (frames_seen < target && $realtime < limit) @(posedge clk_sample);
    if (frames_seen < target) error($sformatf("timed out waiting for %0d frames", count));
  endtask

  task automatic wait_frame_start(int timeout_us = 100);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (!in_frame && $realtime < limit) @(posedge clk_sample);
    if (!in_frame) error("no frame started");
  endtask

  task automatic wait_quiet(int microseconds);
    realtime limit = $realtime + microseconds * 1000.0;
    while ($realtime < limit) @(posedge clk_sample);
  endtask

  task automatic check_all_held(string where);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 2; i++)
        if (state[c][i] != HELD)
          error($sformatf("%s: channel %0d buffer %0d is %s, credit not returned", where, c, i, state[c][i].name()));
  endtask

  task automatic release_sample();
    @(posedge clk_sample);
    #1 rst_sample = 0;
  endtask

  task automatic release_hist();
    @(posedge clk_hist);
    #1 rst_hist = 0;
  endtask

  task automatic release_reg();
    @(posedge clk_reg);
    #1 rst_reg = 0;
  endtask

  task automatic release_rx();
    @(posedge clk_rx);
    #1 rst_rx = 0;
  endtask

  task automatic expect_sent_any_order(int ids [$]);
    int remaining [$] = sent_log;
    if (sent_log.size() != ids.size())
      error($sformatf("%0d frames sent, expected %0d", sent_log.size(), ids.size()));
    foreach (ids[k]) begin
      int where [$] = remaining.find_first_index(x) with (x == ids[k]);
      if (where.size() == 0) error($sformatf("frame %0d was not sent", ids[k]));
      else remaining.delete(where[0]);
    end
  endtask

  task automatic expect_sent(int ids [$]);
    if (sent_log.size() != ids.size())
      error($sformatf("%0d frames sent, expected %0d", sent_log.size(), ids.size()));
    for (int k = 0; k < ids.size() && k < sent_log.size(); k++)
      if (sent_log[k] != ids[k]) error($sformatf("frame %0d is id %0d, expected %0d", k, sent_log[k], ids[k]));
  endtask

  // TESTS
  task automatic receive_cases();
    longint dropped = 0, bad_fcs = 0;
    int     bad_checksum = -1;
    foreach (rx_names[k])
      if (rx_names[k] == "bad_ip_checksum") bad_checksum = k;
    for (int n = 0; n < RX_CASES; n++) begin
      int     outcome = int'(rx_index[n][3:0]);
      int     requests = 1;
      int     dropped_step = outcome == 1, bad_fcs_step = outcome == 2;
      longint dropped_from, bad_fcs_from;
      if (!wanted({"rx_", rx_names[n]})) continue;
      test_begin({"rx_", rx_names[n]});
      if (n == 10) phy_quarter = 1.9998;   // -100 ppm for the second half
      commands.delete();
      dropped_from = dropped_total;
      bad_fcs_from = bad_fcs_total;
      phy_send_case(n);
      phy_drain();

      // The request is sent before and after a frame dropped for its header checksum, so no value
      // that the header sums held before the test can make both pass unless each frame clears them.
      if (rx_names[n] == "udp_request_again") begin
        if (bad_checksum < 0) $fatal(1, "test bug: no bad_ip_checksum case");
        phy_send_case(bad_checksum);
        phy_drain();
        phy_send_case(n);
        phy_drain();
        dropped_step++;
        requests = 2;
      end

      repeat (20) @(posedge clk_reg);
      if (outcome == 0) begin
        if (commands.size() != requests)
          error($sformatf("%0d commands, expected %0d", commands.size(), requests));
        else
          foreach (commands[k])
            if (commands[k] !== rx_commands[n])
              error($sformatf("command %h, expected %h", commands[k], rx_commands[n]));
      end else if (commands.size() != 0) begin
        error("frame was not dropped");
      end

      // each frame counted once, in its own counter
      if (dropped_total - dropped_from != dropped_step)
        error($sformatf("RX_DROPPED added %0d, expected %0d", dropped_total - dropped_from, dropped_step));
      if (bad_fcs_total - bad_fcs_from != bad_fcs_step)
        error($sformatf("RX_BAD_FCS added %0d, expected %0d", bad_fcs_total - bad_fcs_from, bad_fcs_step));
      dropped += dropped_step;
      bad_fcs += bad_fcs_step;
      test_end();
    end

    if (!wanted("rx_counters")) return;
    test_begin("rx_counters");
    repeat (50) @(posedge clk_reg);
    if (dropped_total != dropped) error($sformatf("dropped %0d, expected %0d", dropped_total, dropped));
    if (bad_fcs_total != bad_fcs) error($sformatf("bad FCS %0d, expected %0d", bad_fcs_total, bad_fcs));
    test_end();
  endtask

  task automatic replies_alone();
    if (wanted("tx_udp_reply")) begin
      test_begin("tx_udp_reply");
      sent_log.delete();
      write_reply(0);
      wait_frames(1, 20);
      expect_sent('{REPLY_BASE + 0});
      test_end();
    end

    if (wanted("tx_arp_reply_padded")) begin
      test_begin("tx_arp_reply_padded");
      sent_log.delete();
      write_reply(1);
      wait_frames(1, 20);
      expect_sent('{REPLY_BASE + 1});
      test_end();
    end
  endtask

  // All sixteen buffers published in one clk_hist cycle, two replies written
  // while the second trace frame is on the wire.
  task automatic traces_and_priority(int round);
    int expected [$];
    if (wanted("tx_traces_round_robin_with_reply_priority")) begin
      test_begin("tx_traces_round_robin_with_reply_priority");
      sent_log.delete();
      gap_log.delete();
      for (int c = 0; c < CHANNELS; c++) fill_aside(c, 2'b11, round * 16 + 2 * c);
      wait_fills();
      @(posedge clk_hist);
      #1;
      for (int c = 0; c < CHANNELS; c++) begin
        publish(c, 0);
        publish(c, 1);
      end
      wait_frames(1, 40);
      wait_frame_start();
      wait_quiet(1);
      write_reply(2);
      write_reply(3);
      wait_frames(17, 400);
      wait_quiet(2);
      for (int c = 0; c < CHANNELS; c++) expected.push_back(round * 16 + 2 * c);
      expected.insert(2, REPLY_BASE + 2);
      expected.insert(3, REPLY_BASE + 3);
      for (int c = 0; c < CHANNELS; c++) expected.push_back(round * 16 + 2 * c + 1);
      expect_sent(expected);
      // back to back, the gap is exactly the minimum
      for (int k = 1; k < gap_log.size(); k++)
        if (gap_log[k] != 12) error($sformatf("gap of %0d bytes before frame %0d of the round", gap_log[k], k));
      check_all_held("after the round");
      test_end();
    end
  endtask

  // While a buffer of channel 0 holds the link, another channel publishes
  // both of its buffers 1 us apart, so the one published first must leave
  // first, whichever buffer it is.
  task automatic older_buffer_first(int round);
    if (wanted("tx_older_buffer_first")) begin
      test_begin("tx_older_buffer_first");
      older_pair(0, 4, 1, round);
      older_pair(1, 6, 0, round);
      test_end();
    end
  endtask

  task automatic older_pair(int holder, int c, int older, int round);
    int holder_id = round * 16 + holder;
    int older_id  = round * 16 + 2 * c + older;
    int newer_id  = round * 16 + 2 * c + 1 - older;
    sent_log.delete();
    fork
      fill(0, holder, holder_id);
      begin
        fill(c, older, older_id);
        fill(c, 1 - older, newer_id);
      end
    join
    @(posedge clk_hist);
    #1 publish(0, holder);
    wait_frame_start();
    wait_quiet(1);
    @(posedge clk_hist);
    #1 publish(c, older);
    wait_quiet(1);
    @(posedge clk_hist);
    #1 publish(c, 1 - older);
    wait_frames(3, 60);
    wait_quiet(2);
    expect_sent('{holder_id, older_id, newer_id});
    check_all_held($sformatf("after channel %0d buffer %0d first", c, older));
  endtask

  // Channel 3 writes half a segment, stalls for 20 us with the link idle, then
  // finishes and publishes; nothing of channel 3 may leave before that.
  task automatic frame_after_completion(int id);
    if (wanted("tx_frame_never_before_complete")) begin
      test_begin("tx_frame_never_before_complete");
      sent_log.delete();
      fill(3, 0, id, 129, 1250);
      @(posedge clk_hist);
      #1 publish(3, 0);
      wait_frames(1, 40);
      expect_sent('{id});
      wait_quiet(2);
      check_all_held("after the frame");
      test_end();
    end
  endtask

  // clk_sample reset in the middle of a trace frame
  task automatic reset_sample(int round);
    if (wanted("reset_sample_mid_frame")) begin
      test_begin("reset_sample_mid_frame");
      sent_log.delete();
      for (int c = 0; c < 4; c++) fill_aside(c, 2'b11, round * 16 + 2 * c);
      fill_aside(5, 2'b01, round * 16 + 10);
      wait_fills();
      @(posedge clk_hist);
      #1;
      for (int c = 0; c < 4; c++) begin
        publish(c, 0);
        publish(c, 1);
      end
      wait_frames(1, 40);
      wait_frame_start();
      wait_quiet(3);
      write_reply(4);                       // lost with the reply FIFO
      wait_quiet(1);
      @(posedge clk_sample);
      #1 rst_sample = 1;
      expect_truncated = 1;
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < 2; i++)
          if (state[c][i] == PUBLISHED) state[c][i] = DISCARDED;
      reply_queue.delete();
      reply_time.delete();
      repeat (10) @(posedge clk_sample);
      release_sample();
      last_channel = CHANNELS - 1;
      sent_log.delete();

      // first cycles after the reset
      fork
        begin
          @(posedge clk_hist);
          #1 publish(5, 0);
        end
        write_reply(5, 1);
      join
      wait_frames(2, 40);
      wait_quiet(3);
      expect_sent_any_order('{REPLY_BASE + 5, round * 16 + 10});
      check_all_held("after the reset");
      test_end();
    end
  endtask

  // clk_hist reset in the middle of the third trace frame
  task automatic reset_hist(int round);
    int on_wire;
    int start = last_channel;
    if (wanted("reset_hist_mid_frame")) begin
      test_begin("reset_hist_mid_frame");
      sent_log.delete();
      for (int c = 0; c < CHANNELS; c++) fill_aside(c, 2'b11, round * 16 + 2 * c);
      wait_fills();
      @(posedge clk_hist);
      #1;
      for (int c = 0; c < CHANNELS; c++) begin
        publish(c, 0);
        publish(c, 1);
      end
      wait_frames(2, 40);
      wait_frame_start();
      wait_quiet(3);
      on_wire = current_id;
      @(posedge clk_hist);
      #1 rst_hist = 1;
      credit_count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        full_model[c] = 2'b00;               // the corrector clears its toggles
        meta_model[c] = '{5'h1F, 5'h1F};
        for (int i = 0; i < 2; i++)
          if (state[c][i] == PUBLISHED)  state[c][i] = DISCARDED;
          else if (state[c][i] == HELD)  state[c][i] = RESET_WAIT;
      end
      repeat (6) @(posedge clk_hist);
      release_hist();

      // Buffers not on the wire come back in the first cycle after the reset
      repeat (2) @(posedge clk_hist);
      #1;
      if (credit_count != 2 * CHANNELS - 1)
        error($sformatf("%0d credits in the first cycle after the reset, expected %0d", credit_count, 2 * CHANNELS - 1));
      wait_frames(1, 20);
      wait_quiet(3);
      expect_sent('{round * 16 + 2 * ((start + 1) % CHANNELS), round * 16 + 2 * ((start + 2) % CHANNELS), on_wire});
      if (on_wire != round * 16 + 2 * ((start + 3) % CHANNELS)) error("unexpected frame on the wire at the reset");
      if (credit_count != 2 * CHANNELS) error($sformatf("%0d credits after the reset, expected 16", credit_count));
      check_all_held("after the reset");

      // The corrector uses its credits at once
      for (int c = 0; c < CHANNELS; c++) fill_aside(c, 2'b10, (round + 1) * 16 + 2 * c);
      wait_fills();
      @(posedge clk_hist);
      #1;
      for (int c = 0; c < CHANNELS; c++) publish(c, 1);
      wait_frames(8, 200);
      wait_quiet(2);
      check_all_held("after the frames");
      test_end();
    end
  endtask

  task automatic reset_rx();
    if (wanted("reset_rx_drops_unread_command")) begin
      test_begin("reset_rx_drops_unread_command");
      reader_on = 0;
      commands.delete();
      phy_send_case(0);
      phy_drain();
      repeat (10) @(posedge clk_reg);
      if (!command_valid) error("command did not arrive");
      @(posedge clk_rx);
      #1 rst_rx = 1;
      repeat (4) @(posedge clk_rx);
      release_rx();
      repeat (20) @(posedge clk_reg);
      if (command_valid) error("command written before the reset is still readable");
      reader_on = 1;
      repeat (20) @(posedge clk_reg);
      if (commands.size() != 0) error("stale command read");
      test_end();
    end

    // The cut frame and its tail, which is still on the pads when the reset ends, are dropped
    // without being counted.
    if (wanted("reset_rx_mid_frame")) begin
      longint dropped_from, bad_fcs_from;
      test_begin("reset_rx_mid_frame");
      commands.delete();
      repeat (50) @(posedge clk_reg);
      dropped_from = dropped_total;
      bad_fcs_from = bad_fcs_total;
      phy_send_case(0);
      repeat (30) @(posedge phy_rxc);
      #1 rst_rx = 1;
      repeat (4) @(posedge phy_rxc);
      #1 rst_rx = 0;
      phy_drain();
      repeat (50) @(posedge clk_reg);
      if (commands.size() != 0) error("frame cut by the reset was accepted");
      if (dropped_total != dropped_from)
        error($sformatf("RX_DROPPED added %0d for the cut frame", dropped_total - dropped_from));
      if (bad_fcs_total != bad_fcs_from)
        error($sformatf("RX_BAD_FCS added %0d for the cut frame", bad_fcs_total - bad_fcs_from));
      test_end();
    end

    if (wanted("reset_rx_frame_in_first_cycle")) begin
      test_begin("reset_rx_frame_in_first_cycle");
      commands.delete();
      @(posedge phy_rxc);
      #1 rst_rx = 1;
      repeat (4) @(posedge phy_rxc);
      #1 rst_rx = 0;
      phy_send_case(1);
      phy_drain();
      repeat (20) @(posedge clk_reg);
      if (commands.size() != 1 || commands[0] !== rx_commands[1]) error("frame after the reset was lost");
      test_end();
    end
  endtask

  task automatic reset_reg(int round);
    if (wanted("reset_reg_drops_unread_command")) begin
      test_begin("reset_reg_drops_unread_command");
      reader_on = 0;
      commands.delete();
      phy_send_case(2);
      phy_drain();
      repeat (10) @(posedge clk_reg);
      if (!command_valid) error("command did not arrive");
      @(posedge clk_reg);
      #1 rst_reg = 1;
      repeat (4) @(posedge clk_reg);
      release_reg();
      reader_on = 1;
      repeat (40) @(posedge clk_reg);
      if (commands.size() != 0) error("stale command read after the reset");
      test_end();
    end

    // The reply FIFO is reset as a unit, so it refuses writes until both
    // sides have finished their reset; the write is retried until taken.
    if (wanted("reset_reg_reply_in_first_cycle")) begin
      test_begin("reset_reg_reply_in_first_cycle");
      sent_log.delete();
      @(posedge clk_reg);
      #1 rst_reg = 1;
      repeat (4) @(posedge clk_reg);
      @(posedge clk_reg);
      #1;
      rst_reg = 0;
      if (reply_ready) error("reply FIFO ready in the first cycle after the reset");
      write_reply(0, 1);
      wait_frames(1, 20);
      wait_quiet(2);
      expect_sent('{REPLY_BASE + 0});
      test_end();
    end

    if (wanted("reset_reg_leaves_trace_frame")) begin
      test_begin("reset_reg_leaves_trace_frame");
      sent_log.delete();
      fill(6, 0, round * 16 + 12);
      @(posedge clk_hist);
      #1 publish(6, 0);
      wait_frame_start();
      wait_quiet(2);
      @(posedge clk_reg);
      #1 rst_reg = 1;
      repeat (4) @(posedge clk_reg);
      release_reg();
      wait_frames(1, 40);
      wait_quiet(2);
      expect_sent('{round * 16 + 12});
      check_all_held("after the frame");
      test_end();
    end
  endtask

  // FRAME BUFFER READ LATENCY
  // The packetizer answers a read address with the word three clk_sample
  // edges later, two in the block RAM and one after the channel mux, and the
  // mux takes the select of the edge before the answer. Every answer is
  // compared with the bench's own image of the buffers, for words written
  // at least 40 ns before their address was presented.
  logic [31:0]         buffer_image [CHANNELS][512];
  realtime             buffer_written [CHANNELS][512];
  logic [CHANNELS-1:0] select_seen [4];
  logic [8:0]          address_seen [4];
  realtime             address_time [4];
  bit                  reset_seen [4];
  int                  read_checks = 0, read_errors = 0;
  string               read_error_text [$];

  initial
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < 512; w++) buffer_written[c][w] = -1.0;

  always @(posedge clk_hist)
    for (int c = 0; c < CHANNELS; c++)
      if (buffer_we[c]) begin
        buffer_image[c][buffer_addr[c]]   = buffer_data[c];
        buffer_written[c][buffer_addr[c]] = rst_hist ? -1.0 : $realtime;
      end

  always @(posedge clk_sample) begin
    logic [31:0] want;
    bit          known;
    realtime     written;
    for (int k = 3; k > 0; k--) begin
      select_seen[k]  = select_seen[k-1];
      address_seen[k] = address_seen[k-1];
      address_time[k] = address_time[k-1];
      reset_seen[k]   = reset_seen[k-1];
    end
    select_seen[0]  = dut.frames.read_select;
    address_seen[0] = dut.frames.read_addr;
    address_time[0] = $realtime;
    reset_seen[0]   = rst_sample;
    known = !(reset_seen[0] || reset_seen[1] || reset_seen[2] || reset_seen[3]) && address_time[3] > 0;
    want = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (known && select_seen[1][c]) begin
        written = buffer_written[c][address_seen[3]];
        if (written < 0 || written > address_time[3] - 40.0) known = 0;
        else want |= buffer_image[c][address_seen[3]];
      end
    if (known) begin
      read_checks++;
      if (dut.frames.read_data !== want) begin
        read_errors++;
        if (read_error_text.size() < 8)
          read_error_text.push_back($sformatf("%0t: word %h for address %0d of select %b, expected %h",
                                              $realtime, dut.frames.read_data, address_seen[3],
                                              select_seen[1], want));
      end
    end
  end

  // Two frames of its own, so the check has reads when it runs alone.
  task automatic read_latency();
    if (wanted("frame_buffer_read_latency")) begin
      test_begin("frame_buffer_read_latency");
      sent_log.delete();
      fill(0, 0, 48);
      fill(3, 1, 55);
      @(posedge clk_hist);
      #1 publish(0, 0);
      publish(3, 1);
      wait_frames(2, 60);
      wait_quiet(2);
      expect_sent_any_order('{48, 55});
      foreach (read_error_text[index]) error(read_error_text[index]);
      if (read_errors != 0 || read_checks < 1000)
        error($sformatf("%0d of %0d buffer reads answered with the wrong word", read_errors, read_checks));
      $display("frame buffer reads checked: %0d, wrong: %0d", read_checks, read_errors);
      test_end();
    end
  endtask

  // NEXT DWELL
  task automatic fill_both(int c, int first_id);
    fill(c, 0, first_id + 2 * c);
    fill(c, 1, first_id + 2 * c + 1);
  endtask

  // Between dwells the snapshot and the background words change. Every buffer is published again
  // under the new ones, and each header must carry them, not a copy kept from the dwell before.
  task automatic next_dwell_headers();
    int expected [$];
    if (wanted("tx_trace_header_next_dwell")) begin
      test_begin("tx_trace_header_next_dwell");
      sent_log.delete();
      wait_quiet(2);
      check_all_held("before the next dwell");
      @(posedge clk_sample);
      #1 next_dwell = 1;
      fork
        fill_both(0, NEXT_DWELL);
        fill_both(1, NEXT_DWELL);
        fill_both(2, NEXT_DWELL);
        fill_both(3, NEXT_DWELL);
        fill_both(4, NEXT_DWELL);
        fill_both(5, NEXT_DWELL);
        fill_both(6, NEXT_DWELL);
        fill_both(7, NEXT_DWELL);
      join
      @(posedge clk_hist);
      #1;
      for (int c = 0; c < CHANNELS; c++) begin
        publish(c, 0);
        publish(c, 1);
      end
      for (int i = 0; i < 2; i++)
        for (int step = 1; step <= CHANNELS; step++)
          expected.push_back(NEXT_DWELL + 2 * ((last_channel + step) % CHANNELS) + i);
      wait_frames(16, 400);
      wait_quiet(2);
      expect_sent(expected);
      check_all_held("after the frames");
      test_end();
    end
  endtask

  // MAIN
  initial begin
    string dir;
    if (!$value$plusargs("cases=%s", dir)) $fatal(1, "missing +cases=<dir>");
    if (!$value$plusargs("tests=%s", selection)) selection = "";
    $readmemh({dir, "/config.memh"}, cfg);
    $readmemh({dir, "/snapshot.memh"}, snap);
    $readmemh({dir, "/snapshot_next.memh"}, snap_next);
    $readmemh({dir, "/background.memh"}, background);
    $readmemh({dir, "/background_next.memh"}, background_next);
    $readmemh({dir, "/trace_meta.memh"}, trace_meta);
    $readmemh({dir, "/trace_words.memh"}, trace_words);
    $readmemh({dir, "/replies.memh"}, replies);
    $readmemh({dir, "/tx_index.memh"}, tx_index);
    $readmemh({dir, "/tx_bytes.memh"}, tx_bytes);
    $readmemh({dir, "/rx_index.memh"}, rx_index);
    $readmemh({dir, "/rx_bytes.memh"}, rx_bytes);
    $readmemh({dir, "/rx_commands.memh"}, rx_commands);
    begin
      int file;
      file = $fopen({dir, "/rx_names.txt"}, "r");
      if (file == 0) $fatal(1, "missing rx_names.txt");
      for (int n = 0; n < RX_CASES; n++) void'($fscanf(file, "%s", rx_names[n]));
      $fclose(file);
    end

    // power-up
    repeat (5) @(posedge clk_reg);
    fork
      release_sample();
      release_hist();
      release_reg();
      release_rx();
    join
    wait_quiet(2);

    test_begin("credits_after_power_up");
    check_all_held("after power-up");
    test_end();

    receive_cases();
    replies_alone();
    traces_and_priority(0);
    frame_after_completion(22);
    older_buffer_first(3);
    reset_sample(1);
    reset_hist(2);
    reset_rx();
    reset_reg(1);

    // A reply and a trace frame, so the count must tell them apart
    if (wanted("frames_sent_counter")) begin
      test_begin("frames_sent_counter");
      sent_log.delete();
      fork
        wait_frames(2, 40);
        begin
          write_reply(0);
          fill(7, 0, 14);
          @(posedge clk_hist);
          #1 publish(7, 0);
        end
      join
      wait_quiet(2);
      expect_sent_any_order('{REPLY_BASE + 0, 14});
      repeat (50) @(posedge clk_reg);
      if (frames_total != trace_frames_seen)
        error($sformatf("FRAMES_SENT added %0d, monitor saw %0d trace frames", frames_total, trace_frames_seen));
      test_end();
    end

    read_latency();
    next_dwell_headers();

    test_begin("no_error_outside_tests");
    if (stray_errors != 0)
      error($sformatf("%0d errors outside any test, the first at %s", stray_errors, first_stray));
    test_end();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: global time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
