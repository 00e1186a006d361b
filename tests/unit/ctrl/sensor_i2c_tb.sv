// Sensor unit testbench: periodic reads of both sensors, NACK, clock stretching, stuck bus, reset mid-read.
`timescale 1ps/1ps
module sensor_i2c_tb;

  `include "ctrl_bench.svh"

  // CLOCK AND RESET
  logic clk_reg = 1'b0, rst_reg = 1'b1;
  always #10000 clk_reg = ~clk_reg;
  wire port_clk = clk_reg;
  wire port_rst = rst_reg;

  // The read period is shortened from 100 ms and the stretch limit from 25 ms.
  localparam realtime PERIOD = 2ms;
  localparam int      PERIOD_CYCLES = 100_000;
  localparam realtime STRETCH_LIMIT = 1ms;
  localparam int      STRETCH_LIMIT_CYCLES = 50_000;

  // DUT
  logic        access, write, done;
  logic [5:0]  word;
  logic [31:0] write_data, read_data;
  logic [1:0]  outcome;
  wire         sens_scl, sens_sda;
  logic        scl_low, sda_low;

  pullup (sens_scl);
  pullup (sens_sda);
  assign sens_scl = scl_low ? 1'b0 : 1'bz;
  assign sens_sda = sda_low ? 1'b0 : 1'bz;

  sensor_i2c #(.PERIOD(PERIOD_CYCLES), .STRETCH_LIMIT(STRETCH_LIMIT_CYCLES)) dut (
    .clk(clk_reg), .rst(rst_reg),
    .access, .write, .word, .write_data, .done, .read_data, .outcome,
    .scl_low, .scl_in(sens_scl), .sda_low, .sda_in(sens_sda)
  );

  i2c_sensor_model #(.ADDRESS(7'h48)) sensor0 (.scl(sens_scl), .sda(sens_sda));
  i2c_sensor_model #(.ADDRESS(7'h49)) sensor1 (.scl(sens_scl), .sda(sens_sda));

  `include "ctrl_port.svh"

  localparam int TEMPERATURE0 = 0, TEMPERATURE1 = 1, SENSOR_STATUS = 2, SENSOR_ERRORS = 3;

  // READ TIMES
  realtime read_times0 [$], read_times1 [$];
  always @(sensor0.read_done) read_times0.push_back($realtime);
  always @(sensor1.read_done) read_times1.push_back($realtime);

  function automatic int violations();
    return sensor0.violations + sensor1.violations;
  endfunction

  // Waits for the given number of further complete reads of a sensor, then for the register
  // to take the reading.
  task automatic wait_reads(int sensor, int count, realtime limit);
    int      target;
    realtime deadline;
    target = (sensor == 0 ? sensor0.reads : sensor1.reads) + count;
    deadline = $realtime + limit;
    while ((sensor == 0 ? sensor0.reads : sensor1.reads) < target && $realtime < deadline) #1us;
    if ((sensor == 0 ? sensor0.reads : sensor1.reads) < target)
      fail($sformatf("sensor %0d read %0d times fewer than expected", sensor,
                     target - (sensor == 0 ? sensor0.reads : sensor1.reads)));
    #200us;
  endtask

  task automatic wait_attempts(int count, realtime limit);
    int      target;
    realtime deadline;
    target = sensor0.starts + count;
    deadline = $realtime + limit;
    while (sensor0.starts < target && $realtime < deadline) #1us;
    #200us;
  endtask

  task automatic reset_unit(int cycles);
    @(negedge clk_reg);
    rst_reg = 1'b1;
    repeat (cycles) @(negedge clk_reg);
    rst_reg = 1'b0;
  endtask

  // SCENARIOS
  initial begin
    logic [31:0] value;
    logic [1:0]  result;
    int          mark, nacks, errors;

    // Both pointers start at the configuration register, so a reading is right only if the unit
    // set the pointer of that same sensor.
    sensor0.temperature = 16'h1A30;
    sensor1.temperature = 16'hE580;
    sensor0.configuration = 16'h00A0;
    sensor1.configuration = 16'h00A1;
    sensor0.pointer = 8'd1;
    sensor1.pointer = 8'd1;
    repeat (4) @(negedge clk_reg);
    rst_reg = 1'b0;

    // RESET VALUES AND EMPTY OFFSETS
    for (int index = 0; index < 4; index++) expect_read("reset value", index, 0);
    for (int index = 0; index < 4; index++) expect_write("read-only register", index, 32'h1_FFFF, BAD_ADDRESS);
    for (int index = 4; index < 64; index++) begin
      expect_read_outcome("empty offset", index, BAD_ADDRESS);
      expect_write("empty offset", index, 32'h1, BAD_ADDRESS);
    end
    finish_scenario("sensor registers read 0 after reset, refuse writes, words 4 to 63 get BAD_ADDRESS");

    // PERIODIC READS
    wait_reads(0, 1, PERIOD + 2ms);
    wait_reads(1, 1, 2ms);
    expect_read("first reading of sensor 0", TEMPERATURE0, 32'h0001_1A30);
    expect_read("first reading of sensor 1", TEMPERATURE1, 32'h0001_E580);
    sensor0.temperature = 16'h1B70;
    sensor1.temperature = 16'h0490;
    wait_reads(0, 1, PERIOD + 2ms);
    wait_reads(1, 1, 2ms);
    expect_read("second reading of sensor 0", TEMPERATURE0, 32'h0001_1B70);
    expect_read("second reading of sensor 1", TEMPERATURE1, 32'h0001_0490);
    wait_reads(0, 3, 4 * PERIOD);
    // The first read after a reset starts with a recovery, so its end is later than the rest.
    for (int index = 2; index < read_times0.size(); index++) begin
      realtime interval;
      interval = read_times0[index] - read_times0[index - 1];
      if (interval < PERIOD - 1us || interval > PERIOD + 1us)
        fail($sformatf("sensor 0 read %0.4f ms after the one before", interval / 1ms));
    end
    expect_read("status after good reads", SENSOR_STATUS, 0);
    expect_read("errors after good reads", SENSOR_ERRORS, 0);
    expect_equal("bus timing violations", violations(), 0);
    $display("sensor reads: %0d of sensor 0, %0d of sensor 1 in %0.1f ms", sensor0.reads,
             sensor1.reads, $realtime / 1ms);
    finish_scenario("both sensors read every period at 100 kHz, readings valid, no error");

    // NACK
    read_word(SENSOR_ERRORS, value);
    read_word(SENSOR_STATUS, value);
    nacks = sensor0.address_nacks;
    sensor0.nack_address = 1'b1;
    sensor1.temperature = 16'h0510;
    wait_attempts(2, 3 * PERIOD);
    nacks = sensor0.address_nacks - nacks;
    sensor0.nack_address = 1'b0;
    if (nacks < 1) fail("sensor 0 never refused an address");
    read_word(SENSOR_STATUS, value);
    if (value[2:0] !== 3'b001) fail($sformatf("SENSOR_STATUS 0x%0h after NACKs from sensor 0", value));
    read_word(SENSOR_ERRORS, value);
    if (value != nacks) fail($sformatf("SENSOR_ERRORS %0d after %0d refused reads", value, nacks));
    expect_read("TEMPERATURE0 after a failed read keeps the reading, not valid", TEMPERATURE0, 32'h0000_1B70);
    expect_read("SENSOR_STATUS cleared by its read", SENSOR_STATUS, 0);
    expect_read("SENSOR_ERRORS cleared by its read", SENSOR_ERRORS, 0);
    expect_read("sensor 1 read on", TEMPERATURE1, 32'h0001_0510);
    sensor0.temperature = 16'h1C00;
    wait_reads(0, 1, 2 * PERIOD + 2ms);
    expect_read("sensor 0 after the NACKs", TEMPERATURE0, 32'h0001_1C00);
    expect_equal("bus timing violations", violations(), 0);
    finish_scenario("a NACK of the address sets SENSOR_STATUS[0] and counts, sensor 1 unaffected");

    // STRETCHED CLOCK
    sensor1.stretch = 200us;
    sensor1.temperature = 16'h0520;
    mark = sensor1.stretched;
    wait_reads(1, 2, 3 * PERIOD);
    sensor1.stretch = 0;
    if (sensor1.stretched == mark) fail("sensor 1 never stretched the clock");
    expect_read("stretched reading", TEMPERATURE1, 32'h0001_0520);
    expect_read("status after stretched reads", SENSOR_STATUS, 0);
    expect_read("errors after stretched reads", SENSOR_ERRORS, 0);
    expect_equal("bus timing violations", violations(), 0);
    finish_scenario("sensor 1 holding scl low for 200 us after every acknowledge is waited for");

    // STRETCH PAST THE LIMIT
    read_word(SENSOR_STATUS, value);
    read_word(SENSOR_ERRORS, value);
    mark = sensor0.stretched;
    sensor0.stretch = 2 * STRETCH_LIMIT;
    while (sensor0.stretched == mark) #1us;
    sensor0.stretch = 0;
    #(2 * STRETCH_LIMIT + 100us);
    read_word(SENSOR_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b1) fail($sformatf("SENSOR_STATUS 0x%0h after a stretch past the limit", value));
    read_word(SENSOR_ERRORS, value);
    if (value < 1) fail("no failed read counted for a stretch past the limit");
    read_word(TEMPERATURE0, value);
    if (value[16] !== 1'b0) fail("TEMPERATURE0 still valid after a stretch past the limit");
    sensor0.temperature = 16'h1C40;
    sensor1.temperature = 16'h0540;
    wait_reads(0, 1, 2 * PERIOD + 2ms);
    wait_reads(1, 1, 2ms);
    expect_read("sensor 0 after the long stretch", TEMPERATURE0, 32'h0001_1C40);
    expect_read("sensor 1 after the long stretch", TEMPERATURE1, 32'h0001_0540);
    read_word(SENSOR_STATUS, value);
    read_word(SENSOR_ERRORS, value);
    mark = violations();
    finish_scenario("scl held low past STRETCH_LIMIT fails the read as a stuck bus, and reads resume");

    // STUCK BUS
    sensor0.stick_sda(-1);
    #(2 * PERIOD + 1ms);
    read_word(SENSOR_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("SENSOR_STATUS 0x%0h with sda held low", value));
    read_word(SENSOR_ERRORS, value);
    if (value < 1) fail("no failed read counted with sda held low");
    // A slave lets go of SDA while SCL is low; a rise with SCL high would be a STOP of its own.
    if (sens_scl !== 1'b0) @(negedge sens_scl);
    sensor0.stick_sda(0);
    sensor0.temperature = 16'h1D10;
    sensor1.temperature = 16'h0530;
    wait_reads(0, 1, 2 * PERIOD + 2ms);
    wait_reads(1, 1, 2ms);
    expect_read("sensor 0 after the bus came free", TEMPERATURE0, 32'h0001_1D10);
    expect_read("sensor 1 after the bus came free", TEMPERATURE1, 32'h0001_0530);
    read_word(SENSOR_STATUS, value);
    expect_read("status once the bus reads again", SENSOR_STATUS, 0);
    expect_equal("bus timing violations", violations() - mark, 0);
    finish_scenario("sda held low sets SENSOR_STATUS[2], reads resume once it is released");

    // RESET DURING A READ
    // With a reading of zero the sensor holds sda low through every data bit.
    sensor0.temperature = 16'h0000;
    begin
      realtime deadline;
      deadline = $realtime + 2 * PERIOD + 1ms;
      while (!(sensor0.sending() && sensor0.bit_index >= 2) && $realtime < deadline)
        @(posedge clk_reg);
      if ($realtime >= deadline) fail("no read of sensor 0 to cut");
    end
    #3us;
    if (sens_sda !== 1'b0) fail("sda not held by sensor 0 at the reset, case not exercised");
    reset_unit(3);
    port_read(TEMPERATURE0, value, result, 1'b1);
    if (result !== OK) fail($sformatf("read in the first cycle after the reset got %s", outcome_name(result)));
    if (value !== 32'h0) fail($sformatf("TEMPERATURE0 0x%0h after the reset", value));
    #1us;
    if (sens_sda !== 1'b0) fail("sda released without clocks, case not exercised");
    // Timing of the scl edges that the reset cut is not checked.
    mark = violations();
    sensor0.temperature = 16'h1E20;
    begin
      int      falls, stops, starts;
      realtime deadline;
      falls = 0;
      stops = sensor0.stops;
      starts = sensor0.starts;
      deadline = $realtime + 2 * PERIOD + 1ms;
      fork
        forever begin
          @(negedge sens_scl);
          if (sensor0.stops == stops) falls++;
        end
        while (sensor0.stops == stops && $realtime < deadline) #1us;
      join_any
      disable fork;
      // The last fall before the stop belongs to the stop itself.
      if (sensor0.stops == stops) fail("no stop after the reset");
      else if (falls > 10) fail($sformatf("%0d clocks and a stop freed the bus", falls - 1));
      if (sensor0.starts != starts) fail("a start before the bus was freed");
      $display("bus freed with %0d clocks and a stop", falls - 1);
    end
    wait_reads(0, 1, 2 * PERIOD + 2ms);
    expect_read("sensor 0 after the cut read", TEMPERATURE0, 32'h0001_1E20);
    expect_equal("bus timing violations after the reset", violations() - mark, 0);
    finish_scenario("a reset mid-read is answered in its first cycle, the next read frees the bus with at most nine clocks and a stop");

    // A reset while the unit sends the pointer leaves sda high, and the next read still starts
    // with a stop.
    begin
      realtime deadline;
      int      stops, starts;
      deadline = $realtime + 2 * PERIOD + 1ms;
      while (!(sensor0.state == sensor0.POINTER_BYTE && sensor0.bit_index >= 3) && $realtime < deadline)
        @(posedge clk_reg);
      if ($realtime >= deadline) fail("no pointer byte to cut");
      reset_unit(3);
      #1us;
      if (sens_sda !== 1'b1) fail("sda low after the reset, case not exercised");
      mark = violations();
      stops = sensor0.stops;
      starts = sensor0.starts;
      deadline = $realtime + 2 * PERIOD + 1ms;
      while (sensor0.stops == stops && sensor0.starts == starts && $realtime < deadline) #1us;
      if (sensor0.stops == stops) fail("a start, or nothing, came before a stop after the reset");
      sensor0.temperature = 16'h1E40;
      wait_reads(0, 1, 2 * PERIOD + 2ms);
      expect_read("sensor 0 after the cut pointer", TEMPERATURE0, 32'h0001_1E40);
      expect_equal("bus timing violations after the reset", violations() - mark, 0);
    end
    finish_scenario("a reset with sda high is followed by a stop before the next start");

    expect_equal("stray answers", stray_answers, 0);
    $display("worst answer: %0d cycles after the access", worst_latency);
    finish_bench("sensor_i2c_tb");
  end

  initial begin
    #100ms;
    $fatal(1, "time-out");
  end

endmodule
