// ECP5 carry-chain delay line with its calibration switch and two sampling ranks.
// The chain index only names the tap-delay file of the simulation line.
/* verilator lint_off UNUSEDPARAM */
module tdc_delay_line #(
  parameter int CHAIN   = 0,
/* verilator lint_on UNUSEDPARAM */
  parameter int CHAIN_X = 2,               // tile column of tap 0
  parameter int CHAIN_Y = 11               // tile row of the strip
) (
  input  logic                         clk,
  input  logic                         clk_switch,   // clk_sample's frequency, 2.5 ns later
  input  logic                         pin,
  input  logic                         cal_osc,
  input  logic                         on_detector,
  output logic [tdc_pkg::TAPS-1:0]    sample
);

  import tdc_pkg::*;

  localparam int CELLS = TAPS / 2 + 1;
  localparam string SLICES = "ABCD";

  // SWITCH SELECT
  // The select is retimed beside the switch into clk_switch, the same
  // 125 MHz 2.5 ns later, so that nextpnr does not time it through the 14 ns
  // of chain as a one-cycle path. A change reaches the switch one cycle and
  // 2.5 ns after the scheduler makes it, and every sample it can affect falls
  // in the blanking of the channel. nextpnr refuses a fixed BEL for a flop
  // that no LUT of its slice feeds, so each flop takes its input through a
  // LUT that passes it on. The pre-place script fixes both LUTs, and with them
  // both flops, one tile each, because nextpnr takes one clock per tile: the
  // clk_switch flop in the tile below the switch, the clk flop in the tile
  // below that for a strip at the left edge, or else left of it, where no
  // other strip runs. The routed crossing between them, with the clock skew
  // and set-up, is checked against the 2.5 ns lag.
  /* verilator lint_off UNUSEDPARAM */
  localparam string NEAR_SITE   = CHAIN_X <= 2 ? $sformatf("X%0d/Y%0d/SLICEA", CHAIN_X, CHAIN_Y - 2)
                                               : $sformatf("X%0d/Y%0d/SLICEA", CHAIN_X - 1, CHAIN_Y - 1);
  localparam string SWITCH_SITE = $sformatf("X%0d/Y%0d/SLICEA", CHAIN_X, CHAIN_Y - 1);
  /* verilator lint_on UNUSEDPARAM */

  logic select_near_in, select_near;
  logic select_switch_in, select_switch;

  (* keep, tdc_slice = NEAR_SITE *)
  LUT4 #(.INIT(16'hAAAA)) near_lut (.A(on_detector), .B(1'b0), .C(1'b0), .D(1'b0), .Z(select_near_in));

  (* keep, tdc_slice = SWITCH_SITE *)
  LUT4 #(.INIT(16'hAAAA)) switch_lut (.A(select_near), .B(1'b0), .C(1'b0), .D(1'b0), .Z(select_switch_in));

  // The bypass input M stays open, because the packer moves DI there itself
  // and a tied M stops it.
  /* verilator lint_off PINMISSING */

  (* keep *)
  TRELLIS_FF #(
    .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
    .SRMODE("LSR_OVER_CE"), .REGSET("RESET")
  ) near_ff (
    .CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(select_near_in), .Q(select_near)
  );

  (* keep *)
  TRELLIS_FF #(
    .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
    .SRMODE("LSR_OVER_CE"), .REGSET("RESET")
  ) switch_ff (
    .CLK(clk_switch), .LSR(1'b0), .CE(1'b1), .DI(select_switch_in), .Q(select_switch)
  );
  /* verilator lint_on PINMISSING */

  // CARRY CELLS
  // Cell 0 is the switch. Its first half drives a constant zero carry, so the
  // strip does not depend on whatever feeds the carry input of its first
  // slice. Its second half propagates (pin, cal_osc, select) = (A1, B1, C1)
  // as select ? pin : cal, generates NAND(A1, B1), and so puts the inverse
  // of the switched input on the carry. Every later half propagates, and its
  // sum is the inverse of its carry in, which makes every tap follow the
  // input with the same polarity. The taps are the 512 sums after the
  // switch. The switch's own sum is not a tap, because it leads the first
  // carry sum by the whole LUT-to-carry delay (about 0.3 to 0.5 ns), which
  // is wider than a fine bin and would leave a bin without taps.
  // Inputs that no LUT function reads are left undriven, so the router does
  // not spend a constant net on each of them.
  // Three of these bits only give a carry port the net nextpnr requires.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELLS:1]     carry;
  logic [2*CELLS-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    // The site only reaches the netlist as an attribute.
    /* verilator lint_off UNUSEDPARAM */
    localparam string SITE = $sformatf("X%0d/Y%0d/SLICE%s", CHAIN_X + index / 4, CHAIN_Y,
                                       SLICES.substr(index % 4, index % 4));
    /* verilator lint_on UNUSEDPARAM */
    if (index == 0) begin : g_switch
      (* keep, tdc_slice = SITE *)
      CCU2C #(
        .INIT0(16'h0000), .INIT1(16'hAC07), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) carry_cell (
        .CIN(1'bx),
        .A0(1'bx), .B0(1'bx), .C0(1'bx), .D0(1'bx),
        .A1(pin), .B1(cal_osc), .C1(select_switch), .D1(1'b1),
        .S0(sum[0]), .S1(sum[1]), .COUT(carry[1])
      );
    end else begin : g_tap
      (* keep, tdc_slice = SITE *)
      CCU2C #(
        .INIT0(16'hFFFF), .INIT1(16'hFFFF), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) carry_cell (
        .CIN(carry[index]),
        .A0(1'bx), .B0(1'bx), .C0(1'bx), .D0(1'bx),
        .A1(1'bx), .B1(1'bx), .C1(1'bx), .D1(1'bx),
        .S0(sum[2*index]), .S1(sum[2*index+1]), .COUT(carry[index+1])
      );
    end
  end

  // SAMPLING RANKS
  // The first rank must stay in the slices of its carry cells, and neither
  // rank may be merged or retimed.
  (* keep *) logic [TAPS-1:0] tap_rank;
  (* keep *) logic [TAPS-1:0] settle_rank;

  always_ff @(posedge clk) begin
    tap_rank    <= sum[TAPS+1:2];
    settle_rank <= tap_rank;
  end

  assign sample = settle_rank;

endmodule
