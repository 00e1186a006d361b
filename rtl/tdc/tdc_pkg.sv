// Sizes, event kinds and timing constants of the TDC channel and its consumers.
// Each unit uses only some of the shared constants.
/* verilator lint_off UNUSEDPARAM */
package tdc_pkg;

  // SIZES
  // The values are those of otdr_pkg, which cannot be imported while one of
  // its arguments and fields is named with the reserved word "sequence".
  localparam int TAPS        = 512;
  localparam int TAP_BITS    = 9;
  localparam int COARSE_BITS = 24;
  localparam int FINE_BITS   = 5;
  localparam int WIDTH_BITS  = 21;
  localparam int BATCH_LOG2  = 20;
  localparam int RANGE_TAP   = 480;
  localparam int BLANK       = 4;
  localparam int BINS        = 4096;
  localparam int EVENT_BITS  = 20;

  // EVENT KINDS
  localparam logic [1:0] EVENT_HIT     = 2'd0;
  localparam logic [1:0] EVENT_PREROLL = 2'd1;
  localparam logic [1:0] EVENT_MARKER  = 2'd2;

  // SHOT KINDS
  localparam logic [1:0] SHOT_LIT     = 2'd0;
  localparam logic [1:0] SHOT_LEAD_IN = 2'd2;
  localparam logic [1:0] SHOT_DARK    = 2'd3;

  // PIPELINE
  // A hit first sighted in cycle c leaves tdc_channel in cycle c + HIT_LATENCY.
  localparam int HIT_LATENCY = 9;

endpackage
/* verilator lint_on UNUSEDPARAM */
