// Register bus testbench: replay rule, epoch, register map, commits and status read across clocks.
`timescale 1ps/1ps
module reg_bus_tb;

  import otdr_pkg::*;
  import sched_pkg::*;

  // CLOCKS
  logic clk_reg = 1'b0, clk_sample = 1'b0;
  always #10000 clk_reg = ~clk_reg;
  always begin
    #(3950 + $urandom_range(0, 100)) clk_sample = ~clk_sample;
  end

  // RESETS
  logic reset_reg_request = 1'b1, reset_sample_request = 1'b1;
  logic rst_reg, rst_sample;
  logic [3:0] reset_request;

  reset_sync reset_reg (.clk(clk_reg), .rst_in(reset_reg_request || reset_request[3]), .rst_out(rst_reg));
  reset_sync reset_sample (.clk(clk_sample), .rst_in(reset_sample_request), .rst_out(rst_sample));

  // DUT AND ITS CROSSINGS
  logic         command_valid = 1'b0, command_read;
  logic [224:0] command_data = '0;
  logic         reply_write, reply_ready = 1'b1;
  logic [256:0] reply_data;
  logic [47:0]  head_mac, host_mac;
  logic [31:0]  head_ip, host_ip;
  logic [15:0]  trace_port, host_port, epoch;
  logic         rx_counts_valid = 1'b0, tx_counts_valid = 1'b0;
  logic [15:0]  rx_dropped_add = '0, rx_bad_fcs_add = '0, tx_frames_add = '0;
  logic         config_offer, config_ready, config_arrived;
  sched_config_t config_staged, config_committed;
  logic         config_pending = 1'b0;
  logic         status_ask, status_ask_ready, status_asked, status_answer_offer, status_answer_ready;
  logic         status_answered;
  logic [7:0]   status_question, status_question_sample;
  logic [127:0] status_select, status_select_sample;
  logic [31:0]  status_answer, status_answer_sample;
  logic         arm, arm_request, run, heartbeat;
  logic [15:0]  heartbeat_ms;
  logic         periph_access, periph_write, periph_done;
  logic [11:2]  periph_address;
  logic [31:0]  periph_write_data, periph_read_data;
  logic [1:0]   periph_outcome;

  reg_bus #(.RESET_DELAY(64)) dut (
    .clk(clk_reg), .rst(rst_reg),
    .command_valid, .command_data, .command_read, .reply_write, .reply_data, .reply_ready,
    .head_mac, .head_ip, .trace_port, .host_mac, .host_ip, .host_port, .epoch,
    .rx_counts_valid, .rx_dropped_add, .rx_bad_fcs_add, .tx_counts_valid, .tx_frames_add,
    .config_offer, .config_staged, .config_ready, .config_pending, .running(1'b0),
    .status_ask, .status_question, .status_select, .status_ask_ready, .status_answered, .status_answer,
    .pll_lock(1'b1), .fault_latched(1'b0), .armed(1'b0), .fault_causes(4'b0000),
    .oscillator_stopped(1'b0),
    .arm, .arm_request, .run, .heartbeat_ms, .heartbeat,
    .periph_access, .periph_write, .periph_address, .periph_write_data,
    .periph_done, .periph_read_data, .periph_outcome,
    .reset_request
  );

  cdc_handshake #(.WIDTH(CONFIG_BITS), .INIT(CONFIG_RESET), .SOURCE_HOLDS(1'b1)) config_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(config_offer), .src_data(config_staged),
    .src_ready(config_ready),
    .dst_clk(clk_sample), .dst_rst(rst_sample), .dst_valid(config_arrived), .dst_data(config_committed)
  );

  cdc_handshake #(.WIDTH(136)) question_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(status_ask), .src_data({status_select, status_question}),
    .src_ready(status_ask_ready),
    .dst_clk(clk_sample), .dst_rst(rst_sample), .dst_valid(status_asked),
    .dst_data({status_select_sample, status_question_sample})
  );

  cdc_handshake #(.WIDTH(32)) answer_crossing (
    .src_clk(clk_sample), .src_rst(rst_sample), .src_valid(status_answer_offer),
    .src_data(status_answer_sample), .src_ready(status_answer_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(status_answered), .dst_data(status_answer)
  );

  // clk_sample SOURCES
  logic                      missed_event = 1'b0, extended_event = 1'b0;
  logic [CHAINS-1:0][7:0]    table_id;
  logic [CHAINS-1:0][2:0]    table_status;
  logic [CHAINS-1:0][31:0]   cal_batches;
  logic [CHANNELS-1:0][31:0] outside = '0, hits = '0, prerolls = '0, dropped = '0;

  status_sample status (
    .clk(clk_sample), .rst(rst_sample),
    .asked(status_asked), .question(status_question_sample), .select(status_select_sample),
    .answer_offer(status_answer_offer), .answer(status_answer_sample), .answer_ready(status_answer_ready),
    .dwell_sequence(32'd77), .missed_event, .extended_event,
    .table_id, .table_status, .cal_batches, .outside, .hits, .prerolls, .dropped
  );

  // CONTROL BLOCK PORT
  // Answers `port_latency` cycles after the access edge with `port_data` and `port_outcome`. The
  // read data is valid with done and one cycle after, as the port promises, and noise otherwise.
  int          port_latency = 3, port_accesses = 0, port_remaining = 0, port_changes = 0;
  logic [31:0] port_data = 32'h1234_5678;
  logic [1:0]  port_outcome = 2'd0;
  logic        port_write;
  logic [11:2] port_address;
  logic [31:0] port_write_data;
  bit          port_answered = 1'b0;

  always @(posedge clk_reg) begin
    bit answering;
    answering = 1'b0;
    if (rst_reg) begin
      port_remaining = 0;
    end else begin
      if (port_remaining > 0) begin
        if (periph_write !== port_write || periph_address !== port_address || periph_write_data !== port_write_data)
          port_changes++;
        port_remaining--;
        answering = port_remaining == 0;
      end
      if (periph_access) begin
        port_accesses++;
        port_write      = periph_write;
        port_address    = periph_address;
        port_write_data = periph_write_data;
        if (port_latency <= 1) answering = 1'b1;
        else port_remaining = port_latency - 1;
      end
    end
    periph_done <= answering;
    if (answering) begin
      periph_read_data <= port_data;
      periph_outcome   <= port_outcome;
    end else if (!port_answered) begin
      periph_read_data <= $urandom;
      periph_outcome   <= 2'($urandom);
    end
    port_answered = answering;
  end

  // BOOKKEEPING
  int passed = 0, failed = 0, scenario_errors = 0;

  task automatic fail(string message);
    if (scenario_errors < 20) $display("ERROR %0t: %s", $time, message);
    scenario_errors++;
  endtask

  task automatic finish_scenario(string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, scenario_errors);
    end
    scenario_errors = 0;
  endtask

  int heartbeats = 0, deliveries = 0;
  int guard_limits [3] = '{4, 9, 19};    // largest SYNC_GUARD at B = 32, 16 and 8
  always @(posedge clk_reg) if (heartbeat) heartbeats++;
  always @(posedge clk_sample) if (config_arrived) deliveries++;

  // STAGED SET AT THE CROSSING'S LOADS
  // The crossing reads config_staged without a copy, on the rule that config_staged keeps its
  // value from the edge that offers it until the request falls, so each such edge is checked here.
  int            staged_loads = 0, staged_changes = 0;
  bit            loading = 1'b0;
  sched_config_t staged_before;

  function automatic string staged_difference(sched_config_t earlier, sched_config_t later);
    string fields;
    fields = "";
    if (earlier.trig_period !== later.trig_period) fields = {fields, " TRIG_PERIOD"};
    if (earlier.trig_width !== later.trig_width)   fields = {fields, " TRIG_WIDTH"};
    if (earlier.sync_lag !== later.sync_lag)       fields = {fields, " SYNC_LAG"};
    if (earlier.sync_guard !== later.sync_guard)   fields = {fields, " SYNC_GUARD"};
    if (earlier.dwell_shots !== later.dwell_shots) fields = {fields, " DWELL_SHOTS"};
    if (earlier.setting !== later.setting)         fields = {fields, " setting"};
    if (earlier.dark_interval !== later.dark_interval) fields = {fields, " DARK_INTERVAL"};
    for (int c = 0; c < CHANNELS; c++)
      if (earlier.channel[c] !== later.channel[c]) fields = {fields, $sformatf(" channel %0d", c)};
    return fields;
  endfunction

  always @(posedge clk_reg) begin
    if (loading) begin
      staged_loads++;
      if (config_staged !== staged_before) begin
        staged_changes++;
        fail($sformatf("config_staged changed while the crossing held it:%s",
                       staged_difference(staged_before, config_staged)));
      end
    end
    loading       = (config_offer && config_ready) || config_crossing.request;
    staged_before = config_staged;
  end

  // HOST
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_99;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] epoch;
    logic [15:0] sequence_number;
    logic [31:0] address;
    logic [31:0] data;
    logic [7:0]  status;
    logic [159:0] bytes;
    logic [256:0] word;
  } reply_t;

  reply_t last_reply;
  bit     reply_seen = 1'b0;

  always @(posedge clk_reg)
    if (reply_write) begin
      last_reply.word            = reply_data;
      last_reply.bytes           = reply_data[159:0];
      last_reply.opcode          = reply_data[135:128];
      last_reply.epoch           = reply_data[127:112];
      last_reply.sequence_number = reply_data[111:96];
      last_reply.address         = reply_data[95:64];
      last_reply.data            = reply_data[63:32];
      last_reply.status          = reply_data[31:24];
      reply_seen = 1'b1;
    end

  // Sends one request and waits for its reply; gives up after 2,000 cycles.
  task automatic request(input logic [7:0] opcode, input logic [15:0] request_epoch,
                         input logic [15:0] sequence_number, input logic [31:0] address,
                         input logic [31:0] data, output reply_t reply, input logic [15:0] port = 16'd40000);
    int cycles;
    @(negedge clk_reg);
    command_data  = {1'b0, HOST_MAC, HOST_IP, port, 16'h4F54, 8'd1, opcode, request_epoch,
                     sequence_number, address, data};
    command_valid = 1'b1;
    reply_seen    = 1'b0;
    do @(posedge clk_reg); while (!command_read);
    @(negedge clk_reg);
    command_valid = 1'b0;
    cycles = 0;
    while (!reply_seen && cycles < 2000) begin
      @(posedge clk_reg);
      cycles++;
    end
    #1;
    if (!reply_seen) fail($sformatf("no reply to sequence %0d", sequence_number));
    reply = last_reply;
    if (reply_seen && reply.word[256:160] !== {1'b0, HOST_MAC, HOST_IP, port})
      fail("reply not addressed to the requester");
  endtask

  task automatic expect_reply(reply_t reply, logic [7:0] status, logic [31:0] data, string what);
    if (reply.status !== status || reply.data !== data)
      fail($sformatf("%s: status %0d data %h, expected %0d %h", what, reply.status, reply.data, status, data));
  endtask

  logic [15:0] head_epoch;
  logic [15:0] next_sequence;

  task automatic open_session(logic [15:0] sequence_number);
    reply_t reply;
    request(8'd4, 16'hDEAD, sequence_number, '0, '0, reply);
    expect_reply(reply, 8'd0, 32'(epoch), "open");
    head_epoch    = reply.data[15:0];
    next_sequence = sequence_number + 1'b1;
  endtask

  task automatic read_register(logic [31:0] address, output reply_t reply);
    request(8'd1, head_epoch, next_sequence, address, '0, reply);
    next_sequence++;
  endtask

  task automatic write_register(logic [31:0] address, logic [31:0] data, output reply_t reply);
    request(8'd2, head_epoch, next_sequence, address, data, reply);
    next_sequence++;
  endtask

  task automatic add_rx_dropped(int count);
    @(negedge clk_reg);
    rx_dropped_add  = 16'(count);
    rx_counts_valid = 1'b1;
    @(negedge clk_reg);
    rx_counts_valid = 1'b0;
  endtask

  // BACKGROUND REGISTERS
  // The bench keeps its own copy of what was written, cut to the register widths, and of the set
  // that the last accepted COMMIT took.
  localparam logic [31:0] DARK_INTERVAL_ADDRESS = 32'h0038;

  logic [31:0] background_values [CHANNELS] = '{
    32'h3727_C5AC, 32'h3851_B717, 32'h3983_126F, 32'h3A83_126F,
    32'h3650_0998, 32'h38A1_7B0F, 32'h3CA3_D70A, 32'h3FC0_0000};
  logic [CHANNELS-1:0] measured_channels = 8'b0000_1001;

  // Negative (-1.0, -0.0, the smallest negative normal, -Inf), subnormal (smallest and largest),
  // +Inf and NaN (quiet and signalling)
  logic [31:0] refused_backgrounds [9] = '{
    32'hBF80_0000, 32'h8000_0000, 32'h8080_0000, 32'hFF80_0000,
    32'h0000_0001, 32'h007F_FFFF, 32'h7F80_0000, 32'h7FC0_0000, 32'h7F80_0001};

  logic [3:0]                dark_interval_written = '0, dark_interval_taken = '0;
  logic [CHANNELS-1:0][31:0] background_written = '0, background_taken = '0;
  logic [CHANNELS-1:0]       source_written = '0, source_taken = '0;

  function automatic logic [31:0] background_address(int channel);
    return 32'h1000 + 32'h100 * channel + 32'h28;
  endfunction

  function automatic logic [31:0] source_address(int channel);
    return 32'h1000 + 32'h100 * channel + 32'h2C;
  endfunction

  task automatic write_dark_interval(logic [31:0] data);
    reply_t reply;
    write_register(DARK_INTERVAL_ADDRESS, data, reply);
    expect_reply(reply, 8'd0, 32'd0, $sformatf("DARK_INTERVAL write of %h", data));
    dark_interval_written = data[3:0];
  endtask

  task automatic write_background(int channel, logic [31:0] data);
    reply_t reply;
    write_register(background_address(channel), data, reply);
    expect_reply(reply, 8'd0, 32'd0, $sformatf("BACKGROUND write of %h to channel %0d", data, channel));
    background_written[channel] = data;
  endtask

  task automatic write_source(int channel, logic [31:0] data);
    reply_t reply;
    write_register(source_address(channel), data, reply);
    expect_reply(reply, 8'd0, 32'd0, $sformatf("BACKGROUND_SOURCE write of %h to channel %0d", data, channel));
    source_written[channel] = data[0];
  endtask

  task automatic expect_background_reads(string when);
    reply_t reply;
    read_register(DARK_INTERVAL_ADDRESS, reply);
    expect_reply(reply, 8'd0, 32'(dark_interval_written), {"DARK_INTERVAL ", when});
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(background_address(c), reply);
      expect_reply(reply, 8'd0, background_written[c], $sformatf("BACKGROUND of channel %0d %s", c, when));
      read_register(source_address(c), reply);
      expect_reply(reply, 8'd0, 32'(source_written[c]),
                   $sformatf("BACKGROUND_SOURCE of channel %0d %s", c, when));
    end
  endtask

  task automatic expect_background_staged(string when);
    if (config_staged.dark_interval !== dark_interval_taken)
      fail($sformatf("config_staged DARK_INTERVAL %0d %s, expected %0d", config_staged.dark_interval, when,
                     dark_interval_taken));
    for (int c = 0; c < CHANNELS; c++) begin
      if (config_staged.channel[c].background !== background_taken[c])
        fail($sformatf("config_staged BACKGROUND of channel %0d is %h %s, expected %h", c,
                       config_staged.channel[c].background, when, background_taken[c]));
      if (config_staged.channel[c].background_source !== source_taken[c])
        fail($sformatf("config_staged BACKGROUND_SOURCE of channel %0d is %b %s, expected %b", c,
                       config_staged.channel[c].background_source, when, source_taken[c]));
    end
  endtask

  // COMMIT with the given outcome. An accepted set must reach config_staged and be delivered once,
  // a refused one must leave both alone, and STATUS[5] must tell which.
  task automatic commit_expect(logic [7:0] status, string what, bit settle = 1'b1);
    reply_t        reply;
    sched_config_t staged_earlier;
    int            deliveries_earlier;
    if (settle) repeat (2) @(posedge clk_reg);
    staged_earlier     = config_staged;
    deliveries_earlier = deliveries;
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, status, 32'd0, $sformatf("COMMIT %s", what));
    if (reply.status == 8'd0) begin
      dark_interval_taken = dark_interval_written;
      background_taken    = background_written;
      source_taken        = source_written;
    end
    repeat (20) @(posedge clk_sample);
    expect_background_staged($sformatf("after the COMMIT %s", what));
    if (reply.status == 8'd0) begin
      if (deliveries != deliveries_earlier + 1)
        fail($sformatf("%0d deliveries after the COMMIT %s", deliveries - deliveries_earlier, what));
      else if (config_committed !== config_staged)
        fail($sformatf("delivered set differs from config_staged after the COMMIT %s", what));
    end else begin
      if (config_staged !== staged_earlier)
        fail($sformatf("refused COMMIT %s changed config_staged:%s", what,
                       staged_difference(staged_earlier, config_staged)));
      if (deliveries != deliveries_earlier) fail($sformatf("refused COMMIT %s delivered a set", what));
    end
    read_register(32'h0014, reply);
    if (reply.data[5] !== (status == 8'd7))
      fail($sformatf("STATUS[5] is %b after the COMMIT %s", reply.data[5], what));
  endtask

  // SCENARIOS
  initial begin
    reply_t reply, first, again;
    int     count_before;

    for (int n = 0; n < CHAINS; n++) begin
      table_id[n]     = 8'(16 * n + 1);
      table_status[n] = 3'(n);
      cal_batches[n]  = 32'(1000 + n);
    end
    repeat (3) @(negedge clk_reg);
    reset_reg_request = 1'b0;
    reset_sample_request = 1'b0;
    repeat (5) @(negedge clk_reg);

    // OPEN AND PLAIN READS
    open_session(16'd5);
    if (head_epoch !== 16'd1) fail("epoch is not 1 after configuration");
    read_register(32'h0000, reply);
    expect_reply(reply, 8'd0, 32'h4F54_4452, "ID");
    if (reply.opcode !== 8'h81 || reply.epoch !== head_epoch || reply.sequence_number !== 16'd6 ||
        reply.address !== 32'h0000 || reply.bytes[23:0] !== '0)
      fail("reply bytes are not the request with opcode | 0x80");
    read_register(32'h0004, reply);
    expect_reply(reply, 8'd0, 32'h0001_0001, "VERSION");
    read_register(32'h0020, reply);
    expect_reply(reply, 8'd0, 32'd12500, "TRIG_PERIOD reset value");
    if (host_mac !== HOST_MAC || host_ip !== HOST_IP || host_port !== 16'd40000)
      fail("host address not taken from the last executed request");
    finish_scenario("open, reads, reply format and host address");

    // BACKGROUND REGISTERS AT RESET
    expect_background_reads("at reset");
    finish_scenario("DARK_INTERVAL, BACKGROUND and BACKGROUND_SOURCE read their reset values");

    // REPLAY RULE: 17 executed, reply lost, heartbeat 18, retry 17 refused
    open_session(16'd16);
    add_rx_dropped(5);
    count_before = heartbeats;
    request(8'd1, head_epoch, 16'd17, 32'h0050, '0, reply);   // RX_DROPPED, clears on read
    expect_reply(reply, 8'd0, 32'd5, "request 17");
    add_rx_dropped(3);
    request(8'd3, head_epoch, 16'd18, '0, '0, reply);
    expect_reply(reply, 8'd0, 32'd0, "heartbeat 18");
    request(8'd1, head_epoch, 16'd17, 32'h0050, '0, reply);
    expect_reply(reply, 8'd3, 32'd18, "retry 17 after 18");
    request(8'd1, head_epoch, 16'd19, 32'h0050, '0, reply);
    expect_reply(reply, 8'd0, 32'd3, "request 19 sees the count not cleared by the retry");
    if (heartbeats - count_before != 3) fail($sformatf("%0d heartbeats for 3 executed requests", heartbeats - count_before));
    finish_scenario("request 17 retried after heartbeat 18 is refused, not executed");

    // REPEATED REQUEST GETS THE STORED REPLY
    add_rx_dropped(7);
    request(8'd1, head_epoch, 16'd20, 32'h0050, '0, first);
    add_rx_dropped(2);
    count_before = heartbeats;
    request(8'd1, head_epoch, 16'd20, 32'h0050, '0, again);
    if (again.bytes !== first.bytes) fail("replayed reply differs from the stored one");
    if (heartbeats != count_before) fail("a replay counted as a heartbeat");
    request(8'd1, head_epoch, 16'd21, 32'h0050, '0, reply);
    expect_reply(reply, 8'd0, 32'd2, "read after the replay");
    request(8'd1, head_epoch, 16'd40, 32'h0050, '0, reply);
    expect_reply(reply, 8'd3, 32'd21, "sequence far ahead");
    request(8'd1, head_epoch ^ 16'h0100, 16'd22, 32'h0000, '0, reply);
    expect_reply(reply, 8'd2, 32'(head_epoch), "wrong epoch");
    next_sequence = 16'd22;
    finish_scenario("replay byte for byte, BAD_SEQUENCE and BAD_EPOCH");

    // MAP ERRORS AND ARP
    read_register(32'h0058, reply);
    expect_reply(reply, 8'd4, 32'd0, "no register");
    read_register(32'h0002, reply);
    expect_reply(reply, 8'd4, 32'd0, "unaligned");
    write_register(32'h0000, 32'd1, reply);
    expect_reply(reply, 8'd4, 32'd0, "write to ID");
    request(8'd9, head_epoch, next_sequence, '0, '0, reply);
    next_sequence++;
    expect_reply(reply, 8'd6, 32'd0, "unknown opcode");
    @(negedge clk_reg);
    command_data  = {1'b1, HOST_MAC, HOST_IP, 16'd0, 128'd0};
    command_valid = 1'b1;
    reply_seen    = 1'b0;
    do @(posedge clk_reg); while (!command_read);
    @(negedge clk_reg);
    command_valid = 1'b0;
    repeat (10) @(posedge clk_reg);
    if (!reply_seen || last_reply.word[256] !== 1'b1 || last_reply.word[255:176] !== {HOST_MAC, HOST_IP})
      fail("ARP request not answered to its sender");
    finish_scenario("BAD_ADDRESS, BAD_OPCODE and ARP replies");

    // STAGED SET AND COMMIT
    count_before = deliveries;
    write_register(32'h0020, 32'd20000, reply);
    write_register(32'h1300, 32'd40, reply);               // channel 3 WIN_FIRST
    write_register(32'h1304, 32'd400, reply);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT");
    repeat (20) @(posedge clk_sample);
    if (deliveries != count_before + 1) fail("committed set not delivered once");
    if (config_committed.trig_period !== 24'd20000 || config_committed.channel[3].win_first !== 24'd40 ||
        config_committed.channel[3].win_last !== 24'd400)
      fail("delivered set differs from the staged one");
    config_pending = 1'b1;                                  // scheduler holds it until a boundary
    repeat (4) @(posedge clk_reg);
    write_register(32'h0024, 32'd6, reply);
    expect_reply(reply, 8'd0, 32'd0, "staged write while pending");
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd5, 32'd0, "COMMIT while pending");
    read_register(32'h0014, reply);
    if (reply.data[4] !== 1'b1) fail("STATUS does not show the pending commit");
    config_pending = 1'b0;
    repeat (4) @(posedge clk_reg);
    write_register(32'h0024, 32'd0, reply);                 // TRIG_WIDTH 0 is invalid
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd7, 32'd0, "COMMIT of an invalid set");
    read_register(32'h0014, reply);
    if (reply.data[5] !== 1'b1) fail("STATUS does not show the configuration error");
    if (deliveries != count_before + 1) fail("an invalid or busy set was delivered");
    write_register(32'h0024, 32'd4, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT after the fix");
    read_register(32'h0014, reply);
    if (reply.data[5] !== 1'b0) fail("configuration error not cleared by a good commit");
    finish_scenario("COMMIT hands over the staged set, BUSY while pending, BAD_CONFIG when invalid");

    // CONFIGURATION RULE AT ITS BOUNDS
    // TRIG_PERIOD 20,000, SYNC_LAG 8, SYNC_GUARD 4 and B = 32 allow WIN_LAST up to
    // 20,000 - 128 - 8 - 128 - 4 = 19,732. SYNC_LAG needs only BLANK, whatever the guard.
    write_register(32'h1304, 32'd19733, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd7, 32'd0, "COMMIT with WIN_LAST one past the bound");
    write_register(32'h1304, 32'd19732, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT with WIN_LAST at the bound");
    write_register(32'h002C, 32'd3, reply);
    write_register(32'h0028, 32'd5, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT with SYNC_LAG 5 and SYNC_GUARD 3");
    write_register(32'h0028, 32'd3, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd7, 32'd0, "COMMIT with SYNC_LAG below BLANK");
    write_register(32'h0028, 32'd8, reply);
    write_register(32'h002C, 32'd4, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT after the rule tests");
    finish_scenario("COMMIT checks the window bound with SYNC_GUARD and SYNC_LAG against BLANK");

    // SYNC_GUARD AGAINST THE PRE-ROLL
    // (SYNC_GUARD + 1) B must not exceed 160: SYNC_GUARD up to 4, 9 and 19 at B = 32, 16 and 8.
    write_register(32'h1304, 32'd1000, reply);
    foreach (guard_limits[setting]) begin
      write_register(32'h000C, 32'(setting) << 4, reply);
      write_register(32'h002C, 32'(guard_limits[setting] + 1), reply);
      repeat (2) @(posedge clk_reg);
      write_register(32'h0034, 32'd1, reply);
      expect_reply(reply, 8'd7, 32'd0, $sformatf("COMMIT with SYNC_GUARD %0d at setting %0d",
                                                  guard_limits[setting] + 1, setting));
      write_register(32'h002C, 32'(guard_limits[setting]), reply);
      repeat (2) @(posedge clk_reg);
      write_register(32'h0034, 32'd1, reply);
      expect_reply(reply, 8'd0, 32'd0, $sformatf("COMMIT with SYNC_GUARD %0d at setting %0d",
                                                  guard_limits[setting], setting));
    end
    write_register(32'h000C, 32'd0, reply);
    write_register(32'h002C, 32'd36, reply);                // low five bits 4
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd7, 32'd0, "COMMIT with SYNC_GUARD 36");
    write_register(32'h002C, 32'd4, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT after the guard tests");
    finish_scenario("COMMIT checks SYNC_GUARD against the pre-roll at every setting");

    // BACKGROUND REGISTERS, WIDTHS AND STAGING
    // Every channel gets its own value, and every word is read back after all the writes, so a
    // write that lands in another channel's word is seen.
    write_background(0, 32'hFFFF_FFFF);
    read_register(background_address(0), reply);
    expect_reply(reply, 8'd0, 32'hFFFF_FFFF, "BACKGROUND keeps all 32 bits");
    write_dark_interval(32'hFFFF_FFF3);
    foreach (background_values[c]) write_background(c, background_values[c]);
    for (int c = 0; c < CHANNELS; c++) write_source(c, 32'hFFFF_FFFE | 32'(measured_channels[c]));
    expect_background_reads("after the writes");
    expect_background_staged("after the writes, before COMMIT");
    commit_expect(8'd0, "of DARK_INTERVAL 3 and eight backgrounds");
    write_background(4, 32'hC000_0000);                      // -2.0
    commit_expect(8'd7, "with BACKGROUND -2.0 on channel 4");
    expect_background_reads("after the refused COMMIT");
    write_background(4, background_values[4]);
    commit_expect(8'd0, "with channel 4 restored");
    finish_scenario("background registers read back at their widths and reach config_staged only at an accepted COMMIT");

    // SYNC CHAIN AND NEIGHBOURING ADDRESSES
    read_register(32'h1828, reply);
    expect_reply(reply, 8'd4, 32'd0, "BACKGROUND of the sync chain");
    read_register(32'h182C, reply);
    expect_reply(reply, 8'd4, 32'd0, "BACKGROUND_SOURCE of the sync chain");
    write_register(32'h1828, 32'h3F80_0000, reply);
    expect_reply(reply, 8'd4, 32'd0, "write to BACKGROUND of the sync chain");
    write_register(32'h182C, 32'd0, reply);
    expect_reply(reply, 8'd4, 32'd0, "write to BACKGROUND_SOURCE of the sync chain");
    read_register(32'h003C, reply);
    expect_reply(reply, 8'd4, 32'd0, "address after DARK_INTERVAL");
    write_register(32'h003C, 32'd2, reply);
    expect_reply(reply, 8'd4, 32'd0, "write after DARK_INTERVAL");
    read_register(32'h1330, reply);
    expect_reply(reply, 8'd4, 32'd0, "channel offset after BACKGROUND_SOURCE");
    expect_background_reads("after the refused writes");
    commit_expect(8'd0, "after the refused writes");
    finish_scenario("the sync chain's block has neither background register, and no neighbour aliases them");

    // BACKGROUND VALUE RULE
    // +0.0 or a positive normal binary32. Channel 0 and 3 select the measured background, which
    // DARK_INTERVAL 3 and DWELL_SHOTS 10,000 allow.
    foreach (refused_backgrounds[n]) begin
      int channel;
      channel = (n + 1) % CHANNELS;
      write_background(channel, refused_backgrounds[n]);
      commit_expect(8'd7, $sformatf("with BACKGROUND %h on channel %0d", refused_backgrounds[n], channel));
      write_background(channel, background_values[channel]);
    end
    write_background(7, 32'h8000_0001);
    commit_expect(8'd7, "with BACKGROUND 80000001 on channel 7 written just before", 1'b0);
    write_background(7, background_values[7]);
    write_background(2, 32'h0080_0000);
    commit_expect(8'd0, "with BACKGROUND at the smallest normal on channel 2");
    write_background(3, 32'h7F7F_FFFF);
    commit_expect(8'd0, "with BACKGROUND at the largest normal on channel 3");
    write_background(7, 32'h0000_0000);
    commit_expect(8'd0, "with BACKGROUND +0.0 on channel 7");
    finish_scenario("COMMIT refuses a negative, subnormal, infinite or NaN BACKGROUND and takes the edges");

    // DARK INTERVAL AND THE MEASURED BACKGROUND
    // Two shots in 2^k are unlit, so k = 1 is refused for every channel. A channel that selects the
    // measured background needs k >= 2 and 2^k <= DWELL_SHOTS, and the others do not.
    for (int c = 0; c < CHANNELS; c++) write_source(c, 32'd0);
    write_dark_interval(32'd1);
    commit_expect(8'd7, "with DARK_INTERVAL 1 and no channel measured");
    write_dark_interval(32'h0000_0011);
    commit_expect(8'd7, "with DARK_INTERVAL written as 0x11");
    write_dark_interval(32'd0);
    commit_expect(8'd0, "with DARK_INTERVAL 0 and no channel measured");
    write_source(7, 32'd1);
    commit_expect(8'd7, "with channel 7 measured and DARK_INTERVAL 0");
    write_dark_interval(32'd1);
    commit_expect(8'd7, "with channel 7 measured and DARK_INTERVAL 1");
    write_dark_interval(32'd2);
    commit_expect(8'd0, "with channel 7 measured and DARK_INTERVAL 2");
    write_dark_interval(32'd14);
    commit_expect(8'd7, "with 2^14 above DWELL_SHOTS 10,000");
    write_dark_interval(32'd13);
    commit_expect(8'd0, "with 2^13 below DWELL_SHOTS 10,000");
    write_register(32'h0030, 32'd8191, reply);
    commit_expect(8'd7, "with 2^13 above DWELL_SHOTS 8,191");
    write_register(32'h0030, 32'd8192, reply);
    commit_expect(8'd0, "with 2^13 equal to DWELL_SHOTS");
    write_dark_interval(32'd15);
    write_register(32'h0030, 32'd32767, reply);
    commit_expect(8'd7, "with 2^15 above DWELL_SHOTS 32,767");
    write_register(32'h0030, 32'd32768, reply);
    commit_expect(8'd0, "with 2^15 equal to DWELL_SHOTS");
    write_source(7, 32'd0);
    write_register(32'h0030, 32'd100, reply);
    commit_expect(8'd0, "with 2^15 above DWELL_SHOTS 100 and no channel measured");
    write_source(0, 32'd1);
    commit_expect(8'd7, "with channel 0 measured and 2^15 above DWELL_SHOTS 100", 1'b0);
    write_source(0, 32'd2);
    commit_expect(8'd0, "with BACKGROUND_SOURCE of channel 0 written as 2");
    write_dark_interval(32'd0);
    write_register(32'h0030, 32'd10000, reply);
    for (int c = 0; c < CHANNELS; c++) write_background(c, 32'd0);
    commit_expect(8'd0, "of the reset values");
    finish_scenario("COMMIT refuses DARK_INTERVAL 1 and a measured background without enough dark shots");

    // COMMIT WHILE THE CROSSING HOLDS AN UNACKNOWLEDGED SET
    // clk_sample is held in reset so the crossing keeps the first set and cannot acknowledge it.
    // Channel 7 is changed because it is the last one copied.
    count_before = deliveries;
    @(negedge clk_sample);
    reset_sample_request = 1'b1;
    write_register(32'h1700, 32'd100, reply);              // channel 7 WIN_FIRST
    write_register(32'h1704, 32'd500, reply);
    repeat (2) @(posedge clk_reg);
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT with clk_sample in reset");
    write_register(32'h1704, 32'd600, reply);
    repeat (2) @(posedge clk_reg);
    if (config_ready !== 1'b0) fail("crossing ready again with clk_sample in reset");
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd5, 32'd0, "COMMIT while the first set is unacknowledged");
    if (config_staged.channel[7].win_last !== 24'd500) fail("refused COMMIT changed config_staged");
    @(negedge clk_sample);
    reset_sample_request = 1'b0;
    repeat (20) @(posedge clk_sample);
    if (deliveries != count_before + 1) fail("held set not delivered once after the clk_sample reset");
    if (config_committed.channel[7].win_first !== 24'd100 || config_committed.channel[7].win_last !== 24'd500)
      fail("delivered set is not the one of the first COMMIT");
    write_register(32'h0034, 32'd1, reply);
    expect_reply(reply, 8'd0, 32'd0, "COMMIT after the acknowledge");
    repeat (20) @(posedge clk_sample);
    if (deliveries != count_before + 2 || config_committed.channel[7].win_last !== 24'd600)
      fail("set of the COMMIT after the acknowledge not delivered");
    finish_scenario("COMMIT refused while the crossing holds an unacknowledged set, which is delivered once");

    // STATUS FROM clk_sample, CLEARED ON READ AT THE SOURCE
    begin
      int events_sent, events_read;
      bit sending;
      events_sent = 0;
      events_read = 0;
      sending = 1'b1;
      fork
        while (sending) begin
          @(negedge clk_sample);
          missed_event = ($urandom_range(0, 2) == 0);
          if (missed_event) events_sent++;
        end
        begin
          for (int i = 0; i < 25; i++) begin
            read_register(32'h0044, reply);
            events_read += int'(reply.data);
          end
          sending = 1'b0;
        end
      join
      @(negedge clk_sample);
      missed_event = 1'b0;
      repeat (4) @(posedge clk_sample);
      read_register(32'h0044, reply);
      events_read += int'(reply.data);
      if (events_read != events_sent || events_sent == 0)
        fail($sformatf("MISSED_SYNC reads add to %0d, %0d events", events_read, events_sent));
    end
    hits[2] = 32'd100;
    prerolls[2] = 32'd5;
    read_register(32'h1220, reply);
    expect_reply(reply, 8'd0, 32'd105, "HITS of channel 2");
    hits[2] = 32'd130;
    read_register(32'h1220, reply);
    expect_reply(reply, 8'd0, 32'd30, "HITS after the clear");
    read_register(32'h1814, reply);
    expect_reply(reply, 8'd0, {21'd0, 3'd0, 8'd129}, "TABLE_STATUS of the sync chain");
    read_register(32'h1518, reply);
    expect_reply(reply, 8'd0, 32'd1005, "CAL_BATCHES of channel 5");
    read_register(32'h0040, reply);
    expect_reply(reply, 8'd0, 32'd77, "DWELL_SEQUENCE");
    finish_scenario("clk_sample status read through handshakes, cleared on read at the source");

    // clk_sample RESET ALONE WHILE A STATUS READ IS IN FLIGHT
    fork
      read_register(32'h0044, reply);
      begin
        repeat (3) @(posedge clk_reg);
        @(negedge clk_sample);
        reset_sample_request = 1'b1;
        repeat (3) @(negedge clk_sample);
        reset_sample_request = 1'b0;
      end
    join
    repeat (50) @(posedge clk_reg);
    read_register(32'h0040, reply);
    expect_reply(reply, 8'd0, 32'd77, "read after the clk_sample reset");
    finish_scenario("clk_sample reset alone in mid-read: the read completes and the bus goes on");

    // RETRY ACROSS A clk_reg RESET, REQUEST IN THE FIRST CYCLE AFTER IT
    count_before = deliveries;
    write_register(DARK_INTERVAL_ADDRESS, 32'd5, reply);    // undone by the reset, read after it
    write_register(background_address(5), 32'h3F80_0000, reply);
    write_register(source_address(2), 32'd1, reply);
    write_register(32'h0030, 32'd77, reply);                // DWELL_SHOTS, sequence s
    @(negedge clk_reg);
    reset_reg_request = 1'b1;
    repeat (3) @(negedge clk_reg);
    reset_reg_request = 1'b0;
    while (rst_reg) @(negedge clk_reg);
    // first cycle after the reset: the retry of the same write with the old epoch
    command_data  = {1'b0, HOST_MAC, HOST_IP, 16'd40000, 16'h4F54, 8'd1, 8'd2, head_epoch,
                     next_sequence - 16'd1, 32'h0030, 32'd77};
    command_valid = 1'b1;
    reply_seen    = 1'b0;
    #1;
    if (!command_read) fail("request in the first cycle after the clk_reg reset not taken");
    @(posedge clk_reg);
    @(negedge clk_reg);
    command_valid = 1'b0;
    repeat (10) @(posedge clk_reg);
    if (!reply_seen || last_reply.status !== 8'd2 || last_reply.data !== 32'd2)
      fail($sformatf("retry across the reset: status %0d data %0d", last_reply.status, last_reply.data));
    read_register(32'h0030, reply);
    expect_reply(reply, 8'd2, 32'd2, "old epoch after the reset");
    open_session(16'd300);
    if (head_epoch !== 16'd2) fail("epoch not incremented by the reset");
    read_register(32'h0030, reply);
    expect_reply(reply, 8'd0, 32'd10000, "staged register back to its reset value");
    finish_scenario("retry across a clk_reg reset refused by epoch, request in its first cycle taken");

    // BACKGROUND REGISTERS AFTER A clk_reg RESET
    dark_interval_written = '0;
    background_written    = '0;
    source_written        = '0;
    expect_background_reads("after the clk_reg reset");
    finish_scenario("DARK_INTERVAL, BACKGROUND and BACKGROUND_SOURCE back to their reset values after a clk_reg reset");

    // RESET REGISTER
    write_register(32'h0010, 32'b1000, reply);
    expect_reply(reply, 8'd0, 32'd0, "RESET[3] reply count_before the reset");
    repeat (200) @(posedge clk_reg);
    open_session(16'd500);
    if (head_epoch !== 16'd3) fail("RESET[3] did not reset clk_reg");
    begin
      bit [3:0] seen;
      seen = '0;
      fork
        write_register(32'h0010, 32'b0111, reply);
        repeat (300) begin
          @(posedge clk_reg);
          seen |= reset_request;
        end
      join
      if (seen !== 4'b0111) fail($sformatf("RESET pulses %b", seen));
    end
    finish_scenario("RESET pulses each domain's reset, clk_reg after its reply");

    // CONTROL BLOCK PORT
    open_session(16'd700);
    count_before = port_accesses;
    port_data = 32'h1234_5678;
    read_register(32'h2104, reply);
    expect_reply(reply, 8'd0, 32'h1234_5678, "read through the port");
    if (port_accesses != count_before + 1 || port_write !== 1'b0 || port_address !== 10'h041)
      fail("read of 0x2104 did not reach the port as word 0x41");
    write_register(32'h2208, 32'h0000_ABCD, reply);
    expect_reply(reply, 8'd0, 32'd0, "write through the port");
    if (port_accesses != count_before + 2 || port_write !== 1'b1 || port_address !== 10'h082 ||
        port_write_data !== 32'h0000_ABCD)
      fail("write of 0x2208 did not reach the port with its data");
    port_outcome = 2'd1;
    read_register(32'h2FFC, reply);
    expect_reply(reply, 8'd4, 32'd0, "BAD_ADDRESS from the port");
    port_outcome = 2'd2;
    write_register(32'h2304, 32'd1, reply);
    expect_reply(reply, 8'd5, 32'd0, "BUSY from the port");
    read_register(32'h2304, reply);
    expect_reply(reply, 8'd5, 32'd0, "BUSY on a read");
    port_outcome = 2'd3;
    read_register(32'h2000, reply);
    expect_reply(reply, 8'd4, 32'd0, "undefined outcome");
    port_outcome = 2'd0;
    count_before = port_accesses;
    request(8'd1, head_epoch, next_sequence - 16'd1, 32'h2000, '0, again);
    if (again.bytes !== reply.bytes) fail("replay of a port request differs from the stored reply");
    request(8'd1, head_epoch ^ 16'h0100, next_sequence, 32'h2000, '0, reply);
    expect_reply(reply, 8'd2, 32'(head_epoch), "port request with a wrong epoch");
    request(8'd1, head_epoch, next_sequence + 16'd5, 32'h2000, '0, reply);
    expect_reply(reply, 8'd3, 32'(next_sequence - 16'd1), "port request out of sequence");
    read_register(32'h2002, reply);
    expect_reply(reply, 8'd4, 32'd0, "unaligned in the control block");
    write_register(32'h0001_2000, 32'd1, reply);
    expect_reply(reply, 8'd4, 32'd0, "control block above 64 KB");
    read_register(32'h3000, reply);
    expect_reply(reply, 8'd4, 32'd0, "block 3");
    if (port_accesses != count_before)
      fail($sformatf("%0d port accesses from requests that must not execute there", port_accesses - count_before));
    count_before = heartbeats;
    read_register(32'h2100, reply);
    if (heartbeats != count_before + 1) fail("a port request did not count as a heartbeat");
    begin
      int start, cycles;
      port_latency = 47;
      @(negedge clk_reg);
      command_data  = {1'b0, HOST_MAC, HOST_IP, 16'd40000, 16'h4F54, 8'd1, 8'd1, head_epoch,
                       next_sequence, 32'h2400, 32'd0};
      command_valid = 1'b1;
      reply_seen    = 1'b0;
      cycles = 0;
      do @(posedge clk_reg); while (!command_read);
      @(negedge clk_reg);
      command_valid = 1'b0;
      while (!reply_write && cycles < 200) begin
        @(negedge clk_reg);
        cycles++;
      end
      next_sequence++;
      $display("request to reply with the port answering after 47 cycles: %0d clk_reg cycles", cycles);
      if (cycles != 47 + 4) fail($sformatf("request to reply took %0d cycles, port 47", cycles));
      port_latency = 3;
    end
    if (port_changes != 0) fail("address, write or data changed before periph_done");
    finish_scenario("executed requests to 0x2000 reach the port, its outcome and data reach the reply");

    // LOADS CHECKED
    if (staged_loads == 0) fail("no load of the configuration crossing was checked");
    if (staged_changes != 0) fail($sformatf("config_staged changed at %0d loads", staged_changes));
    finish_scenario($sformatf("config_staged held at all %0d clk_reg edges of the configuration crossing's transfers", staged_loads));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reg_bus test failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
