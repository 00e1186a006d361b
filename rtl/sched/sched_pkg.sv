// Committed configuration of the scheduler and the rule that makes it valid.
package sched_pkg;

  import otdr_pkg::CHANNELS;
  import otdr_pkg::COARSE_BITS;
  import otdr_pkg::DEAD_BITS;
  import otdr_pkg::BLANK;
  import otdr_pkg::BINS;
  import otdr_pkg::PREROLL_BINS;

  localparam int FREE_CYCLES    = 128;    // end of every period kept for draining
  localparam int BOUNDARY_START = 64;     // cycles before the period end
  localparam int BOUNDARY_COMMIT = 16;

  typedef struct packed {
    logic [COARSE_BITS-1:0] win_first;
    logic [COARSE_BITS-1:0] win_last;
    logic [COARSE_BITS-1:0] win_step;
    logic [COARSE_BITS-1:0] rtt;
    logic [DEAD_BITS-1:0]   dead_bins;
    logic [31:0]            background;          // binary32, +0.0 or positive normal
    logic                   background_source;   // 1 subtracts the measured background
  } channel_config_t;

  typedef struct packed {
    logic [COARSE_BITS-1:0] trig_period;
    logic [COARSE_BITS-1:0] trig_width;
    logic [COARSE_BITS-1:0] sync_lag;
    logic [COARSE_BITS-1:0] sync_guard;
    logic [31:0]            dwell_shots;
    logic [1:0]             setting;
    logic [3:0]             dark_interval;       // k, two shots in 2^k unlit, 0 for none
    channel_config_t [CHANNELS-1:0] channel;
  } sched_config_t;

  localparam int CONFIG_BITS = $bits(sched_config_t);

  // RESET VALUES
  // Written as concatenations in field order, which every simulator here reads. Fields that are
  // reset one at a time are named as well, because Icarus reads no member of a struct parameter.
  localparam logic [COARSE_BITS-1:0] RESET_TRIG_PERIOD = 24'd12500;
  localparam logic [COARSE_BITS-1:0] RESET_TRIG_WIDTH  = 24'd4;
  localparam logic [COARSE_BITS-1:0] RESET_SYNC_LAG    = 24'd8;
  localparam logic [COARSE_BITS-1:0] RESET_SYNC_GUARD  = 24'd4;
  localparam logic [31:0]            RESET_DWELL_SHOTS = 32'd10000;
  localparam logic [1:0]             RESET_SETTING     = 2'd0;
  localparam logic [COARSE_BITS-1:0] RESET_WIN_STEP    = 24'd128;
  localparam logic [DEAD_BITS-1:0]   RESET_DEAD_BINS   = 13'd256;
  localparam logic [3:0]             RESET_DARK_INTERVAL = 4'd0;
  localparam logic [31:0]            RESET_BACKGROUND    = 32'h0000_0000;   // +0.0

  localparam channel_config_t CHANNEL_RESET = {
    24'd0,       // win_first
    24'd0,       // win_last
    RESET_WIN_STEP,
    24'd0,       // rtt
    RESET_DEAD_BINS,
    RESET_BACKGROUND,
    1'b0         // background_source
  };

  localparam sched_config_t CONFIG_RESET = {
    RESET_TRIG_PERIOD,
    RESET_TRIG_WIDTH,
    RESET_SYNC_LAG,
    RESET_SYNC_GUARD,
    RESET_DWELL_SHOTS,
    RESET_SETTING,
    RESET_DARK_INTERVAL,
    {CHANNELS{CHANNEL_RESET}}
  };

  function automatic int unsigned window_length(logic [1:0] setting);
    case (setting)
      2'd1:    return 256;
      2'd2:    return 512;
      default: return 128;
    endcase
  endfunction

  // VALIDITY
  // Every interval of a shot must lie inside [T_k, T_k + TRIG_PERIOD - 128). The detector intervals
  // end SYNC_GUARD cycles after the window, and the bound uses WIN_LAST itself, so a set whose
  // steps never reach WIN_LAST is still judged by it.
  /* verilator lint_off UNUSEDSIGNAL */  // DEAD_BINS takes any value
  function automatic logic channel_valid(logic [31:0] limit, logic [31:0] lag, logic [31:0] length,
                                         logic [31:0] guard, channel_config_t channel);
    logic [31:0] first, last, rtt;
    first = 32'(channel.win_first);
    last  = 32'(channel.win_last);
    rtt   = 32'(channel.rtt);
    return first <= last && channel.win_step != 0 &&
           lag + first >= 32'(BLANK) + 1 &&
           lag + first >= rtt + 1 &&
           lag + last + length + guard <= limit;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // BACKGROUND is +0.0 or a positive normal binary32, and a channel that selects the measured
  // background needs dark shots in every dwell: DARK_INTERVAL of 2 or more and 2^k <= DWELL_SHOTS.
  /* verilator lint_off UNUSEDSIGNAL */  // only the background fields are judged here
  function automatic logic background_valid(logic [3:0] dark_interval, logic [31:0] dwell_shots,
                                            channel_config_t channel);
    logic [7:0] exponent;
    logic       value_good;
    exponent   = channel.background[30:23];
    value_good = channel.background == 32'd0 ||
                 (!channel.background[31] && exponent != 8'd0 && exponent != 8'd255);
    return value_good &&
           (!channel.background_source ||
            (dark_interval >= 4'd2 && 33'(dwell_shots) >= (33'd1 << dark_interval)));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */

  // The earliest accepted hit of a shot lies at window bin -(SYNC_GUARD + 1) B + 1, which must be
  // inside the pre-roll.
  function automatic logic valid_config(sched_config_t set);
    logic [31:0] limit, lag, length;
    logic        valid;
    channel_config_t [CHANNELS-1:0] channels;
    limit  = 32'(set.trig_period) - FREE_CYCLES;
    lag    = 32'(set.sync_lag);
    length = window_length(set.setting);
    valid  = set.trig_period > 24'(FREE_CYCLES) &&
             set.setting <= 2'd2 &&
             set.trig_width != 0 && 32'(set.trig_width) <= limit &&
             set.sync_guard != 0 &&
             (32'(set.sync_guard) + 1) * (32'(BINS) / length) <= 32'(PREROLL_BINS) &&
             lag >= 32'(BLANK) &&
             lag + 32'(set.sync_guard) <= limit &&
             set.dwell_shots != 0;
    valid  = valid && set.dark_interval != 4'd1;
    channels = set.channel;
    for (int channel = 0; channel < CHANNELS; channel++)
      valid = valid && channel_valid(limit, lag, length, 32'(set.sync_guard), channels[channel]) &&
              background_valid(set.dark_interval, set.dwell_shots, channels[channel]);
    return valid;
  endfunction

endpackage
