// Scheduler testbench: every output checked cycle by cycle against the interface timing table.
`timescale 1ns/1ps
module gate_scheduler_tb;

  import otdr_pkg::*;
  import sched_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic                                 rst_early = 1'b1;   // the reset tree's first level
  logic                                 rst = 1'b1;         // its second level, a cycle later
  logic                                 safe_off = 1'b1;
  logic [CHANNELS+1:0]                  outputs_enabled = '0;
  logic                                 run = 1'b0;
  logic                                 config_arrived = 1'b0;
  sched_config_t                        config_data;
  logic                                 config_pending;
  logic [CHANNELS-1:0][1:0]             freed_gray;
  logic                                 hist_reset = 1'b0;
  logic                                 event_discard;
  logic                                 sync_done = 1'b0, sync_found = 1'b0;
  logic [CHANNELS-1:0]                  event_refused = '0;
  logic [CHANNELS-1:0][7:0]             table_id;
  logic [CHANNELS-1:0][2:0]             table_status;
  logic [COARSE_BITS-1:0]               coarse;
  logic                                 trig;
  logic [CHANNELS-1:0]                  gate;
  logic [CHAINS-1:0]                    on_detector;
  logic                                 shot_start, sync_close, boundary, commit;
  logic [1:0]                           shot_kind;
  logic [COARSE_BITS-1:0]               shot_reference;
  logic [1:0]                           setting;
  logic [CHANNELS-1:0][COARSE_BITS-1:0] window_start;
  dwell_common_t                        snapshot_common;
  dwell_channel_t [CHANNELS-1:0]        snapshot_channel;
  dwell_background_t [CHANNELS-1:0]     snapshot_background;
  logic [31:0]                          dwell_sequence;
  logic                                 running, extended_event, missed_event;

  // SAFE HOLD
  // As at the top level, every copy of outputs_enabled drops as safe_off rises and comes back on
  // the fourth edge after safe_off falls. Only the safe_off directed checks switch this model in.
  bit                  hold_model_on = 1'b0;
  logic [3:0]          hold_chain = '0;
  wire [CHANNELS+1:0]  outputs_enabled_port = hold_model_on ? {(CHANNELS+2){hold_chain[3]}} : outputs_enabled;

  // The reset tree's second level, set at once as the tree's flops are.
  always @(posedge clk or posedge rst_early)
    if (rst_early) rst <= 1'b1;
    else           rst <= 1'b0;

  always @(posedge clk or posedge safe_off)
    if (safe_off) hold_chain <= '0;
    else          hold_chain <= {hold_chain[2:0], 1'b1};

  gate_scheduler dut (
    .clk, .rst, .rst_phase(rst), .rst_load(rst_early), .safe_off, .outputs_enabled(outputs_enabled_port), .run,
    .config_valid(config_arrived), .config_data, .config_pending,
    .freed_gray, .hist_reset, .event_discard,
    .sync_done, .sync_found, .event_refused, .table_id, .table_status,
    .coarse, .trig, .gate, .on_detector, .shot_start, .shot_kind, .shot_reference, .sync_close, .boundary, .commit,
    .setting, .window_start, .snapshot_common, .snapshot_channel, .snapshot_background,
    .dwell_sequence, .running, .extended_event, .missed_event
  );

  // BOOKKEEPING
  int errors = 0, scenario_errors = 0, passed = 0, failed = 0;

  task automatic fail(string message);
    if (scenario_errors < 20) $display("ERROR %0t: %s", $time, message);
    errors++;
    scenario_errors++;
  endtask

  task automatic finish_scenario(string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, scenario_errors);
    end
    scenario_errors = 0;
  endtask

  // ENGINE MODEL
  // Each engine frees its idle bank some cycles after a marker, unless the test holds it.
  int  freed [CHANNELS];
  bit  hold_banks = 1'b0;
  int  free_at [CHANNELS][$];

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      freed_gray[c] = 2'(freed[c]) ^ (2'(freed[c]) >> 1);

  // SYNC AND TABLE INPUTS
  // A lit shot is decided 30 cycles after its start, with a sync found for three shots of four
  // unless lit_misses is cleared. An unlit shot is decided without a sync nine cycles after
  // sync_close, as the sync tracker's delay gives it. The kind is taken from shot_kind, as the
  // tracker takes it, and travels with the decision.
  int         shot_number = 0;
  longint     cycle = 0;
  localparam int TRACKER_DELAY = 9;    // tdc_pkg::HIT_LATENCY
  longint     sync_due [$];
  bit         sync_due_lit [$];
  bit         lit_misses = 1'b1;
  logic [1:0] last_kind = SHOT_LIT;
  bit         decision_lit = 1'b0;      // kind of the decision shown with sync_done

  always @(posedge clk) begin
    cycle++;
    sync_done    <= 1'b0;
    sync_found   <= 1'b0;
    decision_lit <= 1'b0;
    if (shot_start) begin
      shot_number++;
      last_kind = shot_kind;
      if (shot_kind == SHOT_LIT) begin
        sync_due.push_back(cycle + 30);
        sync_due_lit.push_back(1'b1);
      end
    end
    if (sync_close && last_kind != SHOT_LIT) begin
      sync_due.push_back(cycle + TRACKER_DELAY);
      sync_due_lit.push_back(1'b0);
    end
    if (rst) begin
      sync_due.delete();
      sync_due_lit.delete();
    end else if (sync_due.size() > 0 && sync_due[0] == cycle) begin
      bit lit;
      void'(sync_due.pop_front());
      lit = sync_due_lit.pop_front();
      sync_done    <= 1'b1;
      sync_found   <= lit && (!lit_misses || (shot_number % 4) != 3);
      decision_lit <= lit;
    end
  end

  // REFERENCE MODEL
  // The model follows the period grid from the first trigger and predicts every output from the
  // interface timing table, the dwell rule and the bank rule.
  sched_config_t model_active;
  sched_config_t model_pending_set;
  bit            model_pending = 1'b0;
  bit            model_on = 1'b0;         // model running and checking
  longint        period_start;            // coarse value of the current period's start
  int            period_length;
  bit            period_fires;
  bit            period_taken;
  int            model_triggers, model_shots;
  int            model_index;             // shot number n in the dwell, lit and unlit
  int            model_dark;
  logic [1:0]    period_kind;
  int            missed_expected_model, missed_seen_model;
  int            lead_ins_seen, darks_seen, lit_missed_seen, unlit_decided_seen;
  int            extended_unlit_seen;     // unlit shots past the dwell's length
  int            model_boundaries;
  int            model_sequence;
  bit            model_extended;
  int            model_extended_events;
  int            model_window [CHANNELS];
  sched_config_t period_set;              // set and windows in force for the current period
  int            period_window [CHANNELS];
  bit            model_dropped [CHANNELS];
  int            checked_cycles = 0;
  int            boundaries_seen = 0;
  bit            expect_run = 1'b0;
  bit            flag_enabled = 1'b1;     // outputs_enabled as the shot flag samples it
  bit            outputs_masked = 1'b0;   // trigger and gates may stay low for the rest of the period
  int            masked_output = 0;       // gate c, or CHANNELS for the trigger
  int            masked_high = 0;         // cycles that output was high while masked

  function automatic bit inside_interval(longint phase, longint from, longint to);
    return phase >= from && phase < to;
  endfunction

  function automatic logic [1:0] kind_of(int index, logic [3:0] dark_interval);
    int cycle_shots;
    if (dark_interval < 4'd2) return SHOT_LIT;
    cycle_shots = 1 << dark_interval;
    if (index % cycle_shots == cycle_shots - 1) return SHOT_DARK;
    if (index % cycle_shots == cycle_shots - 2) return SHOT_LEAD_IN;
    return SHOT_LIT;
  endfunction

  function automatic bit banks_free_model();
    for (int c = 0; c < CHANNELS; c++)
      if ((freed[c] & 3) != ((model_boundaries + 1) & 3)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic model_start(longint first_shot);
    period_start   = first_shot;
    period_length  = int'(model_active.trig_period);
    period_fires   = 1'b1;
    period_taken   = 1'b0;
    model_triggers = 0;
    model_shots    = 0;
    model_index    = 0;
    model_dark     = 0;
    period_kind    = SHOT_LIT;
    missed_expected_model = 0;
    missed_seen_model     = 0;
    model_extended = 1'b0;
    for (int c = 0; c < CHANNELS; c++) model_dropped[c] = 1'b0;
    period_set     = model_active;
    period_window  = model_window;
    flag_enabled   = 1'b1;
    model_on       = 1'b1;
  endtask

  always @(posedge clk) begin
    if (model_on && !rst) begin
      longint phase;
      int     lag, guard, width, length;
      bit     expected_trig, expected_sync_chain, expected_start, expected_close;
      bit     expected_boundary, expected_commit;
      bit [CHANNELS-1:0] expected_gate, expected_chain;

      phase = longint'(coarse) - period_start;
      if (phase < 0) phase += 64'(1) << COARSE_BITS;
      if (phase == period_length - 3) flag_enabled = outputs_enabled_port[CHANNELS+1];
      if (phase == period_length) begin
        // next period
        period_start  = coarse;
        phase         = 0;
        period_length = int'(model_active.trig_period);
        period_fires  = expect_run && flag_enabled;
        period_taken  = 1'b0;
        outputs_masked = 1'b0;
        period_set    = model_active;
        period_window = model_window;
        period_kind   = kind_of(model_index, period_set.dark_interval);
      end

      lag    = int'(period_set.sync_lag);
      guard  = int'(period_set.sync_guard);
      width  = int'(period_set.trig_width);
      length = int'(window_length(period_set.setting));

      expected_trig       = period_fires && period_kind == SHOT_LIT && phase < width;
      expected_sync_chain = period_fires && inside_interval(phase, lag - BLANK, lag + guard);
      expected_start      = period_fires && phase == 0;
      expected_close      = period_fires && phase == lag + guard;
      for (int c = 0; c < CHANNELS; c++) begin
        int ws, rtt;
        ws  = period_window[c];
        rtt = int'(period_set.channel[c].rtt);
        expected_gate[c]  = period_fires && inside_interval(phase, lag + ws - 1 - rtt, lag + ws + length + guard - rtt);
        expected_chain[c] = period_fires && inside_interval(phase, lag + ws - 1 - BLANK, lag + ws + length + guard);
      end

      if (phase == 0 && period_fires) begin
        model_index++;
        if (period_kind != SHOT_LIT && model_index > int'(model_active.dwell_shots)) extended_unlit_seen++;
        case (period_kind)
          SHOT_LIT:     model_triggers++;
          SHOT_DARK:    begin model_dark++; darks_seen++; end
          SHOT_LEAD_IN: lead_ins_seen++;
          default:      ;
        endcase
      end

      // MISSED_SYNC takes lit shots only, and every decision is made well before the boundary point
      if (phase == period_length - BOUNDARY_START && missed_seen_model != missed_expected_model)
        fail($sformatf("%0d missed pulses for %0d lit shots without a sync", missed_seen_model, missed_expected_model));

      // dwell boundary
      if (phase == period_length - BOUNDARY_START &&
          (model_index >= int'(model_active.dwell_shots) || (model_pending && !period_fires))) begin
        if (banks_free_model()) begin
          period_taken = 1'b1;
          check_snapshot_at_boundary();
        end else if (!model_extended) begin
          model_extended = 1'b1;
          model_extended_events++;
        end
      end
      expected_boundary = period_taken && phase == period_length - BOUNDARY_START;
      expected_commit   = period_taken && phase == period_length - BOUNDARY_COMMIT;

      if (outputs_masked) begin
        if ((trig && !expected_trig) || (gate & ~expected_gate) != '0)
          fail($sformatf("trig %b gate %b outside their windows at phase %0d after safe_off", trig, gate, phase));
        if ({trig, gate}[masked_output]) masked_high++;
      end else begin
        if (trig !== expected_trig) fail($sformatf("trig %b at phase %0d", trig, phase));
        if (gate !== expected_gate) fail($sformatf("gate %b, expected %b at phase %0d", gate, expected_gate, phase));
      end
      if (on_detector !== {expected_sync_chain, expected_chain})
        fail($sformatf("on_detector %b, expected %b at phase %0d", on_detector,
                       {expected_sync_chain, expected_chain}, phase));
      if (shot_start !== expected_start) fail($sformatf("shot_start %b at phase %0d", shot_start, phase));
      if (expected_start) begin
        logic [COARSE_BITS-1:0] reference;
        reference = COARSE_BITS'(longint'(coarse) + lag);   // coarse shows T_k in cycle T_k
        if (shot_kind !== period_kind)
          fail($sformatf("shot_kind %0d, expected %0d at shot %0d of the dwell", shot_kind, period_kind, model_index - 1));
        if (shot_reference !== reference)
          fail($sformatf("shot_reference %0d, expected S_k = %0d", shot_reference, reference));
      end
      if (sync_close !== expected_close) fail($sformatf("sync_close %b at phase %0d", sync_close, phase));
      if (boundary !== expected_boundary) fail($sformatf("boundary %b at phase %0d", boundary, phase));
      if (commit !== expected_commit) fail($sformatf("commit %b at phase %0d", commit, phase));
      checked_cycles++;

      if (expected_commit) model_commit();
    end
  end

  // The DUT latches the snapshot at the boundary and shows it from the next cycle.
  dwell_common_t     expected_common;
  dwell_channel_t    expected_channel [CHANNELS];
  dwell_background_t expected_background [CHANNELS];
  bit             snapshot_due = 1'b0;

  task automatic check_snapshot_at_boundary();
    expected_common = {32'(model_sequence), 32'(model_shots), 32'(model_triggers), model_active.setting,
                       32'(model_dark)};
    for (int c = 0; c < CHANNELS; c++) begin
      expected_channel[c] = {24'(model_window[c]), model_active.channel[c].dead_bins, table_id[c],
                             8'd0, model_active.channel[c].background_source,
                             model_shots == 0, model_dropped[c], table_status[c][2], 1'b0, table_status[c][1],
                             !table_status[c][0], model_extended};
      expected_background[c] = {model_active.channel[c].background, model_active.channel[c].background_source};
    end
    snapshot_due   = 1'b1;
    boundaries_seen++;
    model_triggers = 0;
    model_shots    = 0;
    model_index    = 0;
    model_dark     = 0;
    model_extended = 1'b0;
    for (int c = 0; c < CHANNELS; c++) model_dropped[c] = 1'b0;
  endtask

  always @(posedge clk)
    if (snapshot_due && commit) begin
      snapshot_due = 1'b0;
      if (snapshot_common !== expected_common)
        fail($sformatf("snapshot common %h, expected %h", snapshot_common, expected_common));
      for (int c = 0; c < CHANNELS; c++) begin
        if (snapshot_channel[c] !== expected_channel[c])
          fail($sformatf("snapshot channel %0d %h, expected %h", c, snapshot_channel[c], expected_channel[c]));
        if (snapshot_background[c] !== expected_background[c])
          fail($sformatf("snapshot background %0d %h, expected %h", c, snapshot_background[c], expected_background[c]));
      end
    end

  task automatic model_commit();
    if (model_pending) begin
      model_active  = model_pending_set;
      model_pending = 1'b0;
      for (int c = 0; c < CHANNELS; c++) model_window[c] = int'(model_active.channel[c].win_first);
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        int next;
        next = model_window[c] + int'(model_active.channel[c].win_step);
        model_window[c] = next > int'(model_active.channel[c].win_last) ?
                          int'(model_active.channel[c].win_first) : next;
      end
    end
    model_boundaries++;
    model_sequence++;
    for (int c = 0; c < CHANNELS; c++) free_at[c].push_back(1);
  endtask

  // Shots with a sync and refused events are counted by the model as the DUT sees them.
  always @(posedge clk)
    if (model_on && !rst) begin
      if (sync_done && sync_found) model_shots++;
      if (sync_done && !sync_found && decision_lit) begin
        missed_expected_model++;
        lit_missed_seen++;
      end
      if (sync_done && !decision_lit) unlit_decided_seen++;
      if (missed_event) missed_seen_model++;
      for (int c = 0; c < CHANNELS; c++) if (event_refused[c]) model_dropped[c] = 1'b1;
    end

  // Freed counts change only in the middle of a period, away from every decision point.
  always @(posedge clk)
    if (model_on && !hold_banks) begin
      longint phase;
      phase = longint'(coarse) - period_start;
      if (phase == period_length / 2)
        for (int c = 0; c < CHANNELS; c++)
          if (free_at[c].size() > 0) begin
            void'(free_at[c].pop_front());
            freed[c]++;
          end
    end

  // CONFIGURATIONS
  function automatic logic [31:0] random_background();
    if ($urandom_range(0, 3) == 0) return 32'd0;
    return {1'b0, 8'($urandom_range(1, 254)), 23'($urandom)};
  endfunction

  function automatic sched_config_t random_config(int period, int dwell, int dark_interval = 0);
    sched_config_t set;
    set.trig_period   = 24'(period);
    set.trig_width    = 24'($urandom_range(1, 12));
    set.sync_lag      = 24'(BLANK + 1) + 24'($urandom_range(0, 20));
    set.dwell_shots   = 32'(dwell);
    set.setting       = 2'($urandom_range(0, 2));
    set.dark_interval = 4'(dark_interval);
    set.sync_guard  = 24'($urandom_range(1, set.setting == 2'd0 ? 4 : 6));
    for (int c = 0; c < CHANNELS; c++) begin
      int room;
      room = period - 128 - int'(set.sync_lag) - int'(window_length(set.setting)) - int'(set.sync_guard);
      set.channel[c].rtt       = 24'($urandom_range(0, int'(set.sync_lag) - 1));
      set.channel[c].win_first = 24'($urandom_range(0, 40));
      set.channel[c].win_last  = set.channel[c].win_first + 24'($urandom_range(0, room - 40));
      set.channel[c].win_step  = 24'($urandom_range(1, 90));
      set.channel[c].dead_bins = 13'($urandom);
      set.channel[c].background = random_background();
      set.channel[c].background_source = dark_interval >= 2 && (1 << dark_interval) <= dwell && $urandom_range(0, 1) == 1;
    end
    if (!valid_config(set)) $fatal(1, "testbench made an invalid set");
    return set;
  endfunction

  task automatic offer_config(sched_config_t set);
    // Offered in the middle of a period, like a handshake delivery.
    config_data = set;
    @(negedge clk);
    config_arrived = 1'b1;
    @(negedge clk);
    config_arrived = 1'b0;
    model_pending_set = set;
    model_pending = 1'b1;
  endtask

  task automatic wait_mid_period();
    longint phase;
    do begin
      @(negedge clk);
      phase = longint'(coarse) - period_start;
    end while (phase != period_length / 2 + 7);
  endtask

  task automatic wait_periods(int count);
    repeat (count) begin
      @(negedge clk);
      wait_mid_period();
    end
  endtask

  // Brings the DUT out of reset and the model in line at the first trigger.
  task automatic start_running(sched_config_t set);
    model_on      = 1'b0;
    config_data   = set;
    model_active  = set;
    model_pending = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      model_window[c] = int'(set.channel[c].win_first);
      freed[c] = 1;
      free_at[c].delete();
    end
    model_boundaries = 0;
    model_sequence   = 0;
    expect_run       = 1'b1;
    rst_early = 1'b1;
    repeat (3) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);                     // rst follows at the edge between
    wait_first_trigger(4 * int'(set.trig_period));
  endtask

  task automatic wait_first_trigger(int limit);
    int cycles;
    cycles = 0;
    while (!trig) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > limit) begin
        fail("no trigger");
        return;
      end
    end
    model_start(longint'(coarse));
  endtask

  // SCENARIOS
  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      table_id[c]     = 8'(c * 17 + 3);
      table_status[c] = 3'(c);
    end
    config_data = CONFIG_RESET;
    repeat (4) @(negedge clk);
    safe_off = 1'b0;
    outputs_enabled = '1;
    run = 1'b1;

    // 1. interface timing over several random sets, steady banks
    for (int round = 0; round < 6; round++) begin
      start_running(random_config(1000 + 37 * round, 3 + round % 3));
      wait_periods(25);
      if (boundaries_seen < 4) fail($sformatf("only %0d boundaries", boundaries_seen));
      boundaries_seen = 0;
    end
    model_on = 1'b0;
    $display("%0d cycles checked", checked_cycles);
    finish_scenario("trigger, gates, switch selects, sync window and pulses against the timing table");

    // 2. commit of a new set applies at the next boundary, window restarts at WIN_FIRST
    start_running(random_config(1100, 4));
    wait_periods(3);
    offer_config(random_config(1300, 3));
    if (!config_pending) fail("no pending after the delivery");
    wait_periods(10);
    if (config_pending) fail("pending after the boundary");
    if (model_active.trig_period != 24'd1300) fail("model never applied the set");
    if (setting !== model_active.setting) fail("published setting differs");
    for (int c = 0; c < CHANNELS; c++)
      if (window_start[c] !== 24'(model_window[c])) fail($sformatf("window_start %0d differs", c));
    finish_scenario("committed set applies at the first boundary after it arrives");

    // 2b. a longer period whose windows fall in the free end of the old one
    begin
      sched_config_t longer;
      longer = random_config(2000, 3);
      longer.sync_lag = 24'd20;
      longer.sync_guard = 24'd4;
      longer.setting = 2'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        longer.channel[c].rtt       = 24'(c);
        longer.channel[c].win_first = 24'(int'(model_active.trig_period) - 40 + 3 * c);
        longer.channel[c].win_last  = longer.channel[c].win_first;
      end
      if (!valid_config(longer)) $fatal(1, "testbench made an invalid set");
      wait_mid_period();
      offer_config(longer);
      wait_periods(12);
      if (model_active.trig_period != 24'd2000) fail("longer set never applied");
    end
    finish_scenario("offsets of a new set never open a gate in the free end of the old period");

    // 3. stopped scheduler with a waiting set takes a boundary without triggers
    wait_mid_period();
    expect_run = 1'b0;
    run = 1'b0;
    wait_periods(3);
    offer_config(random_config(1200, 5));
    wait_periods(4);
    if (config_pending) fail("set not applied while stopped");
    expect_run = 1'b1;
    run = 1'b1;
    wait_periods(12);
    finish_scenario("stopped scheduler applies a waiting set at the next period boundary");

    // 4. one engine holds its bank for more than a dwell: extended, no boundary, same window
    begin
      int before_events;
      before_events = model_extended_events;
      wait_mid_period();
      hold_banks = 1'b1;
      wait_periods(18);
      if (model_extended_events == before_events) fail("the model never saw an extension");
      hold_banks = 1'b0;
      wait_periods(14);
    end
    finish_scenario("busy bank extends the dwell with the same window and the EXTENDED flag");

    // 5. engines freeing at different times: the boundary waits for the last one
    hold_banks = 1'b1;
    wait_periods(8);
    for (int c = 0; c < CHANNELS - 1; c++) begin
      if (free_at[c].size() > 0) begin
        void'(free_at[c].pop_front());
        freed[c]++;
      end
    end
    wait_periods(6);
    hold_banks = 1'b0;
    wait_periods(12);
    finish_scenario("boundary only when every engine's freed count is the boundary count plus one");

    // 6. refused events and missed syncs
    wait_mid_period();
    event_refused = 8'b0010_0100;
    @(negedge clk);
    event_refused = '0;
    wait_periods(12);
    finish_scenario("DROPPED_EVENTS flag follows a refused event into the ending dwell only");

    run_dark_shots();

    model_on = 1'b0;
    $display("%0d cycles checked in all", checked_cycles);
    run_directed();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gate_scheduler test failed");
    $finish;
  end

  // DATA INPUTS OF THE I/O REGISTERS
  wire [CHANNELS:0] register_inputs;   // gate c at bit c, the trigger

  assign register_inputs[CHANNELS] = dut.trig_register.D;
  for (genvar c = 0; c < CHANNELS; c++) begin : g_register_inputs
    assign register_inputs[c] = dut.gate_registers[c].gate_register.D;
  end

  // DIRECTED CHECKS
  `include "gate_scheduler_directed.svh"

  // DARK SHOTS
  // Every case runs under the model, which predicts the shot pattern, the trigger, the kinds, the
  // snapshot and the missed pulses. Each also makes sure the pattern it is about was reached.
  task automatic expect_unlit(int lead_ins_before, int darks_before, string what);
    if (lead_ins_seen == lead_ins_before || darks_seen == darks_before)
      fail($sformatf("%s: the model saw %0d lead-in and %0d dark shots", what, lead_ins_seen - lead_ins_before,
                     darks_seen - darks_before));
  endtask

  task automatic run_dark_shots();
    sched_config_t set;
    int lead_ins_before, darks_before, extended_before, missed_before, decided_before, unlit_before;

    // DARK_INTERVAL 2, dwell of six shots
    lead_ins_before = lead_ins_seen;
    darks_before    = darks_seen;
    missed_before   = lit_missed_seen;
    decided_before  = unlit_decided_seen;
    boundaries_seen = 0;
    start_running(random_config(1000, 6, 2));
    wait_periods(40);
    expect_unlit(lead_ins_before, darks_before, "interval 2");
    if (boundaries_seen < 5) fail($sformatf("only %0d boundaries", boundaries_seen));
    if (lit_missed_seen == missed_before || unlit_decided_seen == decided_before)
      fail("no lit shot without a sync, or no unlit shot decided");
    boundaries_seen = 0;
    finish_scenario("DARK_INTERVAL 2: lead-in at n mod 4 = 2, dark at 3, trigger low, gates and pulses on time, kind and S_k with shot_start");

    // DARK_INTERVAL 3, dwell of 13 shots, then an extension past n = 23
    lead_ins_before = lead_ins_seen;
    darks_before    = darks_seen;
    start_running(random_config(1000, 13, 3));
    wait_periods(30);
    expect_unlit(lead_ins_before, darks_before, "interval 3");
    extended_before = model_extended_events;
    unlit_before    = extended_unlit_seen;
    hold_banks = 1'b1;
    wait_periods(34);
    if (model_extended_events == extended_before) fail("the model never saw an extension");
    if (extended_unlit_seen - unlit_before < 4)
      fail($sformatf("%0d unlit shots in the extension, expected 4", extended_unlit_seen - unlit_before));
    hold_banks = 1'b0;
    wait_periods(30);
    finish_scenario("DARK_INTERVAL 3: the pattern goes on counting through an extension");

    // DARK_INTERVAL 4 with a dwell of 10 shots: unlit shots only once an extension reaches n = 14
    lead_ins_before = lead_ins_seen;
    darks_before    = darks_seen;
    start_running(random_config(1000, 10, 4));
    wait_periods(25);
    if (lead_ins_seen != lead_ins_before || darks_seen != darks_before) fail("unlit shot in a dwell of 10");
    // the hold lets one more boundary through and then extends the dwell after it past n = 15
    unlit_before = extended_unlit_seen;
    hold_banks = 1'b1;
    wait_periods(28);
    hold_banks = 1'b0;
    wait_periods(25);
    if (extended_unlit_seen - unlit_before != 2)
      fail($sformatf("%0d unlit shots in the extension, expected 2", extended_unlit_seen - unlit_before));
    finish_scenario("DARK_INTERVAL 4 longer than the dwell: unlit shots only where an extension reaches them");

    // DARK_INTERVAL 15, the largest: shots 32,766 and 32,767 of a dwell of 32,771
    set = random_config(1000, 4);
    set.trig_period   = 24'd300;
    set.sync_lag      = 24'd8;
    set.sync_guard    = 24'd2;
    set.setting       = 2'd0;
    set.trig_width    = 24'd4;
    set.dwell_shots   = 32'd32771;
    set.dark_interval = 4'd15;
    for (int c = 0; c < CHANNELS; c++) begin
      set.channel[c].rtt       = 24'(c % 4);
      set.channel[c].win_first = 24'(c);
      set.channel[c].win_last  = 24'(20 + c);
      set.channel[c].win_step  = 24'(7);
      set.channel[c].background_source = c[0];
    end
    if (!valid_config(set)) $fatal(1, "testbench made an invalid set");
    lead_ins_before = lead_ins_seen;
    darks_before    = darks_seen;
    boundaries_seen = 0;
    start_running(set);
    wait_periods(32771 + 10);
    expect_unlit(lead_ins_before, darks_before, "interval 15");
    if (darks_seen - darks_before != 1 || boundaries_seen != 1)
      fail($sformatf("%0d dark shots and %0d boundaries, expected one of each", darks_seen - darks_before, boundaries_seen));
    boundaries_seen = 0;
    finish_scenario("DARK_INTERVAL 15: lead-in and dark at shots 32,766 and 32,767 of the dwell");

    // Sets with another DARK_INTERVAL, BACKGROUND and source, committed in mid-dwell
    lead_ins_before = lead_ins_seen;
    darks_before    = darks_seen;
    start_running(random_config(1000, 5, 2));
    wait_periods(7);
    offer_config(random_config(1100, 9, 3));
    wait_periods(20);
    if (model_active.dark_interval != 4'd3) fail("the model never applied interval 3");
    offer_config(random_config(1000, 7, 0));
    wait_periods(16);
    offer_config(random_config(1200, 4, 2));
    wait_periods(14);
    if (model_active.dark_interval != 4'd2) fail("the model never applied interval 2");
    expect_unlit(lead_ins_before, darks_before, "committed intervals");
    finish_scenario("a committed DARK_INTERVAL applies with its set from the first shot of the next dwell");

    // Snapshot background of the ending dwell, across commits that change every channel's value
    start_running(random_config(1000, 4, 2));
    for (int round = 0; round < 4; round++) begin
      set = random_config(1000 + 50 * round, 8 + round, 2 + round % 2);
      for (int c = 0; c < CHANNELS; c++) begin
        set.channel[c].background        = {1'b0, 8'(100 + 10 * round + c), 23'(round * 8 + c)};
        set.channel[c].background_source = (c + round) % 2 == 1;
      end
      if (!valid_config(set)) $fatal(1, "testbench made an invalid set");
      wait_periods(3);
      offer_config(set);
      wait_periods(12);
    end
    finish_scenario("snapshot_background and MEASURED_BG carry BACKGROUND and its source of the ending dwell");

    // No lit shot misses its sync, so every missed pulse would come from an unlit shot
    lit_misses = 1'b0;
    decided_before = unlit_decided_seen;
    start_running(random_config(1000, 8, 2));
    wait_periods(30);
    if (unlit_decided_seen == decided_before) fail("no unlit shot decided");
    lit_misses = 1'b1;
    finish_scenario("unlit shots decided without a sync count in neither shots, triggers nor MISSED_SYNC");
  endtask

  initial begin
    #200ms;
    $fatal(1, "time-out");
  end

endmodule
