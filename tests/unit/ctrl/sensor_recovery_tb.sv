// Sensor unit testbench: a clk_reg reset cuts the first read cycle at every step of the bus, and the bus recovers.
`timescale 1ps/1ps
module sensor_recovery_tb;

  `include "ctrl_bench.svh"

  // CLOCK AND RESET
  logic clk_reg = 1'b0, rst_reg = 1'b1;
  always #10000 clk_reg = ~clk_reg;
  wire port_clk = clk_reg;
  wire port_rst = rst_reg;

  // The read period is shortened from 100 ms to 2 ms, as in the sensor bench.
  localparam int PERIOD_CYCLES = 100_000;
  localparam int STRETCH_LIMIT_CYCLES = 50_000;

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

  // SWEEP
  // The first read cycle after a reset ends well before the second begins at 2 ms.
  localparam logic [15:0] READINGS [5] = '{16'h0000, 16'h1A30, 16'h5400, 16'h0080, 16'hFF00};
  localparam int          HELD_CLOCKS [2] = '{0, 3};
  localparam realtime     CYCLE_WINDOW = 1.9ms;
  localparam realtime     JUDGED_AFTER = 3ms;
  localparam int          CYCLE_SCL_EDGES = 188;   // two reads without a recovery

  // A sensor drives its next bit 300 ns after a falling SCL, so a falling SCL is cut before
  // that and again after it. The unit's own changes of SDA in the low time need no cut of their
  // own, because the cut releases SDA together with SCL.
  localparam int EARLY_CUT_NS = 200;    // after the release, every SCL edge, START and STOP
  localparam int LATE_CUT_NS  = 2000;   // after every falling SCL

  // BUS EDGES
  // Edges count from the release of the reset that starts a point, so the recovery that opens
  // the first read is cut as well.
  typedef enum {RELEASE, FALLING_SCL, RISING_SCL, START_STOP, DATA} edge_kind_t;

  int         scl_edges = 0, sda_edges = 0;
  bit         recording = 1'b0;
  edge_kind_t recorded [$];

  always @(sens_scl) begin
    scl_edges++;
    if (recording) recorded.push_back(sens_scl ? RISING_SCL : FALLING_SCL);
  end

  always @(sens_sda) begin
    sda_edges++;
    if (recording) recorded.push_back(sens_scl === 1'b1 ? START_STOP : DATA);
  end

  function automatic string kind_name(edge_kind_t kind);
    case (kind)
      RELEASE:     return "the release of reset";
      FALLING_SCL: return "falling SCL";
      RISING_SCL:  return "rising SCL";
      START_STOP:  return "START or STOP";
      default:     return "SDA";
    endcase
  endfunction

  // TRACE
  bit      tracing = 1'b0;
  realtime released = 0;

  always @(sens_scl or sens_sda)
    if (tracing)
      $display("%10.3f us: scl %b sda %b, sensor 0 %s bit %0d, sensor 1 %s bit %0d",
               ($realtime - released) / 1us, sens_scl, sens_sda,
               sensor0.state.name(), sensor0.bit_index, sensor1.state.name(), sensor1.bit_index);

  // POINT STEPS
  // The unit is held in reset between points, and both sensors start idle.
  task automatic power_up(logic [15:0] reading);
    sensor0.power_cycle();
    sensor1.power_cycle();
    sensor0.quiet = 1'b1;
    sensor1.quiet = 1'b1;
    sensor0.temperature = reading;
    sensor1.temperature = reading;
    #10us;
    @(negedge clk_reg);
    rst_reg = 1'b0;
    released = $realtime;
    scl_edges = 0;
    sda_edges = 0;
  endtask

  task automatic hold_in_reset();
    sensor0.quiet = 1'b1;
    sensor1.quiet = 1'b1;
    @(negedge clk_reg);
    rst_reg = 1'b1;
  endtask

  // The target is static, because a forked wait on an automatic variable crashes under Verilator.
  int cut_target;

  task automatic cut(int edge_count, int delay_ns);
    cut_target = edge_count;
    fork
      wait (scl_edges + sda_edges >= cut_target);
      #(released + CYCLE_WINDOW - $realtime);
    join_any
    disable fork;
    if (scl_edges + sda_edges < cut_target) fail($sformatf("bus edge %0d never came", edge_count));
    #(delay_ns * 1ns);
    if (tracing) $display("%10.3f us: reset", ($realtime - released) / 1us);
    @(negedge clk_reg);
    rst_reg = 1'b1;
    repeat (3) @(negedge clk_reg);
    rst_reg = 1'b0;
  endtask

  task automatic judge(logic [15:0] reading);
    expect_read("TEMPERATURE0", TEMPERATURE0, {15'd0, 1'b1, reading});
    expect_read("TEMPERATURE1", TEMPERATURE1, {15'd0, 1'b1, reading});
    expect_read("SENSOR_STATUS", SENSOR_STATUS, 0);
    expect_read("SENSOR_ERRORS", SENSOR_ERRORS, 0);
    expect_equal("bus timing violations", sensor0.violations + sensor1.violations, 0);
  endtask

  // POINTS
  // An edge count of -1 runs the cycle uncut and checks its edges against the recorded ones.
  typedef struct {
    int         reading;
    int         held;
    int         edge_count;
    int         delay_ns;
    edge_kind_t kind;
  } point_t;

  point_t points [$];
  int     cycle_edges [5];

  task automatic run_point(int index, point_t point);
    logic [15:0] reading;
    realtime     start;
    reading = READINGS[point.reading];
    power_up(reading);
    if (point.edge_count >= 0) cut(point.edge_count, point.delay_ns);
    start = $realtime;

    // Sensor 0 pulls SDA low with SCL high, which both sensors take for a START. The unit does
    // nothing on the bus in the first microsecond, so the violations of that START and of the
    // cut itself are not counted.
    if (point.held != 0) sensor0.stick_sda(point.held);
    #1us;
    sensor0.violations = 0;
    sensor1.violations = 0;
    sensor0.quiet = 1'b0;
    sensor1.quiet = 1'b0;

    if (point.edge_count < 0) begin
      #(start + CYCLE_WINDOW - $realtime);
      expect_equal("bus edges of the uncut cycle", scl_edges + sda_edges, cycle_edges[point.reading]);
      if (scl_edges < CYCLE_SCL_EDGES)
        fail($sformatf("%0d SCL edges in the uncut cycle, two reads take at least %0d", scl_edges,
                       CYCLE_SCL_EDGES));
    end
    #(start + JUDGED_AFTER - $realtime);
    judge(reading);
    hold_in_reset();

    if (point.edge_count < 0)
      finish_scenario($sformatf("point %0d: reading %h, no cut, %0d bus edges", index, reading,
                                cycle_edges[point.reading]));
    else
      finish_scenario($sformatf("point %0d: reading %h, cut %0d ns after bus edge %0d of %0d (%s), SDA held %0d clocks",
                                index, reading, point.delay_ns, point.edge_count,
                                cycle_edges[point.reading], kind_name(point.kind), point.held));
  endtask

  // SCENARIOS
  // +shards=N +shard=I runs every Nth point from I. +point=P runs point P alone, and +trace
  // lists its bus edges.
  int   shard = 0, shards = 1, only = -1;
  int   planned = 0;
  event plan_made;

  initial begin
    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    void'($value$plusargs("point=%d", only));
    repeat (4) @(negedge clk_reg);

    // EDGES OF THE UNCUT CYCLE
    foreach (READINGS[r]) begin
      int first, falls;
      power_up(READINGS[r]);
      recorded.delete();
      recording = 1'b1;
      #(CYCLE_WINDOW);
      recording = 1'b0;
      hold_in_reset();
      cycle_edges[r] = recorded.size();

      first = points.size();
      points.push_back('{r, 0, -1, 0, RELEASE});
      foreach (HELD_CLOCKS[h]) begin
        points.push_back('{r, HELD_CLOCKS[h], 0, EARLY_CUT_NS, RELEASE});
        foreach (recorded[e]) begin
          if (recorded[e] != DATA) points.push_back('{r, HELD_CLOCKS[h], e + 1, EARLY_CUT_NS, recorded[e]});
          if (recorded[e] == FALLING_SCL) points.push_back('{r, HELD_CLOCKS[h], e + 1, LATE_CUT_NS, recorded[e]});
        end
      end

      falls = 0;
      foreach (recorded[e]) if (recorded[e] == FALLING_SCL) falls++;
      if (shard == 0 && only < 0)
        $display("reading %h: %0d bus edges in the first read cycle, %0d of them falling SCL, points %0d to %0d",
                 READINGS[r], cycle_edges[r], falls, first, points.size() - 1);
    end

    foreach (points[index])
      if (only >= 0 ? index == only : index % shards == shard) planned++;
    $display("points: %0d of %0d", planned, points.size());
    ->plan_made;

    // CUTS
    foreach (points[index])
      if (only >= 0 ? index == only : index % shards == shard) begin
        tracing = $test$plusargs("trace");
        run_point(index, points[index]);
        tracing = 1'b0;
      end

    expect_equal("stray answers", stray_answers, 0);
    finish_bench("sensor_recovery_tb");
  end

  // No point takes 10 ms.
  initial begin
    @(plan_made);
    #(planned * 10ms);
    $fatal(1, "time-out");
  end

endmodule
