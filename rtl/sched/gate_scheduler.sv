// Laser trigger, detector gates, switch selects and dwell boundaries of the timing head.
module gate_scheduler
  import otdr_pkg::CHANNELS, otdr_pkg::CHAINS, otdr_pkg::COARSE_BITS, otdr_pkg::BLANK;
  import otdr_pkg::SHOT_LIT, otdr_pkg::SHOT_LEAD_IN, otdr_pkg::SHOT_DARK, otdr_pkg::FLAG_NO_CALIBRATION;
  import otdr_pkg::dwell_common_t, otdr_pkg::dwell_channel_t, otdr_pkg::dwell_background_t;
  import sched_pkg::sched_config_t, sched_pkg::channel_config_t, sched_pkg::window_length;
  import sched_pkg::BOUNDARY_START, sched_pkg::BOUNDARY_COMMIT;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 rst_phase,         // rst from a copy of its own, for the phase counter
  input  logic                                 rst_load,          // rst one cycle early: rst is rst_load registered
  input  logic                                 safe_off,          // clears trigger and gates at once
  input  logic [CHANNELS+1:0]                  outputs_enabled,   // copies: gate c at bit c, the trigger, the shot flag;
                                                                      // low from safe_off until its release is synchronized
  input  logic                                 run,               // CONTROL.run, synchronized

  // COMMITTED CONFIGURATION
  input  logic                                 config_valid,
  input  sched_config_t                        config_data,
  output logic                                 config_pending,

  // BANK OWNERSHIP
  input  logic [CHANNELS-1:0][1:0]             freed_gray,        // synchronized
  input  logic                                 hist_reset,        // rst_hist, synchronized
  output logic                                 event_discard,

  // DWELL CONTENT
  input  logic                                 sync_done,
  input  logic                                 sync_found,
  input  logic [CHANNELS-1:0]                  event_refused,
  input  logic [CHANNELS-1:0][7:0]             table_id,
  input  logic [CHANNELS-1:0][2:0]             table_status,      // {no calibration, range, calibrated}

  // TIMING
  output logic [COARSE_BITS-1:0]               coarse,
  output logic                                 trig,
  output logic [CHANNELS-1:0]                  gate,
  output logic [CHAINS-1:0]                    on_detector,
  output logic                                 shot_start,
  output logic [1:0]                           shot_kind,         // with shot_start: 0 lit, 2 lead-in, 3 dark
  output logic [COARSE_BITS-1:0]               shot_reference,    // with shot_start: S_k of the shot
  output logic                                 sync_close,
  output logic                                 boundary,
  output logic                                 commit,
  output logic [1:0]                           setting,
  output logic [CHANNELS-1:0][COARSE_BITS-1:0] window_start,
  output dwell_common_t                        snapshot_common,
  output dwell_channel_t [CHANNELS-1:0]        snapshot_channel,
  output dwell_background_t [CHANNELS-1:0]     snapshot_background,

  // STATUS
  output logic [31:0]                          dwell_sequence,    // last completed dwell
  output logic                                 running,
  output logic                                 extended_event,
  output logic                                 missed_event
);

  // The schedule runs three cycles ahead of the outputs: the phase is compared in one cycle, the
  // set and reset registers follow, and the I/O registers (or the output flip-flops) take the
  // result, so every output changes exactly at the cycle the phase names.
  localparam int PHASE_BITS = COARSE_BITS;

  // ACTIVE CONFIGURATION
  sched_config_t active;
  logic          pending;
  logic          commit_ahead, commit_next;
  logic          boundary_ahead, boundary_next;

  // The set of about a thousand flops loads under copies of rst || (commit_next && pending), one
  // for each channel's fields and one for the global fields, each taken from the same terms a
  // cycle early, so that a flop and no LUT drives the enables. rst is rst_load registered (the
  // reset tree's second level after its first), so rst_load at t - 1 stands for rst at t.
  logic pending_next;

  assign pending_next = config_valid || (pending && !commit_next);

  always_ff @(posedge clk)
    if (rst)                         pending <= 1'b0;
    else if (config_valid)           pending <= 1'b1;
    else if (commit_next && pending) pending <= 1'b0;

  channel_config_t [CHANNELS-1:0] loaded_channel;
  /* verilator lint_off UNUSEDSIGNAL */
  sched_config_t                  loaded_global;      // its channel fields are not used
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c <= CHANNELS; c++) begin : g_load
    logic load_replica;

    always_ff @(posedge clk) load_replica <= rst_load || (!rst && commit_ahead && pending_next);

    if (c < CHANNELS) begin : g_channel
      always_ff @(posedge clk)
        if (load_replica) loaded_channel[c] <= config_data.channel[c];
    end else begin : g_global
      always_ff @(posedge clk)
        if (load_replica) loaded_global <= config_data;
    end
  end

  always_comb begin
    active         = loaded_global;
    active.channel = loaded_channel;
  end

  assign config_pending = pending;

  // Icarus takes no variable select of a struct member, so the channel fields are read from
  // these copies.
  channel_config_t [CHANNELS-1:0]       active_channel;
  logic [CHANNELS-1:0][COARSE_BITS-1:0] config_first;

  assign active_channel = active.channel;
  for (genvar c = 0; c < CHANNELS; c++) begin : g_config_first
    assign config_first[c] = config_data.channel[c].win_first;
  end

  // COARSE COUNTER
  always_ff @(posedge clk)
    if (rst) coarse <= '0;
    else     coarse <= coarse + 1'b1;

  // PHASE, THREE CYCLES AHEAD
  logic [PHASE_BITS-1:0] ahead;
  logic [PHASE_BITS-1:0] period;
  logic                  fire;              // the period of ahead has a shot
  logic                  discard;

  logic                  wrap;              // ahead is at the last phase of its period
  logic [PHASE_BITS-1:0] period_before_last;

  always_ff @(posedge clk) period_before_last <= period - PHASE_BITS'(2);

  // The phase counter takes its reset from a copy placed among it, because the scheduler's own
  // copy spans the die and was placed 5.5 ns of route from the counter's clear and enable.
  always_ff @(posedge clk)
    if (rst_phase) begin
      ahead  <= '0;
      wrap   <= 1'b0;
      period <= config_data.trig_period;
      fire   <= 1'b0;
    end else if (wrap) begin
      ahead  <= '0;
      wrap   <= 1'b0;
      period <= active.trig_period;
      fire   <= run && outputs_enabled[CHANNELS+1] && !discard;
    end else begin
      ahead <= ahead + 1'b1;
      wrap  <= ahead == period_before_last;
    end

  // Each gate's set register takes its shot flag from a copy of its own, loaded as fire is. The
  // one flop fire spanned the die to the set register beside gate 7's pad (field seed 4 of the
  // release run at f989c5b, 8.103 ns with the clock-tree estimate).
  // Yosys merges identical flops whatever their keep attribute, so the copies are instances.
  logic [CHANNELS-1:0] fire_twin_replica;

`ifdef SYNTHESIS
  logic fire_value;
  logic discard_fire;   // copy of discard beside the shot flag, see DISCARD BROADCAST

  assign fire_value = run && outputs_enabled[CHANNELS+1] && !discard_fire;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_fire_twin
    logic next;

    assign next = !rst_phase && (wrap ? fire_value : fire_twin_replica[c]);

    /* verilator lint_off PINMISSING */
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
      twin_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(next), .Q(fire_twin_replica[c]));
    /* verilator lint_on PINMISSING */
  end
`else
  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++)
      if (rst_phase) fire_twin_replica[c] <= 1'b0;
      else if (wrap) fire_twin_replica[c] <= run && outputs_enabled[CHANNELS+1] && !discard;
`endif

  // The gate compares run one cycle earlier still, so that their flops can be copied to each gate's
  // pad side flop to flop. wrap_early is wrap one cycle ahead.
  logic                  wrap_early;
  logic [PHASE_BITS-1:0] period_minus_three;

  always_ff @(posedge clk) period_minus_three <= period - PHASE_BITS'(3);

  always_ff @(posedge clk)
    if (rst_phase) wrap_early <= 1'b0;
    else     wrap_early <= !wrap_early && ahead == period_minus_three;

  // WINDOW OFFSETS
  // Offsets from the shot start, refreshed one channel per cycle through a four-stage pipeline, and
  // a fifth for the gates. A commit changes window and set 15 cycles before the next period's
  // first compare, and every channel's offsets follow within 12. The gate offsets leave the
  // pipeline from registers, because their compares are placed toward each gate's pad.
  logic [CHANNELS-1:0][COARSE_BITS-1:0] window;
  logic [CHANNELS-1:0][PHASE_BITS:0]    gate_on, gate_off, chain_on, chain_off;
  logic [$clog2(CHANNELS)-1:0]          refresh, picked, added, offset_channel;
  logic [COARSE_BITS-1:0]               picked_window, picked_rtt;
  logic [PHASE_BITS:0]                  base, base_late, window_rtt, base_rtt, length_plus_guard;
  logic [PHASE_BITS-1:0]                sync_on, sync_off, trig_off, boundary_at, commit_at;
  logic [PHASE_BITS:0]                  gate_on_value, gate_off_value;
  logic [$clog2(CHANNELS)-1:0]          gate_channel;

  always_ff @(posedge clk)
    if (rst) refresh <= '0;
    else     refresh <= refresh + 1'b1;

  always_ff @(posedge clk) begin
    length_plus_guard <= (PHASE_BITS+1)'(window_length(active.setting)) + (PHASE_BITS+1)'(active.sync_guard);
    sync_on         <= active.sync_lag - PHASE_BITS'(BLANK);
    sync_off        <= active.sync_lag + active.sync_guard;
    trig_off        <= active.trig_width;
    boundary_at     <= period - PHASE_BITS'(BOUNDARY_START);
    commit_at       <= period - PHASE_BITS'(BOUNDARY_COMMIT);

    picked        <= refresh;
    picked_window <= window[refresh];
    picked_rtt    <= active_channel[refresh].rtt;

    added      <= picked;
    base       <= {1'b0, active.sync_lag} + {1'b0, picked_window};
    window_rtt <= {1'b0, picked_window} - {1'b0, picked_rtt};

    offset_channel <= added;
    base_late      <= base;
    base_rtt       <= {1'b0, active.sync_lag} + window_rtt;

    gate_channel   <= offset_channel;
    gate_on_value  <= base_rtt - 1'b1;
    gate_off_value <= base_rtt + length_plus_guard;

    gate_on[gate_channel]     <= gate_on_value;
    gate_off[gate_channel]    <= gate_off_value;
    chain_on[offset_channel]  <= base_late - (PHASE_BITS+1)'(1 + BLANK);
    chain_off[offset_channel] <= base_late + length_plus_guard;
  end

  // PHASE COPIES
  // Each channel compares its own copies of the phase, counters that step and wrap with ahead, so
  // the 32 compares of the gates and switches do not share one bus across the device. A channel's
  // gate pad and its delay line can lie on opposite sides of the die, so the gate compares and
  // the switch compares each have a copy. The gate copy runs one phase early.
  logic [CHANNELS-1:0][PHASE_BITS-1:0] channel_phase, gate_phase;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_phase
    logic [PHASE_BITS-1:0] ahead_replica, gate_ahead_replica;

    always_ff @(posedge clk)
      if (rst || wrap) ahead_replica <= '0;
      else             ahead_replica <= ahead_replica + 1'b1;

    always_ff @(posedge clk)
      if (rst)             gate_ahead_replica <= PHASE_BITS'(1);
      else if (wrap_early) gate_ahead_replica <= '0;
      else                 gate_ahead_replica <= gate_ahead_replica + 1'b1;

    assign channel_phase[c] = ahead_replica;
    assign gate_phase[c]    = gate_ahead_replica;
  end

  // GATE COMPARES, ONE CYCLE EARLY
  // Each channel also keeps its own copies of the shot flag and of body, so that a gate's set term
  // is made from flops beside its compare flops.
  logic [CHANNELS-1:0] gate_on_early, gate_off_early, start_early, boundary_early;
  logic [CHANNELS-1:0] fire_replica, body_replica;

  always_ff @(posedge clk)
    if (rst) begin
      gate_on_early  <= '0;
      gate_off_early <= '0;
      start_early    <= '1;
      boundary_early <= '0;
      fire_replica   <= '0;
      body_replica   <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        gate_on_early[c]  <= {1'b0, gate_phase[c]} == gate_on[c];
        gate_off_early[c] <= {1'b0, gate_phase[c]} == gate_off[c];
        start_early[c]    <= gate_phase[c] == '0;
        boundary_early[c] <= gate_phase[c] == boundary_at;
        fire_replica[c]   <= fire;
        if (start_early[c])         body_replica[c] <= 1'b1;
        else if (boundary_early[c]) body_replica[c] <= 1'b0;
      end

  // PHASE COMPARES
  logic                at_start, at_trig_off, at_sync_on, at_sync_off, at_boundary, at_commit;
  logic [CHANNELS-1:0] at_gate_on, at_gate_off, at_chain_on, at_chain_off;
  logic                fire_now;
  logic                body;              // phase before the boundary, where shot intervals lie

  always_ff @(posedge clk)
    if (rst) begin
      fire_now     <= 1'b0;
      body         <= 1'b0;
      at_start     <= 1'b0;
      at_trig_off  <= 1'b0;
      at_sync_on   <= 1'b0;
      at_sync_off  <= 1'b0;
      at_boundary  <= 1'b0;
      at_commit    <= 1'b0;
      at_gate_on   <= '0;
      at_gate_off  <= '0;
      at_chain_on  <= '0;
      at_chain_off <= '0;
    end else begin
      fire_now    <= fire;
      if (ahead == '0)           body <= 1'b1;
      else if (ahead == boundary_at) body <= 1'b0;
      at_start    <= ahead == '0;
      at_trig_off <= ahead == trig_off;
      at_sync_on  <= ahead == sync_on;
      at_sync_off <= ahead == sync_off;
      at_boundary <= ahead == boundary_at;
      at_commit   <= ahead == commit_at;
      for (int c = 0; c < CHANNELS; c++) begin
        at_gate_on[c]   <= gate_on_early[c];
        at_gate_off[c]  <= gate_off_early[c];
        at_chain_on[c]  <= {1'b0, channel_phase[c]} == chain_on[c];
        at_chain_off[c] <= {1'b0, channel_phase[c]} == chain_off[c];
      end
    end

  // SET AND RESET REGISTERS
  // gate_set is registered from the early compare and the copies' next values, so that every input
  // of a gate's output stage is a flop and the route to the pad carries no logic level. It equals
  // at_gate_on & fire_replica & body_replica in every cycle (DR-43, golden seed 1 of the release
  // run at 5e750e4 routed body_replica through the set term into gate 7's stage at 113.9 MHz).
  // In synthesis each gate's set register and its next state are LUT and flop instances, which the
  // floorplan fixes to one slice of the free tile nearest that gate's output stage. In the seventh
  // release run the placer put gate 5's set register 111 columns from its stage (field seed 3,
  // 124.3 MHz). The set term's body input, start_early | !boundary_early & body_replica, is the
  // value that body_replica takes at the same edge.
  logic [CHANNELS-1:0] gate_set;
  logic [CHANNELS-1:0] gate_next, chain_next;
  logic [1:0]          next_kind;         // kind of the dwell's next shot, from registers
  logic                trig_set;

  assign trig_set = at_start && fire_now && next_kind == SHOT_LIT;

`ifdef SYNTHESIS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_set
    logic body_next, set_value, next_value;

    LUT4 #(.INIT(16'h00BA)) body_lut (          // A | !B & C
      .A(start_early[c]), .B(boundary_early[c]), .C(body_replica[c]), .D(1'b0), .Z(body_next)
    );
    LUT4 #(.INIT(16'h0080)) set_lut (           // A & B & C & !D
      .A(gate_on_early[c]), .B(fire_twin_replica[c]), .C(body_next), .D(rst), .Z(set_value)
    );
    LUT4 #(.INIT(16'h00BA)) next_lut (          // (A | !B & C) & !D
      .A(gate_set[c]), .B(at_gate_off[c]), .C(gate_next[c]), .D(rst), .Z(next_value)
    );
    /* verilator lint_off PINMISSING */
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
      set_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(set_value), .Q(gate_set[c]));
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
      next_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(next_value), .Q(gate_next[c]));
    /* verilator lint_on PINMISSING */
  end
`else
  always_ff @(posedge clk)
    if (rst) begin
      gate_set  <= '0;
      gate_next <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        gate_set[c] <= gate_on_early[c] && fire_twin_replica[c] && (start_early[c] || (!boundary_early[c] && body_replica[c]));
        if (gate_set[c])         gate_next[c] <= 1'b1;
        else if (at_gate_off[c]) gate_next[c] <= 1'b0;
      end
`endif

  logic                trig_next, sync_chain_next;
  logic                shot_start_next, sync_close_next;
  logic [1:0]          kind_next;

  always_ff @(posedge clk)
    if (rst) begin
      trig_next       <= 1'b0;
      chain_next      <= '0;
      sync_chain_next <= 1'b0;
      shot_start_next <= 1'b0;
      sync_close_next <= 1'b0;
      boundary_next   <= 1'b0;
      commit_next     <= 1'b0;
      kind_next       <= SHOT_LIT;
    end else begin
      if (trig_set)         trig_next <= 1'b1;
      else if (at_trig_off) trig_next <= 1'b0;
      // Offsets of a newly applied set may fall in the free end of the period, so nothing starts there.
      if (at_sync_on && fire_now && body) sync_chain_next <= 1'b1;
      else if (at_sync_off)       sync_chain_next <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (at_chain_on[c] && fire_now && body) chain_next[c] <= 1'b1;
        else if (at_chain_off[c])       chain_next[c] <= 1'b0;
      end
      shot_start_next <= at_start && fire_now;
      if (at_start && fire_now) kind_next <= next_kind;
      sync_close_next <= at_sync_off && fire_now && body;
      boundary_next   <= boundary_ahead;
      commit_next     <= commit_ahead;
    end

`ifndef SYNTHESIS
  // The early compares and the copies must act as the compares on ahead and the shared flags. A
  // compare may differ where it has no effect: outside a shot, or while an offset is refreshed at
  // a commit, which happens in the free end of a period or before the first shot.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]          reset_history = '1;
  /* verilator lint_on PROCASSINIT */
  logic                wrap_expected;
  logic [CHANNELS-1:0] on_expected, off_expected;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst};
    wrap_expected <= wrap_early;
    for (int c = 0; c < CHANNELS; c++) begin
      on_expected[c]  <= {1'b0, ahead} == gate_on[c];
      off_expected[c] <= {1'b0, ahead} == gate_off[c];
    end
    if (!rst && reset_history == '0)
      assert (wrap == wrap_expected && fire_replica == {CHANNELS{fire_now}} && body_replica == {CHANNELS{body}} &&
              gate_set == (at_gate_on & fire_replica & body_replica) && fire_twin_replica == {CHANNELS{fire}} &&
              gate_set == (on_expected & {CHANNELS{fire_now && body}}) &&
              (at_gate_off & gate_next) == (off_expected & gate_next))
        else $error("gate_scheduler: an early gate compare or flag copy differs from the compare on ahead: wrap %b/%b on %h/%h off %h/%h fire %h/%b body %h/%b ahead %0d",
                    wrap, wrap_expected, at_gate_on, on_expected, at_gate_off, off_expected,
                    fire_replica, fire_now, body_replica, body, ahead);
  end
`endif

  // OUTPUT STAGES
  // Each I/O register takes its data from a stage flop that the floorplan places beside its pad.
  // The stage holds the next value of the set and reset register, gated by the output's copy of
  // the safe hold, so the long route from the scheduler ends in a flop rather than in the I/O
  // cell. The stage is cleared by safe_off together with the I/O register, so the register's
  // data input is low whenever the clear releases, however short the fault.
  logic [CHANNELS:0] stage_set, stage_state, stage_reset, stage_enable, stage;   // gate c at bit c, the trigger

  assign stage_set    = {trig_set, gate_set};
  assign stage_state  = {trig_next, gate_next};
  assign stage_reset  = {at_trig_off, at_gate_off};
  assign stage_enable = outputs_enabled[CHANNELS:0] & {(CHANNELS+1){!rst}};

  for (genvar c = 0; c <= CHANNELS; c++) begin : g_stage
`ifdef SYNTHESIS
    // Instances, so that the floorplan finds the LUT and its flop by name and fixes the pair.
    logic next;

    LUT4 #(.INIT(16'hAE00)) stage_lut (
      .A(stage_set[c]), .B(stage_state[c]), .C(stage_reset[c]), .D(stage_enable[c]), .Z(next)
    );
    /* verilator lint_off PINMISSING */
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("RESET"))
      stage_flop (.CLK(clk), .LSR(safe_off), .CE(1'b1), .DI(next), .Q(stage[c]));
    /* verilator lint_on PINMISSING */
`else
    always_ff @(posedge clk or posedge safe_off)
      if (safe_off) stage[c] <= 1'b0;
      else          stage[c] <= stage_enable[c] && (stage_set[c] || (stage_state[c] && !stage_reset[c]));
`endif
  end

  // OUTPUT REGISTERS
  // The trigger and the gates are placed in the I/O cells and cleared asynchronously by safe_off.
  OFS1P3DX trig_register (.D(stage[CHANNELS]), .SP(1'b1), .SCLK(clk), .CD(safe_off), .Q(trig));

  for (genvar c = 0; c < CHANNELS; c++) begin : gate_registers
    OFS1P3DX gate_register (.D(stage[c]), .SP(1'b1), .SCLK(clk), .CD(safe_off), .Q(gate[c]));
  end

  always_ff @(posedge clk)
    if (rst) begin
      on_detector <= '0;
      shot_start  <= 1'b0;
      shot_kind   <= SHOT_LIT;
      sync_close  <= 1'b0;
      boundary    <= 1'b0;
      commit      <= 1'b0;
    end else begin
      on_detector <= {sync_chain_next, chain_next};
      shot_start  <= shot_start_next;
      shot_kind   <= kind_next;
      sync_close  <= sync_close_next;
      boundary    <= boundary_next;
      commit      <= commit_next;
    end

  // shot_reference is coarse + SYNC_LAG in every cycle, so it holds S_k in the cycle of shot_start.
  logic [COARSE_BITS-1:0] reference_lag;

  always_ff @(posedge clk) begin
    reference_lag  <= active.sync_lag + 1'b1;
    shot_reference <= coarse + reference_lag;
  end

  // BANK CHECK
  logic [1:0] boundaries;                   // boundaries taken since the engines were cleared
  logic       banks_free;

  always_ff @(posedge clk) begin
    banks_free <= 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0] gray;
      gray = freed_gray[c];
      if ({gray[1], ^gray} != boundaries + 1'b1) banks_free <= 1'b0;
    end
  end

  // DWELL
  // The synchronized clk_hist reset arrives from a synchronizer that Yosys may share with another
  // unit, so it is registered here again before it reaches the dwell counters.
  logic hist_reset_replica;

  always_ff @(posedge clk) hist_reset_replica <= hist_reset;

  logic [31:0]         triggers, shots, sequence_count;
  logic [31:0]         shot_number, dark_shots;   // shot_number: shots of the dwell, lit and unlit
  logic                dwell_full, extended, taking;
  logic [CHANNELS-1:0] dropped;
  logic                shot_counted, closing;

  assign shot_counted   = sync_done && sync_found;
  assign closing        = dwell_full || (pending && !fire_now);
  assign boundary_ahead = at_boundary && !hist_reset_replica && !discard && !taking && banks_free && closing;
  assign commit_ahead   = at_commit && taking && !hist_reset_replica;

  always_ff @(posedge clk) dwell_full <= shot_number >= active.dwell_shots;

  // The dwell counters count from registered enables, a cycle after the shot start, because they
  // lie by the snapshot and the shot start's 64 loads spanned the die (field seed 4 and golden
  // seed 1 of the release run at 09c2ccc). No boundary or restart falls in the cycle after a shot
  // start, so no count meets a clear.
  logic count_trigger, count_shot_start, count_dark;

  always_ff @(posedge clk) begin
    count_trigger    <= !rst && trig_set;
    count_shot_start <= !rst && at_start && fire_now;
    count_dark       <= !rst && at_start && fire_now && next_kind == SHOT_DARK;
  end

  // The decision is taken on the compare stage and acted on one cycle later, from its register.
  // The dwell counters take their clears from registers: restart marks the end of a discard, a
  // cycle after the boundary point that decides it, 63 cycles before the next period starts, in a
  // period without a shot, so no trigger, sync or refused event meets the delayed clear.
  logic restart;

  always_ff @(posedge clk)
    restart <= !rst && !hist_reset_replica && at_boundary && discard && !fire_now && banks_free;

  always_ff @(posedge clk)
    if (rst) begin
      triggers <= '0;
      shots    <= '0;
      dropped  <= '0;
    end else if (restart) begin
      triggers <= '0;
      shots    <= '0;
      dropped  <= '0;
    end else if (boundary_next) begin
      triggers <= '0;
      shots    <= 32'(shot_counted);
      dropped  <= event_refused;
    end else begin
      dropped  <= dropped | event_refused;
      if (count_trigger) triggers <= triggers + 1'b1;
      if (shot_counted) shots <= shots + 1'b1;
    end

  // The shot counters take no reset, so the reset copy gains no load. No shot starts before
  // restart has cleared them.
  always_ff @(posedge clk)
    if (restart || boundary_next) begin
      shot_number <= '0;
      dark_shots  <= '0;
    end else if (count_shot_start) begin
      shot_number <= shot_number + 1'b1;
      if (count_dark) dark_shots <= dark_shots + 1'b1;
    end

  // SHOT KINDS
  // Shot n of the dwell is a lead-in shot when n mod 2^k = 2^k - 2 and a dark shot when
  // n mod 2^k = 2^k - 1. The kind is decoded from registers after each shot, a period ahead of its
  // use, and a new DARK_INTERVAL or a boundary settles it more than ten cycles before the next start.
  logic        pattern_on;
  logic [14:0] pattern_mask;              // bits 1 to k - 1 of the shot number

  always_ff @(posedge clk) begin
    pattern_on   <= active.dark_interval >= 4'd2;
    pattern_mask <= 15'((16'd1 << active.dark_interval) - 16'd2);
    if (pattern_on && &(shot_number[14:0] | ~pattern_mask))
      next_kind <= shot_number[0] ? SHOT_DARK : SHOT_LEAD_IN;
    else
      next_kind <= SHOT_LIT;
  end

`ifndef SYNTHESIS
  // The decoded kind must be that of the shot count and the active set at every shot start.
  function automatic logic [1:0] kind_of(logic [31:0] number, logic [3:0] interval);
    logic [31:0] position;
    position = number & ((32'd1 << interval) - 32'd1);
    if (interval < 4'd2)                                   return SHOT_LIT;
    else if (position == (32'd1 << interval) - 32'd2)     return SHOT_LEAD_IN;
    else if (position == (32'd1 << interval) - 32'd1)     return SHOT_DARK;
    else                                                   return SHOT_LIT;
  endfunction

  always_ff @(posedge clk)
    if (!rst && at_start && fire_now)
      assert (next_kind == kind_of(shot_number, active.dark_interval))
        else $error("gate_scheduler: shot %0d decoded as kind %0d, DARK_INTERVAL %0d", shot_number, next_kind,
                    active.dark_interval);
`endif

  always_ff @(posedge clk)
    if (rst) begin
      discard        <= 1'b1;
      boundaries     <= '0;
      taking         <= 1'b0;
      extended       <= 1'b0;
      sequence_count <= '0;
      extended_event <= 1'b0;
    end else begin
      extended_event <= 1'b0;

      if (hist_reset_replica) begin
        // The engines have dropped both banks, so the dwell in progress is discarded unmarked.
        discard    <= 1'b1;
        boundaries <= '0;
        taking     <= 1'b0;
      end else if (at_boundary && discard) begin
        // Leave discard only after an idle period, so no hit of an earlier shot is still in flight.
        if (!fire_now && banks_free) begin
          discard  <= 1'b0;
          extended <= 1'b0;
        end
      end else if (boundary_next) begin
        taking   <= 1'b1;
        extended <= 1'b0;
      end else if (at_boundary && !taking && closing && !banks_free && !extended) begin
        extended       <= 1'b1;
        extended_event <= 1'b1;
      end

      if (commit_next) begin
        taking         <= 1'b0;
        boundaries     <= boundaries + 1'b1;
        sequence_count <= sequence_count + 1'b1;
      end
    end

  // DISCARD BROADCAST
  // The hit windows take discard from a flop of their own, so the scheduler's flop is not pulled
  // across the device by eight far loads. An instance, because Yosys merges identical flops.
  logic discard_next;

  assign discard_next = rst || hist_reset_replica || (discard && !(at_boundary && !fire_now && banks_free));

`ifdef SYNTHESIS
  /* verilator lint_off PINMISSING */
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    discard_broadcast (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(discard_next), .Q(event_discard));

  // The shot flag's copies take discard from a copy too. The one flop, pulled towards the dwell
  // counters, lay 67 columns from the shot flag's logic (field seed 4 of the release run at 09c2ccc).
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    discard_fire_copy (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(discard_next), .Q(discard_fire));
  /* verilator lint_on PINMISSING */
`else
  always_ff @(posedge clk) event_discard <= discard_next;

  always_ff @(posedge clk)
    if (!rst)
      assert (event_discard == discard) else $error("gate_scheduler: the discard broadcast differs from discard");

  // The snapshot's hold exception rests on this (Timing closure, Hold exceptions).
  always_ff @(posedge clk)
    if (!rst && boundary_next)
      assert (!g_load[0].load_replica) else $error("gate_scheduler: the configuration set loads at a boundary");
`endif

  // SNAPSHOT
  // NO_CALIBRATION is taken again at the commit. A channel sets its flag on its own
  // boundary_replica, so table_status shows the ending dwell's flag only from the fourth cycle after
  // boundary_next (boundary, boundary_replica, no_calibration, table_status) and holds it until the
  // next boundary. No frame reads the snapshot before the commit marker of its dwell.
  if (BOUNDARY_START - BOUNDARY_COMMIT < 4) begin : g_commit_too_early
    $error("gate_scheduler: the commit comes before table_status shows the no-calibration flag");
  end

  logic [CHANNELS-1:0] no_calibration;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_no_calibration
    assign no_calibration[c] = table_status[c][2];
  end

  always_ff @(posedge clk)
    if (rst) begin
      snapshot_common     <= '0;
      snapshot_channel    <= '0;
      snapshot_background <= '0;
    end else if (boundary_next) begin
      snapshot_common <= {sequence_count, shots, triggers, active.setting, dark_shots};
      for (int c = 0; c < CHANNELS; c++) begin
        logic [2:0] status;
        status = table_status[c];
        snapshot_channel[c] <= {window[c], active_channel[c].dead_bins, table_id[c],
                                8'd0, active_channel[c].background_source,
                                shots == 32'd0, dropped[c] | event_refused[c], status[2], 1'b0,
                                status[1], !status[0], extended};
        snapshot_background[c] <= {active_channel[c].background, active_channel[c].background_source};
      end
    end else if (commit_next) begin
      for (int c = 0; c < CHANNELS; c++) begin
        dwell_channel_t entry;
        entry                            = snapshot_channel[c];
        entry.flags[FLAG_NO_CALIBRATION] = no_calibration[c];
        snapshot_channel[c]             <= entry;
      end
    end

  // WINDOW STEPS
  // The next start of every window is prepared while the window stands still. A newly applied set
  // restarts every window at its WIN_FIRST.
  // The wrap test is the borrow of a subtraction, which maps to the carry chain; a plain compare
  // costs seven times the logic here.
  logic [CHANNELS-1:0][COARSE_BITS:0]   window_stepped;
  logic [CHANNELS-1:0][COARSE_BITS-1:0] window_next;

  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++) begin
      logic [COARSE_BITS+1:0] room;
      logic [COARSE_BITS:0]   stepped;
      stepped            = window_stepped[c];
      window_stepped[c] <= {1'b0, window[c]} + {1'b0, active_channel[c].win_step};
      room               = {2'b0, active_channel[c].win_last} - {1'b0, stepped};
      window_next[c]    <= room[COARSE_BITS+1] ? active_channel[c].win_first : stepped[COARSE_BITS-1:0];
    end

  always_ff @(posedge clk)
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) window[c] <= config_first[c];
    end else if (commit_next) begin
      for (int c = 0; c < CHANNELS; c++)
        window[c] <= pending ? config_first[c] : window_next[c];
    end

  // PUBLISHED STATE
  // Setting and window starts change on the edge that ends the commit cycle. In reset they copy
  // the active set from its second cycle on, after it has been loaded in the first, and once more
  // in the first cycle after it. The enable is a register, publish = rst or commit one cycle
  // late, so the reset copy does not reach the 194 enables through a gate.
  logic publish;

  always_ff @(posedge clk) publish <= rst || commit_next;

  always_ff @(posedge clk) begin
    if (publish) begin
      setting      <= active.setting;
      window_start <= window;
    end
    if (rst) begin
      dwell_sequence <= '0;
      running        <= 1'b0;
      missed_event   <= 1'b0;
    end else begin
      if (commit_next) dwell_sequence <= sequence_count;
      running      <= fire_now;
      missed_event <= sync_done && !sync_found && shot_kind == SHOT_LIT;
    end
  end

endmodule
