// Next frame to send: a waiting reply, else trace buffers in turn over the channels.
module tx_arbiter #(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     reply_valid,
  input  logic [CHANNELS-1:0][1:0] pending,
  input  logic [CHANNELS-1:0]      first,
  input  logic                     hist_in_reset,
  input  logic                     take,          // the choice below is taken this cycle

  output logic                     choice_valid,
  output logic                     choice_reply,
  output logic [2:0]               choice_channel,
  output logic [CHANNELS-1:0]      choice_select,  // choice_channel one-hot
  output logic                     choice_buffer
);

  // ROUND ROBIN
  // mask holds the channels after the last one served. The first waiting
  // channel inside the mask wins, else the first waiting channel at all.
  logic [CHANNELS-1:0] request, masked, grant, grant_q, mask;
  logic [CHANNELS-1:0] buffer_select, buffer_select_q;
  logic                any_q, reply_q, registered_valid;

  function automatic logic [CHANNELS-1:0] lowest(logic [CHANNELS-1:0] vector);
    return vector & ~(vector - 1'b1);
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      request[c] = pending[c] != 2'b00;
      case (pending[c])
        2'b01:   buffer_select[c] = 1'b0;
        2'b10:   buffer_select[c] = 1'b1;
        default: buffer_select[c] = first[c];
      endcase
    end
    masked = request & mask;
    grant  = masked != '0 ? lowest(masked) : lowest(request);
  end

  // The choice is two registers behind the buffers, which is harmless
  // because frames are at least 86 cycles apart, and it is checked against
  // the live state before it is used. Buffers are dropped only while the
  // clk_hist reset is seen, so no trace frame is chosen then and a drop
  // never meets a take.
  always_ff @(posedge clk)
    if (rst) begin
      mask             <= '1;
      grant_q          <= '0;
      buffer_select_q  <= '0;
      any_q            <= 1'b0;
      reply_q          <= 1'b0;
      registered_valid <= 1'b0;
      choice_reply     <= 1'b0;
      choice_channel   <= '0;
      choice_select    <= CHANNELS'(1);
      choice_buffer    <= 1'b0;
    end else begin
      grant_q          <= grant;
      buffer_select_q  <= buffer_select;
      any_q            <= request != '0;
      reply_q          <= reply_valid;

      registered_valid <= reply_q || any_q;
      choice_reply     <= reply_q;
      choice_buffer    <= (grant_q & buffer_select_q) != '0;
      for (int c = 0; c < CHANNELS; c++)
        if (grant_q[c]) choice_channel <= 3'(c);
      if (grant_q != '0) choice_select <= grant_q;

      if (take && !choice_reply)
        mask <= ~((CHANNELS'(2) << choice_channel) - 1'b1);
    end

  // The frame builder selects its snapshot with choice_select rather than by decoding
  // choice_channel, which synthesis shares with the mask subtractor above. Kept as a flop of its
  // own so that the select leaves a register straight into the snapshot multiplexer.

  // The choice is valid from its registers alone, so the frame builder's take does not wait on
  // the live buffer state through the channel select. That state can differ from the registered
  // choice only for two cycles after it changes, and it changes (1) when a frame is sent, which
  // the MAC follows with its inter-frame gap, so the next take comes at least eight cycles later,
  // (2) when a buffer is published, which only adds a choice, and (3) when buffers are dropped,
  // which happens only while hist_in_reset is seen, so the choice stays invalid for three cycles
  // after it. The simulation check below holds every take to the live state.
  logic [2:0] hist_recent;

  always_ff @(posedge clk)
    if (rst) hist_recent <= '1;
    else     hist_recent <= {hist_recent[1:0], hist_in_reset};

  assign choice_valid = registered_valid && (choice_reply || !(hist_in_reset || hist_recent != '0));

`ifndef SYNTHESIS
  logic [1:0] choice_pending;
  assign choice_pending = pending[choice_channel];

  always_ff @(posedge clk)
    if (!rst)
      assert (choice_select == CHANNELS'(1) << choice_channel)
        else $error("tx_arbiter: choice_select differs from choice_channel");

  always_ff @(posedge clk)
    if (!rst && take)
      assert (choice_reply ? reply_valid : choice_pending[choice_buffer] && !hist_in_reset)
        else $error("tx_arbiter: a frame was taken that the live buffer state does not hold");
`endif

endmodule
