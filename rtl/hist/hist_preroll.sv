// Pre-roll counts of one bank in one DP16KD, 512 x 36, read one cycle after the slot.
module hist_preroll (
  input  logic        clk,

  input  logic        write,
  input  logic [7:0]  write_slot,
  input  logic [31:0] write_data,

  input  logic [7:0]  read_slot,
  output logic [31:0] read_data
);

  logic [35:0] word_in;
  logic [3:0]  lane_write;
  /* verilator lint_off UNUSEDSIGNAL */ // bits 35:32 are never written
  logic [35:0] word_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_in    = {4'd0, write_data};
  assign lane_write = {4{write}};
  assign read_data  = word_out[31:0];

  // In the 512 x 36 mode port A writes, with its lane enables on ADA[3:0]
  // and the upper half of the word on DIB, and port B reads. Slots 160 to 511
  // are never addressed. The read runs without the output register, in step
  // with the histogram banks, and a read of the slot written at the same edge
  // returns no defined word.
  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (36),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED")
  ) ram (
    // WRITE
    .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (1'b0),          .ADA12 (write_slot[7]), .ADA11 (write_slot[6]), .ADA10 (write_slot[5]),
    .ADA9  (write_slot[4]), .ADA8  (write_slot[3]), .ADA7  (write_slot[2]), .ADA6  (write_slot[1]),
    .ADA5  (write_slot[0]), .ADA4  (1'b0),
    .ADA3  (lane_write[3]), .ADA2  (lane_write[2]), .ADA1  (lane_write[1]), .ADA0  (lane_write[0]),
    .DIA17 (word_in[17]), .DIA16 (word_in[16]), .DIA15 (word_in[15]), .DIA14 (word_in[14]),
    .DIA13 (word_in[13]), .DIA12 (word_in[12]), .DIA11 (word_in[11]), .DIA10 (word_in[10]),
    .DIA9  (word_in[9]),  .DIA8  (word_in[8]),  .DIA7  (word_in[7]),  .DIA6  (word_in[6]),
    .DIA5  (word_in[5]),  .DIA4  (word_in[4]),  .DIA3  (word_in[3]),  .DIA2  (word_in[2]),
    .DIA1  (word_in[1]),  .DIA0  (word_in[0]),
    .DIB17 (word_in[35]), .DIB16 (word_in[34]), .DIB15 (word_in[33]), .DIB14 (word_in[32]),
    .DIB13 (word_in[31]), .DIB12 (word_in[30]), .DIB11 (word_in[29]), .DIB10 (word_in[28]),
    .DIB9  (word_in[27]), .DIB8  (word_in[26]), .DIB7  (word_in[25]), .DIB6  (word_in[24]),
    .DIB5  (word_in[23]), .DIB4  (word_in[22]), .DIB3  (word_in[21]), .DIB2  (word_in[20]),
    .DIB1  (word_in[19]), .DIB0  (word_in[18]),

    // READ
    .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (1'b0),         .ADB12 (read_slot[7]), .ADB11 (read_slot[6]), .ADB10 (read_slot[5]),
    .ADB9  (read_slot[4]), .ADB8  (read_slot[3]), .ADB7  (read_slot[2]), .ADB6  (read_slot[1]),
    .ADB5  (read_slot[0]), .ADB4  (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
    .DOA17 (word_out[17]), .DOA16 (word_out[16]), .DOA15 (word_out[15]), .DOA14 (word_out[14]),
    .DOA13 (word_out[13]), .DOA12 (word_out[12]), .DOA11 (word_out[11]), .DOA10 (word_out[10]),
    .DOA9  (word_out[9]),  .DOA8  (word_out[8]),  .DOA7  (word_out[7]),  .DOA6  (word_out[6]),
    .DOA5  (word_out[5]),  .DOA4  (word_out[4]),  .DOA3  (word_out[3]),  .DOA2  (word_out[2]),
    .DOA1  (word_out[1]),  .DOA0  (word_out[0]),
    .DOB17 (word_out[35]), .DOB16 (word_out[34]), .DOB15 (word_out[33]), .DOB14 (word_out[32]),
    .DOB13 (word_out[31]), .DOB12 (word_out[30]), .DOB11 (word_out[29]), .DOB10 (word_out[28]),
    .DOB9  (word_out[27]), .DOB8  (word_out[26]), .DOB7  (word_out[25]), .DOB6  (word_out[24]),
    .DOB5  (word_out[23]), .DOB4  (word_out[22]), .DOB3  (word_out[21]), .DOB2  (word_out[20]),
    .DOB1  (word_out[19]), .DOB0  (word_out[18])
  );

endmodule
