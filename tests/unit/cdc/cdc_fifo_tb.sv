// Dual-clock FIFO testbench: unrelated drifting clocks, resets of each side in mid-traffic.
`timescale 1ps/1ps
module cdc_fifo_tb;

  localparam int WIDTH = 20;
  localparam int DEPTH_LOG2 = 4;
  localparam int ERA_BITS = 8;

  // CLOCKS
  // The write clock wanders around 125 MHz and the read clock around 61.3 MHz, so edges slide
  // across each other at every relative phase.
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  int   wr_half = 4000, rd_half = 8150;

  always begin
    #(wr_half) wr_clk = ~wr_clk;
    wr_half = 3900 + $urandom_range(0, 200);
  end

  always begin
    #(rd_half) rd_clk = ~rd_clk;
    rd_half = 8000 + $urandom_range(0, 300);
  end

  localparam int WR_PERIOD_MAX = 8200;
  localparam int RD_PERIOD_MAX = 16600;
  localparam int STALE_BOUND   = 3 * WR_PERIOD_MAX + 4 * RD_PERIOD_MAX;

  // DUT
  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_en = 1'b0, rd_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready, rd_valid;
  logic [WIDTH-1:0] rd_data;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // SCOREBOARD
  int          errors = 0;
  int          scenario_errors = 0;
  int          passed = 0, failed = 0;
  typedef struct { logic [WIDTH-1:0] word; time accepted; } entry_t;
  entry_t      expected [$];
  logic [ERA_BITS-1:0] era = '0;
  time         era_start [256];
  int          reads = 0, writes = 0, refused_first = 0;
  bit          writing = 1'b1;
  int          write_percent = 70, read_percent = 60;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
    scenario_errors++;
  endtask

  function automatic logic [ERA_BITS-1:0] era_of(logic [WIDTH-1:0] word);
    return word[WIDTH-1 -: ERA_BITS];
  endfunction

  // WRITER
  logic [WIDTH-ERA_BITS-1:0] tag = '0;
  logic force_write = 1'b0;

  always @(negedge wr_clk) begin
    wr_en   <= force_write || (writing && ($urandom_range(0, 99) < write_percent));
    tag     <= tag + 1'b1;
    wr_data <= {era, tag};
  end

  // The write side's hold is a register, so it refuses from the second cycle of its reset on.
  logic wr_rst_before = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_rst && wr_rst_before && wr_ready) fail("write side ready after the first cycle of its own reset");
    wr_rst_before <= wr_rst;
    if (wr_en && wr_ready) begin
      expected.push_back('{wr_data, $time});
      writes++;
    end
  end

  // READER
  logic force_read = 1'b0;
  logic [WIDTH-1:0] last_offered;
  logic             offered = 1'b0;

  always @(negedge rd_clk) rd_en <= force_read || ($urandom_range(0, 99) < read_percent);

  always @(posedge rd_clk) begin
    if (rd_rst && rd_valid) fail("read side valid during its own reset");
    if (offered && rd_valid && rd_data != last_offered && !rd_rst)
      fail($sformatf("offered word changed without a read: %h to %h", last_offered, rd_data));
    offered      <= rd_valid && !rd_en;
    last_offered <= rd_data;
    if (rd_en && rd_valid) begin
      int  found;
      time latest_reset, next_reset;
      found = -1;
      reads++;
      for (int k = 0; k < expected.size(); k++)
        if (expected[k].word == rd_data) begin
          found = k;
          break;
        end
      if (found < 0) fail($sformatf("read %h, never accepted or already read", rd_data));
      else begin
        // Entries ahead of the word may be skipped only if a reset had started before the word
        // was accepted, and they were accepted before that reset could reach the write side.
        latest_reset = 0;
        for (int e = 1; e <= era; e++)
          if (era_start[e] < expected[found].accepted) latest_reset = era_start[e];
        for (int k = 0; k < found; k++)
          if (expected[k].accepted >= latest_reset + STALE_BOUND || latest_reset == 0)
            fail($sformatf("word %h lost before %h", expected[k].word, rd_data));
        // A word accepted before a reset must be read soon after that reset starts, or never.
        next_reset = 0;
        for (int e = era; e >= 1; e--)
          if (era_start[e] > expected[found].accepted) next_reset = era_start[e];
        if (next_reset != 0 && $time - next_reset > STALE_BOUND)
          fail($sformatf("stale word %h read %0t ps after a reset", rd_data, $time - next_reset));
        for (int k = 0; k <= found; k++) void'(expected.pop_front());
      end
    end
  end

  // CROSS-SIDE REFUSAL
  // Once the other side's reset has had time to cross, a side must refuse until both are over.
  time wr_rst_since = 0, rd_rst_since = 0;

  always @(posedge wr_rst) wr_rst_since = $time;
  always @(posedge rd_rst) rd_rst_since = $time;

  always @(posedge rd_clk)
    if (wr_rst && $time - wr_rst_since > STALE_BOUND && rd_valid)
      fail("read side valid while the write side is in reset");

  always @(posedge wr_clk)
    if (rd_rst && $time - rd_rst_since > STALE_BOUND && wr_ready)
      fail("write side ready while the read side is in reset");

  // RESET SEQUENCES
  task automatic new_era();
    era = era + 1'b1;
    era_start[era] = $time;
  endtask

  // The access in the first cycle after a reset is forced and must be refused.
  task automatic reset_write_side(int cycles);
    @(negedge wr_clk);
    new_era();
    wr_rst = 1'b1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst = 1'b0;
    force_write = 1'b1;
    @(posedge wr_clk);
    #1;
    if (wr_ready) fail("write accepted in the first cycle after the write reset");
    else refused_first++;
    @(negedge wr_clk);
    force_write = 1'b0;
  endtask

  task automatic reset_read_side(int cycles);
    @(negedge rd_clk);
    new_era();
    rd_rst = 1'b1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst = 1'b0;
    force_read = 1'b1;
    @(posedge rd_clk);
    #1;
    if (rd_valid) fail("read offered in the first cycle after the read reset");
    else refused_first++;
    @(negedge rd_clk);
    force_read = 1'b0;
  endtask

  task automatic settle();
    repeat (200) @(posedge rd_clk);
  endtask

  task automatic drain();
    writing = 1'b0;
    repeat (400) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d written words never read", expected.size()));
    expected.delete();
    writing = 1'b1;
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

  initial begin
    era_start[0] = 0;
    repeat (5) @(negedge wr_clk);
    wr_rst = 1'b0;
    repeat (3) @(negedge rd_clk);
    rd_rst = 1'b0;

    // steady traffic, then a fill to full and a drain
    repeat (3000) @(posedge wr_clk);
    read_percent = 5;
    repeat (400) @(posedge wr_clk);
    if (wr_ready) fail("not full with a slow reader");
    read_percent = 60;
    drain();
    if (reads < 500) fail($sformatf("only %0d reads", reads));
    finish_scenario("steady traffic, full and empty");

    // write resets in mid-traffic
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(5, 300)) @(posedge wr_clk);
      reset_write_side($urandom_range(1, 6));
    end
    settle();
    drain();
    finish_scenario("write side reset alone, 40 times");

    // read resets in mid-traffic, some while the FIFO is full
    for (int i = 0; i < 40; i++) begin
      read_percent = (i % 4 == 0) ? 2 : 60;
      repeat ($urandom_range(5, 300)) @(posedge rd_clk);
      reset_read_side($urandom_range(1, 6));
    end
    read_percent = 60;
    settle();
    drain();
    finish_scenario("read side reset alone, 40 times");

    // overlapping resets of both sides
    for (int i = 0; i < 30; i++) begin
      repeat ($urandom_range(5, 200)) @(posedge wr_clk);
      fork
        reset_write_side($urandom_range(1, 10));
        begin
          repeat ($urandom_range(0, 6)) @(posedge wr_clk);
          reset_read_side($urandom_range(1, 4));
        end
      join
    end
    settle();
    drain();
    finish_scenario("both sides reset, overlapping, 30 times");

    if (refused_first != 140) fail($sformatf("%0d first-cycle accesses refused, 140 expected", refused_first));
    finish_scenario("access in the first cycle after every reset refused");

    $display("%0d writes, %0d reads, %0d eras", writes, reads, era);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cdc_fifo test failed");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "time-out");
  end

endmodule
