// Frame builder: takes the fields of the chosen frame and streams it to the MAC.
module tx_frame #(
  parameter int          CHANNELS     = 8,
  parameter logic [15:0] CONTROL_PORT = 16'd5000
) (
  input  logic                             clk,
  input  logic                             rst,

  // configuration, held between handshake transfers
  input  logic [47:0]                      head_mac,
  input  logic [31:0]                      head_ip,
  input  logic [15:0]                      trace_port,
  input  logic [47:0]                      host_mac,
  input  logic [31:0]                      host_ip,
  input  logic [15:0]                      host_port,
  input  logic [15:0]                      epoch,

  input  logic [129:0]                     snapshot_common,   // dwell_common_t
  input  logic [CHANNELS-1:0][60:0]        snapshot_channel,  // dwell_channel_t
  output logic [3:0]                       background_addr,   // {measured, channel}
  input  logic [32:0]                      background_data,   // {overflow, binary32}, read asynchronously

  // arbiter
  input  logic                             choice_valid,
  input  logic                             choice_reply,
  input  logic [2:0]                       choice_channel,
  input  logic [CHANNELS-1:0]              choice_select,     // choice_channel one-hot
  input  logic                             choice_buffer,
  output logic                             take,

  // reply FIFO read side
  input  logic [256:0]                     reply_data,
  output logic                             reply_read,

  // packetizer
  input  logic [CHANNELS-1:0][1:0][4:0]    meta,
  output logic                             hold_valid,
  output logic [2:0]                       hold_channel,
  output logic                             hold_buffer,
  output logic                             sent,
  output logic [CHANNELS-1:0]              read_select,   // channel one-hot
  output logic [8:0]                       read_addr,
  input  logic [31:0]                      read_data,     // three cycles after read_addr

  // MAC
  input  logic                             ready_soon,
  output logic                             frame_valid,
  input  logic                             frame_accept,
  input  logic                             mac_idle,      // frame_accept is mac_idle && frame_valid
  input  logic                             mac_idle_soon, // mac_idle in the next cycle
  input  logic                             data_soon,     // data_next in the next cycle
  input  logic                             data_next,
  output logic [7:0]                       data_byte,
  output logic                             data_last,
  input  logic                             frame_done
);

  localparam int SEGMENT_BINS       = 256;
  localparam int FLAG_SATURATED     = 3;
  localparam int FLAG_DARK_OVERFLOW = 8;
  localparam int HEADER_BYTES       = 86;
  localparam int REPLY_LENGTH       = 62;
  localparam int ARP_LENGTH         = 42;
  localparam int TRACE_LENGTH       = HEADER_BYTES + 4 * SEGMENT_BINS;   // 1,110

  typedef enum logic [1:0] {KIND_TRACE, KIND_REPLY, KIND_ARP} kind_t;
  typedef enum logic [2:0] {WAIT, LOAD, READY, SEND, DONE} state_t;

  state_t              state;
  kind_t               kind;
  logic [2:0]          channel;
  logic [CHANNELS-1:0] channel_select;      // channel one-hot, for the buffer read
  logic                buffer;
  logic [31:0]         payload_word;
  logic                in_payload;
  logic                header_sent;         // index >= HEADER_BYTES - 1, kept as a flag
  logic [10:0]         index;
  logic [10:0]         length;

  // SNAPSHOT OF THE CHOSEN CHANNEL
  // Registered from the arbiter's choice while the builder waits, so that the header load reads
  // flops rather than an eight-way select. The snapshot and the buffer's meta are still from the
  // publication of the chosen buffer until its frame is sent, so the values are those of LOAD.
  logic [60:0] channel_now;
  logic [4:0]  meta_now;

  logic [60:0] channel_next;
  logic [4:0]  meta_next;

  always_comb begin
    channel_next = '0;
    meta_next    = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0][4:0] channel_meta;
      channel_meta = meta[c];
      channel_next |= snapshot_channel[c] & {61{choice_select[c]}};
      meta_next    |= channel_meta[choice_buffer] & {5{choice_select[c]}};
    end
  end

  always_ff @(posedge clk)
    if (state == WAIT) begin
      channel_now <= channel_next;
      meta_now    <= meta_next;
    end

  // BACKGROUND WORDS OF THE CHOSEN CHANNEL
  // The background memory has one read port, so the used word {0, channel} and the measured word
  // {1, channel} are read in alternate cycles while the builder waits, each into its own register.
  // A trace frame is taken only when the read of the cycle before was of the same channel, so that
  // both registers hold the chosen channel's words at the load. A choice that has just moved to
  // another channel therefore delays the take by one cycle.
  logic        read_measured;
  logic [2:0]  read_channel;
  logic        read_waiting;
  logic        background_ready;
  logic [31:0] background_used;
  logic [32:0] background_measured;

  assign background_addr  = {read_measured, choice_channel};
  assign background_ready = read_waiting && read_channel == choice_channel;

  always_ff @(posedge clk) begin
    read_channel <= choice_channel;
    if (rst) begin
      read_measured <= 1'b0;
      read_waiting  <= 1'b0;
    end else begin
      read_measured <= !read_measured;
      read_waiting  <= state == WAIT;
    end
  end

  always_ff @(posedge clk)
    if (state == WAIT) begin
      if (read_measured) background_measured <= background_data;
      else               background_used     <= background_data[31:0];
    end

  // Snapshot fields at their places in the packed dwell_common_t and dwell_channel_t
  logic [31:0] dwell_sequence, shots, triggers, dark_shots;
  logic [1:0]  setting;
  logic [23:0] window_start;
  logic [12:0] dead_bins;
  logic [7:0]  table_id;
  logic [15:0] flags;

  assign {dwell_sequence, shots, triggers, setting, dark_shots} = snapshot_common;
  assign {window_start, dead_bins, table_id, flags} = channel_now;

  // HEADER IMAGE
  localparam int HEADER_BITS = 8 * HEADER_BYTES;

  logic [47:0]            reply_mac;
  logic [31:0]            reply_ip;
  logic [15:0]            reply_port;
  logic [159:0]           reply_bytes;
  logic [HEADER_BITS-1:0] header_load;

  assign {reply_mac, reply_ip, reply_port, reply_bytes} = reply_data[255:0];

  // Byte 0 in the top bits. The IPv4 checksum bytes (24 and 25) stay zero here.
  always_comb
    case (kind)
      KIND_TRACE:
        header_load = {host_mac, head_mac, 16'h0800,
                       16'h4500, 16'(TRACE_LENGTH - 14), 16'h0000, 32'h4000_4011, 16'h0000,
                       head_ip, host_ip,
                       trace_port, host_port, 16'(TRACE_LENGTH - 34), 16'h0000,
                       32'h4F54_4454, 8'd2, 8'(channel), 8'(setting), 8'(meta_now[4:1]),
                       dwell_sequence, 32'(window_start), shots,
                       flags | (16'(meta_now[0]) << FLAG_SATURATED) |
                         (16'(background_measured[32]) << FLAG_DARK_OVERFLOW),
                       table_id, 8'd0, 16'(dead_bins), epoch, triggers,
                       background_used, background_measured[31:0], dark_shots};
      KIND_REPLY:
        header_load = {reply_mac, head_mac, 16'h0800,
                       16'h4500, 16'(REPLY_LENGTH - 14), 16'h0000, 32'h4000_4011, 16'h0000,
                       head_ip, reply_ip,
                       CONTROL_PORT, reply_port, 16'(REPLY_LENGTH - 34), 16'h0000,
                       reply_bytes, 192'd0};
      default:
        header_load = {reply_mac, head_mac, 16'h0806,
                       64'h0001_0800_0604_0002, head_mac, head_ip, reply_mac, reply_ip,
                       352'd0};
    endcase

  // HEADER REGISTER
  // Loaded whole from the ports in LOAD, so a register written during the frame cannot change
  // it, and shifted by one byte for every byte taken.
  //
  // The load select and the shift enable reach every header flop. Each part of the header takes
  // them from its own copies of the states, which synthesis keeps apart, so no net carries all
  // 688 loads. The header loads in WAIT as well as in LOAD, since nothing reads it before READY,
  // so the load copy follows WAIT or LOAD and its next value needs neither the arbiter's choice
  // nor the reset. Each copy is registered from the state's next value; the reset takes the state
  // to WAIT on its first edge and lasts at least two, so every copy equals the state when the
  // reset ends, and the simulation check below holds it equal from then on. A copy of READY
  // stands for frame_valid, so the shift at the MAC's accept takes is_ready && mac_idle rather
  // than the accept itself, which would bring the frame state back into every enable. The MAC's
  // idle and data_next are copied per part as well, from the MAC's next values: taken from the
  // MAC, data_next reached each part's enable logic in the middle of the die and its 86 enables
  // from there, 8.109 ns with the clock-tree estimate on field seed 2 of the fourth release 1.1 run.
  localparam int HEADER_PARTS = 8;
  localparam int PART_BITS    = HEADER_BITS / HEADER_PARTS;

  logic [HEADER_BITS-1:0]                   header;
  logic [HEADER_PARTS-1:0][PART_BITS-1:0]   header_parts;
  logic [HEADER_BITS-1:0]                   header_shifted;
  logic                                     load_next, ready_next, send_next;
  logic [HEADER_PARTS-1:0]                  is_load, is_ready, is_send;   // WAIT or LOAD, READY, SEND
  logic [HEADER_PARTS-1:0]                  is_idle, is_data;             // the MAC's idle and data_next

  assign header         = header_parts;
  assign header_shifted = header << 8;

  assign load_next  = !(state == LOAD || state == READY || state == SEND || (state == DONE && !frame_done));
  assign ready_next = state == LOAD || (state == READY && !frame_accept);
  assign send_next  = (state == READY && frame_accept) || (state == SEND && !(data_next && data_last));

`ifdef SYNTHESIS
  // Instances, because Yosys merges identical inferred flops into one.
  /* verilator lint_off PINMISSING */
  for (genvar part = 0; part < HEADER_PARTS; part++) begin : g_state_copy
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      load_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(load_next), .Q(is_load[part]));
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      ready_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(ready_next), .Q(is_ready[part]));
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      send_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(send_next), .Q(is_send[part]));
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      idle_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(mac_idle_soon), .Q(is_idle[part]));
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
      data_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(data_soon), .Q(is_data[part]));
  end
  /* verilator lint_on PINMISSING */
`else
  always_ff @(posedge clk) begin
    is_load  <= {HEADER_PARTS{load_next}};
    is_ready <= {HEADER_PARTS{ready_next}};
    is_send  <= {HEADER_PARTS{send_next}};
    is_idle  <= {HEADER_PARTS{mac_idle_soon}};
    is_data  <= {HEADER_PARTS{data_soon}};
  end

  always_ff @(posedge clk)
    if (!rst)
      for (int part = 0; part < HEADER_PARTS; part++)
        assert (is_load[part] == (state == WAIT || state == LOAD) && is_ready[part] == (state == READY) &&
                is_send[part] == (state == SEND))
          else $error("tx_frame: a copy of the frame state differs from the state");

  always_ff @(posedge clk)
    if (!rst)
      for (int part = 0; part < HEADER_PARTS; part++)
        assert (is_idle[part] == mac_idle && is_data[part] == data_next)
          else $error("tx_frame: a copy of the MAC's state differs from the MAC");
`endif

  for (genvar part = 0; part < HEADER_PARTS; part++) begin : g_header
    always_ff @(posedge clk)
      if (is_load[part])
        header_parts[part] <= header_load[part*PART_BITS +: PART_BITS];
      else if ((is_ready[part] && is_idle[part]) || (is_send[part] && is_data[part]))
        header_parts[part] <= header_shifted[part*PART_BITS +: PART_BITS];
  end

  // IPV4 HEADER CHECKSUM
  // Summed one 16-bit word per cycle from its own copy of the two addresses, each carry added
  // back in the next cycle. It is final six cycles after the load and is needed 33 cycles after
  // it at the earliest.
  localparam logic [16:0] FIXED_WORDS = 17'h0C511;     // version, DF, TTL and protocol

  logic [63:0] sum_words;
  logic [16:0] sum;
  logic [15:0] checksum;

  always_ff @(posedge clk)
    if (state == LOAD) begin
      sum       <= kind == KIND_TRACE ? 17'(TRACE_LENGTH - 14) + FIXED_WORDS : 17'(REPLY_LENGTH - 14) + FIXED_WORDS;
      sum_words <= {head_ip, kind == KIND_TRACE ? host_ip : reply_ip};
    end else begin
      sum       <= 17'(sum[15:0]) + 17'(sum[16]) + 17'(sum_words[63:48]);
      sum_words <= sum_words << 16;
    end

  assign checksum = ~sum[15:0];

  // HEADER BYTES
  // header_byte takes byte 0 while the frame waits for the MAC and the next byte with every byte
  // taken. The checksum is merged in on its way out, because it is not known at the load.
  logic [7:0] header_byte, checksum_byte;

  always_comb begin
    checksum_byte = '0;
    if (kind != KIND_ARP && index == 11'd23) checksum_byte = checksum[15:8];
    if (kind != KIND_ARP && index == 11'd24) checksum_byte = checksum[7:0];
  end

  always_ff @(posedge clk)
    if (state == READY || (state == SEND && data_next))
      header_byte <= header[HEADER_BITS-1 -: 8] | checksum_byte;

  // FRAME STATE
  assign take        = state == WAIT && ready_soon && choice_valid && (choice_reply || background_ready);
  assign reply_read  = state == LOAD && kind != KIND_TRACE;
  assign frame_valid = state == READY;
  assign sent        = state == DONE && frame_done && kind == KIND_TRACE;
  assign data_byte   = in_payload ? payload_word[31:24] : header_byte;

  assign hold_valid   = state != WAIT && kind == KIND_TRACE;
  assign hold_channel = channel;
  assign hold_buffer  = buffer;
  assign read_select  = channel_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= WAIT;
      kind           <= KIND_TRACE;
      channel        <= '0;
      channel_select <= '0;
      buffer         <= 1'b0;
      in_payload     <= 1'b0;
      data_last      <= 1'b0;
      header_sent    <= 1'b0;
      index          <= '0;
    end else begin
      case (state)
        WAIT:
          if (take) begin
            state          <= LOAD;
            channel        <= choice_channel;
            channel_select <= choice_select;
            buffer         <= choice_buffer;
            if (!choice_reply)        kind <= KIND_TRACE;
            else if (reply_data[256]) kind <= KIND_ARP;
            else                      kind <= KIND_REPLY;
          end

        LOAD: begin
          state      <= READY;
          index       <= '0;
          in_payload  <= 1'b0;
          header_sent <= 1'b0;
          data_last   <= 1'b0;
          read_addr   <= {buffer, 8'd0};
          case (kind)
            KIND_TRACE: length <= 11'(TRACE_LENGTH);
            KIND_REPLY: length <= 11'(REPLY_LENGTH);
            default:    length <= 11'(ARP_LENGTH);
          endcase
        end

        READY:
          if (frame_accept) state <= SEND;

        SEND:
          if (data_next) begin
            index     <= index + 1'b1;
            data_last <= index == length - 2;
            if (index == 11'(HEADER_BYTES - 1)) in_payload <= kind == KIND_TRACE;
            if (index == 11'(HEADER_BYTES - 2)) header_sent <= 1'b1;
            // The read issued here returns in exactly the four cycles that a
            // word lasts on the wire, so there is no slack to add a stage. The
            // first word is taken at the last header byte only because
            // HEADER_BYTES is 2 modulo 4.
            if (header_sent && index[1:0] == 2'd1) begin
              payload_word <= read_data;
              read_addr    <= read_addr + 1'b1;
            end else begin
              payload_word <= payload_word << 8;
            end
            if (data_last) state <= DONE;
          end

        DONE:
          if (frame_done) state <= WAIT;

        default: state <= WAIT;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (header_sent == (index >= 11'(HEADER_BYTES - 1)))
        else $error("tx_frame: the header flag differs from the byte index");
`endif

endmodule
