// Top-level testbench of the timing head, one named case per run.
`timescale 1ps / 1fs

// The flash clock leaves through USRMCLK and has no pin, so this tap, bound
// into the USRMCLK model, hands the cell's input to the flash model.
module tb_flash_clock (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
  always @(USRMCLKI, USRMCLKTS)
    tb_top.flash_sclk = USRMCLKTS ? 1'b0 : USRMCLKI;
endmodule

module tb_top #(
  parameter bit FIELD_IMAGE = 1'b1   // 0 in the second build, for the golden-image cases
);

  import tb_net_pkg::*;
  import tb_report_pkg::*;

  localparam real PI    = 3.141592653589793;
  localparam real US    = 1.0e6;                  // ps
  localparam real MS    = 1.0e9;
  localparam real CYCLE = 8000.0;

  // CLOCKS
  // The reference is exact, so the simulation PLL puts every sampling edge on
  // its 8 ns grid. The oscillator and the PHY clock wander on their own.
  localparam real REF_HALF_PERIOD  = 20_000.0;
  localparam real CAL_FREQUENCY    = 24.576e6;
  localparam real CAL_PPM          = 25.0;        // mean offset of the oscillator
  localparam real CAL_DRIFT_PPM    = 10.0;        // peak drift around it
  localparam real CAL_DRIFT_PERIOD = 3.0 * MS;

  bit      ref_running = 1;
  bit      cal_running = 1;
  logic    clk_ref = 1'b0;
  logic    clk_cal = 1'b0;

  initial forever begin
    #(REF_HALF_PERIOD);
    clk_ref = ref_running ? ~clk_ref : 1'b0;
  end

  initial begin
    real ppm;
    #(7_300.0);
    forever begin
      ppm = CAL_PPM + CAL_DRIFT_PPM * $sin(2.0 * PI * $realtime / CAL_DRIFT_PERIOD);
      #(1.0e12 / (CAL_FREQUENCY * (1.0 + ppm * 1.0e-6)) / 2.0);
      clk_cal = cal_running ? ~clk_cal : 1'b0;
    end
  end

  // DESIGN
  logic [7:0] det_p;
  logic       sync_p;
  logic [7:0] gate_p;
  logic       trig_p;
  logic       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
  logic [3:0] eth_rxd, eth_txd;
  logic       eth_mdc, eth_rst_n;
  logic       dac_sclk, dac_mosi;
  logic [1:0] dac_cs_n;
  logic       laser_en, reconfig_n;
  logic [3:0] led;
  logic       flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  logic       flash_sclk = 1'b0;
  logic       interlock_n = 1'b1;
  logic       eth_int_n;
  wire        flash_miso;
  wire        eth_mdio, sens_scl, sens_sda;

  pullup (eth_mdio);
  pullup (sens_scl);
  pullup (sens_sda);
  pullup (flash_miso);

  // The boot cases cannot wait 60 s, so the confirmation time is twenty
  // "seconds" of 24,576 oscillator cycles (1 ms each). The golden build keeps
  // the same figures, so a timer that it should not have would fire at 20 ms
  // as in the field build. The PHY leaves reset and reports its link within tens of microseconds, so
  // every case sees the receive side out of reset early. A poll frame takes
  // 1,560 clk_reg cycles, so a poll every 5,000 leaves the engine free for
  // the host's accesses most of the time.
  localparam int BOOT_SECONDS           = 20;
  localparam int BOOT_CYCLES_PER_SECOND = 24_576;
  localparam bit BOOT_TIMER_SHORT       = 1;

  otdr_top #(
    .FIELD_IMAGE(FIELD_IMAGE), .CONFIRM_SECONDS(BOOT_SECONDS), .CAL_CYCLES_PER_SECOND(BOOT_CYCLES_PER_SECOND),
    .PHY_RESET_CYCLES(1_000), .LINK_POLL_CYCLES(5_000)
  ) dut (
    .det_p, .sync_p, .gate_p, .trig_p,
    .clk_ref, .clk_cal,
    .eth_rxc, .eth_rxd, .eth_rx_ctl, .eth_txc, .eth_txd, .eth_tx_ctl,
    .eth_mdc, .eth_mdio, .eth_rst_n, .eth_int_n,
    .dac_sclk, .dac_mosi, .dac_cs_n,
    .sens_scl, .sens_sda,
    .laser_en, .reconfig_n, .interlock_n, .led,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n
  );

  tb_lvds lvds (.trig_p, .det_p, .sync_p);

  // BOARD PARTS
  // The interface does not name the DACs' clock edge. One pair of models takes
  // data on the rising edge (SPI mode 0) and one on the falling edge. Only the
  // pair that the case picks (+dac_edge=falling, rising otherwise) sees the
  // selects, and the other pair's selects stay high. Otherwise that pair would
  // record errors in every DAC transfer that no case judges. The selects are
  // handed over only once both pins are high after the reset, so that the
  // picked pair never sees a select fall that the design did not make.
  bit dac_rising;
  bit dac_selects_on = 0;

  initial begin
    dac_rising = !$test$plusargs("dac_edge=falling");
    wait (dac_cs_n === 2'b11);
    dac_selects_on = 1;
  end

  wire [1:0] dac_cs_n_rising  = dac_cs_n | {2{!(dac_selects_on && dac_rising)}};
  wire [1:0] dac_cs_n_falling = dac_cs_n | {2{!(dac_selects_on && !dac_rising)}};

  spi_dac_model dac_bias      (.sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n_falling[0]));
  spi_dac_model dac_threshold (.sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n_falling[1]));

  spi_dac_model #(.SAMPLE_FALLING(1'b0)) dac_bias_rising (
    .sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n_rising[0])
  );
  spi_dac_model #(.SAMPLE_FALLING(1'b0)) dac_threshold_rising (
    .sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n_rising[1])
  );

  i2c_sensor_model #(.ADDRESS(7'h48)) sensor0 (.scl(sens_scl), .sda(sens_sda));
  i2c_sensor_model #(.ADDRESS(7'h49)) sensor1 (.scl(sens_scl), .sda(sens_sda));

  mdio_phy_model #(.RESET_WIDTH(10us), .RESET_TO_ACCESS(5us), .LINK_DELAY(10us)) phy_management (
    .mdc(eth_mdc), .mdio(eth_mdio), .rst_n(eth_rst_n), .int_n(eth_int_n)
  );

  spi_flash_model #(.WP_GUARDS_ARRAY(1'b1)) flash (
    .sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  bind USRMCLK tb_flash_clock flash_clock (.USRMCLKI, .USRMCLKTS);

  // The RGMII side and the management side are one PHY, so the host sees the
  // link that the management model has.
  always @(phy_management.link) host.phy.link_up = phy_management.link;

  tb_host host (
    .eth_rxc, .eth_rxd, .eth_rx_ctl,
    .eth_txc, .eth_txd, .eth_tx_ctl
  );

  // REGISTERS
  localparam logic [31:0] CONTROL         = 32'h000C;
  localparam logic [31:0] RESET           = 32'h0010;
  localparam logic [31:0] STATUS          = 32'h0014;
  localparam logic [31:0] FAULT           = 32'h0018;
  localparam logic [31:0] HEARTBEAT_MS    = 32'h001C;
  localparam logic [31:0] TRIG_PERIOD     = 32'h0020;
  localparam logic [31:0] TRIG_WIDTH      = 32'h0024;
  localparam logic [31:0] SYNC_LAG        = 32'h0028;
  localparam logic [31:0] SYNC_GUARD      = 32'h002C;
  localparam logic [31:0] DWELL_SHOTS     = 32'h0030;
  localparam logic [31:0] COMMIT          = 32'h0034;
  localparam logic [31:0] EXTENDED_DWELLS = 32'h0048;
  localparam logic [31:0] RX_DROPPED      = 32'h0050;
  localparam logic [31:0] RX_BAD_FCS      = 32'h0054;

  localparam logic [31:0] CHANNEL_BASE = 32'h1000;
  localparam logic [31:0] SYNC_BASE    = 32'h1800;
  localparam logic [31:0] WIN_FIRST    = 32'h00;
  localparam logic [31:0] WIN_LAST     = 32'h04;
  localparam logic [31:0] WIN_STEP     = 32'h08;
  localparam logic [31:0] RTT          = 32'h0C;
  localparam logic [31:0] DEAD_BINS    = 32'h10;
  localparam logic [31:0] TABLE_STATUS = 32'h14;
  localparam logic [31:0] BACKGROUND        = 32'h28;
  localparam logic [31:0] BACKGROUND_SOURCE = 32'h2C;
  localparam logic [31:0] CAL_BATCHES  = 32'h18;
  localparam logic [31:0] OUTSIDE      = 32'h1C;
  localparam logic [31:0] HITS         = 32'h20;
  localparam logic [31:0] DROPPED      = 32'h24;

  localparam logic [31:0] EPOCH           = 32'h0008;

  localparam logic [31:0] DAC_BIAS        = 32'h2000;
  localparam logic [31:0] DAC_THRESHOLD   = 32'h2020;
  localparam logic [31:0] DAC_STATUS      = 32'h2040;
  localparam logic [31:0] DAC_PHASE       = 32'h2044;
  localparam logic [31:0] TEMPERATURE0    = 32'h2100;
  localparam logic [31:0] TEMPERATURE1    = 32'h2104;
  localparam logic [31:0] SENSOR_STATUS   = 32'h2108;
  localparam logic [31:0] SENSOR_ERRORS   = 32'h210C;
  localparam logic [31:0] MDIO_ACCESS     = 32'h2200;
  localparam logic [31:0] MDIO_RESULT     = 32'h2204;
  localparam logic [31:0] PHY_CONTROL     = 32'h2208;
  localparam logic [31:0] FLASH_ADDRESS   = 32'h2300;
  localparam logic [31:0] FLASH_COMMAND   = 32'h2304;
  localparam logic [31:0] FLASH_STATUS    = 32'h2308;
  localparam logic [31:0] FLASH_BUFFER    = 32'h2400;
  localparam logic [31:0] BOOT_STATUS     = 32'h2500;
  localparam logic [31:0] BOOT_CONFIRM    = 32'h2504;

  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h10;

  function automatic logic [31:0] channel_register(int channel, logic [31:0] offset);
    return CHANNEL_BASE + 32'(channel) * 32'h100 + offset;
  endfunction

  // CONFIGURATION
  typedef struct {
    int trig_period;
    int trig_width;
    int sync_lag;
    int sync_guard;
    int dwell_shots;
    int setting;
    int win_first[8];
    int win_last[8];
    int win_step[8];
    int rtt[8];
    int dead_bins[8];
  } config_t;

  typedef struct {
    string       op;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string       name;
  } register_op_t;

  config_t active;

  function automatic register_op_t op(string kind, logic [31:0] address, logic [31:0] data,
                                      logic [31:0] mask, string name);
    register_op_t item;
    item.op      = kind;
    item.address = address;
    item.data    = data;
    item.mask    = mask;
    item.name    = name;
    return item;
  endfunction

  // The same order as the model's register file: open, staged set, commit, arm, run.
  function automatic void config_ops(config_t settings, ref register_op_t ops[$]);
    ops.push_back(op("open", 0, 0, 0, "OPEN"));
    ops.push_back(op("write", TRIG_PERIOD, settings.trig_period, 0, "TRIG_PERIOD"));
    ops.push_back(op("write", TRIG_WIDTH, settings.trig_width, 0, "TRIG_WIDTH"));
    ops.push_back(op("write", SYNC_LAG, settings.sync_lag, 0, "SYNC_LAG"));
    ops.push_back(op("write", SYNC_GUARD, settings.sync_guard, 0, "SYNC_GUARD"));
    ops.push_back(op("write", DWELL_SHOTS, settings.dwell_shots, 0, "DWELL_SHOTS"));
    ops.push_back(op("write", CONTROL, settings.setting << 4, 0, "CONTROL"));
    for (int channel = 0; channel < 8; channel++) begin
      ops.push_back(op("write", channel_register(channel, WIN_FIRST), settings.win_first[channel], 0,
                       "WIN_FIRST"));
      ops.push_back(op("write", channel_register(channel, WIN_LAST), settings.win_last[channel], 0,
                       "WIN_LAST"));
      ops.push_back(op("write", channel_register(channel, WIN_STEP), settings.win_step[channel], 0,
                       "WIN_STEP"));
      ops.push_back(op("write", channel_register(channel, RTT), settings.rtt[channel], 0, "RTT"));
      ops.push_back(op("write", channel_register(channel, DEAD_BINS), settings.dead_bins[channel], 0,
                       "DEAD_BINS"));
    end
    ops.push_back(op("write", COMMIT, 1, 0, "COMMIT"));
    ops.push_back(op("poll", STATUS, 0, STATUS_COMMIT_PENDING, "STATUS"));
    ops.push_back(op("write", CONTROL, 1 | (settings.setting << 4), 0, "CONTROL"));
    ops.push_back(op("write", CONTROL, 3 | (settings.setting << 4), 0, "CONTROL"));
  endfunction

  // Shot 0 is the first trigger after the write that sets CONTROL.run.
  task automatic run_ops(register_op_t ops[$], bit with_open = 1);
    foreach (ops[index]) begin
      register_op_t item = ops[index];
      case (item.op)
        "open":  if (with_open) host.open();
        "write": begin
          if (item.address == CONTROL && item.data[1])
            lvds.restart();
          host.write(item.address, item.data, item.name);
        end
        "poll":  host.poll(item.address, item.data, item.mask, 3.0 * MS, item.name);
        default: error({"unknown register operation ", item.op});
      endcase
    end
  endtask

  task automatic configure(config_t settings, bit with_open = 1);
    register_op_t ops[$];
    active = settings;
    config_ops(settings, ops);
    run_ops(ops, with_open);
  endtask

  // SCENARIO FILES
  string scenario_dir = "";
  string facts[string];

  function automatic bit load_facts(string path);
    int    file = $fopen(path, "r");
    string line, name, value;
    if (file == 0)
      return 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s", name, value) == 2)
        facts[name] = value;
    end
    $fclose(file);
    return 1;
  endfunction

  function automatic int fact(string name);
    if (!facts.exists(name)) begin
      error($sformatf("scenario.txt has no %s", name));
      return 0;
    end
    return facts[name].atoi();
  endfunction

  function automatic bit load_ops(string path, ref register_op_t ops[$]);
    int          file = $fopen(path, "r");
    string       line, kind, name;
    logic [31:0] address, data, mask;
    if (file == 0)
      return 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %h %h %s", kind, address, data, mask, name) != 5) begin
        $fclose(file);
        return 0;
      end
      ops.push_back(op(kind, address, data, mask, name));
    end
    $fclose(file);
    return 1;
  endfunction

  // Every register in counters.txt is read once and must match.
  task automatic check_counters(string path);
    int          file = $fopen(path, "r");
    string       line, name;
    logic [31:0] address, value;
    longint      want;
    if (file == 0) begin
      error({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %d", name, address, want) != 3) begin
        error({"cannot parse counter line ", line});
        continue;
      end
      host.read(address, value, name);
      if (longint'(value) != want)
        error($sformatf("%s reads %0d, the model counts %0d", name, value, want));
    end
    $fclose(file);
  endtask

  // START-UP
  // The host waits for the PHY's link. The head may still wait for its PLL or
  // its first link poll, so the first open may be resent.
  task automatic start();
    #(20.0 * US);
    while (!phy_management.link && $realtime < 40.0 * MS)
      #(10.0 * US);
    host.retries_allowed = 1;
    host.open();
    host.retries_allowed = 0;
    host.retries = 0;
  endtask

  // TRACE ANALYSIS
  // With DEAD_BINS = 0 and equal width counts, a bin value is -ln(1 - N / L),
  // so the count N is recovered from it and the shots L in the header.
  // Widened to binary64 bit by bit. Subnormal values lie far below any count and read as zero.
  function automatic real float32(logic [31:0] bits);
    if (bits[30:23] == 8'd0)
      return 0.0;
    return $bitstoreal({bits[31], bits[30], bits[30] ? 3'b000 : 3'b111, bits[29:23], bits[22:0], 29'd0});
  endfunction

  function automatic real bin_value(trace_t trace, int index);
    return float32(get(trace.payload, TRACE_HEADER + 4 * index, 4));
  endfunction

  function automatic bit is_finite(trace_t trace, int index);
    logic [31:0] bits = get(trace.payload, TRACE_HEADER + 4 * index, 4);
    return bits[30:23] != 8'hFF;
  endfunction

  function automatic real count_of(real value, longint shots);
    return real'(shots) * (1.0 - $exp(-value));
  endfunction

  // Traces grouped by generation, dwell and channel. Only the scenario cases
  // saturate bins on purpose, and there the comparison with the model decides.
  bit      saturation_expected = 0;
  int      group_segments[longint];
  real     group_counts[longint][int];         // nonzero recovered counts by window bin
  longint  group_shots[longint];
  longint  group_triggers[longint];
  longint  group_window[longint];
  int      group_flags[longint];
  bytes_t  group_backgrounds[longint];         // header bytes 32 to 43
  realtime group_first[longint];
  realtime group_last[longint];
  int      analyzed = 0;

  function automatic longint group_key(int generation, longint sequence_number, int channel);
    return (longint'(generation) << 40) | (sequence_number << 4) | longint'(channel);
  endfunction

  // Collects new traces into groups and returns the keys of groups that became complete.
  function automatic void collect(ref longint completed[$]);
    while (analyzed < host.traces.size()) begin
      trace_t trace = host.traces[analyzed];
      longint index = group_key(trace.generation, trace.sequence_number, trace.channel);
      analyzed++;
      if (!group_segments.exists(index)) begin
        group_segments[index] = 0;
        group_shots[index]    = trace.shots;
        group_triggers[index] = trace.triggers;
        group_window[index]   = trace.window_start;
        group_flags[index]    = trace.flags & ~(1 << 3);
        group_backgrounds[index] = slice(trace.payload, 32, 12);
        group_first[index]    = trace.at;
      end else if (group_shots[index] != trace.shots || group_triggers[index] != trace.triggers ||
                   group_window[index] != trace.window_start ||
                   first_difference(group_backgrounds[index], slice(trace.payload, 32, 12)) >= 0) begin
        error($sformatf("dwell %0d channel %0d segment %0d: header differs from the other segments",
                        trace.sequence_number, trace.channel, trace.segment));
      end
      group_segments[index]++;
      group_last[index] = trace.at;
      // A dwell without shots, such as the one that a set committed while the
      // head is stopped closes, has every bin +0.0 and NO_SHOTS instead of SATURATED.
      if (trace.flags[6] != (trace.shots == 0))
        error($sformatf("dwell %0d channel %0d segment %0d: %0d shots but NO_SHOTS is %0d",
                        trace.sequence_number, trace.channel, trace.segment, trace.shots,
                        trace.flags[6]));
      if (trace.shots == 0) begin
        for (int bin = 0; bin < 256; bin++)
          if (get(trace.payload, TRACE_HEADER + 4 * bin, 4) != 64'h0) begin
            error($sformatf("dwell %0d channel %0d segment %0d has no shots but bin %0d is not +0.0",
                            trace.sequence_number, trace.channel, trace.segment, bin));
            break;
          end
        if (trace.flags[3])
          error($sformatf("dwell %0d channel %0d segment %0d has no shots but SATURATED is set",
                          trace.sequence_number, trace.channel, trace.segment));
      end else begin
        int infinite = 0;
        for (int bin = 0; bin < 256; bin++) begin
          int window_bin = trace.segment * 256 + bin;
          if (!is_finite(trace, bin))
            infinite++;
          else if (bin_value(trace, bin) != 0.0)
            group_counts[index][window_bin] = count_of(bin_value(trace, bin), trace.shots);
        end
        if (infinite != 0 && !saturation_expected)
          error($sformatf("dwell %0d channel %0d segment %0d: %0d bins are not finite (%0d shots)",
                          trace.sequence_number, trace.channel, trace.segment, infinite,
                          trace.shots));
      end
      if (group_segments[index] == 16)
        completed.push_back(index);
    end
  endfunction

  function automatic int key_channel(longint index);
    return int'(index & 15);
  endfunction

  function automatic longint key_sequence(longint index);
    return (index >> 4) & 64'hF_FFFF_FFFF;
  endfunction

  function automatic longint dwell_sequence(longint dwell_key);
    return dwell_key & 64'hF_FFFF_FFFF;
  endfunction

  // Recovered counts are exact to rounding below a hundred counts, and within
  // the corrector's 0.5 % above.
  function automatic bit near_count(real count, real want);
    real slack = 0.5 + 0.006 * want;
    return count > want - slack && count < want + slack;
  endfunction

  // PATTERN TRAFFIC
  // Every shot has its sync at a fixed time and four hits per channel chosen by
  // the parity of the shot, so a dwell of L shots holds eight bins of L / 2
  // counts (rounded either way) per channel whatever the shot numbering.
  localparam longint SYNC_RISE  = 59_300;
  localparam longint SYNC_WIDTH = 4_000;

  function automatic config_t pattern_config(int dwell_shots);
    config_t settings;
    settings.trig_period = 400;
    settings.trig_width  = 4;
    settings.sync_lag    = 8;
    settings.sync_guard  = 4;
    settings.dwell_shots = dwell_shots;
    settings.setting     = 0;
    for (int channel = 0; channel < 8; channel++) begin
      settings.win_first[channel] = 8 + 4 * channel;
      settings.win_step[channel]  = 24;
      settings.win_last[channel]  = 8 + 4 * channel + 48;
      settings.rtt[channel]       = channel % 3;
      settings.dead_bins[channel] = 0;
    end
    return settings;
  endfunction

  function automatic longint pattern_delay(int channel, int parity, int hit);
    return longint'(8 + 4 * channel + 52 + 18 * hit + 9 * parity) * 8000
           + 1234 * (channel + 1) + 377 * hit;
  endfunction

  function automatic void start_pattern();
    check_kind = "pattern";
    lvds.clear();
    for (int parity = 0; parity < 2; parity++) begin
      lvds.add_pattern(parity, 8, SYNC_RISE, SYNC_WIDTH);
      for (int channel = 0; channel < 8; channel++)
        for (int hit = 0; hit < 4; hit++)
          lvds.add_pattern(parity, channel, SYNC_RISE + pattern_delay(channel, parity, hit), 2_000);
    end
  endfunction

  // One complete dwell of one channel under pattern traffic.
  function automatic void check_pattern(longint index);
    int     channel = key_channel(index);
    longint shots = group_shots[index];
    longint window = group_window[index];
    real    total = 0.0;
    int     found[8];
    string  where = $sformatf("pattern dwell %0d channel %0d", key_sequence(index), channel);

    if (shots == 0)
      return;

    if (group_triggers[index] != shots)
      error($sformatf("%s: %0d shots of %0d triggers, every shot had its sync", where, shots,
                      group_triggers[index]));
    if (!(window == active.win_first[channel] || window == active.win_first[channel] + 24 ||
          window == active.win_first[channel] + 48))
      error($sformatf("%s: window start %0d is not a step of the window", where, window));
    // A dwell cut short by a commit while stopped may carry either flag value.
    if ((group_triggers[index] > active.dwell_shots && !group_flags[index][0]) ||
        (group_triggers[index] == active.dwell_shots && group_flags[index][0]))
      error($sformatf("%s: %0d triggers for a dwell of %0d but the extended flag is %0d", where,
                      group_triggers[index], active.dwell_shots, group_flags[index][0]));
    if (group_flags[index][5])
      error($sformatf("%s: events were dropped", where));

    foreach (found[hit])
      found[hit] = 0;
    foreach (group_counts[index][bin]) begin
      real count = group_counts[index][bin];
      bit  placed = 0;
      total += count;
      if (!near_count(count, real'(shots / 2)) && !near_count(count, real'((shots + 1) / 2)))
        error($sformatf("%s: bin %0d holds %.2f counts, expected half of %0d shots", where, bin,
                        count, shots));
      for (int hit = 0; hit < 8; hit++) begin
        real aim = real'(pattern_delay(channel, hit % 2, hit / 2)) / 250.0 - real'(window * 32);
        if (real'(bin) - aim <= 8.0 && aim - real'(bin) <= 8.0) begin
          found[hit]++;
          placed = 1;
        end
      end
      if (!placed)
        error($sformatf("%s: counts in bin %0d where no hit was aimed", where, bin));
    end
    foreach (found[hit])
      if (found[hit] != 1)
        error($sformatf("%s: %0d bins near the aim of hit %0d, expected one", where, found[hit], hit));
    if (!near_count(total, 4.0 * real'(shots)))
      error($sformatf("%s: %.1f counts in all, expected %0d", where, total, 4 * shots));
  endfunction

  // DWELL COLLECTION
  // One process groups the traces, checks every complete channel as
  // `check_kind` says, and lists the dwells complete on all eight channels.
  typedef struct {
    longint  key;
    realtime first;
  } dwell_t;

  string   check_kind = "";
  dwell_t  complete_dwells[$];
  bit      empty_dwells[longint];
  int      channels_done[longint];
  realtime dwell_first[longint];

  initial begin
    longint completed[$];
    forever begin
      #(10.0 * US);
      completed.delete();
      collect(completed);
      foreach (completed[index]) begin
        automatic longint dwell_key = completed[index] >> 4;
        if (check_kind == "pattern")
          check_pattern(completed[index]);
        if (!channels_done.exists(dwell_key)) begin
          channels_done[dwell_key] = 0;
          dwell_first[dwell_key] = group_first[completed[index]];
        end
        channels_done[dwell_key]++;
        if (group_first[completed[index]] < dwell_first[dwell_key])
          dwell_first[dwell_key] = group_first[completed[index]];
        if (channels_done[dwell_key] == 8 && group_triggers[completed[index]] == 0) begin
          empty_dwells[dwell_key] = 1;
        end else if (channels_done[dwell_key] == 8) begin
          dwell_t dwell;
          dwell.key = dwell_key;
          dwell.first = dwell_first[dwell_key];
          complete_dwells.push_back(dwell);
        end
      end
    end
  end

  // Waits until `count` dwells whose first frame came after `after` are complete.
  task automatic wait_dwells(int count, realtime after, realtime timeout, output longint dwells[$]);
    realtime deadline_at = $realtime + timeout;
    int      next = 0;
    dwells.delete();
    forever begin
      while (next < complete_dwells.size() && dwells.size() < count) begin
        if (complete_dwells[next].first >= after)
          dwells.push_back(complete_dwells[next].key);
        next++;
      end
      if (dwells.size() >= count)
        return;
      if ($realtime > deadline_at) begin
        error($sformatf("%0d of %0d complete dwells after %.1f us", dwells.size(), count,
                        timeout / US));
        return;
      end
      #(10.0 * US);
    end
  endtask

  // OUTPUT MONITOR
  realtime laser_off_at = 0;
  realtime outputs_quiet_at = 0;     // last time trig_p and every gate_p went low
  longint  trigger_count = 0;

  always @(negedge laser_en)
    laser_off_at = $realtime;

  always @(trig_p, gate_p)
    if (!trig_p && gate_p == '0)
      outputs_quiet_at = $realtime;

  always @(posedge trig_p)
    trigger_count++;

  // Gate openings by shot of the stimulus grid, counted once the grid has started.
  int         gates_at[longint];       // key shot * 8 + channel
  logic [7:0] gates_before = '0;

  always @(gate_p) begin
    automatic int shot = lvds.grid_shot($realtime);
    if (shot >= 0)
      for (int channel = 0; channel < 8; channel++)
        if (gate_p[channel] === 1'b1 && gates_before[channel] !== 1'b1) begin
          automatic longint key = longint'(shot) * 8 + channel;
          gates_at[key] = gates_at.exists(key) ? gates_at[key] + 1 : 1;
        end
    gates_before = gate_p;
  end

  function automatic bit outputs_active();
    return trig_p || gate_p != '0 || laser_en;
  endfunction

  // Every laser and gate output must be low from `deadline` on, for `hold`.
  task automatic expect_outputs_off(realtime start_time, realtime deadline, realtime hold,
                                    string cause);
    realtime deadline_at;
    if ($realtime < deadline)
      #(deadline - $realtime);
    if (outputs_active())
      error($sformatf("%s: outputs still active %.3f us after the fault (trig %0b gates %02x laser_en %0b)",
                      cause, ($realtime - start_time) / US, trig_p, gate_p, laser_en));
    else
      note($sformatf("%s: laser_en low %.3f us and trigger and gates low %.3f us after the fault",
                     cause, (laser_off_at - start_time) / US, (outputs_quiet_at - start_time) / US));
    deadline_at = $realtime + hold;
    while ($realtime < deadline_at) begin
      #(100_000.0);
      if (outputs_active()) begin
        error($sformatf("%s: an output came back %.3f us after the fault", cause,
                        ($realtime - start_time) / US));
        break;
      end
    end
  endtask

  // SAFETY CLEAR RELEASE
  // Each register that safe_off clears must have its data input low when the
  // clear releases and at every clk_sample edge until outputs_enabled shows
  // the release, or it could take a high level inside its recovery time.
  int clear_releases[9];

  `define CHECK_CLEAR_RELEASE(INDEX, NAME, CELL) \
    always @(negedge CELL.CD) begin \
      clear_releases[INDEX]++; \
      if (CELL.D !== 1'b0) \
        error($sformatf("%s: data input %b when the safety clear released", NAME, CELL.D)); \
      while (!CELL.CD && dut.outputs_enabled[INDEX] !== 1'b1) begin \
        @(posedge CELL.SCLK); \
        if (!CELL.CD && CELL.D !== 1'b0) begin \
          error($sformatf("%s: data input %b before the release reached clk_sample", NAME, CELL.D)); \
          break; \
        end \
      end \
    end

  `CHECK_CLEAR_RELEASE(0, "gate_p[0]", dut.u_scheduler.gate_registers[0].gate_register)
  `CHECK_CLEAR_RELEASE(1, "gate_p[1]", dut.u_scheduler.gate_registers[1].gate_register)
  `CHECK_CLEAR_RELEASE(2, "gate_p[2]", dut.u_scheduler.gate_registers[2].gate_register)
  `CHECK_CLEAR_RELEASE(3, "gate_p[3]", dut.u_scheduler.gate_registers[3].gate_register)
  `CHECK_CLEAR_RELEASE(4, "gate_p[4]", dut.u_scheduler.gate_registers[4].gate_register)
  `CHECK_CLEAR_RELEASE(5, "gate_p[5]", dut.u_scheduler.gate_registers[5].gate_register)
  `CHECK_CLEAR_RELEASE(6, "gate_p[6]", dut.u_scheduler.gate_registers[6].gate_register)
  `CHECK_CLEAR_RELEASE(7, "gate_p[7]", dut.u_scheduler.gate_registers[7].gate_register)
  `CHECK_CLEAR_RELEASE(8, "trig_p", dut.u_scheduler.trig_register)

  // A case that re-arms must have seen every register released `count` times.
  function automatic void expect_clear_releases(int count);
    foreach (clear_releases[index])
      if (clear_releases[index] < count)
        error($sformatf("register %0d of the safety clear released %0d times, expected %0d", index,
                        clear_releases[index], count));
    note($sformatf("safety clear released %0d times", clear_releases[0]));
  endfunction

  // RUN
  string   case_name = "";
  realtime case_limit;

  initial begin
    int limit_ms;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("scenario=%s", scenario_dir))
      scenario_dir = "";
    if (!$value$plusargs("limit_ms=%d", limit_ms))
      limit_ms = 40;
    case_limit = real'(limit_ms) * MS;
    if (FIELD_IMAGE)
      $display("CASE %s scenario %s, field image build", case_name, scenario_dir);
    else
      $display("CASE %s scenario %s, golden image build", case_name, scenario_dir);
    case_started = 1;
    #(1.0);
    if (!case_known) begin
      error({"unknown case '", case_name, "'"});
      finish_case();
    end
  end

  initial begin
    #(1.0);
    #(case_limit);
    error($sformatf("case %s did not finish within %.0f ms of simulated time", case_name,
                    case_limit / MS));
    finish_case();
  end

  // CASES
  `include "tb_cases.svh"

  function automatic void finish_case();
    host.check_idle();
    note_models();
    if (errors == 0) begin
      $display("PASS %s", case_name);
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", case_name, errors, first_error);
      $display("0 passed, 1 failed");
      $fatal(1, "case %s failed", case_name);
    end
  endfunction

endmodule
