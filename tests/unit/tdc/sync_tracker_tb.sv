// Self-checking testbench of sync_tracker with lit, lead-in and dark shots, missed, late and stray syncs, cycle by cycle.
module sync_tracker_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function void exit(input int status);

  localparam int         LATENCY = 9;           // first sighting to hit_valid
  localparam int         NONE    = -1000;
  localparam logic [1:0] LIT     = 2'd0;
  localparam logic [1:0] LEAD_IN = 2'd2;
  localparam logic [1:0] DARK    = 2'd3;

  logic clk = 1'b1;
  logic rst = 1'b1;
  int   cycle = 0;

  always #4000 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic        hit_valid = 1'b0;
  logic [23:0] hit_coarse = '0;
  logic [4:0]  hit_bin = '0;
  logic        shot_start = 1'b0;
  logic [1:0]  shot_kind = LIT;
  logic [23:0] shot_reference = '0;
  logic        sync_close = 1'b0;
  logic        boundary = 1'b0;
  logic        shot_open, sync_done, sync_found;
  logic [23:0] sync_coarse;
  logic [4:0]  sync_bin;
  logic [1:0]  sync_kind;
  logic [31:0] dwell_shots, missed;
  logic [4:0]  snap_addr = '0;
  logic [31:0] snap_count;

  sync_tracker dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // PLAN
  // Shots, syncs and boundaries are laid out in bench cycles before the run. The coarse value of a
  // cycle is cycle + base, and base is chosen afterwards so that one unlit shot's S_k wraps.
  int         shot_at [$];                  // T_k
  logic [1:0] kind_at [$];
  int         lag_at [$];
  int         guard_at [$];
  bit         closed_at [$];                // sync_close given
  int         run_at [$];                   // DARK_INTERVAL of the run, 0 for the free sequence
  int         start_cycle [int];
  int         close_cycle [int];
  int         boundaries [$];
  int         hit_sighted [int];            // arrival cycle to first-sighting cycle
  int         hit_fine [int];
  int         next_start = 200;
  int         base = 0;

  function automatic logic [23:0] coarse_of(int at);
    return 24'(at + base);
  endfunction

  task automatic add_hit(input int sighted);
    if (hit_sighted.exists(sighted + LATENCY))
      $fatal(1, "sync_tracker_tb: two hits planned in cycle %0d", sighted + LATENCY);
    hit_sighted[sighted + LATENCY] = sighted;
    hit_fine[sighted + LATENCY]    = $urandom_range(31);
  endtask

  // Sync codes, in first-sighting cycles from S_k: o on time, e one late, l last accepted (G - 1),
  // f first open cycle (T_k), s on time and a second one, m none, a one after the window closed
  // (G + 1), b a stray hit a cycle before the window opens, n none and no sync_close.
  task automatic plan_shot(input logic [1:0] kind, input byte code, input int run, input int period,
                           input int lag, input int guard);
    int start, reference;
    start     = next_start;
    reference = start + lag;
    start_cycle[start] = shot_at.size();
    shot_at.push_back(start);
    kind_at.push_back(kind);
    lag_at.push_back(lag);
    guard_at.push_back(guard);
    closed_at.push_back(code != "n");
    run_at.push_back(run);
    if (code != "n") close_cycle[reference + guard] = shot_at.size() - 1;
    case (code)
      "o": add_hit(reference);
      "e": add_hit(reference + 1);
      "l": add_hit(reference + guard - 1);
      "f": add_hit(start);
      "s": begin add_hit(reference); add_hit(reference + 1); end
      "a": add_hit(reference + guard + 1);
      "b": add_hit(start - 1);
      "m", "n": ;
      default: $fatal(1, "sync_tracker_tb: sync code %c", code);
    endcase
    next_start += period;
  endtask

  task automatic plan_boundary();
    boundaries.push_back(next_start - 64);
  endtask

  // Shot n of a dwell is a lead-in shot at n mod 2^k = 2^k - 2 and a dark shot at 2^k - 1.
  function automatic logic [1:0] kind_of(int number, int interval);
    int slot;
    slot = number % (1 << interval);
    if (slot == (1 << interval) - 2) return LEAD_IN;
    if (slot == (1 << interval) - 1) return DARK;
    return LIT;
  endfunction

  task automatic plan_run(input int interval, input int dwell_length, input string codes, input int period,
                          input int lag, input int guard);
    for (int shot = 0; shot < codes.len(); shot++) begin
      plan_shot(kind_of(shot % dwell_length, interval), codes[shot], interval, period, lag, guard);
      if (shot % dwell_length == dwell_length - 1) plan_boundary();
    end
    next_start += 300;
  endtask

  // The free sequence has lit shots between two unlit ones, which the shot pattern never gives.
  task automatic plan_free(input string kinds, input string codes, input int period, input int lag,
                           input int guard);
    for (int shot = 0; shot < kinds.len(); shot++)
      plan_shot(kinds[shot] == "D" ? DARK : kinds[shot] == "I" ? LEAD_IN : LIT, codes[shot], 0, period, lag, guard);
    plan_boundary();
    next_start += 300;
  endtask

  // EXPECTATIONS
  // A shot's window takes hits arriving from T_k + LATENCY, its delayed shot_start, up to the cycle
  // before its delayed sync_close. A lit shot is decided by its first hit there, and is otherwise, as
  // every unlit shot is, decided at the delayed sync_close. Each decision shows a cycle later with
  // sync_done, and shot_open is high from the window's first cycle to the decision.
  bit         open_at [int];
  int         done_at [int];                // cycle of sync_done to shot
  int         taken_at [int];               // shot to arrival cycle of its sync
  int         missed_from [int];            // cycle from which missed is one higher
  bit         missed_loose [int];
  int         dwell_syncs [16];
  int         dwell_bins [16][32];
  int         reached [string];
  int         missed_total = 0;
  int         decisions_expected = 0;

  function automatic int dwell_of(int at);
    int dwell = 0;
    foreach (boundaries[index])
      if (boundaries[index] <= at) dwell++;
    return dwell;
  endfunction

  function automatic string run_name(int shot);
    return run_at[shot] == 0 ? "free sequence" : $sformatf("k = %0d", run_at[shot]);
  endfunction

  task automatic reach(input string what);
    reached[what] = reached.exists(what) ? reached[what] + 1 : 1;
  endtask

  task automatic expect_shots();
    for (int shot = 0; shot < shot_at.size(); shot++) begin
      int start, reference, closing, decided, taken, others, next;
      bit lit, same_before, same_after;
      logic [1:0] previous_kind, next_kind;
      start     = shot_at[shot];
      reference = start + lag_at[shot];
      closing   = reference + guard_at[shot] + LATENCY;
      lit       = kind_at[shot] == LIT;
      taken     = NONE;
      others    = 0;
      previous_kind = shot > 0 ? kind_at[shot - 1] : LIT;
      next_kind     = shot + 1 < shot_at.size() ? kind_at[shot + 1] : LIT;
      same_before = shot > 0 && run_at[shot - 1] == run_at[shot] && shot_at[shot - 1] > start - 300;
      same_after  = shot + 1 < shot_at.size() && run_at[shot + 1] == run_at[shot]
                    && shot_at[shot + 1] < start + 300;

      // A shot left open by the next shot_start
      if (!closed_at[shot]) begin
        next = shot_at[shot + 1];
        if (!closed_at[shot + 1]) $fatal(1, "sync_tracker_tb: two shots in a row without sync_close");
        for (int at = start + LATENCY; at < next + LATENCY; at++) begin
          if (hit_sighted.exists(at)) $fatal(1, "sync_tracker_tb: hit planned in a shot left open");
          open_at[at] = 1'b1;
        end
        if (lit) begin
          missed_from[next + LATENCY + 1] = 1;
          for (int at = next; at <= next + LATENCY + 3; at++) missed_loose[at] = 1'b1;
          missed_total++;
        end
        reach(lit ? "lit shot left open by the next shot_start" : "unlit shot left open by the next shot_start");
        continue;
      end

      // The channel never delivers a sync in the cycle of the delayed sync_close, so none is planned there.
      if (hit_sighted.exists(closing)) $fatal(1, "sync_tracker_tb: hit planned at a delayed sync_close");

      for (int at = start + LATENCY; at < closing; at++)
        if (hit_sighted.exists(at)) begin
          if (taken == NONE) taken = at;
          else others++;
        end

      decided = lit && taken != NONE ? taken : closing;
      for (int at = start + LATENCY; at <= decided; at++) open_at[at] = 1'b1;
      done_at[decided + 1] = shot;
      decisions_expected++;

      if (lit && taken != NONE) begin
        int dwell;
        taken_at[shot] = taken;
        dwell = dwell_of(taken);
        dwell_syncs[dwell]++;
        dwell_bins[dwell][hit_fine[taken]]++;
      end else if (lit) begin
        missed_from[decided + 1] = 1;
        missed_total++;
      end

      // Cases reached
      if (lit && taken == NONE) begin
        if (same_after && next_kind == LEAD_IN) reach({run_name(shot), ": missed sync directly before a lead-in shot"});
        if (same_before && previous_kind == DARK) reach({run_name(shot), ": missed sync directly after a dark shot"});
        if (same_before && same_after && previous_kind != LIT && next_kind != LIT)
          reach({run_name(shot), ": missed sync between two unlit shots"});
        if (hit_sighted.exists(closing + 1)) reach("sync a cycle after the window closed");
        if (hit_sighted.exists(start + LATENCY - 1)) reach("stray hit a cycle before the window opened");
      end
      if (!lit && taken != NONE)
        reach({run_name(shot), kind_at[shot] == DARK ? ": sync in a dark shot" : ": sync in a lead-in shot"});
      if (taken == start + LATENCY && shot > 0)
        reach(lit && previous_kind == DARK ? "sync in the first open cycle of a lit shot after a dark shot" :
              !lit && previous_kind == LIT ? "sync in the first open cycle of an unlit shot after a lit shot" :
              "sync in the first open cycle, other kinds");
      if (lit && taken == closing - 1) reach("sync in the last accepted cycle");
      if (lit && others > 0) reach("second sync in the window");
      if (!lit && coarse_of(reference) < coarse_of(start)) reach("unlit shot with S_k across the coarse wrap");
    end
  endtask

  // DRIVE
  // shot_kind and shot_reference carry other values outside shot_start, as the scheduler's do, and
  // the hit fields carry other values while hit_valid is low.
  always @(posedge clk) begin
    #1;
    shot_start     = start_cycle.exists(cycle);
    shot_kind      = shot_start ? kind_at[start_cycle[cycle]] : 2'($urandom);
    shot_reference = shot_start ? coarse_of(cycle + lag_at[start_cycle[cycle]]) : 24'($urandom);
    sync_close     = close_cycle.exists(cycle);
    boundary       = 1'b0;
    foreach (boundaries[index])
      if (boundaries[index] == cycle) boundary = 1'b1;
    hit_valid      = hit_sighted.exists(cycle);
    hit_coarse     = hit_valid ? coarse_of(hit_sighted[cycle]) : 24'($urandom);
    hit_bin        = hit_valid ? 5'(hit_fine[cycle]) : 5'($urandom);
  end

  // CYCLE CHECKS
  int          missed_now = 0;
  int          decisions = 0;
  logic        last_found;
  logic [23:0] last_coarse;
  logic [4:0]  last_bin;
  logic [1:0]  last_kind;

  always @(negedge clk) begin
    if (!rst && cycle > 8) begin
      bit open_expected, done_expected;
      open_expected = open_at.exists(cycle);
      done_expected = done_at.exists(cycle);
      if (missed_from.exists(cycle)) missed_now += missed_from[cycle];

      check(shot_open == open_expected && sync_done == done_expected,
            $sformatf("shot_open %b sync_done %b, expected %b %b", shot_open, sync_done, open_expected,
                      done_expected));
      if (!missed_loose.exists(cycle))
        check(int'(missed) == missed_now, $sformatf("missed %0d, expected %0d", missed, missed_now));
      if (!sync_done)
        check(sync_found == last_found && sync_coarse == last_coarse && sync_bin == last_bin
              && sync_kind == last_kind, "a decision output changed without sync_done");

      // Decisions
      if (sync_done && done_expected) begin
        automatic int         shot = done_at[cycle];
        automatic logic [1:0] kind = kind_at[shot];
        automatic string      what = $sformatf("shot %0d (%s, kind %0d)", shot, run_name(shot), kind);
        decisions++;
        check(sync_kind == kind, $sformatf("%s decided with sync_kind %0d", what, sync_kind));
        if (kind != LIT) begin
          check(!sync_found, $sformatf("%s decided with a sync", what));
          check(sync_coarse == coarse_of(shot_at[shot] + lag_at[shot]),
                $sformatf("%s decided with sync_coarse %0d, expected S_k = %0d", what, sync_coarse,
                          coarse_of(shot_at[shot] + lag_at[shot])));
        end else if (taken_at.exists(shot)) begin
          check(sync_found, $sformatf("%s decided without its sync", what));
          check(sync_coarse == coarse_of(hit_sighted[taken_at[shot]]) && sync_bin == 5'(hit_fine[taken_at[shot]]),
                $sformatf("%s sync %0d bin %0d, expected %0d bin %0d", what, sync_coarse, sync_bin,
                          coarse_of(hit_sighted[taken_at[shot]]), hit_fine[taken_at[shot]]));
        end else begin
          check(!sync_found, $sformatf("%s decided with a sync it never had", what));
        end
      end
    end

    last_found  = sync_found;
    last_coarse = sync_coarse;
    last_bin    = sync_bin;
    last_kind   = sync_kind;
  end

  // DWELL CHECKS
  // Forty cycles after a boundary the snapshot bank holds the ending dwell's sync fine bins.
  always @(negedge clk)
    foreach (boundaries[dwell])
      if (cycle == boundaries[dwell] + 40) begin
        automatic int wrong = 0;
        check(int'(dwell_shots) == dwell_syncs[dwell],
              $sformatf("dwell %0d: dwell_shots %0d, expected %0d", dwell, dwell_shots, dwell_syncs[dwell]));
        for (int bin = 0; bin < 32; bin++) begin
          snap_addr = 5'(bin);
          #1;
          if (int'(snap_count) != dwell_bins[dwell][bin]) begin
            wrong++;
            $display("dwell %0d bin %0d: %0d syncs, expected %0d", dwell, bin, snap_count, dwell_bins[dwell][bin]);
          end
        end
        check(wrong == 0, $sformatf("dwell %0d: %0d sync fine-bin counts differ", dwell, wrong));
      end

  // RUN
  string cases [$];

  initial begin
    // k = 2, eight shots a dwell (lit, lit, lead-in, dark), T = 160, L = 8, G = 4
    plan_run(2, 8, "omofmammfllsbmaosafmmoooelmfmmol", 160, 8, 4);

    // k = 3, sixteen shots a dwell, the shortest period for L + G = 12
    plan_run(3, 16, "molosmoomfoaobflfmoeommsmmoolmaooooooolfmmmmmmoo", 140, 6, 6);

    // Lit shots between unlit ones, and shots left open by the next shot_start, at G = 2
    plan_free("DLILDLILDLDDLILL", "omomfflamnfnfnml", 200, 8, 2);

    // The second unlit shot at k = 3 has T_k two cycles below the wrap and S_k past it.
    begin
      automatic int unlit = 0;
      for (int shot = 0; shot < shot_at.size() && unlit < 2; shot++)
        if (run_at[shot] == 3 && kind_at[shot] != LIT) begin
          unlit++;
          base = (1 << 24) - shot_at[shot] - 2;
        end
    end
    expect_shots();

    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;

    wait (cycle == next_start + 100);
    @(negedge clk);
    #10;

    // Every case was reached
    cases = '{
      "k = 2: missed sync directly before a lead-in shot", "k = 2: missed sync directly after a dark shot",
      "k = 3: missed sync directly before a lead-in shot", "k = 3: missed sync directly after a dark shot",
      "free sequence: missed sync between two unlit shots",
      "k = 2: sync in a lead-in shot", "k = 2: sync in a dark shot",
      "k = 3: sync in a lead-in shot", "k = 3: sync in a dark shot",
      "free sequence: sync in a lead-in shot", "free sequence: sync in a dark shot",
      "sync in the first open cycle of a lit shot after a dark shot",
      "sync in the first open cycle of an unlit shot after a lit shot",
      "sync in the last accepted cycle", "second sync in the window", "sync a cycle after the window closed",
      "stray hit a cycle before the window opened", "lit shot left open by the next shot_start",
      "unlit shot left open by the next shot_start", "unlit shot with S_k across the coarse wrap"
    };
    foreach (cases[index])
      check(reached.exists(cases[index]), $sformatf("case not reached: %s", cases[index]));

    check(decisions == decisions_expected && decisions > 0,
          $sformatf("%0d decisions, expected %0d", decisions, decisions_expected));
    check(int'(missed) == missed_total, $sformatf("missed %0d at the end, expected %0d", missed, missed_total));
    $display("%0d shots, %0d decided, %0d missed, %0d boundaries", shot_at.size(), decisions, missed_total,
             boundaries.size());
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 && passed > 0 ? 0 : 1);
  end

endmodule
