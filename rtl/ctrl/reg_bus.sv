// Register bus: replay rule, register map, staged set, status reads and software resets.
/* verilator lint_off PROCASSINIT */  // the epoch is set by configuration only
module reg_bus
  import otdr_pkg::CHANNELS, otdr_pkg::COARSE_BITS, otdr_pkg::DEAD_BITS;
  import otdr_pkg::BLANK;
  import sched_pkg::sched_config_t, sched_pkg::channel_config_t;
  import sched_pkg::RESET_TRIG_PERIOD, sched_pkg::RESET_TRIG_WIDTH, sched_pkg::RESET_SYNC_LAG;
  import sched_pkg::RESET_SYNC_GUARD, sched_pkg::RESET_DWELL_SHOTS, sched_pkg::RESET_SETTING;
  import sched_pkg::RESET_WIN_STEP, sched_pkg::RESET_DEAD_BINS;
  import sched_pkg::RESET_DARK_INTERVAL, sched_pkg::RESET_BACKGROUND;
  import sched_pkg::FREE_CYCLES;
#(
  parameter int RESET_DELAY = 4096          // clk_reg cycles from a RESET[3] reply to the reset
) (
  input  logic                  clk,
  input  logic                  rst,

  // REQUESTS AND REPLIES
  input  logic                  command_valid,
  input  logic [224:0]          command_data,
  output logic                  command_read,
  output logic                  reply_write,
  output logic [256:0]          reply_data,
  input  logic                  reply_ready,

  // ADDRESSES AND COUNTS OF THE ETHERNET UNIT
  output logic [47:0]           head_mac,
  output logic [31:0]           head_ip,
  output logic [15:0]           trace_port,
  output logic [47:0]           host_mac,
  output logic [31:0]           host_ip,
  output logic [15:0]           host_port,
  output logic [15:0]           epoch,
  input  logic                  rx_counts_valid,
  input  logic [15:0]           rx_dropped_add,
  input  logic [15:0]           rx_bad_fcs_add,
  input  logic                  tx_counts_valid,
  input  logic [15:0]           tx_frames_add,

  // STAGED SET TO clk_sample
  output logic                  config_offer,
  output sched_config_t         config_staged,      // the set of the last accepted COMMIT
  input  logic                  config_ready,
  input  logic                  config_pending,     // scheduler holds an unapplied set, synchronized
  input  logic                  running,            // synchronized

  // STATUS OF clk_sample
  output logic                  status_ask,
  output logic [7:0]            status_question,    // {clear, index}
  output logic [127:0]          status_select,      // one-hot of the index
  input  logic                  status_ask_ready,
  input  logic                  status_answered,
  input  logic [31:0]           status_answer,

  // SAFETY
  input  logic                  pll_lock,           // synchronized
  input  logic                  fault_latched,      // synchronized from the watchdog
  input  logic                  armed,              // synchronized from the watchdog
  input  logic [3:0]            fault_causes,       // {interlock, heartbeat, reference, lock}, latched
  input  logic                  oscillator_stopped, // latched in this domain
  output logic                  arm,                // CONTROL.arm
  output logic                  arm_request,        // pulse, CONTROL.arm written with one
  output logic                  run,                // CONTROL.run
  output logic [15:0]           heartbeat_ms,
  output logic                  heartbeat,          // pulse per executed request

  // CONTROL REGISTER BLOCK
  output logic                  periph_access,      // pulse per executed request to 0x2000 to 0x2FFF
  output logic                  periph_write,
  output logic [11:2]           periph_address,
  output logic [31:0]           periph_write_data,  // all three held from the access to periph_done
  input  logic                  periph_done,
  input  logic [31:0]           periph_read_data,   // valid with periph_done and one cycle after
  input  logic [1:0]            periph_outcome,     // 0 OK, 1 BAD_ADDRESS, 2 BUSY

  // SOFTWARE RESETS
  output logic [3:0]            reset_request       // {clk_reg, clk_rx, clk_hist, clk_sample}
);

  // REQUEST FIELDS
  localparam logic [15:0] MAGIC   = 16'h4F54;
  localparam logic [7:0]  VERSION = 8'd1;

  localparam logic [7:0] OPCODE_READ      = 8'd1;
  localparam logic [7:0] OPCODE_WRITE     = 8'd2;
  localparam logic [7:0] OPCODE_HEARTBEAT = 8'd3;
  localparam logic [7:0] OPCODE_OPEN      = 8'd4;

  localparam logic [7:0] STATUS_OK           = 8'd0;
  localparam logic [7:0] STATUS_BAD_EPOCH    = 8'd2;
  localparam logic [7:0] STATUS_BAD_SEQUENCE = 8'd3;
  localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'd4;
  localparam logic [7:0] STATUS_BUSY         = 8'd5;
  localparam logic [7:0] STATUS_BAD_OPCODE   = 8'd6;
  localparam logic [7:0] STATUS_BAD_CONFIG   = 8'd7;

  // clk_sample status indices
  localparam logic [6:0] INDEX_DWELL_SEQUENCE  = 7'd0;
  localparam logic [6:0] INDEX_MISSED_SYNC     = 7'd1;
  localparam logic [6:0] INDEX_EXTENDED_DWELLS = 7'd2;
  localparam logic [6:0] INDEX_TABLE_STATUS    = 7'd32;   // + 2 chain
  localparam logic [6:0] INDEX_CAL_BATCHES     = 7'd33;   // + 2 chain
  localparam logic [6:0] INDEX_OUTSIDE         = 7'd64;   // + 4 channel
  localparam logic [6:0] INDEX_HITS            = 7'd65;
  localparam logic [6:0] INDEX_DROPPED         = 7'd66;

  // Global registers that read a local value, numbered by address[6:2]
  localparam int REG_ID           = 0;
  localparam int REG_VERSION      = 1;
  localparam int REG_EPOCH        = 2;
  localparam int REG_CONTROL      = 3;
  localparam int REG_STATUS       = 5;
  localparam int REG_FAULT        = 6;
  localparam int REG_HEARTBEAT_MS = 7;
  localparam int REG_TRIG_PERIOD  = 8;
  localparam int REG_TRIG_WIDTH   = 9;
  localparam int REG_SYNC_LAG     = 10;
  localparam int REG_SYNC_GUARD   = 11;
  localparam int REG_DWELL_SHOTS  = 12;
  localparam int REG_DARK_INTERVAL = 14;
  localparam int REG_FRAMES_SENT  = 19;
  localparam int REG_RX_DROPPED   = 20;
  localparam int REG_RX_BAD_FCS   = 21;
  localparam int REG_HEAD_MAC_HI  = 24;
  localparam int REG_HEAD_MAC_LO  = 25;
  localparam int REG_HEAD_IP      = 26;
  localparam int REG_TRACE_PORT   = 27;

  // Channel registers held in the staged channel RAM, numbered by offset[4:2] up to DEAD_BINS
  localparam int FIELD_WIN_FIRST         = 0;
  localparam int FIELD_WIN_LAST          = 1;
  localparam int FIELD_WIN_STEP          = 2;
  localparam int FIELD_RTT               = 3;
  localparam int FIELD_DEAD_BINS         = 4;
  localparam int FIELD_BACKGROUND        = 5;   // offset 0x28
  localparam int FIELD_BACKGROUND_SOURCE = 6;   // offset 0x2C
  localparam int FIELDS                  = 7;

  // EPOCH
  // Counted on the first cycle of every reset; the power-up reset does not count because the
  // register that sees it starts set.
  logic [15:0] epoch_count = 16'd1;
  logic        in_reset = 1'b1;

  always_ff @(posedge clk) begin
    in_reset <= rst;
    if (rst && !in_reset) epoch_count <= epoch_count + 1'b1;
  end

  assign epoch = epoch_count;

  // COMMAND
  logic [224:0] command;
  logic         is_arp;
  logic [47:0]  source_mac;
  logic [31:0]  source_ip;
  logic [15:0]  source_port;
  logic [15:0]  request_magic, request_epoch, request_sequence;
  logic [7:0]   request_version, request_opcode;
  logic [31:0]  request_address, request_data;

  assign {is_arp, source_mac, source_ip, source_port,
          request_magic, request_version, request_opcode, request_epoch, request_sequence,
          request_address, request_data} = command;

  // ADDRESS DECODE
  // Decoded as the command is taken, so every select below is a register and the read paths are
  // plain AND-OR trees. The COMMIT, CONTROL and RESET matches ignore the high address bits like
  // the writes they guard.
  typedef enum logic [1:0] {ABSENT, LOCAL, SAMPLE, PERIPHERAL} where_t;

  typedef struct packed {
    where_t       where;
    logic         clears;
    logic         writable;
    logic [6:0]   index;                    // clk_sample status index
    logic [127:0] sample_select;            // the same index, one-hot
    logic [31:0]  global_select;            // global register read locally, by address[6:2]
    logic [FIELDS-1:0] field_select;        // staged channel field, FIELD_*
    logic         commit_offset;
    logic         control_offset;
    logic         reset_offset;
  } decode_t;

  function automatic decode_t decode(logic [31:0] address);
    decode_t      result;
    logic         plain;
    logic [3:0]   block, unit;
    logic [11:0]  offset;
    logic [127:0] sample_select;
    logic [31:0]  global_select;
    logic [FIELDS-1:0] field_select;
    result        = '0;
    sample_select = '0;
    global_select = '0;
    field_select  = '0;
    plain  = address[31:16] == '0 && address[1:0] == 2'b00;
    block  = address[15:12];
    unit   = address[11:8];
    offset = address[11:0];
    result.commit_offset  = address[15:0] == 16'h0034;
    result.control_offset = address[15:0] == 16'h000C;
    result.reset_offset   = address[15:0] == 16'h0010;

    if (plain && block == 4'h0) begin
      case (offset)
        12'h000, 12'h004, 12'h008, 12'h014, 12'h018, 12'h04C: begin
          result.where = LOCAL;
          global_select[offset[6:2]] = 1'b1;
        end
        12'h00C, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h038,
        12'h060, 12'h064, 12'h068, 12'h06C: begin
          result.where    = LOCAL;
          result.writable = 1'b1;
          global_select[offset[6:2]] = 1'b1;
        end
        12'h010, 12'h034: begin
          result.where    = LOCAL;
          result.writable = 1'b1;
        end
        12'h040: begin result.where = SAMPLE; result.index = INDEX_DWELL_SEQUENCE; end
        12'h044: begin result.where = SAMPLE; result.index = INDEX_MISSED_SYNC; result.clears = 1'b1; end
        12'h048: begin result.where = SAMPLE; result.index = INDEX_EXTENDED_DWELLS; result.clears = 1'b1; end
        12'h050, 12'h054: begin
          result.where  = LOCAL;
          result.clears = 1'b1;
          global_select[offset[6:2]] = 1'b1;
        end
        default: ;
      endcase
    end else if (plain && block == 4'h1 && unit < 4'd8) begin
      case (offset[7:0])
        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10: begin
          result.where    = LOCAL;
          result.writable = 1'b1;
          field_select[offset[4:2]] = 1'b1;
        end
        8'h28: begin
          result.where    = LOCAL;
          result.writable = 1'b1;
          field_select[FIELD_BACKGROUND] = 1'b1;
        end
        8'h2C: begin
          result.where    = LOCAL;
          result.writable = 1'b1;
          field_select[FIELD_BACKGROUND_SOURCE] = 1'b1;
        end
        8'h14: begin result.where = SAMPLE; result.index = INDEX_TABLE_STATUS + 7'({unit, 1'b0}); end
        8'h18: begin result.where = SAMPLE; result.index = INDEX_CAL_BATCHES + 7'({unit, 1'b0}); end
        8'h1C: begin result.where = SAMPLE; result.index = INDEX_OUTSIDE + {2'b00, unit[2:0], 2'b00}; result.clears = 1'b1; end
        8'h20: begin result.where = SAMPLE; result.index = INDEX_HITS + {2'b00, unit[2:0], 2'b00}; result.clears = 1'b1; end
        8'h24: begin result.where = SAMPLE; result.index = INDEX_DROPPED + {2'b00, unit[2:0], 2'b00}; result.clears = 1'b1; end
        default: ;
      endcase
    end else if (plain && block == 4'h1 && unit == 4'd8) begin
      case (offset[7:0])
        8'h14: begin result.where = SAMPLE; result.index = INDEX_TABLE_STATUS + 7'd16; end
        8'h18: begin result.where = SAMPLE; result.index = INDEX_CAL_BATCHES + 7'd16; end
        default: ;
      endcase
    end else if (plain && block == 4'h2) begin
      result.where = PERIPHERAL;
    end

    // One-hot index, decoded from the address itself, which takes fewer LUTs than from the index
    if (plain && block == 4'h0)
      for (int k = 0; k < 3; k++)
        sample_select[k] = offset == 12'(12'h040 + 4 * k);
    if (plain && block == 4'h1 && unit <= 4'd8)
      for (int k = 0; k < 2; k++)
        sample_select[INDEX_TABLE_STATUS + 7'(2 * unit) + 7'(k)] = offset[7:0] == 8'(8'h14 + 4 * k);
    if (plain && block == 4'h1 && unit < 4'd8)
      for (int k = 0; k < 3; k++)
        sample_select[INDEX_OUTSIDE + 7'(4 * unit[2:0]) + 7'(k)] = offset[7:0] == 8'(8'h1C + 4 * k);

    // Icarus takes no variable select of a struct member on the left
    result.sample_select = sample_select;
    result.global_select = global_select;
    result.field_select  = field_select;
    return result;
  endfunction

  decode_t     decoded;
  logic [3:0]  block;
  logic [2:0]  channel;

  assign block   = request_address[15:12];
  assign channel = request_address[10:8];

  // STAGED SET
  // The global fields are registers. The channel fields sit in LUT RAM, one word per channel, so
  // register reads and the check need no wide channel multiplexer. No reset clears LUT RAM, so
  // every word is rewritten with its reset value in the eight cycles after a reset, and a request
  // to the channel block waits for that sweep.
  typedef enum logic [3:0] {IDLE, DECIDE, ASK, WAIT, PERIPH, ANSWER, REPLY, COPY, RESET_WAIT} state_t;

  state_t                 state;
  logic [15:0]            last;                     // last executed sequence
  logic                   executing, write_now, commit_now, stall;
  logic [3:0]             sweep;                    // channel being cleared, 8 when done
  logic                   sweeping;
  logic [CHANNELS-1:0]    copy_select;              // channel being copied, one-hot, zero outside COPY
  logic [2:0]             copy_channel;
  logic [3:0]             check_step;               // channel being checked, 8 when done

  logic [COARSE_BITS-1:0] trig_period, trig_width, sync_lag, sync_guard;
  logic [31:0]            dwell_shots;
  logic [1:0]             setting;
  logic [3:0]             dark_interval;

  logic [COARSE_BITS-1:0] win_first_ram [CHANNELS];
  logic [COARSE_BITS-1:0] win_last_ram  [CHANNELS];
  logic [COARSE_BITS-1:0] win_step_ram  [CHANNELS];
  logic [COARSE_BITS-1:0] rtt_ram       [CHANNELS];
  logic [DEAD_BITS-1:0]   dead_bins_ram [CHANNELS];
  logic [31:0]            background_ram [CHANNELS];
  logic                   background_source_ram [CHANNELS];

  logic [2:0]             view_channel;
  channel_config_t        channel_view;             // the staged channel being read, checked or copied

  always_ff @(posedge clk)
    if (rst)            sweep <= '0;
    else if (!sweep[3]) sweep <= sweep + 1'b1;

  assign sweeping = !sweep[3];

  // A register read takes the view in ANSWER and the copy in COPY, the check in every other state.
  always_comb
    case (state)
      ANSWER:  view_channel = channel;
      COPY:    view_channel = copy_channel;
      default: view_channel = check_step[2:0];
    endcase

  assign channel_view.win_first = win_first_ram[view_channel];
  assign channel_view.win_last  = win_last_ram[view_channel];
  assign channel_view.win_step  = win_step_ram[view_channel];
  assign channel_view.rtt       = rtt_ram[view_channel];
  assign channel_view.dead_bins = dead_bins_ram[view_channel];
  assign channel_view.background        = background_ram[view_channel];
  assign channel_view.background_source = background_source_ram[view_channel];

  logic [2:0]             ram_channel;
  logic [COARSE_BITS-1:0] ram_data;

  assign ram_channel = sweeping ? sweep[2:0] : channel;
  assign ram_data    = sweeping ? '0 : request_data[COARSE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (sweeping || (write_now && decoded.field_select[FIELD_WIN_FIRST]))
      win_first_ram[ram_channel] <= ram_data;
    if (sweeping || (write_now && decoded.field_select[FIELD_WIN_LAST]))
      win_last_ram[ram_channel] <= ram_data;
    if (sweeping || (write_now && decoded.field_select[FIELD_WIN_STEP]))
      win_step_ram[ram_channel] <= sweeping ? RESET_WIN_STEP : ram_data;
    if (sweeping || (write_now && decoded.field_select[FIELD_RTT]))
      rtt_ram[ram_channel] <= ram_data;
    if (sweeping || (write_now && decoded.field_select[FIELD_DEAD_BINS]))
      dead_bins_ram[ram_channel] <= sweeping ? RESET_DEAD_BINS : ram_data[DEAD_BITS-1:0];
    if (sweeping || (write_now && decoded.field_select[FIELD_BACKGROUND]))
      background_ram[ram_channel] <= sweeping ? RESET_BACKGROUND : request_data;
    if (sweeping || (write_now && decoded.field_select[FIELD_BACKGROUND_SOURCE]))
      background_source_ram[ram_channel] <= !sweeping && request_data[0];
  end

  // COMMIT COPY
  // An accepted COMMIT copies the checked set one channel per cycle into config_staged, which the
  // crossing takes whole at the offer.
  always_comb begin
    copy_channel = '0;
    for (int c = 0; c < CHANNELS; c++) if (copy_select[c]) copy_channel = 3'(c);
  end

  // Icarus takes no variable select of a struct member on the left, so the channels are
  // gathered in a local copy first.
  always_ff @(posedge clk) begin
    channel_config_t [CHANNELS-1:0] staged_channels;
    staged_channels = config_staged.channel;
    for (int c = 0; c < CHANNELS; c++)
      if (copy_select[c]) staged_channels[c] = channel_view;
    config_staged.channel <= staged_channels;
    if (copy_select[0]) begin
      config_staged.trig_period <= trig_period;
      config_staged.trig_width  <= trig_width;
      config_staged.sync_lag    <= sync_lag;
      config_staged.sync_guard  <= sync_guard;
      config_staged.dwell_shots <= dwell_shots;
      config_staged.setting     <= setting;
      config_staged.dark_interval <= dark_interval;
    end
  end

  // STAGED SET VALIDITY
  // The rule of the committed set is checked one channel per cycle. The limit TRIG_PERIOD - 128
  // is moved into signed differences of the global fields, so a channel needs four carry chains,
  // and 26 bits hold every difference exactly. Compares with small constants look at the low byte
  // only, which maps to LUTs rather than to another carry chain. A write or the sweep restarts the
  // pass, and a COMMIT waits for a full pass.
  localparam int CHECK_BITS = COARSE_BITS + 2;

  typedef logic signed [CHECK_BITS-1:0] difference_t;

  logic check_good, staged_checked, staged_valid;

  function automatic logic below(logic [COARSE_BITS-1:0] left, logic [COARSE_BITS-1:0] right);
    logic [COARSE_BITS:0] difference;
    difference = {1'b0, left} - {1'b0, right};
    return difference[COARSE_BITS];
  endfunction

  // value >= bound for a bound below 256
  function automatic logic at_least(difference_t value, logic [7:0] bound);
    return !value[CHECK_BITS-1] && (|value[CHECK_BITS-2:8] || value[7:0] >= bound);
  endfunction

  logic [9:0]           window_reserve;       // window length plus the free cycles
  logic [4:0]           guard_limit;          // 160 / B - 1, the pre-roll bound on SYNC_GUARD
  difference_t          span, room, width_room, guard_room;
  logic [COARSE_BITS:0] reach;
  logic                 channel_good, global_good;

  always_comb
    case (setting)
      2'd1:    begin window_reserve = 10'(256 + FREE_CYCLES); guard_limit = 5'd9;  end
      2'd2:    begin window_reserve = 10'(512 + FREE_CYCLES); guard_limit = 5'd19; end
      default: begin window_reserve = 10'(128 + FREE_CYCLES); guard_limit = 5'd4;  end
    endcase

  assign span       = CHECK_BITS'(trig_period) - CHECK_BITS'(sync_lag);
  assign room       = guard_room - CHECK_BITS'(window_reserve) + CHECK_BITS'(1);  // WIN_LAST must stay below
  assign width_room = CHECK_BITS'(trig_period) - CHECK_BITS'(trig_width);
  assign guard_room = span - CHECK_BITS'(sync_guard);
  assign reach      = (COARSE_BITS + 1)'(sync_lag) + (COARSE_BITS + 1)'(channel_view.win_first);

  assign channel_good = !below(channel_view.win_last, channel_view.win_first) &&
                        channel_view.win_step != '0 &&
                        at_least(CHECK_BITS'(reach), 8'(BLANK + 1)) &&
                        (COARSE_BITS + 1)'(channel_view.rtt) < reach &&
                        $signed(CHECK_BITS'(channel_view.win_last)) < room &&
                        sched_pkg::background_valid(dark_interval, dwell_shots, channel_view);

  assign global_good  = at_least(CHECK_BITS'(trig_period), 8'(FREE_CYCLES + 1)) &&
                        setting != 2'd3 &&
                        trig_width != '0 &&
                        at_least(width_room, 8'(FREE_CYCLES)) &&
                        sync_guard != '0 &&
                        sync_guard[COARSE_BITS-1:5] == '0 && sync_guard[4:0] <= guard_limit &&
                        at_least(CHECK_BITS'(sync_lag), 8'(BLANK)) &&
                        at_least(guard_room, 8'(FREE_CYCLES)) &&
                        dwell_shots != '0 &&
                        dark_interval != 4'd1;

  always_ff @(posedge clk)
    if (rst || sweeping || (write_now && !commit_now)) begin
      check_step     <= '0;
      check_good     <= 1'b1;
      staged_checked <= 1'b0;
    end else if (!check_step[3]) begin
      if (state != ANSWER) begin
        check_good <= check_good && channel_good;
        check_step <= check_step + 1'b1;
      end
    end else if (!staged_checked) begin
      staged_valid   <= check_good && global_good;
      staged_checked <= 1'b1;
    end

  // LOCAL READS
  logic [31:0] frames_sent, rx_dropped, rx_bad_fcs;
  logic [47:0] head_mac_q;
  logic [31:0] head_ip_q;
  logic [15:0] trace_port_q;
  logic        config_error;

  assign head_mac   = head_mac_q;
  assign head_ip    = head_ip_q;
  assign trace_port = trace_port_q;

  logic [31:0] global_value [32];
  logic [31:0] field_value [FIELDS];
  logic [31:0] global_read;               // global_select of a local read, else zero
  logic [FIELDS-1:0] field_read;
  logic        epoch_read, last_read, sample_read, periph_read;
  logic [31:0] answer_value;

  always_comb begin
    for (int k = 0; k < 32; k++) global_value[k] = '0;
    global_value[REG_ID]           = 32'h4F54_4452;
    global_value[REG_VERSION]      = 32'h0001_0001;
    global_value[REG_EPOCH]        = {16'd0, epoch_count};
    global_value[REG_CONTROL]      = {26'd0, setting, 2'b00, run, arm};
    global_value[REG_STATUS]       = {26'd0, config_error, config_pending || !config_ready, running,
                                      armed, fault_latched || oscillator_stopped, pll_lock};
    global_value[REG_FAULT]        = {27'd0, oscillator_stopped, fault_causes};
    global_value[REG_HEARTBEAT_MS] = {16'd0, heartbeat_ms};
    global_value[REG_TRIG_PERIOD]  = 32'(trig_period);
    global_value[REG_TRIG_WIDTH]   = 32'(trig_width);
    global_value[REG_SYNC_LAG]     = 32'(sync_lag);
    global_value[REG_SYNC_GUARD]   = 32'(sync_guard);
    global_value[REG_DWELL_SHOTS]  = dwell_shots;
    global_value[REG_DARK_INTERVAL] = {28'd0, dark_interval};
    global_value[REG_FRAMES_SENT]  = frames_sent;
    global_value[REG_RX_DROPPED]   = rx_dropped;
    global_value[REG_RX_BAD_FCS]   = rx_bad_fcs;
    global_value[REG_HEAD_MAC_HI]  = {16'd0, head_mac_q[47:32]};
    global_value[REG_HEAD_MAC_LO]  = head_mac_q[31:0];
    global_value[REG_HEAD_IP]      = head_ip_q;
    global_value[REG_TRACE_PORT]   = {16'd0, trace_port_q};

    field_value[FIELD_WIN_FIRST] = 32'(channel_view.win_first);
    field_value[FIELD_WIN_LAST]  = 32'(channel_view.win_last);
    field_value[FIELD_WIN_STEP]  = 32'(channel_view.win_step);
    field_value[FIELD_RTT]       = 32'(channel_view.rtt);
    field_value[FIELD_DEAD_BINS] = 32'(channel_view.dead_bins);
    field_value[FIELD_BACKGROUND]        = channel_view.background;
    field_value[FIELD_BACKGROUND_SOURCE] = {31'd0, channel_view.background_source};

    answer_value = ({16'd0, epoch_count} & {32{epoch_read}}) | ({16'd0, last} & {32{last_read}}) |
                   (status_answer & {32{sample_read}}) | (periph_read_data & {32{periph_read}});
    for (int k = 0; k < 32; k++) answer_value |= global_value[k] & {32{global_read[k]}};
    for (int f = 0; f < FIELDS; f++) answer_value |= field_value[f] & {32{field_read[f]}};
  end

  // SEQUENCER
  logic [159:0] stored, fresh;
  logic [31:0]  answer_data;
  logic [7:0]   answer_status;
  logic         store_answer, replay;
  logic [$clog2(RESET_DELAY+1)-1:0] reset_wait;
  logic         reset_self;
  logic         commit_busy;

  // Every reply that is not a replay or an ARP answer has this layout. A reply is only made for
  // the right magic and version, so they are written as constants. The data field is taken in
  // ANSWER from the sources that DECIDE selected, and a counter that clears on read clears there.
  assign fresh = {MAGIC, VERSION, request_opcode | 8'h80, epoch_count, request_sequence,
                  request_address, answer_data, answer_status, 24'd0};

  assign command_read    = state == IDLE && command_valid;
  assign status_question = {decoded.clears, decoded.index};
  assign status_select   = decoded.sample_select;

  assign periph_address    = request_address[11:2];
  assign periph_write_data = request_data;

  // HOST ADDRESS
  // Kept through a clk_reg reset, like the epoch, so traces still reach the
  // host until its next request.
  logic [47:0] host_mac_held  = '0;
  logic [31:0] host_ip_held   = '0;
  logic [15:0] host_port_held = '0;

  always_ff @(posedge clk)
    if (state == REPLY && store_answer) begin
      host_mac_held  <= source_mac;
      host_ip_held   <= source_ip;
      host_port_held <= source_port;
    end

  assign host_mac  = host_mac_held;
  assign host_ip   = host_ip_held;
  assign host_port = host_port_held;

  // Counters that clear on read take the increment of the reading cycle, so nothing is lost.
  logic clear_rx_dropped, clear_rx_bad_fcs;

  always_ff @(posedge clk)
    if (rst) begin
      frames_sent <= '0;
      rx_dropped  <= '0;
      rx_bad_fcs  <= '0;
    end else begin
      if (tx_counts_valid) frames_sent <= frames_sent + 32'(tx_frames_add);
      rx_dropped <= (clear_rx_dropped ? 32'd0 : rx_dropped) + (rx_counts_valid ? 32'(rx_dropped_add) : 32'd0);
      rx_bad_fcs <= (clear_rx_bad_fcs ? 32'd0 : rx_bad_fcs) + (rx_counts_valid ? 32'(rx_bad_fcs_add) : 32'd0);
    end

  assign executing        = state == DECIDE && !is_arp && request_magic == MAGIC &&
                            request_version == VERSION && request_opcode != OPCODE_OPEN &&
                            request_epoch == epoch_count && request_sequence == last + 1'b1;
  assign write_now        = executing && request_opcode == OPCODE_WRITE && decoded.writable;
  assign commit_now       = executing && request_opcode == OPCODE_WRITE && decoded.commit_offset &&
                            request_data[0];
  assign clear_rx_dropped = state == ANSWER && global_read[REG_RX_DROPPED];
  assign clear_rx_bad_fcs = state == ANSWER && global_read[REG_RX_BAD_FCS];
  assign commit_busy      = config_pending || !config_ready || config_offer;
  assign stall            = (commit_now && !staged_checked) || (sweeping && block == 4'h1);

  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      last          <= 16'hFFFF;
      stored        <= '0;
      heartbeat     <= 1'b0;
      reply_write   <= 1'b0;
      status_ask    <= 1'b0;
      config_offer  <= 1'b0;
      arm_request   <= 1'b0;
      reset_request <= '0;
      reset_self    <= 1'b0;
      reset_wait    <= '0;
      store_answer  <= 1'b0;
      replay        <= 1'b0;
      copy_select   <= '0;
      global_read   <= '0;
      field_read    <= '0;
      epoch_read    <= 1'b0;
      last_read     <= 1'b0;
      sample_read   <= 1'b0;
      periph_read   <= 1'b0;
      periph_access <= 1'b0;
      periph_write  <= 1'b0;
    end else begin
      heartbeat     <= 1'b0;
      periph_access <= 1'b0;
      reply_write   <= 1'b0;
      arm_request   <= 1'b0;
      reset_request <= '0;
      if (config_ready) config_offer <= 1'b0;

      case (state)
        IDLE:
          if (command_valid) begin
            command <= command_data;
            decoded <= decode(command_data[63:32]);
            state   <= DECIDE;
          end

        DECIDE: if (!stall) begin
          state         <= ANSWER;
          store_answer  <= 1'b0;
          replay        <= 1'b0;
          global_read   <= '0;
          field_read    <= '0;
          epoch_read    <= 1'b0;
          last_read     <= 1'b0;
          sample_read   <= 1'b0;
          periph_read   <= 1'b0;
          answer_status <= STATUS_OK;
          if (is_arp) begin
            // the reply bytes are zero, see REPLY
          end else if (request_magic != MAGIC || request_version != VERSION) begin
            state <= IDLE;                                    // not ours, dropped
          end else if (request_opcode == OPCODE_OPEN) begin
            epoch_read   <= 1'b1;
            store_answer <= 1'b1;
          end else if (request_epoch != epoch_count) begin
            epoch_read    <= 1'b1;
            answer_status <= STATUS_BAD_EPOCH;
          end else if (request_sequence == last) begin
            replay <= 1'b1;
          end else if (request_sequence != last + 1'b1) begin
            last_read     <= 1'b1;
            answer_status <= STATUS_BAD_SEQUENCE;
          end else begin
            store_answer <= 1'b1;
            case (request_opcode)
              OPCODE_HEARTBEAT: ;
              OPCODE_READ:
                if (decoded.where == LOCAL) begin
                  global_read <= decoded.global_select;
                  field_read  <= decoded.field_select;
                end else if (decoded.where == SAMPLE) begin
                  sample_read <= 1'b1;
                  status_ask  <= 1'b1;
                  state       <= ASK;
                end else if (decoded.where == PERIPHERAL) begin
                  periph_access <= 1'b1;
                  periph_write  <= 1'b0;
                  state         <= PERIPH;
                end else
                  answer_status <= STATUS_BAD_ADDRESS;
              OPCODE_WRITE:
                if (decoded.where == PERIPHERAL) begin
                  periph_access <= 1'b1;
                  periph_write  <= 1'b1;
                  state         <= PERIPH;
                end else if (!decoded.writable)
                  answer_status <= STATUS_BAD_ADDRESS;
                else if (decoded.commit_offset && request_data[0]) begin
                  if (commit_busy)
                    answer_status <= STATUS_BUSY;
                  else if (!staged_valid)
                    answer_status <= STATUS_BAD_CONFIG;
                  else begin
                    copy_select <= CHANNELS'(1);
                    state       <= COPY;
                  end
                end else begin
                  if (decoded.control_offset && request_data[0]) arm_request <= 1'b1;
                  if (decoded.reset_offset) begin
                    reset_request <= {1'b0, request_data[2:0]};
                    reset_self    <= request_data[3];
                  end
                end
              default:
                answer_status <= STATUS_BAD_OPCODE;
            endcase
          end
        end

        COPY: begin
          copy_select <= copy_select << 1;
          if (copy_select[CHANNELS-1]) begin
            config_offer <= 1'b1;
            state        <= ANSWER;
          end
        end

        ASK:
          if (status_ask_ready) begin
            status_ask <= 1'b0;
            state      <= WAIT;
          end

        WAIT:
          if (status_answered) state <= ANSWER;

        PERIPH:
          if (periph_done) begin
            periph_read <= !periph_write && periph_outcome == 2'd0;
            case (periph_outcome)
              2'd0:    answer_status <= STATUS_OK;
              2'd2:    answer_status <= STATUS_BUSY;
              default: answer_status <= STATUS_BAD_ADDRESS;
            endcase
            state <= ANSWER;
          end

        ANSWER: begin
          answer_data <= answer_value;
          state       <= REPLY;
        end

        REPLY: begin
          // A reply that finds the FIFO full or in reset is lost; the host's retry gets the stored copy.
          reply_write <= reply_ready;
          reply_data  <= {is_arp, source_mac, source_ip, source_port,
                          is_arp ? 160'd0 : replay ? stored : fresh};
          if (store_answer) begin
            stored    <= fresh;
            last      <= request_sequence;
            heartbeat <= 1'b1;
          end
          if (reset_self) state <= RESET_WAIT;
          else            state <= IDLE;
        end

        RESET_WAIT: begin
          // The reply leaves before this domain resets itself.
          reset_wait <= reset_wait + 1'b1;
          if (reset_wait == RESET_DELAY[$bits(reset_wait)-1:0]) reset_request[3] <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end

  // WRITABLE REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      trig_period  <= RESET_TRIG_PERIOD;
      trig_width   <= RESET_TRIG_WIDTH;
      sync_lag     <= RESET_SYNC_LAG;
      sync_guard   <= RESET_SYNC_GUARD;
      dwell_shots  <= RESET_DWELL_SHOTS;
      setting      <= RESET_SETTING;
      dark_interval <= RESET_DARK_INTERVAL;
      arm          <= 1'b0;
      run          <= 1'b0;
      heartbeat_ms <= 16'd100;
      head_mac_q   <= 48'h024F_5444_0001;
      head_ip_q    <= 32'hC0A8_0A02;
      trace_port_q <= 16'd5001;
      config_error <= 1'b0;
    end else begin
      if (state == DECIDE && commit_now && staged_checked && !commit_busy)
        config_error <= !staged_valid;
      if (write_now) begin
        if (decoded.global_select[REG_CONTROL]) begin
          arm     <= request_data[0];
          run     <= request_data[1];
          setting <= request_data[5:4];
        end
        if (decoded.global_select[REG_HEARTBEAT_MS])
          heartbeat_ms <= request_data[15:0] == '0 ? 16'd1 : request_data[15:0];
        if (decoded.global_select[REG_TRIG_PERIOD]) trig_period        <= request_data[COARSE_BITS-1:0];
        if (decoded.global_select[REG_TRIG_WIDTH])  trig_width         <= request_data[COARSE_BITS-1:0];
        if (decoded.global_select[REG_SYNC_LAG])    sync_lag           <= request_data[COARSE_BITS-1:0];
        if (decoded.global_select[REG_SYNC_GUARD])  sync_guard         <= request_data[COARSE_BITS-1:0];
        if (decoded.global_select[REG_DWELL_SHOTS]) dwell_shots        <= request_data;
        if (decoded.global_select[REG_DARK_INTERVAL]) dark_interval    <= request_data[3:0];
        if (decoded.global_select[REG_HEAD_MAC_HI]) head_mac_q[47:32]  <= request_data[15:0];
        if (decoded.global_select[REG_HEAD_MAC_LO]) head_mac_q[31:0]   <= request_data;
        if (decoded.global_select[REG_HEAD_IP])     head_ip_q          <= request_data;
        if (decoded.global_select[REG_TRACE_PORT])  trace_port_q       <= request_data[15:0];
      end
    end

endmodule
