// Transmit MAC: preamble, padding, FCS and inter-frame gap in clk_sample.
/* verilator lint_off PROCASSINIT */  // tx_en starts low from configuration
module mac_tx (
  input  logic       clk,
  input  logic       rst,

  output logic       ready_soon,          // a frame loaded now starts without delay
  input  logic       frame_valid,         // the next frame is complete and loaded
  output logic       frame_accept,        // preamble starts next cycle
  output logic       idle,                // a frame_valid now is accepted
  output logic       data_next,           // data_byte is taken this cycle
  output logic       idle_soon,           // idle in the next cycle
  output logic       data_soon,           // data_next in the next cycle
  input  logic [7:0] data_byte,
  input  logic       data_last,
  output logic       frame_done,          // last FCS byte registered

  output logic [7:0] tx_data,
  output logic       tx_en = 1'b0         // the TX_CTL register takes it at the first edge of the reset
);

  localparam logic [3:0] GAP_CYCLES = 4'd11;   // plus the idle cycle, 12 byte times
  localparam logic [5:0] MIN_DATA   = 6'd60;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [5:0]  data_count;                // saturates at 60
  logic [31:0] crc, crc_next, crc_final;
  logic [7:0]  crc_byte;                  // the byte sent in the last cycle, into the FCS now
  logic        crc_pending;               // crc_byte is a data or pad byte not yet in crc

  // The FCS takes each byte a cycle after the MAC sends it, so the path from the frame builder
  // ends in crc_byte and not in the FCS logic. The first FCS byte is taken from the sum that
  // includes the last byte.
  crc32 fcs (.crc(crc), .data(crc_byte), .next(crc_next));

  assign crc_final = crc_pending ? crc_next : crc;

  assign idle         = state == IDLE;
  assign frame_accept = idle && frame_valid;
  assign data_next    = state == DATA;

  // The values that idle and data_next take at the next edge, for the frame builder's copies of
  // them beside each part of its header.
  assign idle_soon = !rst && ((state == IDLE && !frame_valid) || (state == GAP && step == GAP_CYCLES - 4'd1));
  assign data_soon = !rst && ((state == PREAMBLE && step == 4'd7) || (state == DATA && !data_last));
  assign ready_soon   = state == IDLE || (state == GAP && step >= GAP_CYCLES - 4'd3);

  always_ff @(posedge clk)
    if (rst) begin
      crc_byte    <= '0;
      crc_pending <= 1'b0;
    end else begin
      crc_byte    <= state == DATA ? data_byte : 8'h00;
      crc_pending <= state == DATA || state == PAD;
    end

  // FRAME STATE
  always_ff @(posedge clk) begin
    frame_done <= 1'b0;

    if (rst) begin
      state      <= GAP;
      step       <= '0;
      tx_en      <= 1'b0;
      tx_data    <= '0;
      data_count <= '0;
      crc        <= '1;
    end else begin
      case (state)
        IDLE: begin
          tx_en      <= 1'b0;
          tx_data    <= '0;
          step       <= '0;
          data_count <= '0;
          crc        <= '1;
          if (frame_valid) state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= step == 4'd7 ? 8'hD5 : 8'h55;
          step    <= step + 1'b1;
          if (step == 4'd7) state <= DATA;
        end

        DATA: begin
          tx_data <= data_byte;
          if (crc_pending) crc <= crc_next;
          if (data_count != MIN_DATA) data_count <= data_count + 1'b1;
          if (data_last) begin
            step  <= '0;
            if (data_count >= MIN_DATA - 6'd1) state <= FCS;
            else                               state <= PAD;
          end
        end

        PAD: begin
          tx_data    <= 8'h00;
          crc        <= crc_next;           // a data or pad byte is always pending here
          data_count <= data_count + 1'b1;
          if (data_count == MIN_DATA - 6'd1) state <= FCS;
        end

        FCS: begin
          tx_data <= ~crc_final[8*step[1:0] +: 8];
          crc     <= crc_final;
          step    <= step + 1'b1;
          if (step == 4'd3) begin
            step       <= '0;
            frame_done <= 1'b1;
            state      <= GAP;
          end
        end

        GAP: begin
          tx_en   <= 1'b0;
          tx_data <= '0;
          step    <= step + 1'b1;
          if (step == GAP_CYCLES - 4'd1) state <= IDLE;
        end

        default: state <= GAP;
      endcase
    end
  end

endmodule
