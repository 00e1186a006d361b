// Shared sizes, event kinds and snapshot types of the timing head.
package otdr_pkg;

  // The sizes are listed whole although no single unit uses every one.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int CHANNELS     = 8;
  localparam int CHAINS       = 9;          // eight detectors and the sync
  localparam int SYNC_CHAIN   = 8;
  localparam int TAPS         = 512;
  localparam int TAP_BITS     = 9;
  localparam int BINS         = 4096;
  localparam int BIN_BITS     = 12;
  localparam int COUNT_BITS   = 32;
  localparam int COARSE_BITS  = 24;
  localparam int FINE_BITS    = 5;          // fine bin, up to 32 per period
  localparam int WIDTH_BITS   = 21;         // code-density counts, batch of 2^20
  localparam int BATCH_LOG2   = 20;
  localparam int RANGE_TAP    = 480;        // first of the last 32 taps
  localparam int BLANK        = 4;          // cycles blanked after a switch
  localparam int DEFAULT_TAPS = 384;        // nominal taps per period, default table
  localparam int SEGMENT_BINS = 256;
  localparam int SEGMENTS     = BINS / SEGMENT_BINS;
  localparam int DEAD_BITS    = 13;
  localparam int EVENT_BITS   = 20;
  localparam int PREROLL_BINS = 160;        // window bins -160 to -1

  // BIN SETTINGS
  typedef enum logic [1:0] {
    SETTING_32 = 2'd0,
    SETTING_16 = 2'd1,
    SETTING_8  = 2'd2
  } setting_t;

  function automatic int bins_per_period(logic [1:0] setting);
    case (setting)
      2'd1:    return 16;
      2'd2:    return 8;
      default: return 32;
    endcase
  endfunction

  function automatic int window_cycles(logic [1:0] setting);
    return BINS / bins_per_period(setting);
  endfunction

  // EVENT WORDS
  localparam logic [1:0] EVENT_HIT     = 2'd0;
  localparam logic [1:0] EVENT_PREROLL = 2'd1;
  localparam logic [1:0] EVENT_MARKER  = 2'd2;

  function automatic logic [EVENT_BITS-1:0] event_hit(logic [BIN_BITS-1:0] bin);
    return {EVENT_HIT, 6'd0, bin};
  endfunction

  function automatic logic [EVENT_BITS-1:0] event_preroll(logic [7:0] index);
    return {EVENT_PREROLL, 10'd0, index};
  endfunction

  function automatic logic [EVENT_BITS-1:0] event_marker(logic [15:0] sequence_number, logic extended);
    return {EVENT_MARKER, 1'b0, extended, sequence_number};
  endfunction

  // FRAME FLAGS
  localparam int FLAG_EXTENDED       = 0;
  localparam int FLAG_DEFAULT_TABLE  = 1;
  localparam int FLAG_RANGE          = 2;
  localparam int FLAG_SATURATED      = 3;
  localparam int FLAG_NO_CALIBRATION = 4;
  localparam int FLAG_DROPPED_EVENTS = 5;
  localparam int FLAG_NO_SHOTS       = 6;
  localparam int FLAG_MEASURED_BG    = 7;   // set by the scheduler from BACKGROUND_SOURCE[0]
  localparam int FLAG_DARK_OVERFLOW  = 8;   // set by the frame builder from the measured word

  // SHOT KINDS (shot_kind of the scheduler, sync_kind of the sync tracker)
  localparam logic [1:0] SHOT_LIT     = 2'd0;
  localparam logic [1:0] SHOT_LEAD_IN = 2'd2;
  localparam logic [1:0] SHOT_DARK    = 2'd3;

  // DWELL SNAPSHOT, common part
  typedef struct packed {
    logic [31:0] sequence_number;
    logic [31:0] shots;
    logic [31:0] triggers;
    logic [1:0]  setting;
    logic [31:0] dark_shots;
  } dwell_common_t;

  // DWELL SNAPSHOT, per channel
  typedef struct packed {
    logic [COARSE_BITS-1:0] window_start;
    logic [DEAD_BITS-1:0]   dead_bins;
    logic [7:0]             table_id;
    logic [15:0]            flags;
  } dwell_channel_t;

  // DWELL SNAPSHOT, per channel, for the correctors only
  // Kept apart from dwell_channel_t, so that the frame builder's channel select does not grow.
  typedef struct packed {
    logic [31:0] background;          // BACKGROUND, binary32
    logic        source;              // BACKGROUND_SOURCE[0]
  } dwell_background_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
