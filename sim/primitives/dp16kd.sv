// Behavioural DP16KD for simulation, 4K x 4 without output registers or 512 x 36 with or without them.
/* verilator lint_off DECLFILENAME */  // vendor cell name, file named in lower case
/* verilator lint_off UNUSEDPARAM */   // parameters kept for the vendor port list
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // SUPPORTED MODES
  // Icarus aborts on a compare of a string parameter with a literal of another
  // length, so the modes are compared through string variables.
  localparam bit WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;

  /* verilator lint_off UNUSEDSIGNAL */ // read only in the 512 x 36 mode
  bit unregistered;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    string register_a, register_b, write_a, write_b;
    register_a = REGMODE_A;
    register_b = REGMODE_B;
    write_a    = WRITEMODE_A;
    write_b    = WRITEMODE_B;
    unregistered = register_b == "NOREG";
    if ((WIDE ? (register_a != register_b || (register_a != "OUTREG" && register_a != "NOREG"))
              : (DATA_WIDTH_A != 4 || DATA_WIDTH_B != 4 || register_a != "NOREG" || register_b != "NOREG"))
        || write_a != "NORMAL" || write_b != "NORMAL")
      $fatal(1, "DP16KD model supports only 4K x 4 NOREG and 512 x 36 OUTREG or NOREG, both NORMAL");
  end

  // The model ignores chip selects and resets, and output enables without the output register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] din_a, din_b;
  logic [13:0] ad_a, ad_b;
  logic        unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] dout_a, dout_b;

  assign din_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign din_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ad_a   = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign ad_b   = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign unused = ^{OCEA, RSTA, CSA2, CSA1, CSA0, OCEB, RSTB, CSB2, CSB1, CSB0};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;

  if (WIDE) begin : g_wide
    logic [35:0] mem [512];
    logic [35:0] latch, out;
    logic [8:0]  word_a, word_b;
    logic [3:0]  lanes;
    logic [35:0] data;

    assign word_a = ad_a[13:5];
    assign word_b = ad_b[13:5];
    assign lanes  = ad_a[3:0];
    assign data   = {din_b, din_a};

    // Block RAM content is unknown after a reset in mid-traffic, so start from noise.
    initial begin
      for (int i = 0; i < 512; i++) mem[i] = {4'($urandom), $urandom};
      latch = {4'($urandom), $urandom};
      out   = {4'($urandom), $urandom};
    end

    // WRITE PORT
    // Port A writes the lanes whose enable on ADA[3:0] is high.
    always @(posedge CLKA) begin
      if (CEA && WEA)
        for (int lane = 0; lane < 4; lane++)
          if (lanes[lane]) mem[word_a][9*lane +: 9] <= data[9*lane +: 9];
    end

    // READ PORT
    // The clocks are unrelated, so a read is taken as noise whenever the
    // write port presents a write to the same word, not only on a shared edge.
    // Port B has no write in this mode and a write there stops the run.
    always @(posedge CLKB) begin
      if (CEB && WEB)
        $fatal(1, "DP16KD model: WEB is high in 512 x 36 mode");
      if (CEB) begin
        if (CEA && WEA && |lanes && word_a == word_b) latch <= {4'($urandom), $urandom};
        else                                           latch <= mem[word_b];
      end
      if (OCEB) out <= latch;
    end

    assign dout_a = unregistered ? latch[17:0] : out[17:0];
    assign dout_b = unregistered ? latch[35:18] : out[35:18];
  end else begin : g_nibble
    logic [3:0]  mem [4096];
    logic [3:0]  out_a, out_b;
    logic [11:0] word_a, word_b;

    assign word_a = ad_a[13:2];
    assign word_b = ad_b[13:2];

    initial begin
      for (int i = 0; i < 4096; i++) mem[i] = 4'($urandom);
      out_a = 4'($urandom);
      out_b = 4'($urandom);
    end

    // PORTS
    // Both ports must share one clock. A read of the word that the other port
    // writes at the same edge returns noise, and so does a double write.
    always @(posedge CLKA) begin
      if (CEA) begin
        if (WEA) begin
          if (CEB && WEB && word_b == word_a) mem[word_a] <= 4'($urandom);
          else                                mem[word_a] <= din_a[3:0];
        end else if (CEB && WEB && word_b == word_a) begin
          out_a <= 4'($urandom);
        end else begin
          out_a <= mem[word_a];
        end
      end
    end

    always @(posedge CLKB) begin
      if (CEB) begin
        if (WEB) begin
          if (!(CEA && WEA && word_a == word_b)) mem[word_b] <= din_b[3:0];
        end else if (CEA && WEA && word_a == word_b) begin
          out_b <= 4'($urandom);
        end else begin
          out_b <= mem[word_b];
        end
      end
    end

    assign dout_a = {14'd0, out_a};
    assign dout_b = {14'd0, out_b};
  end

endmodule
