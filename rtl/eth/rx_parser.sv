// Receive filter and parser: ARP and register requests into command words.
module rx_parser #(
  parameter logic [15:0] CONTROL_PORT = 16'd5000
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  input  logic [10:0]  byte_index,
  input  logic         frame_end,
  input  logic         frame_fcs_good,
  input  logic         frame_error,
  input  logic [10:0]  frame_length,

  input  logic [47:0]  head_mac,
  input  logic [31:0]  head_ip,

  output logic         command_write,
  output logic [224:0] command_data,
  input  logic         command_ready,
  output logic         count_dropped,
  output logic         count_bad_fcs
);

  localparam int          CAPTURE_BYTES = 58;     // up to the end of a 16-byte request
  localparam logic [10:0] MIN_FRAME     = 11'd64;
  localparam logic [10:0] MAX_FRAME     = 11'd1518;

  // BYTE CAPTURE
  // Byte k of a frame of at least 58 bytes ends up in capture[CAPTURE_BYTES-1-k].
  logic [7:0]  capture [CAPTURE_BYTES];
  logic [7:0]  previous;
  logic [16:0] ip_sum;
  logic [16:0] udp_sum;

  // Every range ends below byte 64, so each is a table of the low six bits behind a test of the
  // high bits. That keeps the byte index off carry chains, which would lie in front of the sums.
  function automatic logic [63:0] bytes_from_to(int first, int last);
    logic [63:0] table_bits;
    for (int k = 0; k < 64; k++) table_bits[k] = k >= first && k <= last;
    return table_bits;
  endfunction

  localparam logic [63:0] CAPTURE_RANGE = bytes_from_to(0, CAPTURE_BYTES - 1);
  localparam logic [63:0] IP_RANGE      = bytes_from_to(14, 33);
  localparam logic [63:0] UDP_RANGE     = bytes_from_to(26, 57);

  wire early        = byte_index[10:6] == '0;
  wire in_capture   = early && CAPTURE_RANGE[byte_index[5:0]];
  wire in_ip_header = early && IP_RANGE[byte_index[5:0]];
  wire in_udp_range = early && UDP_RANGE[byte_index[5:0]];
  wire odd_byte     = byte_index[0];

  // INPUT STAGE
  // Every input is registered once with its range tests, so the capture enables and the sums
  // start from flops of their own and not from the receiver's byte_valid and a decode.
  logic        stage_valid, stage_shift, stage_ip_word, stage_udp_word, stage_first;
  logic [7:0]  stage_data;
  logic        stage_end, stage_fcs_good, stage_error;
  logic [10:0] stage_length;

  always_ff @(posedge clk) begin
    stage_valid    <= byte_valid;
    stage_shift    <= byte_valid && in_capture;
    stage_ip_word  <= byte_valid && in_ip_header && odd_byte;
    stage_udp_word <= byte_valid && in_udp_range && odd_byte;
    stage_first    <= byte_valid && byte_index == 11'd0;
    stage_data     <= byte_data;
    stage_end      <= frame_end && !rst;
    stage_fcs_good <= frame_fcs_good;
    stage_error    <= frame_error;
    stage_length   <= frame_length;
  end

  always_ff @(posedge clk) begin
    if (stage_shift) begin
      capture[0] <= stage_data;
      for (int i = 1; i < CAPTURE_BYTES; i++) capture[i] <= capture[i-1];
    end
    if (stage_valid) previous <= stage_data;

    // Ones' complement sums. The carry of each cycle is added back in the next, so 17 bits are
    // enough and one adder serves both the words and the folds.
    if (stage_first) begin
      ip_sum  <= '0;
      udp_sum <= 17'h0029;               // pseudo header: protocol 17, UDP length 24
    end else begin
      ip_sum  <= 17'(ip_sum[15:0]) + 17'(ip_sum[16]) + (stage_ip_word ? {1'b0, previous, stage_data} : 17'd0);
      udp_sum <= 17'(udp_sum[15:0]) + 17'(udp_sum[16]) + (stage_udp_word ? {1'b0, previous, stage_data} : 17'd0);
    end
  end

  function automatic logic [7:0] frame_byte(int offset);
    return capture[CAPTURE_BYTES-1-offset];
  endfunction

  function automatic logic [15:0] frame_word(int offset);
    return {frame_byte(offset), frame_byte(offset + 1)};
  endfunction

  function automatic logic [31:0] frame_long(int offset);
    return {frame_word(offset), frame_word(offset + 2)};
  endfunction

  function automatic logic [47:0] frame_mac(int offset);
    return {frame_word(offset), frame_long(offset + 2)};
  endfunction

  // CHECKS
  logic check_valid;
  logic length_ok, fcs_ok, error_free, address_ok, arp_ok, udp_ok, ip_checksum_ok, udp_checksum_ok;

  always_ff @(posedge clk) begin
    check_valid     <= stage_end && !rst;
    length_ok       <= stage_length >= MIN_FRAME && stage_length <= MAX_FRAME;
    fcs_ok          <= stage_fcs_good;
    error_free      <= !stage_error;
    address_ok      <= frame_mac(0) == head_mac || frame_mac(0) == '1;
    arp_ok          <= frame_word(12) == 16'h0806 && frame_word(14) == 16'h0001 &&
                       frame_word(16) == 16'h0800 && frame_word(18) == 16'h0604 &&
                       frame_word(20) == 16'h0001 && frame_long(38) == head_ip;
    udp_ok          <= frame_word(12) == 16'h0800 && frame_byte(14) == 8'h45 &&
                       frame_word(16) == 16'd44 && (frame_word(20) & 16'h3FFF) == 16'd0 &&
                       frame_byte(23) == 8'd17 && frame_long(30) == head_ip &&
                       frame_word(36) == CONTROL_PORT && frame_word(38) == 16'd24;
    ip_checksum_ok  <= ip_sum == 17'h0FFFF;
    udp_checksum_ok <= udp_sum == 17'h0FFFF || frame_word(40) == 16'h0000;
  end

  // DECISION
  wire frame_ok   = length_ok && fcs_ok && error_free && address_ok;
  wire arp_frame  = frame_ok && arp_ok;
  wire udp_frame  = frame_ok && udp_ok && ip_checksum_ok && udp_checksum_ok;
  wire accept     = arp_frame || udp_frame;
  wire bad_fcs    = length_ok && error_free && !fcs_ok;

  always_ff @(posedge clk) begin
    command_write <= 1'b0;
    count_dropped <= 1'b0;
    count_bad_fcs <= 1'b0;
    if (!rst && check_valid) begin
      command_write <= accept && command_ready;
      count_dropped <= (accept && !command_ready) || (!accept && !bad_fcs);
      count_bad_fcs <= bad_fcs;
    end
  end

  // The command word is formed in every cycle and used only with command_write, which the FIFO
  // takes in the same cycle, so it needs no enable, and its layout follows arp_ok alone: a frame
  // that is ARP-shaped but fails another check is never written.
  always_ff @(posedge clk)
    if (arp_ok)
      command_data <= {1'b1, frame_mac(22), frame_long(28), 16'd0, 128'd0};
    else
      command_data <= {1'b0, frame_mac(6), frame_long(26), frame_word(34),
                       frame_long(42), frame_long(46), frame_long(50), frame_long(54)};

endmodule
