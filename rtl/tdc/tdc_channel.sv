// One TDC channel: delay line, encoder, acceptance and calibrated fine bin.
module tdc_channel #(
  parameter bit SYNC    = 1'b0,            // the sync chain keeps no width snapshot
  parameter int CHAIN   = 0,
  parameter int CHAIN_X = 2,
  parameter int CHAIN_Y = 11
) (
  input  logic        clk,
  input  logic        clk_switch,      // clk_txc, for the switch select only
  input  logic        rst,
  input  logic        pin,
  input  logic        cal_osc,
  input  logic        on_detector,
  input  logic [23:0] coarse,
  input  logic [1:0]  setting,
  input  logic        boundary,
  input  logic        commit,

  output logic        hit_valid,
  output logic [23:0] hit_coarse,
  output logic [4:0]  hit_bin,
  output logic [8:0]  hit_tap,

  input  logic [4:0]  snap_addr,
  output logic [20:0] snap_width,

  output logic [7:0]  table_id,
  output logic [2:0]  table_status,        // {no calibration, range, calibrated}
  output logic [31:0] cal_batches,
  output logic [31:0] cal_skipped
);

  import tdc_pkg::*;

  // DELAY LINE
  logic [TAPS-1:0] sample;

  tdc_delay_line #(
    .CHAIN(CHAIN), .CHAIN_X(CHAIN_X), .CHAIN_Y(CHAIN_Y)
  ) line (
    .clk, .clk_switch, .pin, .cal_osc, .on_detector, .sample
  );

  // SAMPLE LABEL
  // The second rank holds the sample of cycle c during cycle c + 1, so the
  // label and the switch history are taken at the same edge.
  logic                   sample_valid;
  logic [COARSE_BITS-1:0] coarse_replica;   // this chain's own copy of the scheduler's count
  logic [BLANK:0]         switch_history;   // bit j: on_detector in cycle c - j

  always_ff @(posedge clk) begin
    sample_valid   <= ~rst;
    coarse_replica <= coarse;
    switch_history <= {switch_history[BLANK-1:0], on_detector};
  end

  // SCHEDULER INPUTS
  // Registered beside the chain, one cycle after the scheduler. Boundary and commit keep their
  // order, and nothing is sampled in the last 64 cycles of a period, where both fall.
  logic [1:0] setting_replica;
  logic       boundary_replica;
  logic       commit_replica;

  always_ff @(posedge clk) begin
    setting_replica  <= setting;
    boundary_replica <= !rst && boundary;
    commit_replica   <= !rst && commit;
  end

  // ENCODER
  logic                   edge_valid;
  logic                   edge_first;
  logic [TAP_BITS-1:0]    edge_code;
  logic [COARSE_BITS-1:0] edge_coarse;
  logic                   edge_on_input;
  logic                   edge_on_oscillator;

  tdc_encoder #(
    .TAG_BITS(COARSE_BITS + 2)
  ) encoder (
    .clk, .rst,
    .sample_valid,
    .sample,
    .sample_tag({coarse_replica, &switch_history, ~|switch_history}),
    .edge_valid, .edge_first, .edge_code,
    .edge_tag({edge_coarse, edge_on_input, edge_on_oscillator})
  );

  // ACCEPTANCE
  logic detector_edge;
  logic calibration_edge;

  assign detector_edge    = edge_valid & edge_first & edge_on_input;
  assign calibration_edge = edge_valid & edge_first & edge_on_oscillator;

  // CALIBRATION AND LOOKUP
  logic        calibrated;
  logic        table_range;
  logic [7:0]  active_id;
  logic [31:0] batches;

  tdc_calibration #(
    .SNAPSHOT(!SYNC)
  ) calibration (
    .clk, .rst,
    .cal_valid(calibration_edge),
    .cal_code(edge_code),
    .lookup_valid(detector_edge),
    .lookup_code(edge_code),
    .bin_valid(hit_valid),
    .bin(hit_bin),
    .setting(setting_replica), .boundary(boundary_replica), .commit(commit_replica),
    .snap_addr, .snap_width,
    .table_id(active_id),
    .calibrated,
    .range(table_range),
    .batches,
    .skipped(cal_skipped)
  );

  logic [COARSE_BITS-1:0] coarse_1, coarse_2;
  logic [TAP_BITS-1:0]    tap_1, tap_2;

  always_ff @(posedge clk) begin
    coarse_1   <= edge_coarse;
    tap_1      <= edge_code;
    coarse_2   <= coarse_1;
    tap_2      <= tap_1;
    hit_coarse <= coarse_2;
    hit_tap    <= tap_2;
  end

  // CALIBRATION TIME
  // In synthesis the two flops are instances that take their next values through LUTs, with no
  // enable or clear of their own. As inferred flops each had a clear and an enable that no
  // neighbour shares, and legalisation put calibration_seen up to 90 columns from the encoder's
  // edge_valid, which missed clk_sample under the clock-tree estimate on three of the five seeds of
  // the fifth release 1.1 run that were read (8.025 to 8.463 ns, one logic level).
  logic calibration_seen;
  logic no_calibration;

`ifdef SYNTHESIS
  logic seen_next, no_calibration_next;

  assign seen_next           = !rst && !boundary_replica && (calibration_seen || calibration_edge);
  assign no_calibration_next = !rst && (boundary_replica ? !(calibration_seen || calibration_edge) : no_calibration);

  // Instances, because Yosys would find the enable and the clear in an inferred flop's next value again.
  /* verilator lint_off PINMISSING */
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
    seen_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(seen_next), .Q(calibration_seen));
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
    no_calibration_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(no_calibration_next), .Q(no_calibration));
  /* verilator lint_on PINMISSING */
`else
  always_ff @(posedge clk)
    if (rst) begin
      calibration_seen <= 1'b0;
      no_calibration   <= 1'b0;
    end else if (boundary_replica) begin
      calibration_seen <= 1'b0;
      no_calibration   <= ~(calibration_seen | calibration_edge);
    end else if (calibration_edge) begin
      calibration_seen <= 1'b1;
    end
`endif

  // STATUS OUTPUTS
  // Registered here, so the counters that the status read and the dwell snapshot take are placed
  // with the calibration logic that steps them and not beside their readers.
  always_ff @(posedge clk) begin
    table_id     <= active_id;
    table_status <= {no_calibration, table_range, calibrated};
    cal_batches  <= batches;
  end

endmodule
