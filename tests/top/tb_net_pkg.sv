// Byte-level Ethernet, IPv4, UDP and ARP functions of the top-level testbench.
`timescale 1ps / 1fs

package tb_net_pkg;

  typedef logic [7:0] bytes_t[$];

  typedef struct {
    bytes_t  data;
    realtime start;
    realtime finish;
  } frame_t;

  typedef struct {
    bit          valid;
    logic [7:0]  opcode;
    logic [15:0] epoch;
    logic [15:0] sequence_number;
    logic [31:0] address;
    logic [31:0] data;
    logic [7:0]  status;
    bytes_t      raw;
    realtime     at;
  } reply_t;

  typedef struct {
    logic [7:0]  channel;
    logic [7:0]  setting;
    logic [7:0]  segment;
    logic [31:0] sequence_number;
    logic [31:0] window_start;
    logic [31:0] shots;
    logic [15:0] flags;
    logic [7:0]  table_id;
    logic [15:0] dead_bins;
    logic [15:0] epoch;
    logic [31:0] triggers;
    logic [31:0] background;
    logic [31:0] measured;
    logic [31:0] dark_shots;
    int          generation;
    bytes_t      payload;
    realtime     at;
  } trace_t;

  // ADDRESSES AND PORTS
  localparam logic [47:0] HEAD_MAC     = 48'h024F_5444_0001;
  localparam logic [31:0] HEAD_IP      = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC     = 48'h3CA8_2A11_2233;
  localparam logic [31:0] HOST_IP      = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT    = 16'd40000;
  localparam logic [15:0] CONTROL_PORT = 16'd5000;
  localparam logic [15:0] TRACE_PORT   = 16'd5001;
  localparam logic [47:0] BROADCAST    = 48'hFFFF_FFFF_FFFF;

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP  = 16'h0806;

  // REQUESTS
  localparam logic [15:0] REQUEST_MAGIC = 16'h4F54;
  localparam logic [7:0]  OP_READ       = 8'd1;
  localparam logic [7:0]  OP_WRITE      = 8'd2;
  localparam logic [7:0]  OP_HEARTBEAT  = 8'd3;
  localparam logic [7:0]  OP_OPEN       = 8'd4;

  localparam logic [7:0] STATUS_OK           = 8'd0;
  localparam logic [7:0] STATUS_BAD_EPOCH    = 8'd2;
  localparam logic [7:0] STATUS_BAD_SEQUENCE = 8'd3;
  localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'd4;
  localparam logic [7:0] STATUS_BUSY         = 8'd5;
  localparam logic [7:0] STATUS_BAD_OPCODE   = 8'd6;
  localparam logic [7:0] STATUS_BAD_CONFIG   = 8'd7;

  // TRACE FRAMES
  localparam logic [31:0] TRACE_MAGIC   = 32'h4F54_4454;
  localparam logic [7:0]  TRACE_VERSION = 8'd2;
  localparam int          TRACE_HEADER  = 44;
  localparam int          TRACE_PAYLOAD = TRACE_HEADER + 4 * 256;

  // BYTE QUEUES
  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int index = count - 1; index >= 0; index--)
      data.push_back(value[8*index +: 8]);
  endfunction

  function automatic logic [63:0] get(input bytes_t data, input int offset, input int count);
    logic [63:0] value = '0;
    for (int index = 0; index < count; index++)
      value = {value[55:0], data[offset + index]};
    return value;
  endfunction

  function automatic bytes_t slice(input bytes_t data, input int offset, input int count);
    bytes_t part;
    for (int index = 0; index < count; index++)
      part.push_back(data[offset + index]);
    return part;
  endfunction

  function automatic void append(ref bytes_t data, input bytes_t tail);
    foreach (tail[index])
      data.push_back(tail[index]);
  endfunction

  function automatic string hex(input bytes_t data);
    string text = "";
    foreach (data[index])
      text = {text, $sformatf("%02x", data[index])};
    return text;
  endfunction

  // Returns 0 when the text is not whole hexadecimal bytes.
  function automatic bit from_hex(input string text, output bytes_t data);
    data.delete();
    if (text.len() % 2 != 0)
      return 0;
    for (int index = 0; index < text.len(); index += 2) begin
      logic [7:0] value = '0;
      for (int digit = 0; digit < 2; digit++) begin
        byte character = text[index + digit];
        logic [3:0] nibble;
        if (character >= "0" && character <= "9")      nibble = 4'(character - "0");
        else if (character >= "a" && character <= "f") nibble = 4'(character - "a" + 10);
        else if (character >= "A" && character <= "F") nibble = 4'(character - "A" + 10);
        else return 0;
        value = {value[3:0], nibble};
      end
      data.push_back(value);
    end
    return 1;
  endfunction

  // CHECKSUMS
  function automatic logic [31:0] crc32(input bytes_t data, input int first = 0,
                                        input int count = -1);
    logic [31:0] crc = 32'hFFFF_FFFF;
    int last = (count < 0) ? data.size() : first + count;
    for (int index = first; index < last; index++) begin
      crc ^= {24'd0, data[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data, input int first,
                                              input int count);
    logic [31:0] sum = '0;
    for (int index = 0; index < count; index += 2) begin
      logic [7:0] low = (index + 1 < count) ? data[first + index + 1] : 8'd0;
      sum += {16'd0, data[first + index], low};
    end
    while (sum[31:16] != 0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // FRAME BUILDERS
  function automatic bytes_t request_payload(logic [7:0] opcode, logic [15:0] epoch,
                                             logic [15:0] sequence_number, logic [31:0] address,
                                             logic [31:0] data);
    bytes_t payload;
    put(payload, REQUEST_MAGIC, 2);
    put(payload, 8'd1, 1);
    put(payload, opcode, 1);
    put(payload, epoch, 2);
    put(payload, sequence_number, 2);
    put(payload, address, 4);
    put(payload, data, 4);
    return payload;
  endfunction

  function automatic bytes_t udp_ipv4(logic [31:0] source_ip, logic [31:0] destination_ip,
                                      logic [15:0] source_port, logic [15:0] destination_port,
                                      input bytes_t payload, input logic [15:0] ident = 0);
    bytes_t packet;
    logic [15:0] checksum;
    int udp_length = 8 + payload.size();
    put(packet, 8'h45, 1);
    put(packet, 8'h00, 1);
    put(packet, 20 + udp_length, 2);
    put(packet, ident, 2);
    put(packet, 16'h4000, 2);
    put(packet, 8'd64, 1);
    put(packet, 8'd17, 1);
    put(packet, 16'h0000, 2);
    put(packet, source_ip, 4);
    put(packet, destination_ip, 4);
    checksum = ip_checksum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    put(packet, source_port, 2);
    put(packet, destination_port, 2);
    put(packet, udp_length, 2);
    put(packet, 16'h0000, 2);
    append(packet, payload);
    return packet;
  endfunction

  function automatic bytes_t ethernet(logic [47:0] destination, logic [47:0] source,
                                      logic [15:0] ethertype, input bytes_t payload);
    bytes_t frame;
    put(frame, destination, 6);
    put(frame, source, 6);
    put(frame, ethertype, 2);
    append(frame, payload);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t arp(logic [15:0] operation, logic [47:0] sender_mac,
                                 logic [31:0] sender_ip, logic [47:0] target_mac,
                                 logic [31:0] target_ip);
    bytes_t packet;
    put(packet, 16'd1, 2);
    put(packet, TYPE_IPV4, 2);
    put(packet, 8'd6, 1);
    put(packet, 8'd4, 1);
    put(packet, operation, 2);
    put(packet, sender_mac, 6);
    put(packet, sender_ip, 4);
    put(packet, target_mac, 6);
    put(packet, target_ip, 4);
    return packet;
  endfunction

  // Preamble, start delimiter, frame and FCS as they appear on the wire.
  function automatic bytes_t to_wire(input bytes_t frame, input bit good_fcs = 1);
    bytes_t line;
    logic [31:0] fcs = crc32(frame);
    if (!good_fcs)
      fcs ^= 32'h0000_5A00;
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    append(line, frame);
    for (int index = 0; index < 4; index++)
      line.push_back(fcs[8*index +: 8]);
    return line;
  endfunction

  function automatic bytes_t request_frame(logic [7:0] opcode, logic [15:0] epoch,
                                           logic [15:0] sequence_number, logic [31:0] address,
                                           logic [31:0] data,
                                           logic [47:0] destination_mac = HEAD_MAC,
                                           logic [47:0] source_mac = HOST_MAC,
                                           logic [31:0] source_ip = HOST_IP,
                                           logic [15:0] source_port = HOST_PORT);
    bytes_t payload = request_payload(opcode, epoch, sequence_number, address, data);
    bytes_t packet = udp_ipv4(source_ip, HEAD_IP, source_port, CONTROL_PORT, payload);
    return ethernet(destination_mac, source_mac, TYPE_IPV4, packet);
  endfunction

  function automatic bytes_t arp_request_frame(logic [31:0] target_ip,
                                               logic [47:0] source_mac = HOST_MAC,
                                               logic [31:0] source_ip = HOST_IP);
    bytes_t packet = arp(16'd1, source_mac, source_ip, 48'd0, target_ip);
    return ethernet(BROADCAST, source_mac, TYPE_ARP, packet);
  endfunction

  // FRAME CHECKS
  // Each check returns an empty string when the frame is right, else the first fault.

  function automatic string check_ipv4_udp(input bytes_t frame, input logic [47:0] destination_mac,
                                           input logic [31:0] destination_ip,
                                           input logic [15:0] source_port,
                                           input logic [15:0] destination_port,
                                           input int payload_length);
    int udp_length = 8 + payload_length;
    if (frame.size() < 14 + 20 + udp_length)
      return $sformatf("frame of %0d bytes is too short for a %0d-byte datagram", frame.size(),
                       payload_length);
    if (get(frame, 0, 6) != 64'(destination_mac))
      return $sformatf("destination MAC %012x, expected %012x", get(frame, 0, 6), destination_mac);
    if (get(frame, 6, 6) != 64'(HEAD_MAC))
      return $sformatf("source MAC %012x, expected %012x", get(frame, 6, 6), HEAD_MAC);
    if (get(frame, 12, 2) != 64'(TYPE_IPV4))
      return $sformatf("ethertype %04x", get(frame, 12, 2));
    if (frame[14] != 8'h45)
      return $sformatf("IPv4 version and length byte %02x, expected 45", frame[14]);
    if (get(frame, 16, 2) != 64'(20 + udp_length))
      return $sformatf("IPv4 total length %0d, expected %0d", get(frame, 16, 2), 20 + udp_length);
    if (get(frame, 20, 2) != 64'h4000)
      return $sformatf("IPv4 flags and offset %04x, expected 4000", get(frame, 20, 2));
    if (frame[22] != 8'd64 || frame[23] != 8'd17)
      return $sformatf("IPv4 TTL %0d protocol %0d, expected 64 and 17", frame[22], frame[23]);
    if (ip_checksum(frame, 14, 20) != 16'h0000)
      return "IPv4 header checksum does not verify";
    if (get(frame, 26, 4) != 64'(HEAD_IP))
      return $sformatf("source IP %08x, expected %08x", get(frame, 26, 4), HEAD_IP);
    if (get(frame, 30, 4) != 64'(destination_ip))
      return $sformatf("destination IP %08x, expected %08x", get(frame, 30, 4), destination_ip);
    if (get(frame, 34, 2) != 64'(source_port))
      return $sformatf("UDP source port %0d, expected %0d", get(frame, 34, 2), source_port);
    if (get(frame, 36, 2) != 64'(destination_port))
      return $sformatf("UDP destination port %0d, expected %0d", get(frame, 36, 2), destination_port);
    if (get(frame, 38, 2) != 64'(udp_length))
      return $sformatf("UDP length %0d, expected %0d", get(frame, 38, 2), udp_length);
    if (get(frame, 40, 2) != 64'h0)
      return $sformatf("UDP checksum %04x, expected zero", get(frame, 40, 2));
    for (int index = 42 + payload_length; index < frame.size(); index++)
      if (frame[index] != 8'h00)
        return $sformatf("nonzero padding byte %02x at %0d", frame[index], index);
    return "";
  endfunction

  function automatic string check_arp_reply(input bytes_t frame, input logic [47:0] host_mac,
                                            input logic [31:0] host_ip);
    bytes_t expected = arp(16'd2, HEAD_MAC, HEAD_IP, host_mac, host_ip);
    if (frame.size() < 42)
      return $sformatf("ARP frame of %0d bytes", frame.size());
    if (get(frame, 0, 6) != 64'(host_mac))
      return $sformatf("ARP reply to MAC %012x, expected %012x", get(frame, 0, 6), host_mac);
    if (get(frame, 6, 6) != 64'(HEAD_MAC))
      return $sformatf("ARP reply from MAC %012x", get(frame, 6, 6));
    if (get(frame, 12, 2) != 64'(TYPE_ARP))
      return $sformatf("ethertype %04x, expected 0806", get(frame, 12, 2));
    foreach (expected[index])
      if (frame[14 + index] != expected[index])
        return $sformatf("ARP byte %0d is %02x, expected %02x", index, frame[14 + index],
                         expected[index]);
    return "";
  endfunction

  // Offset of the first difference, or -1 when both are equal.
  function automatic int first_difference(input bytes_t actual, input bytes_t expected);
    int common = (actual.size() < expected.size()) ? actual.size() : expected.size();
    for (int index = 0; index < common; index++)
      if (actual[index] != expected[index])
        return index;
    return (actual.size() == expected.size()) ? -1 : common;
  endfunction

endpackage
