// Carry-chain map for $alu that starts and ends each chain inside its own CCU2C cells.
//
// nextpnr-ecp5 puts a whole CCU2C in front of every chain whose CIN is connected, constant or
// not, and another behind every chain whose COUT feeds logic. Here the first half cell of a
// chain makes the carry in from CI with its generate LUT, its propagate LUT held at zero so the
// chain's own FCI is ignored, and CIN is left undriven (flow/synth.tcl undoes the constant that
// synthesis ties to it). One more half cell after the last bit
// passes the carry out to its sum output, which gives CO's top bit. A chain of Y_WIDTH bits thus
// takes (Y_WIDTH + 2) / 2 cells, rounded up, where nextpnr would have added one or two.

(* techmap_celltype = "$alu" *)
module _80_ecp5_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  (* force_downto *)
  output [Y_WIDTH-1:0] X, Y;

  input CI, BI;
  (* force_downto *)
  output [Y_WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  (* force_downto *)
  wire [Y_WIDTH-1:0] A_buf, B_buf;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

  // POSITIONS
  // 0 is the carry in, 1 to Y_WIDTH the bits, Y_WIDTH + 1 the carry out
  localparam POSITIONS = ((Y_WIDTH + 2 + 1) / 2) * 2;

  (* force_downto *)
  wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
  (* force_downto *)
  wire [POSITIONS-1:0] PA, PB, PC;
  (* force_downto *)
  wire [POSITIONS-1:0] SUM;
  (* force_downto *)
  wire [POSITIONS/2-1:0] FCO;

  // Every half cell is A + (B ^ C), its LUT4 the propagate A ^ B ^ C and its LUT2 the
  // generate A, as in Yosys's own map, because abc9 models every CCU2C after one INIT. The
  // carry-in position takes CI on both A and B with C low, so it propagates nothing and
  // generates CI. The carry-out position takes all three low, so its sum is its carry in.
  genvar i;
  generate
    for (i = 0; i < POSITIONS; i = i + 1) begin : position
      if (i == 0) begin : carry_in
        assign PA[i] = CI;
        assign PB[i] = CI;
        assign PC[i] = 1'b0;
      end else if (i <= Y_WIDTH) begin : bit
        assign PA[i] = A_buf[i-1];
        assign PB[i] = B_buf[i-1];
        assign PC[i] = BI;
      end else begin : carry_out
        assign PA[i] = 1'b0;
        assign PB[i] = 1'b0;
        assign PC[i] = 1'b0;
      end
    end

    for (i = 0; i < POSITIONS; i = i + 2) begin : cell
      if (i == 0) begin : head
        (* ecp5_alu_head *)
        CCU2C #(
          .INIT0(16'h96AA), .INIT1(16'h96AA),
          .INJECT1_0("NO"), .INJECT1_1("NO")
        ) ccu2c_i (
          .CIN(),
          .A0(PA[i]), .B0(PB[i]), .C0(PC[i]), .D0(1'b1),
          .A1(PA[i+1]), .B1(PB[i+1]), .C1(PC[i+1]), .D1(1'b1),
          .S0(SUM[i]), .S1(SUM[i+1]),
          .COUT(FCO[i/2])
        );
      end else begin : body
        CCU2C #(
          .INIT0(16'h96AA), .INIT1(16'h96AA),
          .INJECT1_0("NO"), .INJECT1_1("NO")
        ) ccu2c_i (
          .CIN(FCO[i/2-1]),
          .A0(PA[i]), .B0(PB[i]), .C0(PC[i]), .D0(1'b1),
          .A1(PA[i+1]), .B1(PB[i+1]), .C1(PC[i+1]), .D1(1'b1),
          .S0(SUM[i]), .S1(SUM[i+1]),
          .COUT(FCO[i/2])
        );
      end
    end

    // Carries out of the lower bits, rarely read. Bit j sits at position j + 1, whose carry out
    // is the cell's FCO for an odd position and is formed from the previous FCO otherwise.
    for (i = 0; i < Y_WIDTH - 1; i = i + 1) begin : lower_carry
      if ((i + 1) % 2 == 1) begin : from_fco
        assign CO[i] = FCO[(i+1)/2];
      end else begin : from_lut
        assign CO[i] = (A_buf[i] & BB[i]) | (FCO[(i+1)/2-1] & (A_buf[i] | BB[i]));
      end
    end
    assign CO[Y_WIDTH-1] = SUM[Y_WIDTH+1];
  endgenerate

  assign Y = SUM[Y_WIDTH:1];
  assign X = A_buf ^ BB;
endmodule
