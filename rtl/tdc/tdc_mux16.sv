// Sixteen-to-one multiplexer that fills exactly four slices, each quad of inputs under its own select.
module tdc_mux16 (
  input  logic [15:0]      data,
  input  logic [3:0][1:0]  quad_choice,   // input within each quad of four
  input  logic [1:0]       choice,        // quad
  output logic             out
);

`ifdef SYNTHESIS
  // Synthesis maps a mux of sixteen to about twenty LUTs, so it is built by
  // hand from eight LUTs (each C ? B : A), four PFUMX and three L6MUX21.
  logic [7:0] pair;
  logic [3:0] quad;
  logic [1:0] octet;

  for (genvar index = 0; index < 8; index++) begin : g_pair
    (* keep *)
    LUT4 #(.INIT(16'hCACA)) lut (
      .A(data[2*index]), .B(data[2*index+1]), .C(quad_choice[index/2][0]), .D(1'b0), .Z(pair[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_quad
    (* keep *)
    PFUMX mux (.ALUT(pair[2*index+1]), .BLUT(pair[2*index]), .C0(quad_choice[index][1]), .Z(quad[index]));
  end

  for (genvar index = 0; index < 2; index++) begin : g_octet
    (* keep *)
    L6MUX21 mux (.D0(quad[2*index]), .D1(quad[2*index+1]), .SD(choice[0]), .Z(octet[index]));
  end

  (* keep *)
  L6MUX21 last (.D0(octet[0]), .D1(octet[1]), .SD(choice[1]), .Z(out));
`else
  assign out = data[{choice, quad_choice[choice]}];
`endif

endmodule
