// Bin arithmetic against the fixed-point model, one vector per cycle.
module tb_corrector_datapath;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 27;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] shots;
  logic        in_valid = 1'b0;
  logic [31:0] in_count;
  logic [44:0] in_prior;
  logic [4:0]  in_index;
  logic        in_tag;
  logic [4:0]  factor_addr;
  logic [21:0] factor_table [32];
  logic [21:0] factor_read;

  always @(posedge clk) factor_read <= factor_table[factor_addr];
  logic        out_valid, out_saturated, out_tag;
  logic [31:0] out_bits;

  always #4 clk = !clk;

  corrector_datapath dut (
    .clk           (clk),
    .rst           (rst),
    .shots         (shots),
    .in_valid      (in_valid),
    .in_count      (in_count),
    .in_prior      (in_prior),
    .in_index      (in_index),
    .in_tag        (in_tag),
    .factor_addr   (factor_addr),
    .factor_data   (factor_read),
    .out_valid     (out_valid),
    .out_bits      (out_bits),
    .out_saturated (out_saturated),
    .out_tag       (out_tag)
  );

  function automatic logic [21:0] encode_factor(input logic [17:0] factor);
    logic [4:0] exponent = 5'd17;
    while (!factor[17] && exponent != 5'd0) begin
      factor   = factor << 1;
      exponent = exponent - 5'd1;
    end
    return {exponent, factor[16:0]};
  endfunction

  // VECTORS
  // Shots is a per-dwell value in the corrector, but the datapath samples it
  // only at its first stage, so every vector can carry its own.
  logic [31:0] vector_count [$];
  logic [31:0] vector_shots [$];
  logic [44:0] vector_prior [$];
  logic [17:0] vector_factor [$];
  logic [31:0] vector_bits [$];
  logic        vector_saturated [$];

  initial begin
    string path;
    int    file, fields;
    logic [31:0] count, shots_value, bits;
    logic [44:0] prior;
    logic [17:0] factor;
    logic        saturated;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", count, shots_value, prior, factor, bits, saturated);
      if (fields != 6) begin
        if (fields > 0 || !$feof(file)) $fatal(1, "unparsed vector line %0d", vector_count.size() + 1);
        break;
      end
      vector_count.push_back(count);
      vector_shots.push_back(shots_value);
      vector_prior.push_back(prior);
      vector_factor.push_back(factor);
      vector_bits.push_back(bits);
      vector_saturated.push_back(saturated);
    end
    $fclose(file);
    if (vector_count.size() == 0) $fatal(1, "no vectors in %s", path);
  end

  // STIMULUS
  // Vector i uses factor slot i mod 32, which is read 24 cycles after issue
  // and rewritten 32 cycles after it.
  int issued = 0;
  int received = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    if (!rst && issued < vector_count.size()) begin
      in_valid <= 1'b1;
      in_count <= vector_count[issued];
      shots    <= vector_shots[issued];
      in_prior <= vector_prior[issued];
      in_index <= 5'(issued);
      in_tag   <= issued[0];
      factor_table[5'(issued)] <= encode_factor(vector_factor[issued]);
      issued <= issued + 1;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (out_valid) begin
      if (received >= vector_count.size()) begin
        $display("FAIL output without a vector");
        failed <= failed + 1;
      end else if (out_bits !== vector_bits[received] || out_saturated !== vector_saturated[received]
                   || out_tag !== 1'(received)) begin
        if (failed < 20)
          $display("FAIL vector %0d: N=%0d shots=%0d S=%0d F=%0d got %h/%0d expected %h/%0d", received,
                   vector_count[received], vector_shots[received], vector_prior[received],
                   vector_factor[received], out_bits, out_saturated, vector_bits[received],
                   vector_saturated[received]);
        failed <= failed + 1;
      end else begin
        passed <= passed + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (vector_count.size() != 0 && received == vector_count.size());
    repeat (LATENCY + 4) @(posedge clk);
    if (received != vector_count.size()) failed = failed + 1;
    $display("datapath: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("datapath: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $finish;
  end

endmodule
