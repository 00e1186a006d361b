// Histogram engine: two banks of window-bin counts updated by read-modify-write.
module hist_engine
  import otdr_pkg::EVENT_BITS, otdr_pkg::BIN_BITS, otdr_pkg::COUNT_BITS;
  import otdr_pkg::EVENT_HIT, otdr_pkg::EVENT_PREROLL, otdr_pkg::EVENT_MARKER;
  import otdr_pkg::PREROLL_BINS;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  event_valid,
  /* verilator lint_off UNUSEDSIGNAL */ // bit 17 is unused in every event kind
  input  logic [EVENT_BITS-1:0] event_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  event_ready,

  output logic [1:0]            freed_gray,
  output logic                  dwell_ready,
  output logic [16:0]           dwell_sequence,   // {extended, sequence}
  input  logic                  dwell_done,

  input  logic [12:0]           read_addr_a,
  input  logic [12:0]           read_addr_b,
  output logic [COUNT_BITS-1:0] read_data_a,
  output logic [COUNT_BITS-1:0] read_data_b,

  output logic [2:0]            protocol_error,   // {stray done, kind 3, marker on busy bank}
  output logic [31:0]           dwell_events
);

  // OWNERSHIP OF THE IDLE BANK
  typedef enum logic [2:0] {
    CLEAR_BOTH,     // after reset
    IDLE_FREE,
    IDLE_DRAIN,     // marker still in D or C
    IDLE_OWNED,     // corrector reads it
    IDLE_CLEAR
  } owner_t;

  owner_t                owner;
  logic                  active;
  logic [BIN_BITS-2:0]   clear_count;
  logic                  clear_done;

  assign clear_done = &clear_count;

  // STAGE R
  logic                  r_valid;
  logic [1:0]            r_kind;
  logic [16:0]           r_field;
  logic                  r_hit, r_preroll, r_marker, r_bad, r_count, swap;
  logic [BIN_BITS-1:0]   r_key;

  assign event_ready = event_valid && !rst && owner != CLEAR_BOTH;

  always_ff @(posedge clk) begin
    if (rst) r_valid <= 1'b0;
    else     r_valid <= event_ready;
    r_kind  <= event_data[19:18];
    r_field <= event_data[16:0];
  end

  assign r_hit     = r_valid && r_kind == EVENT_HIT;
  assign r_preroll = r_valid && r_kind == EVENT_PREROLL;
  assign r_marker  = r_valid && r_kind == EVENT_MARKER;
  assign r_bad     = r_valid && r_kind == 2'd3;
  assign r_count   = r_hit || r_preroll;
  assign r_key     = r_preroll ? {4'd0, r_field[7:0]} : r_field[11:0];
  assign swap      = r_marker && owner == IDLE_FREE;

  // STAGE D
  logic                  d_valid, d_preroll, d_bank, d_marker;
  logic [BIN_BITS-1:0]   d_key;
  logic [31:0]           d_stored;

  // STAGE C
  logic                  c_valid, c_preroll, c_bank, c_marker;
  logic [BIN_BITS-1:0]   c_key;
  logic                  c_from_write, c_from_last, c_from_prior;
  logic [31:0]           c_stored, c_operand, c_next;

  // STAGE W AND THE TWO WRITES BEFORE
  logic                  w_valid, w_preroll, w_bank;
  logic [BIN_BITS-1:0]   w_key;
  logic [31:0]           w_value;
  logic [31:0]           w_data [2];       // w_value for its own bank, else zero
  logic                  last_valid, last_preroll, last_bank;
  logic [BIN_BITS-1:0]   last_key;
  logic [31:0]           last_value, prior_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid  <= 1'b0;
      d_marker <= 1'b0;
    end else begin
      d_valid  <= r_count;
      d_marker <= swap;
    end
    d_preroll <= r_preroll;
    d_bank    <= active;
    d_key     <= r_key;
  end

  logic [31:0] bank_out_a [2];
  logic [31:0] bank_out_b [2];
  logic [31:0] preroll_out [2];

  // The stored count is registered in the fabric rather than in the DP16KD
  // output register, because both kinds of block RAM also serve the corrector
  // with a one-cycle read.
  assign d_stored = d_preroll ? preroll_out[d_bank] : bank_out_a[d_bank];

  // Forwarding is decided one stage early from registered keys, so the select
  // lines of the operand mux come straight from flip-flops. The word in C was
  // read at the edge that wrote the prior value, so a window bin and a
  // pre-roll slot both forward from W, the last and the prior write.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid      <= 1'b0;
      c_marker     <= 1'b0;
      c_from_write <= 1'b0;
      c_from_last  <= 1'b0;
      c_from_prior <= 1'b0;
    end else begin
      c_valid      <= d_valid;
      c_marker     <= d_marker;
      c_from_write <= d_valid && c_valid && c_bank == d_bank
                      && c_preroll == d_preroll && c_key == d_key;
      c_from_last  <= d_valid && w_valid && w_bank == d_bank
                      && w_preroll == d_preroll && w_key == d_key;
      c_from_prior <= d_valid && last_valid && last_bank == d_bank
                      && last_preroll == d_preroll && last_key == d_key;
    end
    c_preroll <= d_preroll;
    c_bank    <= d_bank;
    c_key     <= d_key;
    c_stored  <= d_stored;
  end

  assign c_operand = c_from_write ? w_value
                   : c_from_last  ? last_value
                   : c_from_prior ? prior_value
                   : c_stored;
  assign c_next    = c_operand + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid    <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      w_valid    <= c_valid;
      last_valid <= w_valid;
    end
    w_preroll    <= c_preroll;
    w_bank       <= c_bank;
    w_key        <= c_key;
    w_value      <= c_next;
    last_preroll <= w_preroll;
    last_bank    <= w_bank;
    last_key     <= w_key;
    last_value   <= w_value;
    prior_value  <= last_value;
  end

  // Each bank gets its own copy of the write data, zero unless the bank is
  // written, so a clear on port B needs no data mux. The zero is a flip-flop
  // reset rather than a gate. It must include rst, because the clear after a
  // one-cycle reset starts writing at once.
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_data
    always_ff @(posedge clk) begin
      if (rst || !(c_valid && c_bank == 1'(bank))) w_data[bank] <= '0;
      else                                         w_data[bank] <= c_next;
    end
  end

  // PRE-ROLL SLOT OF A READ ADDRESS
  // A bank's pre-roll has one read port, so the corrector's slot is taken from port A when port A
  // addresses the pre-roll and from port B otherwise. Bin w is slot w + 160, modulo 256.
  logic [7:0] idle_slot;

  assign idle_slot = (read_addr_a[12] ? read_addr_a[7:0] : read_addr_b[7:0]) + 8'(PREROLL_BINS);

  // BANKS
  // The bank outside the pipeline takes the clear or the corrector addresses.
  logic        clearing_any;
  logic [11:0] idle_addr_a, idle_addr_b;

  assign clearing_any = owner == CLEAR_BOTH || owner == IDLE_CLEAR;
  assign idle_addr_a  = clearing_any ? {clear_count, 1'b0} : read_addr_a[11:0];
  assign idle_addr_b  = clearing_any ? {clear_count, 1'b1} : read_addr_b[11:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam logic THIS = 1'(bank);

    logic        clearing, owns_a, writes, writes_bin, writes_preroll;
    logic [11:0] addr_a, addr_b;
    logic        preroll_write;
    logic [7:0]  preroll_write_slot, preroll_read_slot;

    assign clearing       = owner == CLEAR_BOTH || (owner == IDLE_CLEAR && active != THIS);
    assign owns_a         = active == THIS;
    assign writes         = w_valid && w_bank == THIS;
    assign writes_bin     = writes && !w_preroll;
    assign writes_preroll = writes && w_preroll;

    // Port A reads for stage R while active. Port B writes for stage W,
    // including the last events of a dwell after its swap.
    assign addr_a = owns_a && owner != CLEAR_BOTH ? r_field[11:0] : idle_addr_a;
    assign addr_b = writes_bin ? w_key : idle_addr_b;

    hist_bank counts (
      .clk        (clk),
      .addr_a     (addr_a),
      .write_a    (clearing),
      .data_in_a  (32'd0),
      .data_out_a (bank_out_a[bank]),
      .addr_b     (addr_b),
      .write_b    (writes_bin || clearing),
      .data_in_b  (w_data[bank]),
      .data_out_b (bank_out_b[bank])
    );

    assign preroll_write      = writes_preroll || (clearing && clear_count < 11'(PREROLL_BINS));
    assign preroll_write_slot = writes_preroll ? w_key[7:0] : clear_count[7:0];
    assign preroll_read_slot  = owns_a ? r_field[7:0] : idle_slot;

    hist_preroll preroll (
      .clk        (clk),
      .write      (preroll_write),
      .write_slot (preroll_write_slot),
      .write_data (w_data[bank]),
      .read_slot  (preroll_read_slot),
      .read_data  (preroll_out[bank])
    );
  end

  // CORRECTOR READ PORTS
  logic read_preroll_a, read_preroll_b;

  always_ff @(posedge clk) begin
    read_preroll_a <= read_addr_a[12];
    read_preroll_b <= read_addr_b[12];
  end

  assign read_data_a = read_preroll_a ? preroll_out[!active] : bank_out_a[!active];
  assign read_data_b = read_preroll_b ? preroll_out[!active] : bank_out_b[!active];

  // OWNERSHIP, CLEAR AND STATUS
  logic [31:0] event_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner          <= CLEAR_BOTH;
      active         <= 1'b0;
      clear_count    <= '0;
      freed_gray     <= 2'b00;
      dwell_ready    <= 1'b0;
      dwell_sequence <= '0;
      dwell_events   <= '0;
      event_count    <= '0;
      protocol_error <= '0;
    end else begin
      dwell_ready <= c_marker;

      case (owner)
        CLEAR_BOTH, IDLE_CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (clear_done) begin
            owner      <= IDLE_FREE;
            freed_gray <= {freed_gray[0], !freed_gray[1]};   // Gray increment
          end
        end
        IDLE_FREE:  if (swap) owner <= IDLE_DRAIN;
        IDLE_DRAIN: if (c_marker) owner <= IDLE_OWNED;
        IDLE_OWNED: if (dwell_done) owner <= IDLE_CLEAR;
        default:    owner <= CLEAR_BOTH;
      endcase

      if (swap) begin
        active         <= !active;
        dwell_sequence <= r_field;
        dwell_events   <= event_count;
        event_count    <= '0;
      end else if (r_count) begin
        event_count <= event_count + 1'b1;
      end

      if (r_marker && !swap)                 protocol_error[0] <= 1'b1;
      if (r_bad)                             protocol_error[1] <= 1'b1;
      if (dwell_done && owner != IDLE_OWNED) protocol_error[2] <= 1'b1;
    end
  end

endmodule
