// Board part models driven by hand-timed masters, good and bad.
`timescale 1ps/1ps
module board_models_tb;

  `include "ctrl_bench.svh"

  // DACS
  logic       dac_sclk = 1'b0, dac_mosi = 1'b0;
  logic [1:0] dac_cs_n = 2'b11;

  spi_dac_model dac0 (.sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n[0]));
  spi_dac_model dac1 (.sclk(dac_sclk), .mosi(dac_mosi), .cs_n(dac_cs_n[1]));

  // Data changes with the rising clock and is taken on the falling one. A positive skew moves
  // the change towards the falling edge.
  task automatic dac_frame(int dac, logic [15:0] frame, int clocks = 16, realtime skew = 0,
                           realtime select_delay = 20ns);
    dac_cs_n[dac] = 1'b0;
    #40ns;
    for (int index = 0; index < clocks; index++) begin
      dac_sclk = 1'b1;
      #(skew);
      dac_mosi = frame[15 - index % 16];
      #(20ns - skew);
      dac_sclk = 1'b0;
      if (index < clocks - 1) #20ns;
    end
    #(select_delay);
    dac_cs_n[dac] = 1'b1;
    #60ns;
  endtask

  // SENSORS
  wire  scl, sda;
  logic scl_low = 1'b0, sda_low = 1'b0;
  pullup (scl);
  pullup (sda);
  assign scl = scl_low ? 1'b0 : 1'bz;
  assign sda = sda_low ? 1'b0 : 1'bz;

  i2c_sensor_model #(.ADDRESS(7'h48)) sensor0 (.scl, .sda);
  i2c_sensor_model #(.ADDRESS(7'h49)) sensor1 (.scl, .sda);

  realtime high_time = 5us;

  // Every bit starts and ends with scl low.
  task automatic i2c_bit(logic level, output logic seen);
    #2.5us;
    sda_low = !level;
    #2.5us;
    scl_low = 1'b0;
    wait (scl === 1'b1);
    #(high_time / 2);
    seen = sda;
    #(high_time / 2);
    scl_low = 1'b1;
  endtask

  task automatic i2c_start();
    if (!scl_low) begin
      sda_low = 1'b1;
      #5us;
      scl_low = 1'b1;
    end else begin
      #2.5us;
      sda_low = 1'b0;
      #2.5us;
      scl_low = 1'b0;
      wait (scl === 1'b1);
      #5us;
      sda_low = 1'b1;
      #5us;
      scl_low = 1'b1;
    end
  endtask

  task automatic i2c_stop();
    #2.5us;
    sda_low = 1'b1;
    #2.5us;
    scl_low = 1'b0;
    wait (scl === 1'b1);
    #5us;
    sda_low = 1'b0;
    #5us;
  endtask

  task automatic i2c_write(logic [7:0] value, output bit acked);
    logic seen;
    for (int index = 7; index >= 0; index--) i2c_bit(value[index], seen);
    i2c_bit(1'b1, seen);
    acked = (seen === 1'b0);
  endtask

  task automatic i2c_read(bit ack, output logic [7:0] value);
    logic seen;
    for (int index = 7; index >= 0; index--) begin
      i2c_bit(1'b1, seen);
      value[index] = seen;
    end
    i2c_bit(!ack, seen);
  endtask

  task automatic read_temperature(logic [6:0] address, output logic [15:0] value, output bit acked);
    bit ack_address, ack_pointer, ack_read;
    i2c_start();
    i2c_write({address, 1'b0}, ack_address);
    i2c_write(8'h00, ack_pointer);
    i2c_start();
    i2c_write({address, 1'b1}, ack_read);
    i2c_read(1'b1, value[15:8]);
    i2c_read(1'b0, value[7:0]);
    i2c_stop();
    acked = ack_address && ack_pointer && ack_read;
  endtask

  // PHY
  logic mdc = 1'b0, mdio_out = 1'b1, mdio_enable = 1'b0, phy_rst_n = 1'b1;
  wire  mdio, phy_int_n;
  pullup (mdio);
  assign mdio = mdio_enable ? mdio_out : 1'bz;
  realtime mdc_half = 200ns;

  mdio_phy_model #(.PHY_ADDRESS(5'd3), .RESET_WIDTH(50us), .RESET_TO_ACCESS(30us), .LINK_DELAY(60us))
    phy (.mdc, .mdio, .rst_n(phy_rst_n), .int_n(phy_int_n));

  // The station changes data in the low half and takes it at the rising edge.
  task automatic mdio_clock(logic drive, logic level, output logic seen);
    #(mdc_half / 2);
    mdio_enable = drive;
    mdio_out = level;
    #(mdc_half / 2);
    seen = mdio;
    mdc = 1'b1;
    #(mdc_half);
    mdc = 1'b0;
  endtask

  task automatic mdio_frame(bit write, logic [4:0] address, logic [4:0] register,
                            logic [15:0] data, output logic [15:0] read_data,
                            output logic turnaround);
    logic [31:0] header;
    logic        seen;
    header = {2'b01, write ? 2'b01 : 2'b10, address, register, write ? 2'b10 : 2'b11, 16'h0000};
    for (int index = 0; index < 32; index++) mdio_clock(1'b1, 1'b1, seen);
    for (int index = 31; index >= 18; index--) mdio_clock(1'b1, header[index], seen);
    if (write) begin
      mdio_clock(1'b1, 1'b1, seen);
      mdio_clock(1'b1, 1'b0, seen);
      for (int index = 15; index >= 0; index--) mdio_clock(1'b1, data[index], seen);
      turnaround = 1'b0;
    end else begin
      mdio_clock(1'b0, 1'b1, seen);
      mdio_clock(1'b0, 1'b1, seen);
      turnaround = seen;
      for (int index = 15; index >= 0; index--) begin
        mdio_clock(1'b0, 1'b1, seen);
        read_data[index] = seen;
      end
    end
    mdio_clock(1'b0, 1'b1, seen);
    mdio_enable = 1'b0;
  endtask

  task automatic mdio_read(logic [4:0] address, logic [4:0] register, output logic [15:0] value,
                           output logic turnaround);
    mdio_frame(1'b0, address, register, 16'h0000, value, turnaround);
  endtask

  task automatic mdio_write(logic [4:0] address, logic [4:0] register, logic [15:0] value);
    logic [15:0] unused;
    logic        turnaround;
    mdio_frame(1'b1, address, register, value, unused, turnaround);
  endtask

  // FLASH
  logic flash_sclk = 1'b0, flash_cs_n = 1'b1, flash_mosi = 1'b0, flash_wp_n = 1'b1;
  logic flash_hold_n = 1'b1;
  wire  flash_miso;
  pullup (flash_miso);

  spi_flash_model flash (
    .sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  realtime flash_half = 40ns;
  realtime flash_skew = 0;
  logic [7:0] flash_in [$];

  // Mode 0: data changes after the falling clock and is taken at the rising one. With
  // wp_release set, wp_n rises that long after the select.
  task automatic flash_command(logic [7:0] bytes [$], int read_count, realtime wp_release = -1.0);
    logic [7:0] value;
    flash_in.delete();
    flash_cs_n = 1'b0;
    #(flash_half);
    foreach (bytes[index])
      for (int position = 7; position >= 0; position--) begin
        #(flash_skew);
        flash_mosi = bytes[index][position];
        #(flash_half - flash_skew);
        flash_sclk = 1'b1;
        #(flash_half);
        flash_sclk = 1'b0;
      end
    for (int count = 0; count < read_count; count++) begin
      for (int position = 7; position >= 0; position--) begin
        #(flash_half);
        flash_sclk = 1'b1;
        value[position] = flash_miso;
        #(flash_half);
        flash_sclk = 1'b0;
      end
      flash_in.push_back(value);
    end
    #(flash_half);
    flash_cs_n = 1'b1;
    if (wp_release >= 0) begin
      #(wp_release);
      flash_wp_n = 1'b1;
    end
    #100ns;
  endtask

  task automatic flash_status(output logic [7:0] status);
    flash_command('{8'h05}, 1);
    status = flash_in[0];
  endtask

  task automatic flash_wait_ready(output realtime waited);
    logic [7:0] status;
    realtime    start;
    start = $realtime;
    do flash_status(status); while (status[0]);
    waited = $realtime - start;
  endtask

  // SCENARIOS
  initial begin
    logic [15:0] value, expected;
    logic        turnaround;
    bit          acked;
    int          mark;
    realtime     started, waited;
    logic [7:0]  bytes [$];
    logic [7:0]  status;

    #1us;

    // DAC FRAMES
    for (int channel = 0; channel < 8; channel++) begin
      dac_frame(0, {1'b0, 3'(channel), 12'h100 + 12'(channel * 17)});
      dac_frame(1, {1'b0, 3'(channel), 12'hE00 - 12'(channel * 33)});
    end
    for (int channel = 0; channel < 8; channel++) begin
      expect_equal($sformatf("DAC 0 channel %0d", channel), dac0.code[channel], 12'h100 + 12'(channel * 17));
      expect_equal($sformatf("DAC 1 channel %0d", channel), dac1.code[channel], 12'hE00 - 12'(channel * 33));
    end
    expect_equal("DAC 0 frames", dac0.frames, 8);
    expect_equal("DAC 1 frames", dac1.frames, 8);
    expect_equal("timing violations", dac0.violations + dac1.violations, 0);
    finish_scenario("DAC model: frames on every channel of both DACs, only the selected one takes them");

    dac_frame(0, 16'h0ABC, 15);
    expect_equal("DAC 0 channel 0 after a short frame", dac0.code[0], 12'h100);
    expect_equal("short frames", dac0.short_frames, 1);
    expect_equal("frames", dac0.frames, 8);
    dac_frame(0, 16'h0ABC, 17);
    expect_equal("long frames", dac0.long_frames, 1);
    expect_equal("DAC 0 channel 0 after a long frame", dac0.code[0], 12'h100);
    if (dac0.violations != 1) fail("long frame not flagged");
    finish_scenario("DAC model: a frame of 15 clocks is ignored, one of 17 is ignored and flagged");

    mark = dac1.violations;
    dac_frame(1, 16'h0123, 16, 18ns);
    if (dac1.violations == mark) fail("data 2 ns before the sampling edge passed the setup check");
    mark = dac1.violations;
    dac_frame(1, 16'h0123, 16, 0);
    expect_equal("violations of a clean frame", dac1.violations - mark, 0);
    mark = dac1.violations;
    dac_frame(1, 16'h0124, 16, 0, 2ns);
    if (dac1.violations == mark) fail("select rising 2 ns after the last falling clock passed");
    finish_scenario("DAC model: a 2 ns setup and a select rising 2 ns after the last clock are flagged, a 20 ns setup is not");

    // I2C SENSORS
    sensor0.temperature = 16'h1A30;
    sensor1.temperature = 16'hE580;
    read_temperature(7'h48, value, acked);
    if (!acked) fail("sensor 0 did not acknowledge");
    expect_equal("sensor 0 reading", value, 16'h1A30);
    read_temperature(7'h49, value, acked);
    if (!acked) fail("sensor 1 did not acknowledge");
    expect_equal("sensor 1 reading", value, 16'hE580);
    expect_equal("reads of sensor 0", sensor0.reads, 1);
    expect_equal("reads of sensor 1", sensor1.reads, 1);
    expect_equal("bus violations", sensor0.violations + sensor1.violations, 0);
    finish_scenario("I2C model: pointer write, repeated start and a two-byte read from each address");

    read_temperature(7'h4A, value, acked);
    if (acked) fail("address 0x4A acknowledged");
    sensor0.nack_address = 1'b1;
    read_temperature(7'h48, value, acked);
    if (acked) fail("sensor 0 acknowledged with nack_address set");
    expect_equal("address NACKs of sensor 0", sensor0.address_nacks, 2);
    sensor0.nack_address = 1'b0;
    finish_scenario("I2C model: an absent address and the NACK knob are not acknowledged");

    sensor1.stretch = 60us;
    started = $realtime;
    read_temperature(7'h49, value, acked);
    waited = $realtime - started;
    sensor1.stretch = 0;
    expect_equal("stretched reading", value, 16'hE580);
    if (sensor1.stretched != 4) fail($sformatf("%0d stretches, expected 4", sensor1.stretched));
    if (waited < 240us) fail($sformatf("read took only %0t with four 60 us stretches", waited));
    expect_equal("bus violations", sensor0.violations + sensor1.violations, 0);
    finish_scenario("I2C model: scl held low for 60 us after each acknowledge");

    sensor0.stick_sda(-1);
    #20us;
    if (sda !== 1'b0) fail("sda not held low");
    sensor0.stick_sda(0);
    #1us;
    if (sda !== 1'b1) fail("sda not released");
    #5us;
    sensor0.stick_sda(3);
    #5us;
    scl_low = 1'b1;
    mark = 0;
    while (sda !== 1'b1 && mark < 9) begin
      logic seen;
      i2c_bit(1'b1, seen);
      mark++;
    end
    expect_equal("clocks to free sda", mark, 3);
    i2c_stop();
    finish_scenario("I2C model: sda held for ever, and held for three clocks");

    // A master that stops after three bits of the first data byte leaves sda low while a zero
    // bit is out, and the sensor releases it once its byte and the acknowledge are clocked.
    sensor0.temperature = 16'h0000;
    i2c_start();
    i2c_write({7'h48, 1'b1}, acked);
    for (int index = 0; index < 3; index++) begin
      logic seen;
      i2c_bit(1'b1, seen);
    end
    #(30us);
    if (sda !== 1'b0) fail("sda not held by the abandoned read");
    mark = 0;
    while (sda !== 1'b1 && mark < 9) begin
      logic seen;
      i2c_bit(1'b1, seen);
      mark++;
    end
    if (sda !== 1'b1) fail("sda still low after nine clocks");
    i2c_stop();
    sensor0.temperature = 16'h1A31;
    read_temperature(7'h48, value, acked);
    expect_equal("reading after recovery", value, 16'h1A31);
    expect_equal("bus violations", sensor0.violations + sensor1.violations, 0);
    finish_scenario("I2C model: an abandoned read holds sda until clocked out, then reads again");

    // A master cut in the acknowledge of the read address leaves scl high. The sensor sends
    // 0x54 from the next falling edge on, so a STOP tried after bit 6 brings out bit 5 on its
    // own falling edge and is held down. Only the acknowledge slot lets sda go.
    sensor0.temperature = 16'h5400;
    i2c_start();
    for (int index = 7; index >= 0; index--) begin
      logic [7:0] address = {7'h48, 1'b1};
      logic       seen;
      i2c_bit(address[index], seen);
    end
    #2.5us;
    sda_low = 1'b0;
    #2.5us;
    scl_low = 1'b0;
    wait (scl === 1'b1);
    #2.5us;
    if (!sensor0.acknowledging_read()) fail("sensor 0 is not acknowledging its read address");
    #20us;
    begin
      logic [9:0] seen_bits;
      int         stops;
      stops = sensor0.stops;
      for (int index = 0; index < 10; index++) begin
        logic seen;
        i2c_bit(1'b1, seen);
        seen_bits[9 - index] = seen;
        if (index == 2) begin
          i2c_stop();
          if (sda !== 1'b0 || sensor0.stops != stops)
            fail($sformatf("a STOP after bit 6 left sda %b and counted %0d stops", sda,
                           sensor0.stops - stops));
        end
      end
      // the acknowledge, bits 7 to 0 across the failed STOP, and the released slot
      expect_equal("sda at each clock after the cut", seen_bits, 10'b0010101001);
      i2c_stop();
      if (sda !== 1'b1 || sensor0.stops != stops + 1)
        fail($sformatf("the STOP after the acknowledge slot left sda %b and counted %0d stops", sda,
                       sensor0.stops - stops));
    end
    read_temperature(7'h48, value, acked);
    if (!acked) fail("sensor 0 did not acknowledge after the cut read");
    expect_equal("reading after the cut read", value, 16'h5400);
    expect_equal("bus violations", sensor0.violations + sensor1.violations, 0);
    finish_scenario("I2C model: a read cut in its address acknowledge sends its byte on, holds a STOP down with a zero, and frees sda in the acknowledge slot");

    high_time = 3us;
    mark = sensor0.violations;
    read_temperature(7'h48, value, acked);
    if (sensor0.violations == mark) fail("3 us high time passed the check");
    high_time = 5us;
    finish_scenario("I2C model: a 3 us high time is flagged");

    // MANAGEMENT
    mdio_read(5'd3, 5'd2, value, turnaround);
    expect_equal("PHY identifier 1", value, 16'h0022);
    if (turnaround !== 1'b0) fail("PHY did not drive the second turnaround bit low");
    mdio_write(5'd3, 5'd4, 16'h01E1);
    mdio_read(5'd3, 5'd4, value, turnaround);
    expect_equal("register 4 read back", value, 16'h01E1);
    mdio_read(5'd3, 5'd1, value, turnaround);
    if (!value[2]) fail("link bit clear with a partner");
    mdio_read(5'd5, 5'd2, value, turnaround);
    expect_equal("read from an absent PHY", value, 16'hFFFF);
    expect_equal("frames for another address", phy.other_address, 1);
    expect_equal("violations", phy.violations, 0);
    finish_scenario("MDIO model: read, write, read back, another PHY address unanswered");

    mdio_read(5'd3, 5'h1B, value, turnaround);
    mdio_write(5'd3, 5'h1B, 16'h0500);
    if (phy_int_n !== 1'b1) fail("interrupt pending before the link loss");
    phy.partner = 1'b0;
    #1us;
    if (phy_int_n !== 1'b0) fail("no interrupt on the link loss");
    phy.partner = 1'b1;
    #1us;
    mdio_read(5'd3, 5'd1, value, turnaround);
    if (value[2]) fail("link bit did not latch low over a short loss");
    mdio_read(5'd3, 5'd1, value, turnaround);
    if (!value[2]) fail("link bit still low on the second read");
    mdio_read(5'd3, 5'h1B, value, turnaround);
    expect_equal("interrupt status", value[7:0], 8'h05);
    if (phy_int_n !== 1'b1) fail("interrupt not cleared by reading its register");
    finish_scenario("MDIO model: the link bit latches low until read, interrupt on link change");

    phy_rst_n = 1'b0;
    #2us;
    mdio_read(5'd3, 5'd2, value, turnaround);
    expect_equal("read during reset", value, 16'hFFFF);
    phy_rst_n = 1'b1;
    #1us;
    if (phy.short_resets != 1) fail("a 28 us reset pulse passed the 50 us check");
    mdio_read(5'd3, 5'd2, value, turnaround);
    expect_equal("read before ready", value, 16'hFFFF);
    expect_equal("early frames", phy.early_frames, 2);
    phy_rst_n = 1'b0;
    #60us;
    phy_rst_n = 1'b1;
    #31us;
    mdio_read(5'd3, 5'd1, value, turnaround);
    if (value[2]) fail("link up before the link delay");
    #30us;
    mdio_read(5'd3, 5'd1, value, turnaround);
    mdio_read(5'd3, 5'd1, value, turnaround);
    if (!value[2]) fail("link not back after the link delay");
    mdio_read(5'd3, 5'd4, value, turnaround);
    expect_equal("register 4 after reset", value, 16'h0000);
    expect_equal("short resets", phy.short_resets, 1);
    finish_scenario("MDIO model: short reset flagged, no answer in reset or before ready, link after its delay");

    mark = phy.violations;
    mdc_half = 100ns;
    mdio_read(5'd3, 5'd2, value, turnaround);
    mdc_half = 200ns;
    if (phy.violations == mark) fail("a 200 ns mdc period passed the check");
    finish_scenario("MDIO model: a 5 MHz mdc is flagged");

    // FLASH
    flash.erase_time = 20us;
    flash.program_time = 5us;
    for (int address = 0; address < 16; address++) begin
      flash.poke(address, 8'(address + 1));
      flash.poke(32'h3FFFF0 + address, 8'(address + 7));
      flash.poke(32'hFF0000 + address, 8'hA5);
    end
    flash.poke(32'h400000, 8'h00);
    begin
      longint golden, jump;
      golden = flash.signature(0, 32'h3FFFFF);
      jump = flash.signature(32'h800000, 32'hFFFFFF);

      flash_command('{8'h9F}, 3);
      expect_equal("JEDEC identifier", {flash_in[0], flash_in[1], flash_in[2]}, 24'hEF4018);
      flash_command('{8'h03, 8'h3F, 8'hFF, 8'hFE}, 4);
      expect_equal("read across the golden end", {flash_in[0], flash_in[1], flash_in[2], flash_in[3]},
                   32'h151600FF);

      flash_command('{8'hD8, 8'h40, 8'h00, 8'h00}, 0);
      expect_equal("erase without write enable", flash.operations.size(), 0);
      expect_equal("refused", flash.refused, 1);
      flash_command('{8'h06}, 0);
      flash_status(status);
      expect_equal("status after write enable", status, 8'h02);
      flash_command('{8'hD8, 8'h40, 8'h12, 8'h34}, 0);
      flash_wait_ready(waited);
      if (waited < 19us || waited > 24us) fail($sformatf("erase busy for %0t", waited));
      flash_status(status);
      expect_equal("status after the erase", status, 8'h00);
      expect_equal("operations", flash.operations.size(), 1);
      expect_equal("erased sector", flash.operations[0].address, 24'h400000);
      expect_equal("erased byte", flash.peek(32'h400000), 8'hFF);

      bytes.delete();
      bytes = '{8'h02, 8'h40, 8'h01, 8'h00};
      for (int index = 0; index < 256; index++) bytes.push_back(8'(index * 3));
      flash_command('{8'h06}, 0);
      flash_command(bytes, 0);
      flash_wait_ready(waited);
      if (waited < 4us || waited > 7us) fail($sformatf("program busy for %0t", waited));
      flash_command('{8'h03, 8'h40, 8'h01, 8'h00}, 256);
      for (int index = 0; index < 256; index++)
        if (flash_in[index] != 8'(index * 3)) begin
          fail($sformatf("byte %0d read 0x%02h", index, flash_in[index]));
          break;
        end
      expect_equal("program record", flash.operations[1].address, 24'h400100);
      expect_equal("program length", flash.operations[1].length, 256);
      expect_equal("page wraps", flash.page_wraps, 0);

      flash_command('{8'h06}, 0);
      flash_command('{8'h02, 8'h40, 8'h02, 8'hFE, 8'h0F, 8'hF0, 8'h3C}, 0);
      flash_wait_ready(waited);
      expect_equal("page wraps", flash.page_wraps, 1);
      flash_command('{8'h03, 8'h40, 8'h02, 8'h00}, 1);
      expect_equal("wrapped byte", flash_in[0], 8'h3C);
      expect_equal("golden signature", flash.signature(0, 32'h3FFFFF), golden);
      expect_equal("jump data signature", flash.signature(32'h800000, 32'hFFFFFF), jump);
      expect_equal("writes touching the golden image", flash.writes_touching(0, 32'h3FFFFF), 0);
      expect_equal("violations", flash.violations, 0);
      finish_scenario("flash model: identifier, erase and program with write enable, read back, golden unchanged");

      flash_command('{8'h06}, 0);
      flash_command('{8'hD8, 8'h3F, 8'hFF, 8'hFF}, 0);
      mark = flash.violations;
      flash_command('{8'h03, 8'h00, 8'h00, 8'h00}, 1);
      if (flash.violations == mark || flash.busy_commands != 1) fail("read during an erase not flagged");
      flash_wait_ready(waited);
      if (flash.writes_touching(0, 32'h3FFFFF) != 1) fail("erase of 0x3F0000 not recorded as touching the golden image");
      if (flash.signature(0, 32'h3FFFFF) == golden) fail("golden signature unchanged by an erase of 0x3F0000");
      finish_scenario("flash model: an erase of the last golden sector shows in the record and the signature");

      mark = flash.violations;
      #200ns;
      flash_wp_n = 1'b0;
      #200ns;
      flash_command('{8'h06}, 0);
      flash_command('{8'hD8, 8'h41, 8'h00, 8'h00}, 0);
      flash_wait_ready(waited);
      #200ns;
      flash_wp_n = 1'b1;
      #200ns;
      if (flash.operations[$].wp_n !== 1'b0) fail("erase with wp_n low not recorded as such");
      expect_equal("violations with wp_n changed 200 ns from the selects", flash.violations, mark);
      flash_command('{8'h06}, 0);
      flash_wp_n = 1'b0;
      #10ns;
      flash_command('{8'hD8, 8'h42, 8'h00, 8'h00}, 0, 50ns);
      flash_wait_ready(waited);
      #200ns;
      if (flash.violations != mark + 2) fail($sformatf("wp_n changed 10 ns before a select and 50 ns after it: %0d flags, expected 2", flash.violations - mark));
      mark = flash.violations;
      flash_skew = 39ns;
      flash_command('{8'h05}, 1);
      flash_skew = 0;
      if (flash.violations == mark) fail("1 ns data setup passed the check");
      finish_scenario("flash model: wp_n level recorded with each erase, wp_n setup and hold and a 1 ns data setup are flagged");
    end

    finish_bench("board_models_tb");
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
