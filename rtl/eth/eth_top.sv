// Ethernet unit: RGMII MAC, ARP and UDP, trace packetizer and register request paths.
module eth_top #(
  parameter int CHANNELS = 8,
  parameter int RX_DELAY = 0
) (
  // CLOCKS AND RESETS
  input  logic                             clk_sample,
  input  logic                             rst_sample,
  input  logic                             clk_txc,
  input  logic                             clk_hist,
  input  logic                             rst_hist,
  input  logic                             clk_reg,
  input  logic                             rst_reg,
  output logic                             clk_rx,
  input  logic                             rst_rx,

  // RGMII
  output logic                             eth_txc,
  output logic [3:0]                       eth_txd,
  output logic                             eth_tx_ctl,
  input  logic                             eth_rxc,
  input  logic [3:0]                       eth_rxd,
  input  logic                             eth_rx_ctl,

  // FRAME BUFFERS, clk_hist
  input  logic [CHANNELS-1:0]              buffer_we,
  input  logic [CHANNELS-1:0][8:0]         buffer_addr,
  input  logic [CHANNELS-1:0][31:0]        buffer_data,
  input  logic [CHANNELS-1:0][1:0]         buffer_full,
  input  logic [CHANNELS-1:0][1:0][4:0]    buffer_meta,
  output logic [CHANNELS-1:0][1:0]         buffer_free,

  // DWELL SNAPSHOT, clk_sample
  input  logic [129:0]                     snapshot_common,   // dwell_common_t
  input  logic [CHANNELS-1:0][60:0]        snapshot_channel,  // dwell_channel_t
  output logic [3:0]                       background_addr,   // {measured, channel}, to corrector_array
  input  logic [32:0]                      background_data,   // {overflow, binary32}, read asynchronously

  // REGISTER BUS, clk_reg
  output logic                             command_valid,
  output logic [224:0]                     command_data,
  input  logic                             command_read,
  input  logic                             reply_write,
  input  logic [256:0]                     reply_data,
  output logic                             reply_ready,
  input  logic [47:0]                      head_mac,
  input  logic [31:0]                      head_ip,
  input  logic [15:0]                      trace_port,
  input  logic [47:0]                      host_mac,
  input  logic [31:0]                      host_ip,
  input  logic [15:0]                      host_port,
  input  logic [15:0]                      epoch,
  output logic                             rx_counts_valid,
  output logic [15:0]                      rx_dropped_add,
  output logic [15:0]                      rx_bad_fcs_add,
  output logic                             tx_counts_valid,
  output logic [15:0]                      tx_frames_add
);

  localparam logic [47:0] HEAD_MAC_RESET   = 48'h024F_5444_0001;
  localparam logic [31:0] HEAD_IP_RESET    = 32'hC0A8_0A02;
  localparam logic [15:0] TRACE_PORT_RESET = 16'd5001;
  localparam logic [15:0] EPOCH_RESET      = 16'd1;

  // PADS
  logic [7:0] tx_data;
  logic       tx_en;
  logic [7:0] rx_data;
  logic       rx_dv, rx_er;

  rgmii_io #(.RX_DELAY(RX_DELAY)) pads (
    .clk_sample, .clk_txc,
    .tx_data, .tx_en, .tx_er(1'b0),
    .eth_txc, .eth_txd, .eth_tx_ctl,
    .eth_rxc, .eth_rxd, .eth_rx_ctl,
    .clk_rx, .rx_data, .rx_dv, .rx_er
  );

  // CONFIGURATION CROSSINGS
  /* verilator lint_off PINCONNECTEMPTY */  // continuous copies need neither ready nor valid
  // Both handshakes run continuously, so a reset on either side only delays
  // the next copy. The destination keeps the last value through its own reset.
  logic [47:0] rx_head_mac;
  logic [31:0] rx_head_ip;

  cdc_handshake #(.WIDTH(80), .INIT({HEAD_MAC_RESET, HEAD_IP_RESET})) rx_config (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(1'b1), .src_data({head_mac, head_ip}), .src_ready(),
    .dst_clk(clk_rx), .dst_rst(rst_rx), .dst_valid(), .dst_data({rx_head_mac, rx_head_ip})
  );

  logic [47:0] tx_head_mac, tx_host_mac;
  logic [31:0] tx_head_ip, tx_host_ip;
  logic [15:0] tx_trace_port, tx_host_port, tx_epoch;

  cdc_handshake #(
    .WIDTH(208),
    .INIT({HEAD_MAC_RESET, HEAD_IP_RESET, TRACE_PORT_RESET, 48'd0, 32'd0, 16'd0, EPOCH_RESET})
  ) tx_config (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(1'b1),
    .src_data({head_mac, head_ip, trace_port, host_mac, host_ip, host_port, epoch}), .src_ready(),
    .dst_clk(clk_sample), .dst_rst(rst_sample), .dst_valid(),
    .dst_data({tx_head_mac, tx_head_ip, tx_trace_port, tx_host_mac, tx_host_ip, tx_host_port, tx_epoch})
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // RECEIVE, clk_rx
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [10:0] byte_index;
  logic        frame_end, frame_fcs_good, frame_error;
  logic [10:0] frame_length;

  // The I/O registers of the receive pads drive one flop each before any logic, because the
  // receiver's decode was placed far from the pads and took both routes in one cycle.
  logic [7:0] rx_data_replica;
  logic       rx_dv_replica, rx_er_replica;

  always_ff @(posedge clk_rx) begin
    rx_data_replica <= rx_data;
    rx_dv_replica   <= rx_dv;
    rx_er_replica   <= rx_er;
  end

  mac_rx receiver (
    .clk(clk_rx), .rst(rst_rx),
    .rx_data(rx_data_replica), .rx_dv(rx_dv_replica), .rx_er(rx_er_replica),
    .byte_valid, .byte_data, .byte_index,
    .frame_end, .frame_fcs_good, .frame_error, .frame_length
  );

  logic         command_write;
  logic [224:0] command_word;
  logic         command_ready;
  logic         count_dropped, count_bad_fcs;

  rx_parser parser (
    .clk(clk_rx), .rst(rst_rx),
    .byte_valid, .byte_data, .byte_index,
    .frame_end, .frame_fcs_good, .frame_error, .frame_length,
    .head_mac(rx_head_mac), .head_ip(rx_head_ip),
    .command_write, .command_data(command_word), .command_ready,
    .count_dropped, .count_bad_fcs
  );

  cdc_fifo #(.WIDTH(225), .DEPTH_LOG2(2)) command_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(command_write), .wr_data(command_word), .wr_ready(command_ready),
    .rd_clk(clk_reg), .rd_rst(rst_reg), .rd_en(command_read), .rd_data(command_data), .rd_valid(command_valid)
  );

  // RECEIVE COUNTERS
  // Each snapshot carries the counts since the one before and clears them in
  // the same cycle, so clk_reg adds them up and nothing is counted twice.
  logic [15:0] dropped_count, bad_fcs_count;
  logic        rx_snapshot_ready;
  wire         rx_snapshot = rx_snapshot_ready && (dropped_count != 0 || bad_fcs_count != 0);

  always_ff @(posedge clk_rx)
    if (rst_rx) begin
      dropped_count <= '0;
      bad_fcs_count <= '0;
    end else begin
      // The increment is formed apart from the clear, to keep the handshake
      // ready off the carry chain.
      if (rx_snapshot)                             dropped_count <= 16'(count_dropped);
      else if (count_dropped && dropped_count != '1) dropped_count <= dropped_count + 1'b1;
      if (rx_snapshot)                             bad_fcs_count <= 16'(count_bad_fcs);
      else if (count_bad_fcs && bad_fcs_count != '1) bad_fcs_count <= bad_fcs_count + 1'b1;
    end

  cdc_handshake #(.WIDTH(32)) rx_counts (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_valid(rx_snapshot), .src_data({dropped_count, bad_fcs_count}),
    .src_ready(rx_snapshot_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(rx_counts_valid), .dst_data({rx_dropped_add, rx_bad_fcs_add})
  );

  // REPLIES INTO clk_sample
  logic [256:0] reply_word;
  logic         reply_valid, reply_read;

  cdc_fifo #(.WIDTH(257), .DEPTH_LOG2(2)) reply_fifo (
    .wr_clk(clk_reg), .wr_rst(rst_reg), .wr_en(reply_write), .wr_data(reply_data), .wr_ready(reply_ready),
    .rd_clk(clk_sample), .rd_rst(rst_sample), .rd_en(reply_read), .rd_data(reply_word), .rd_valid(reply_valid)
  );

  // PACKETIZER
  logic [CHANNELS-1:0][1:0]      pending;
  logic [CHANNELS-1:0]           first;
  logic [CHANNELS-1:0][1:0][4:0] meta;
  logic                          hold_valid, hold_buffer, sent, hist_in_reset;
  logic [2:0]                    hold_channel;
  logic [CHANNELS-1:0]           read_select;
  logic [8:0]                    read_addr;
  logic [31:0]                   read_data;

  packetizer #(.CHANNELS(CHANNELS)) frames (
    .clk_hist, .rst_hist,
    .buffer_we, .buffer_addr, .buffer_data, .buffer_full, .buffer_meta, .buffer_free,
    .clk_sample, .rst_sample,
    .pending, .first, .meta, .hist_in_reset,
    .hold_valid, .hold_channel, .hold_buffer, .sent,
    .read_select, .read_addr, .read_data
  );

  // TRANSMIT, clk_sample
  logic       choice_valid, choice_reply, choice_buffer, take;
  logic [2:0] choice_channel;
  logic [CHANNELS-1:0] choice_select;

  tx_arbiter #(.CHANNELS(CHANNELS)) arbiter (
    .clk(clk_sample), .rst(rst_sample),
    .reply_valid, .pending, .first, .hist_in_reset, .take,
    .choice_valid, .choice_reply, .choice_channel, .choice_select, .choice_buffer
  );

  logic       ready_soon, frame_valid, frame_accept, mac_idle, data_next, data_last, frame_done;
  logic       mac_idle_soon, data_soon;
  logic [7:0] data_byte;

  tx_frame #(.CHANNELS(CHANNELS)) builder (
    .clk(clk_sample), .rst(rst_sample),
    .head_mac(tx_head_mac), .head_ip(tx_head_ip), .trace_port(tx_trace_port),
    .host_mac(tx_host_mac), .host_ip(tx_host_ip), .host_port(tx_host_port), .epoch(tx_epoch),
    .snapshot_common, .snapshot_channel, .background_addr, .background_data,
    .choice_valid, .choice_reply, .choice_channel, .choice_select, .choice_buffer, .take,
    .reply_data(reply_word), .reply_read,
    .meta, .hold_valid, .hold_channel, .hold_buffer, .sent,
    .read_select, .read_addr, .read_data,
    .ready_soon, .frame_valid, .frame_accept, .mac_idle, .mac_idle_soon, .data_soon, .data_next, .data_byte,
    .data_last, .frame_done
  );

  mac_tx transmitter (
    .clk(clk_sample), .rst(rst_sample),
    .ready_soon, .frame_valid, .frame_accept, .idle(mac_idle), .data_next, .idle_soon(mac_idle_soon), .data_soon,
    .data_byte, .data_last, .frame_done, .tx_data, .tx_en
  );

  // TRANSMIT COUNTER
  // The count takes sent a cycle late, from a flop of its own, because sent is decoded from the
  // builder's state and the MAC's frame_done at the far side of the unit.
  logic [15:0] frames_count;
  logic        frame_sent;
  logic        tx_snapshot_ready;
  wire         tx_snapshot = tx_snapshot_ready && frames_count != 0;

  always_ff @(posedge clk_sample)
    if (rst_sample) frame_sent <= 1'b0;
    else            frame_sent <= sent;

  always_ff @(posedge clk_sample)
    if (rst_sample)                             frames_count <= '0;
    else if (tx_snapshot)                       frames_count <= 16'(frame_sent);
    else if (frame_sent && frames_count != '1)  frames_count <= frames_count + 1'b1;

  cdc_handshake #(.WIDTH(16)) tx_counts (
    .src_clk(clk_sample), .src_rst(rst_sample), .src_valid(tx_snapshot), .src_data(frames_count),
    .src_ready(tx_snapshot_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(tx_counts_valid), .dst_data(tx_frames_add)
  );

endmodule
