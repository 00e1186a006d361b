  // TASKS AND FUNCTIONS
  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  task automatic wait_traces(int count, realtime timeout);
    realtime deadline_at = $realtime + timeout;
    while (host.traces.size() < count && $realtime < deadline_at)
      #(10.0 * US);
    if (host.traces.size() < count)
      error($sformatf("%0d of %0d trace frames after %.1f us", host.traces.size(), count,
                      timeout / US));
  endtask

  task automatic read_expect(logic [31:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    host.read(address, value, name);
    if (value != want)
      error($sformatf("%s reads %0d, expected %0d", name, value, want));
  endtask

  function automatic realtime dwell_time(config_t settings);
    return real'(settings.dwell_shots) * real'(settings.trig_period) * CYCLE;
  endfunction

  // DEFAULT-TABLE TRACES
  // The model's scenario, compared bit for bit, then its counters. The stimulus runs on the
  // period grid, so lead-in and dark shots keep their place although they have no trigger.
  int scenario_lengths[$];           // shots of each dwell of the scenario, extensions included

  task automatic case_default_table();
    register_op_t ops[$], before_run[$], from_run[$];
    int           pulses, dwells, tail_checked;
    realtime      deadline_at;

    if (scenario_dir == "" || !load_facts({scenario_dir, "/scenario.txt"})) begin
      error({"cannot read the scenario in '", scenario_dir, "'"});
      return;
    end
    dwells = fact("dwells");
    if (!load_ops({scenario_dir, "/regs.txt"}, ops))
      error("cannot read regs.txt");
    if (!lvds.load({scenario_dir, "/stimulus.txt"}, pulses))
      error("cannot read stimulus.txt");
    if (!host.load_expected({scenario_dir, "/frames.txt"}, fact("frames")))
      error("cannot read frames.txt, or it does not hold the stated number of frames");
    load_lengths(dwells, fact("dwell_shots"), fact("shots"));
    if (errors != 0)
      return;
    lvds.tail(fact("shots"), fact("tail_sync_ps"), fact("tail_sync_width_ps"));
    lvds.grid(fact("trig_period"));
    saturation_expected = 1;
    host.epoch_low = 16'(fact("epoch"));
    host.epoch_high = 16'(fact("epoch"));
    active.dwell_shots = fact("dwell_shots");
    active.trig_period = fact("trig_period");
    note($sformatf("%0d pulses, %0d dwells, %0d expected frames", pulses, dwells, fact("frames")));

    // A scenario whose dwell lengths depend on the frames of dwell 0 sets CONTROL.arm and
    // CONTROL.run only once those frames are in, so that its first dwell ends on time.
    foreach (ops[index])
      if (from_run.size() == 0 && !(ops[index].address == CONTROL && ops[index].data[0]))
        before_run.push_back(ops[index]);
      else
        from_run.push_back(ops[index]);
    if (facts.exists("preload_sequence"))
      fork
        preload_dark_count(fact("preload_sequence"), fact("preload_channel"),
                           32'(longint'(facts["preload_count"].atoi())));
      join_none

    start();
    run_ops(before_run);
    if (facts.exists("run_after_frames")) begin
      deadline_at = $realtime + 3.0 * MS;
      while (tail_frames(0) < fact("run_after_frames") && $realtime < deadline_at)
        #(10.0 * US);
      note($sformatf("%0d frames of dwell 0 in before the run", tail_frames(0)));
    end
    run_ops(from_run, 0);
    deadline_at = $realtime + real'(fact("shots")) * real'(active.trig_period) * CYCLE +
                  dwell_time(active) + 3.0 * MS;
    while (host.expected_seen() < fact("frames") && $realtime < deadline_at)
      #(20.0 * US);
    void'(host.missing_frames());
    note($sformatf("%0d frames compared, %0d differ", host.frames_compared, host.frames_differing));
    check_counters({scenario_dir, "/counters.txt"});
    check_shot_pattern(fact("shots"), fact("dark_interval"));

    // The first dwell past the scenario is awaited, so that the tail checks have its frames.
    deadline_at = $realtime + 2.0 * dwell_time(active) + 3.0 * MS;
    while (tail_frames(host.last_expected + 1) < 128 && $realtime < deadline_at)
      #(20.0 * US);
    if (tail_frames(host.last_expected + 1) < 128)
      error($sformatf("%0d of 128 frames of dwell %0d, the first after the scenario",
                      tail_frames(host.last_expected + 1), host.last_expected + 1));
    check_backgrounds(ops, fact("dwell_shots"), fact("dark_interval"));

    // Dwells past the scenario have the tail sync in every lit shot and no hits, so every
    // bin is the background with its sign set, or +0.0 for a zero background.
    tail_checked = 0;
    foreach (host.traces[index]) begin
      trace_t      trace = host.traces[index];
      logic [31:0] empty;
      if (trace.sequence_number <= host.last_expected)
        continue;
      tail_checked++;
      empty = (trace.background == 0) ? 32'h0 : {1'b1, trace.background[30:0]};
      if (trace.shots != trace.triggers)
        error($sformatf("tail dwell %0d channel %0d: %0d shots of %0d triggers",
                        trace.sequence_number, trace.channel, trace.shots, trace.triggers));
      if (trace.measured != 0)
        error($sformatf("tail dwell %0d channel %0d: measured %08x without dark hits",
                        trace.sequence_number, trace.channel, trace.measured));
      for (int bin = 0; bin < 256; bin++)
        if (get(trace.payload, TRACE_HEADER + 4 * bin, 4) != 64'(empty)) begin
          error($sformatf("tail dwell %0d channel %0d segment %0d: bin %0d is %08x, expected %08x",
                          trace.sequence_number, trace.channel, trace.segment, bin,
                          get(trace.payload, TRACE_HEADER + 4 * bin, 4), empty));
          break;
        end
    end
    note($sformatf("%0d frames after the scenario checked", tail_checked));
  endtask

  function automatic int tail_frames(longint sequence_number);
    int count = 0;
    foreach (host.traces[index])
      count += host.traces[index].sequence_number == sequence_number;
    return count;
  endfunction

  // SHOT PATTERN
  // Shot n of a dwell, counted on through an extension, is a lead-in shot when n mod 2^k is
  // 2^k - 2 and a dark shot when it is 2^k - 1, for DARK_INTERVAL k of 2 or more.
  function automatic int shot_kind(int number, int dark_interval);
    int phase;
    if (dark_interval < 2)
      return 0;
    phase = number % (1 << dark_interval);
    if (phase == (1 << dark_interval) - 2)
      return 2;
    if (phase == (1 << dark_interval) - 1)
      return 3;
    return 0;
  endfunction

  // Lit and dark shots among the first `shots` of a dwell.
  function automatic void pattern_of(longint shots, int dark_interval, output longint lit,
                                     output longint dark);
    longint lead_ins;
    if (dark_interval < 2) begin
      lit = shots;
      dark = 0;
      return;
    end
    dark = shots >> dark_interval;
    lead_ins = (shots + 1) >> dark_interval;
    lit = shots - dark - lead_ins;
  endfunction

  // Every dwell has DWELL_SHOTS shots unless scenario.txt gives the lengths of extended ones.
  function automatic void load_lengths(int dwells, int dwell_shots, int shots);
    string text;
    int    total = 0, value = 0, digits = 0;
    scenario_lengths.delete();
    if (!facts.exists("lengths")) begin
      repeat (dwells) scenario_lengths.push_back(dwell_shots);
      return;
    end
    text = {facts["lengths"], ","};
    for (int index = 0; index < text.len(); index++)
      if (text[index] == ",") begin
        scenario_lengths.push_back(value);
        total += value;
        if (digits == 0)
          error({"scenario.txt: bad lengths ", facts["lengths"]});
        value = 0;
        digits = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = 10 * value + int'(text[index] - "0");
        digits++;
      end else begin
        error({"scenario.txt: bad lengths ", facts["lengths"]});
        return;
      end
    if (scenario_lengths.size() != dwells || total != shots)
      error($sformatf("scenario.txt: lengths %s for %0d dwells of %0d shots", facts["lengths"], dwells,
                      shots));
  endfunction

  // Every lit shot has one trigger and every unlit shot none, while every gate opens once in
  // every shot of the scenario.
  function automatic void check_shot_pattern(int shots, int dark_interval);
    int lit = 0, unlit = 0, trigger_faults = 0, gate_faults = 0;
    int dwell = 0, number = 0;
    if (lvds.off_grid != 0)
      error($sformatf("%0d triggers fell between the periods of the grid", lvds.off_grid));
    for (int shot = 0; shot < shots; shot++) begin
      bit is_lit;
      int triggers = lvds.triggers_at.exists(shot) ? lvds.triggers_at[shot] : 0;
      while (dwell < scenario_lengths.size() && number >= scenario_lengths[dwell]) begin
        dwell++;
        number = 0;
      end
      is_lit = shot_kind(number, dark_interval) == 0;
      number++;
      lit += is_lit;
      unlit += !is_lit;
      if (triggers != (is_lit ? 1 : 0)) begin
        trigger_faults++;
        if (trigger_faults <= 3)
          error($sformatf("shot %0d (%s) had %0d triggers", shot, is_lit ? "lit" : "unlit",
                          triggers));
      end
      for (int channel = 0; channel < 8; channel++) begin
        longint key = longint'(shot) * 8 + channel;
        int     gates = gates_at.exists(key) ? gates_at[key] : 0;
        if (gates != 1) begin
          gate_faults++;
          if (gate_faults <= 3)
            error($sformatf("shot %0d channel %0d: the gate opened %0d times", shot, channel,
                            gates));
        end
      end
    end
    note($sformatf("%0d lit and %0d unlit shots, %0d with a wrong trigger count, %0d gates that did not open once",
                   lit, unlit, trigger_faults, gate_faults));
  endfunction

  // Every header names the background that its channel's registers chose: the measured one
  // with BACKGROUND_SOURCE set, BACKGROUND otherwise, and the dwell's shot counts. A dwell of the
  // scenario has the length that scenario.txt gives, and EXTENDED when that is above
  // DWELL_SHOTS. A later dwell without EXTENDED has DWELL_SHOTS shots, and one with it must have
  // the lit and dark shots of some longer run of the pattern. DARK_OVERFLOW is set on the
  // preloaded channel of the preloaded dwell only.
  function automatic void check_backgrounds(register_op_t ops[$], int dwell_shots,
                                            int dark_interval);
    logic [31:0] background[8];
    bit          measured[8];
    int          checked = 0, extended = 0;
    longint      lit, dark, overflow_sequence = -1;
    int          overflow_channel = -1;
    foreach (background[channel]) begin
      background[channel] = 0;
      measured[channel] = 0;
    end
    foreach (ops[index])
      if (ops[index].op == "write" && ops[index].address >= CHANNEL_BASE &&
          ops[index].address < CHANNEL_BASE + 32'h800) begin
        int channel = int'((ops[index].address - CHANNEL_BASE) >> 8);
        if (ops[index].address[7:0] == BACKGROUND[7:0])
          background[channel] = ops[index].data;
        if (ops[index].address[7:0] == BACKGROUND_SOURCE[7:0])
          measured[channel] = ops[index].data[0];
      end
    if (facts.exists("preload_sequence")) begin
      overflow_sequence = fact("preload_sequence");
      overflow_channel = fact("preload_channel");
    end

    foreach (host.traces[index]) begin
      trace_t trace = host.traces[index];
      int     channel = trace.channel;
      bit     overflow = trace.sequence_number == overflow_sequence && channel == overflow_channel;
      string  where = $sformatf("dwell %0d channel %0d segment %0d", trace.sequence_number,
                                trace.channel, trace.segment);
      checked++;
      extended += trace.flags[0];
      if (trace.flags[8] != overflow)
        error($sformatf("%s: DARK_OVERFLOW is %0d", where, trace.flags[8]));
      if (trace.sequence_number == 0) begin
        if (trace.background != 0 || trace.measured != 0 || trace.dark_shots != 0 || trace.flags[7])
          error($sformatf("%s: the reset set gives background %08x, measured %08x, %0d dark shots, MEASURED_BG %0d",
                          where, trace.background, trace.measured, trace.dark_shots,
                          trace.flags[7]));
        continue;
      end
      if (trace.sequence_number <= scenario_lengths.size()) begin
        int length = scenario_lengths[trace.sequence_number - 1];
        pattern_of(length, dark_interval, lit, dark);
        if (trace.triggers != lit || trace.dark_shots != dark || trace.flags[0] != (length > dwell_shots))
          error($sformatf("%s: %0d triggers, %0d dark shots and EXTENDED %0d, %0d shots give %0d, %0d and %0d",
                          where, trace.triggers, trace.dark_shots, trace.flags[0], length, lit, dark,
                          length > dwell_shots));
      end else if (!trace.flags[0]) begin
        pattern_of(dwell_shots, dark_interval, lit, dark);
        if (trace.triggers != lit || trace.dark_shots != dark)
          error($sformatf("%s: %0d triggers and %0d dark shots, the pattern gives %0d and %0d",
                          where, trace.triggers, trace.dark_shots, lit, dark));
      end else begin
        longint length = dwell_shots;
        do begin
          length++;
          pattern_of(length, dark_interval, lit, dark);
        end while (lit < trace.triggers || (lit == trace.triggers && dark < trace.dark_shots));
        if (lit != trace.triggers || dark != trace.dark_shots)
          error($sformatf("%s: extended, %0d triggers and %0d dark shots fit no length of the pattern",
                          where, trace.triggers, trace.dark_shots));
      end
      if (measured[channel] && (!trace.flags[7] || trace.background != trace.measured))
        error($sformatf("%s: measured background selected, header has background %08x, measured %08x, MEASURED_BG %0d",
                        where, trace.background, trace.measured, trace.flags[7]));
      if (!measured[channel] && (trace.flags[7] || trace.background != background[channel]))
        error($sformatf("%s: BACKGROUND %08x selected, header has background %08x, MEASURED_BG %0d",
                        where, background[channel], trace.background, trace.flags[7]));
    end
    pattern_of(dwell_shots, dark_interval, lit, dark);
    note($sformatf("%0d headers checked against the background registers and the shot pattern (%0d lit and %0d dark shots in %0d), %0d with EXTENDED",
                   checked, lit, dark, dwell_shots, extended));
  endfunction

  // DARK-COUNT PRELOAD
  // A dark count cannot reach 2^32 - 1 in a simulation, so the count is deposited into the hit
  // window's counter (dark_hits) 4 ns after the trigger of the first shot of the dwell. That shot
  // is lit and the dark count of the dwell before was latched at its commit, so no dark hit of
  // either dwell is lost or in flight.
  // The netlist keeps no hierarchy to deposit into, and its bench runs no dark-shot case.
`ifdef NETLIST
  `define DEPOSIT_DARK(CHANNEL) \
    CHANNEL: error("no dark counter to deposit into on the netlist");
`else
  `define DEPOSIT_DARK(CHANNEL) \
    CHANNEL: begin \
      dut.u_window[CHANNEL].window.dark_hits = count; \
      #(1.0); \
      held = dut.u_window[CHANNEL].window.dark_hits; \
    end
`endif

  task automatic preload_dark_count(int sequence_number, int channel, logic [31:0] count);
    int          first_shot = 0;
    realtime     at;
    logic [31:0] held;
    for (int dwell = 0; dwell < sequence_number - 1; dwell++)
      first_shot += scenario_lengths[dwell];
    wait (lvds.shot >= 0);
    at = lvds.grid_start + real'(first_shot) * lvds.grid_period + 4000.0;
    if (at > $realtime)
      #(at - $realtime);
    case (channel)
      `DEPOSIT_DARK(0)
      `DEPOSIT_DARK(1)
      `DEPOSIT_DARK(2)
      `DEPOSIT_DARK(3)
      `DEPOSIT_DARK(4)
      `DEPOSIT_DARK(5)
      `DEPOSIT_DARK(6)
      `DEPOSIT_DARK(7)
      default: error($sformatf("no dark counter of channel %0d", channel));
    endcase
    if (held != count)
      error($sformatf("channel %0d: dark count %0d after depositing %0d", channel, held, count));
    note($sformatf("dark count of channel %0d set to %0d at shot %0d, the first of dwell %0d",
                   channel, count, first_shot, sequence_number));
  endtask

  // FINE-TIME DIRECTION
  // Hits at known delays after the sync, stepped by 250 ps across one period,
  // must land at window bins that follow the true delay.
  function automatic longint direction_delay(int channel, int hit);
    return 528_000 + 80_000 * hit + 250 * (4 * channel + hit);
  endfunction

  task automatic case_fine_direction();
    config_t settings = pattern_config(200);
    longint  dwells[$];

    for (int channel = 0; channel < 8; channel++) begin
      settings.win_first[channel] = 16;
      settings.win_last[channel]  = 16;
      settings.win_step[channel]  = 128;
      settings.rtt[channel]       = 0;
    end
    lvds.clear();
    lvds.add_pattern(0, 8, SYNC_RISE, SYNC_WIDTH);
    lvds.add_pattern(1, 8, SYNC_RISE, SYNC_WIDTH);
    for (int channel = 0; channel < 8; channel++)
      for (int hit = 0; hit < 4; hit++)
        lvds.add_pattern(1, channel, SYNC_RISE + direction_delay(channel, hit), 2_000);

    start();
    configure(settings);
    wait_dwells(2, 0, 8.0 * MS, dwells);
    foreach (dwells[index])
      check_direction(dwells[index]);
  endtask

  function automatic void check_direction(longint dwell_key);
    real   offset[32];
    real   sum_x = 0, sum_y = 0, sum_xx = 0, sum_xy = 0, slope, low, high;
    string where = $sformatf("direction dwell %0d", dwell_sequence(dwell_key));

    for (int channel = 0; channel < 8; channel++) begin
      longint index = (dwell_key << 4) | longint'(channel);
      longint shots = group_shots[index];
      int     filled[$];
      foreach (group_counts[index][bin]) begin
        filled.push_back(bin);
        if (!near_count(group_counts[index][bin], real'(shots / 2)) &&
            !near_count(group_counts[index][bin], real'((shots + 1) / 2)))
          error($sformatf("%s channel %0d: bin %0d holds %.2f counts of %0d shots", where,
                          channel, bin, group_counts[index][bin], shots));
      end
      if (filled.size() != 4) begin
        error($sformatf("%s channel %0d: %0d bins hold counts, expected 4", where, channel,
                        filled.size()));
        return;
      end
      filled.sort();
      for (int hit = 0; hit < 4; hit++) begin
        int step = 4 * channel + hit;
        offset[step] = real'(filled[hit]) - real'(direction_delay(channel, hit) - 128_000) / 250.0;
      end
    end

    // True time says one bin per 250 ps step, with the default table's
    // compression of at most six bins either way.
    for (int step = 0; step < 32; step++) begin
      real y = offset[step] + real'(step);
      sum_x += real'(step);
      sum_y += y;
      sum_xx += real'(step * step);
      sum_xy += real'(step) * y;
    end
    slope = (32.0 * sum_xy - sum_x * sum_y) / (32.0 * sum_xx - sum_x * sum_x);
    low = offset[0];
    high = offset[0];
    foreach (offset[step]) begin
      if (offset[step] < low)  low = offset[step];
      if (offset[step] > high) high = offset[step];
    end
    note($sformatf("%s: %.3f bins per 250 ps step, offsets %.1f to %.1f bins", where, slope, low,
                   high));
    if (slope < 0.8 || slope > 1.25)
      error($sformatf("%s: window bins move %.3f bins per 250 ps of delay, expected 1", where,
                      slope));
    if (high - low > 12.0)
      error($sformatf("%s: window bins stray %.1f bins from true time across one period", where,
                      high - low));
  endfunction

  // HITS NEAR A SAMPLING EDGE
  // Three hits per shot fall in the last 3.6 ns before an edge, where a
  // chain longer than the period sees them twice, and one falls anywhere.
  function automatic longint edge_phase(int shot, int channel, int hit);
    if (hit < 3)
      return (longint'(shot) * 977 + channel * 131 + hit * 53) % 3600;
    return (longint'(shot) * 7919 + channel * 613) % 8000;
  endfunction

  task automatic case_edge_phases();
    config_t settings = pattern_config(200);
    longint  dwells[$];

    lvds.clear();
    for (int shot = 0; shot < 3000; shot++) begin
      lvds.add(shot, 8, SYNC_RISE, SYNC_WIDTH);
      for (int channel = 0; channel < 8; channel++)
        for (int hit = 0; hit < 4; hit++)
          lvds.add(shot, channel, longint'(60 + 4 * channel + 18 * hit) * 8000
                   - edge_phase(shot, channel, hit), 2_000);
    end

    start();
    configure(settings);
    wait_dwells(2, 0, 8.0 * MS, dwells);
    foreach (dwells[index])
      for (int channel = 0; channel < 8; channel++) begin
        longint key = (dwells[index] << 4) | longint'(channel);
        real    total = 0.0;
        foreach (group_counts[key][bin])
          total += group_counts[key][bin];
        if (!near_count(total, 4.0 * real'(group_shots[key])))
          error($sformatf("edge dwell %0d channel %0d: %.1f counts for %0d hits",
                          dwell_sequence(dwells[index]), channel, total, 4 * group_shots[key]));
      end
    for (int channel = 0; channel < 8; channel++) begin
      read_expect(channel_register(channel, OUTSIDE), 0, $sformatf("OUTSIDE%0d", channel));
      read_expect(channel_register(channel, DROPPED), 0, $sformatf("DROPPED%0d", channel));
    end
  endtask

  // SYNC PHASE WITH A CALIBRATED TABLE
  // Flat input under a jittering sync must give a flat corrected trace. The
  // counts of the 32 phase classes are tested with a chi-square over all channels.
  task automatic case_sync_phase();
    config_t     settings = pattern_config(plusarg_int("sync_shots", 1200));
    longint      dwells[$];
    logic [31:0] value;
    int          shots = 4 * settings.dwell_shots;

    for (int channel = 0; channel < 8; channel++) begin
      settings.win_first[channel] = 8 + 4 * channel;
      settings.win_last[channel]  = 8 + 4 * channel;
    end
    lvds.clear();
    for (int shot = 0; shot < shots; shot++) begin
      longint sync = 58_300 + longint'($urandom_range(0, 2000));
      lvds.add(shot, 8, sync, SYNC_WIDTH);
      for (int channel = 0; channel < 8; channel++) begin
        longint base = longint'(8 + 8 + 4 * channel + 4) * 8000 + longint'($urandom_range(0, 81_999));
        for (int hit = 0; hit < 8; hit++)
          lvds.add(shot, channel, base + 82_000 * hit, 2_000);
      end
    end

    // A finished batch becomes the active table at the next commit, which the
    // configuration below makes.
    start();
    for (int chain = 0; chain < 9; chain++) begin
      logic [31:0] address = (chain == 8) ? SYNC_BASE + CAL_BATCHES
                                          : channel_register(chain, CAL_BATCHES);
      realtime deadline_at = $realtime + 90.0 * MS;
      do begin
        host.read(address, value, "CAL_BATCHES");
        if (value == 0)
          #(1.0 * MS);
      end while (value == 0 && $realtime < deadline_at);
      if (value == 0) begin
        error($sformatf("chain %0d has finished no calibration batch after 90 ms", chain));
        return;
      end
    end
    note($sformatf("every chain has a calibration batch at %.1f ms", $realtime / MS));
    configure(settings);
    wait_dwells(2, 0, 12.0 * MS, dwells);
    check_flat(dwells[dwells.size() - 1]);
  endtask

  function automatic void check_flat(longint dwell_key);
    real chi_square = 0.0;
    int  classes = 0;
    for (int channel = 0; channel < 8; channel++) begin
      longint index = (dwell_key << 4) | longint'(channel);
      real    class_sum[32];
      real    mean = 0.0;
      // Whole periods inside the hit range, clear of its ends and the sync jitter.
      int     first = 8 * 32, last = 84 * 32;
      if (group_flags[index][1])
        error($sformatf("channel %0d still runs on the default table", channel));
      foreach (class_sum[phase])
        class_sum[phase] = 0.0;
      foreach (group_counts[index][bin])
        if (bin >= first && bin < last)
          class_sum[bin % 32] += group_counts[index][bin];
      foreach (class_sum[phase])
        mean += class_sum[phase] / 32.0;
      foreach (class_sum[phase])
        chi_square += (class_sum[phase] - mean) ** 2 / mean;
      classes += 31;
    end
    note($sformatf("phase classes: chi-square %.1f for %0d degrees of freedom", chi_square,
                   classes));
    if (chi_square > 1.5 * real'(classes))
      error($sformatf("corrected flat input is not flat: chi-square %.1f for %0d degrees",
                      chi_square, classes));
  endfunction

  // LINK HELD
  // Dwells of 64 us meet 1.15 ms of frames each, so every dwell must extend,
  // keep its window and data, and lose no frame.
  task automatic case_link_hold();
    config_t     settings = pattern_config(20);
    longint      dwells[$];
    int          extended = 0;
    logic [31:0] value;

    start();
    start_pattern();
    configure(settings);
    wait_dwells(4, 0, 12.0 * MS, dwells);
    foreach (dwells[index]) begin
      longint key = dwells[index] << 4;
      if (dwell_sequence(dwells[index]) != dwell_sequence(dwells[0]) + index)
        error($sformatf("complete dwell %0d follows dwell %0d", dwell_sequence(dwells[index]),
                        dwell_sequence(dwells[0]) + index - 1));
      if (group_triggers[key] > settings.dwell_shots)
        extended++;
    end
    if (extended == 0)
      error("no dwell was extended while the link was held");
    host.read(EXTENDED_DWELLS, value, "EXTENDED_DWELLS");
    if (value < extended)
      error($sformatf("EXTENDED_DWELLS reads %0d, %0d extended dwells were received", value,
                      extended));
    note($sformatf("%0d of %0d dwells extended, EXTENDED_DWELLS %0d", extended, dwells.size(),
                   value));
  endtask

  // CONNECTOR REFLECTION
  // Every other shot carries a burst of eight hits at the peak rate of one per
  // 64 ns, so each burst bin gets a count in every such shot.
  task automatic case_reflection_burst();
    config_t settings = pattern_config(300);
    longint  dwells[$];

    for (int channel = 0; channel < 8; channel++) begin
      settings.win_first[channel] = 12;
      settings.win_last[channel]  = 12;
    end
    lvds.clear();
    lvds.add_pattern(0, 8, SYNC_RISE, SYNC_WIDTH);
    lvds.add_pattern(1, 8, SYNC_RISE, SYNC_WIDTH);
    for (int channel = 0; channel < 8; channel++)
      for (int hit = 0; hit < 8; hit++)
        lvds.add_pattern(1, channel, SYNC_RISE + (12 + 10) * 8000 + 3_100 + 170 * channel
                         + 64_000 * hit, 2_000);

    start();
    configure(settings);
    wait_dwells(2, 0, 8.0 * MS, dwells);
    foreach (dwells[index])
      for (int channel = 0; channel < 8; channel++) begin
        longint key = (dwells[index] << 4) | longint'(channel);
        int     filled[$];
        foreach (group_counts[key][bin]) begin
          filled.push_back(bin);
          if (!near_count(group_counts[key][bin], real'(group_shots[key] / 2)) &&
              !near_count(group_counts[key][bin], real'((group_shots[key] + 1) / 2)))
            error($sformatf("burst dwell %0d channel %0d: bin %0d holds %.2f counts of %0d shots",
                            dwell_sequence(dwells[index]), channel, bin,
                            group_counts[key][bin], group_shots[key]));
        end
        if (filled.size() != 8) begin
          error($sformatf("burst dwell %0d channel %0d: %0d bins hold counts, expected 8",
                          dwell_sequence(dwells[index]), channel, filled.size()));
          continue;
        end
        filled.sort();
        for (int hit = 1; hit < 8; hit++)
          if (filled[hit] - filled[hit - 1] != 256)
            error($sformatf("burst dwell %0d channel %0d: bins %0d and %0d are not 64 ns apart",
                            dwell_sequence(dwells[index]), channel, filled[hit - 1], filled[hit]));
        if (group_counts[key][filled[0]] != group_counts[key][filled[7]])
          error($sformatf("burst dwell %0d channel %0d: first and last bin differ",
                          dwell_sequence(dwells[index]), channel));
      end
    for (int channel = 0; channel < 8; channel++)
      read_expect(channel_register(channel, DROPPED), 0, $sformatf("DROPPED%0d", channel));
  endtask

  // RESETS
  int reset_pulses[string];

  always @(posedge dut.rst_sample) reset_pulses["sample"] = reset_pulses["sample"] + 1;
  always @(posedge dut.rst_hist)   reset_pulses["hist"]   = reset_pulses["hist"] + 1;
  always @(posedge dut.rst_rx)     reset_pulses["rx"]     = reset_pulses["rx"] + 1;
  always @(posedge dut.rst_reg)    reset_pulses["reg"]    = reset_pulses["reg"] + 1;

  // Waits for the end of one domain's reset and makes the access of its first
  // cycle, hits on every detector for the data path and a request for the others.
  bit      access_done;

  task automatic access_after(string domain, logic [15:0] access_epoch,
                              logic [15:0] access_sequence);
    bytes_t frame = request_frame(OP_HEARTBEAT, access_epoch, access_sequence, 0, 0);
    bytes_t line = to_wire(frame);
    case (domain)
      "sample", "pll": begin @(negedge dut.rst_sample); lvds.pulse_all(2_000); end
      "hist":          begin @(negedge dut.rst_hist);   lvds.pulse_all(2_000); end
      "rx":            @(negedge dut.rst_rx);
      "reg":           @(negedge dut.rst_reg);
      default:         ;
    endcase
    void'(host.phy.send(line, 12));
    access_done = 1;
  endtask

  // One reset in mid-traffic. The RESET write is answered first, except that
  // a reset of clk_sample takes the reply FIFO with it. The access request is
  // executed once, or refused by epoch after a reset of clk_reg, and nothing
  // is answered twice.
  task automatic reset_domain(string domain);
    logic [15:0] old_epoch = host.epoch;
    logic [15:0] reset_sequence = host.last_sequence + 16'd1;
    logic [15:0] access_sequence = host.last_sequence + 16'd2;
    int          pulses_before[string];
    int          answers[int];
    reply_t      reply;
    realtime     deadline_at;
    int          bit_index;
    bit          refused;

    foreach (reset_pulses[name])
      pulses_before[name] = reset_pulses[name];
    bit_index = (domain == "sample") ? 0 : (domain == "hist") ? 1 : (domain == "rx") ? 2 : 3;
    refused = (domain == "reg" || domain == "pll");
    access_done = 0;
    host.lock.get(1);
    if (domain == "sample" || domain == "pll")
      host.restart_expected = 1;
    if (domain == "sample" || domain == "pll")
      host.phy.excused = 1;
    if (refused)
      host.epoch_high = old_epoch + 16'd1;
    fork
      access_after(domain, old_epoch, access_sequence);
    join_none
    if (domain == "pll") begin
      #(1.0 * US);
      ref_running = 0;
      #(5.0 * US);
      ref_running = 1;
    end else begin
      host.send_request(OP_WRITE, old_epoch, reset_sequence, RESET, 32'(1) << bit_index);
    end
    deadline_at = $realtime + 500.0 * US;
    while (!access_done && $realtime < deadline_at)
      #(1.0 * US);
    if (!access_done) begin
      error($sformatf("the %s reset was never seen to end", domain));
      host.lock.put(1);
      return;
    end
    note($sformatf("%s reset released, access made in its first cycle", domain));

    // Replies within 50 us of the access.
    deadline_at = $realtime + 50.0 * US;
    while ($realtime < deadline_at) begin
      #(1.0 * US);
      while (host.replies.size() != 0) begin
        reply = host.replies.pop_front();
        answers[reply.sequence_number] = answers.exists(reply.sequence_number) ?
                                         answers[reply.sequence_number] + 1 : 1;
        if (answers[reply.sequence_number] > 1)
          error($sformatf("request %0d answered twice: %s", reply.sequence_number,
                          hex(reply.raw)));
        if (reply.sequence_number == reset_sequence && domain != "pll") begin
          if (reply.status != STATUS_OK)
            error($sformatf("RESET write answered with status %0d", reply.status));
        end else if (reply.sequence_number == access_sequence) begin
          if (refused && (reply.status != STATUS_BAD_EPOCH || reply.data[15:0] != old_epoch + 16'd1))
            error($sformatf("request with the old epoch after the %s reset: %s, expected BAD_EPOCH with epoch %0d",
                            domain, hex(reply.raw), old_epoch + 16'd1));
          if (!refused && reply.status != STATUS_OK)
            error($sformatf("access after the %s reset: status %0d", domain, reply.status));
        end else begin
          error($sformatf("unexpected reply after the %s reset: %s", domain, hex(reply.raw)));
        end
      end
    end
    if (domain != "sample" && domain != "pll" && !answers.exists(reset_sequence))
      error("the RESET write was not answered");
    if (!answers.exists(access_sequence) && domain != "pll")
      error($sformatf("no reply to the request made as the %s reset ended", domain));
    if (!refused)
      host.last_sequence = access_sequence;
    host.phy.excused = 0;
    host.lock.put(1);

    foreach (reset_pulses[name]) begin
      int want = pulses_before.exists(name) ? pulses_before[name] : 0;
      bit hit = (name == domain) || (domain == "sample" && name == "hist") ||
                (domain == "pll" && name != "rx");
      if (reset_pulses[name] != want + (hit ? 1 : 0))
        error($sformatf("the %s reset pulsed %0d times during the %s reset", name,
                        reset_pulses[name] - want, domain));
    end
  endtask

  task automatic case_reset(string domain);
    config_t settings = pattern_config(400);
    int      resets = plusarg_int("resets", 2);
    int      after = plusarg_int("dwells_after", 1);
    longint  dwells[$];
    longint  last_complete;
    realtime at;

    start();
    start_pattern();
    configure(settings);
    wait_dwells(1, 0, 6.0 * MS, dwells);
    if (dwells.size() == 0)
      return;
    last_complete = dwell_sequence(dwells[0]);

    for (int round = 0; round < resets; round++) begin
      // Half the frames of the next dwell have left: hits and frames are in flight.
      wait_traces(host.traces.size() + 64, 3.0 * MS);
      at = $realtime;
      reset_domain(domain);

      // A reset of clk_reg loses the epoch and every register, so the host
      // opens again and restores its set. The data path keeps its own.
      if (domain == "reg" || domain == "pll") begin
        logic [15:0] old_epoch = host.epoch;
        host.retries_allowed = 1;
        host.open();
        host.retries_allowed = 0;
        host.retries = 0;
        if (host.epoch != old_epoch + 16'd1)
          error($sformatf("epoch %0d after the %s reset, expected %0d", host.epoch, domain,
                          old_epoch + 16'd1));
        host.epoch_high = host.epoch;
        configure(settings, 0);
      end

      wait_dwells(after, at, real'(after + 2) * dwell_time(settings) + 4.0 * MS, dwells);
      if (dwells.size() == 0)
        return;
      case (domain)
        // The sequence restarts at 0, and an empty dwell from a commit while
        // stopped may come first.
        "sample", "pll":
          for (longint earlier = 0; earlier < dwell_sequence(dwells[0]); earlier++)
            if (!empty_dwells.exists((dwells[0] & ~64'hF_FFFF_FFFF) | earlier))
              error($sformatf("first dwell after the %s reset has sequence %0d, and dwell %0d before it was not empty",
                              domain, dwell_sequence(dwells[0]), earlier));
        "hist":
          if (dwell_sequence(dwells[0]) < last_complete ||
              dwell_sequence(dwells[0]) > last_complete + 3)
            error($sformatf("first dwell after the hist reset is %0d, the last before was %0d",
                            dwell_sequence(dwells[0]), last_complete));
        default:
          ;
      endcase
      last_complete = dwell_sequence(dwells[dwells.size() - 1]);
      note($sformatf("round %0d: dwells %0d to %0d complete after the %s reset", round,
                     dwell_sequence(dwells[0]), last_complete, domain));
    end

    // Without a data-path reset, no dwell may be missing at all.
    if (domain == "rx" || domain == "reg")
      for (longint sequence_number = 0; sequence_number <= last_complete; sequence_number++)
        for (int channel = 0; channel < 8; channel++)
          if (!group_segments.exists(group_key(0, sequence_number, channel)) ||
              group_segments[group_key(0, sequence_number, channel)] != 16)
            error($sformatf("dwell %0d channel %0d is incomplete across the %s reset",
                            sequence_number, channel, domain));
  endtask

  // RECEIVE ERRORS
  // Each bad frame must go unanswered and be counted exactly once.
  task automatic expect_dropped(string name, bytes_t frame, bit good_fcs, int error_at,
                                int dropped, int bad_fcs);
    logic [31:0] seen_dropped, seen_bad_fcs;
    host.send_raw(frame, good_fcs, error_at);
    #(50.0 * US);
    if (host.replies.size() != 0)
      error($sformatf("%s was answered: %s", name, hex(host.replies[0].raw)));
    host.read(RX_DROPPED, seen_dropped, "RX_DROPPED");
    host.read(RX_BAD_FCS, seen_bad_fcs, "RX_BAD_FCS");
    if (dropped >= 0 && (seen_dropped != dropped || seen_bad_fcs != bad_fcs))
      error($sformatf("%s: RX_DROPPED %0d and RX_BAD_FCS %0d, expected %0d and %0d", name,
                      seen_dropped, seen_bad_fcs, dropped, bad_fcs));
    if (dropped < 0 && seen_dropped + seen_bad_fcs != 1)
      error($sformatf("%s: RX_DROPPED %0d and RX_BAD_FCS %0d, expected one in all", name,
                      seen_dropped, seen_bad_fcs));
  endtask

  task automatic case_bad_frames();
    config_t     settings = pattern_config(400);
    longint      dwells[$];
    logic [31:0] value;
    bytes_t      frame;
    int          answered;

    start();
    start_pattern();
    configure(settings);
    host.read(RX_DROPPED, value, "RX_DROPPED");
    host.read(RX_BAD_FCS, value, "RX_BAD_FCS");
    note($sformatf("RX_BAD_FCS %0d before the bad frames", value));

    frame = request_frame(OP_WRITE, host.epoch, host.last_sequence + 16'd1, HEARTBEAT_MS, 77);
    expect_dropped("a request with a bad FCS", frame, 0, -1, 0, 1);
    read_expect(HEARTBEAT_MS, 100, "HEARTBEAT_MS after the bad FCS");

    frame = request_frame(OP_WRITE, host.epoch, host.last_sequence + 16'd1, HEARTBEAT_MS, 78);
    frame = slice(frame, 0, 58);
    expect_dropped("a runt of 62 bytes", frame, 1, -1, 1, 0);

    frame = request_frame(OP_WRITE, host.epoch, host.last_sequence + 16'd1, HEARTBEAT_MS, 79,
                          48'h024F_5444_0002);
    expect_dropped("a request for another MAC", frame, 1, -1, 1, 0);

    frame = arp_request_frame(32'hC0A8_0A09);
    expect_dropped("an ARP request for another address", frame, 1, -1, 1, 0);

    frame = request_frame(OP_WRITE, host.epoch, host.last_sequence + 16'd1, HEARTBEAT_MS, 80);
    expect_dropped("a request with a receive error", frame, 1, 30, -1, -1);
    read_expect(HEARTBEAT_MS, 100, "HEARTBEAT_MS after the dropped requests");

    answered = host.arp_replies.size();
    host.arp_request(HEAD_IP);
    #(50.0 * US);
    if (host.arp_replies.size() != answered + 1)
      error("the ARP request for the head's address was not answered once");
    read_expect(RX_DROPPED, 0, "RX_DROPPED after the ARP request");

    host.write(HEARTBEAT_MS, 81, "HEARTBEAT_MS");
    read_expect(HEARTBEAT_MS, 81, "HEARTBEAT_MS");
    host.write(HEARTBEAT_MS, 100, "HEARTBEAT_MS");
    wait_dwells(1, $realtime, 2.0 * dwell_time(settings) + 3.0 * MS, dwells);
  endtask

  // REQUEST REPLAY
  // The data of a reply to a write is not checked, because a write has no read data.
  task automatic expect_status(string name, reply_t reply, logic [7:0] status, logic [31:0] data,
                               bit check_data = 1);
    if (!reply.valid)
      error({name, ": no reply"});
    else if (reply.status != status || (check_data && reply.data != data))
      error($sformatf("%s: status %0d data %0d, expected %0d and %0d", name, reply.status,
                      reply.data, status, data));
  endtask

  task automatic case_requests_replay();
    config_t     settings = pattern_config(400);
    longint      dwells[$];
    reply_t      first, again, other;
    logic [15:0] next;
    longint      shot_mark, shots_since;

    start();
    start_pattern();
    configure(settings);
    #(200.0 * US);
    host.lock.get(1);

    // A repeated request gets the stored reply byte for byte.
    next = host.last_sequence + 16'd1;
    host.exchange(OP_READ, host.epoch, next, channel_register(0, HITS), 0, first);
    shot_mark = lvds.shot;
    #(100.0 * US);
    host.exchange(OP_READ, host.epoch, next, channel_register(0, HITS), 0, again);
    if (!first.valid || !again.valid || first_difference(first.raw, again.raw) >= 0)
      error($sformatf("repeated read-to-clear: %s then %s", hex(first.raw), hex(again.raw)));
    host.last_sequence = next;

    // The retry did not clear the counter a second time: it holds four hits
    // for every shot since the first read.
    next = host.last_sequence + 16'd1;
    host.exchange(OP_READ, host.epoch, next, channel_register(0, HITS), 0, other);
    shots_since = lvds.shot - shot_mark;
    if (!other.valid || other.status != STATUS_OK ||
        longint'(other.data) < 4 * shots_since - 8 || longint'(other.data) > 4 * shots_since + 8)
      error($sformatf("HITS0 reads %0d after a replayed read, expected about %0d", other.data,
                      4 * shots_since));
    host.last_sequence = next;

    // A request lost on the way is resent with its sequence and executed once.
    next = host.last_sequence + 16'd1;
    #(host.reply_timeout);
    host.exchange(OP_WRITE, host.epoch, next, HEARTBEAT_MS, 90, first);
    expect_status("resent write", first, STATUS_OK, 0, 0);
    host.last_sequence = next;

    // A read-to-clear retried after a heartbeat is refused.
    next = host.last_sequence + 16'd1;
    host.exchange(OP_READ, host.epoch, next, channel_register(1, HITS), 0, first);
    shot_mark = lvds.shot;
    host.exchange(OP_HEARTBEAT, host.epoch, next + 16'd1, 0, 0, other);
    expect_status("heartbeat", other, STATUS_OK, 0);
    #(50.0 * US);
    host.exchange(OP_READ, host.epoch, next, channel_register(1, HITS), 0, again);
    expect_status("read-to-clear retried after a heartbeat", again, STATUS_BAD_SEQUENCE,
                  32'(next + 16'd1));
    host.last_sequence = next + 16'd1;
    next = host.last_sequence + 16'd1;
    host.exchange(OP_READ, host.epoch, next, channel_register(1, HITS), 0, other);
    shots_since = lvds.shot - shot_mark;
    if (!other.valid || longint'(other.data) < 4 * shots_since - 8 ||
        longint'(other.data) > 4 * shots_since + 8)
      error($sformatf("HITS1 reads %0d after a refused retry, expected about %0d", other.data,
                      4 * shots_since));
    host.last_sequence = next;

    // Refusals.
    next = host.last_sequence + 16'd1;
    host.exchange(OP_HEARTBEAT, host.epoch, next + 16'd1, 0, 0, other);
    expect_status("sequence ahead", other, STATUS_BAD_SEQUENCE, 32'(host.last_sequence));
    host.exchange(OP_HEARTBEAT, host.epoch + 16'd1, next, 0, 0, other);
    expect_status("wrong epoch", other, STATUS_BAD_EPOCH, 32'(host.epoch));
    host.exchange(8'd9, host.epoch, next, 0, 0, other);
    expect_status("unknown opcode", other, STATUS_BAD_OPCODE, 0);
    host.last_sequence = next;
    next = host.last_sequence + 16'd1;
    host.exchange(OP_READ, host.epoch, next, 32'h0F00, 0, other);
    expect_status("no register", other, STATUS_BAD_ADDRESS, 0);
    host.last_sequence = next;

    // A second commit while the first waits for a dwell boundary is busy.
    next = host.last_sequence + 16'd1;
    host.exchange(OP_WRITE, host.epoch, next, COMMIT, 1, first);
    expect_status("commit", first, STATUS_OK, 0, 0);
    host.exchange(OP_WRITE, host.epoch, next + 16'd1, COMMIT, 1, other);
    expect_status("second commit", other, STATUS_BUSY, 0, 0);
    host.last_sequence = next + 16'd1;

    // Opens are harmless to repeat.
    host.exchange(OP_OPEN, 16'd0, 16'd500, 0, 0, first);
    host.exchange(OP_OPEN, 16'd0, 16'd500, 0, 0, again);
    expect_status("open", first, STATUS_OK, 32'(host.epoch));
    expect_status("repeated open", again, STATUS_OK, 32'(host.epoch));
    host.last_sequence = 16'd500;
    host.lock.put(1);

    host.write(HEARTBEAT_MS, 100, "HEARTBEAT_MS");
    wait_dwells(1, $realtime, 2.0 * dwell_time(settings) + 3.0 * MS, dwells);
  endtask

  // WATCHDOG
  task automatic case_watchdog_healthy();
    config_t     settings = pattern_config(400);
    realtime     span = real'(plusarg_int("healthy_ms", 2)) * MS;
    realtime     started;
    longint      triggers;
    logic [31:0] value;

    start();
    start_pattern();
    configure(settings);
    host.keepalive = 1;
    #(50.0 * US);
    if (!laser_en)
      error("laser_en is low after the head was armed");
    started = $realtime;
    triggers = trigger_count;
    #(span);
    if (laser_off_at > started)
      error($sformatf("laser_en dropped at %.3f us with a healthy reference", laser_off_at / US));
    if (real'(trigger_count - triggers) < span / (real'(settings.trig_period) * CYCLE) - 2.0)
      error($sformatf("%0d triggers in %.1f ms", trigger_count - triggers, span / MS));
    read_expect(FAULT, 0, "FAULT");
    host.read(STATUS, value, "STATUS");
    if (value[1] || !value[2] || !value[3])
      error($sformatf("STATUS %08x after a healthy run", value));
    note($sformatf("%.1f ms with a healthy reference, %0d triggers, no fault", span / MS,
                   trigger_count - triggers));
  endtask

  task automatic rearm(config_t settings, string cause);
    host.heartbeat();
    #(20.0 * US);
    if (outputs_active())
      error($sformatf("%s: a heartbeat cleared the fault", cause));
    configure(settings, 0);
    #(20.0 * US);
    if (!laser_en)
      error($sformatf("%s: laser_en stays low after re-arming with the cause gone", cause));
  endtask

  task automatic case_watchdog_reference();
    config_t     settings = pattern_config(400);
    realtime     stopped;
    logic [31:0] value;

    start();
    start_pattern();
    configure(settings);
    #(50.0 * US);
    if (!laser_en)
      error("laser_en is low after the head was armed");

    @(posedge clk_ref);
    host.phy.excused = 1;
    ref_running = 0;
    stopped = $realtime;
    expect_outputs_off(stopped, stopped + 1.0 * US, 20.0 * US, "reference stopped");

    ref_running = 1;
    #(100.0 * US);
    host.phy.excused = 0;
    host.retries_allowed = 1;
    host.open();
    host.retries_allowed = 0;
    host.retries = 0;
    host.epoch_high = host.epoch;
    host.read(FAULT, value, "FAULT");
    // The PLL drops LOCK within two reference periods, so lock lost comes
    // first and disarms the watchdog before the reference count runs out.
    if (!value[0] && !value[1])
      error($sformatf("FAULT %08x after the reference stopped, expected lock or reference lost",
                      value));
    if (outputs_active())
      error("outputs came back before the host re-armed");
    rearm(settings, "reference stopped");
    expect_clear_releases(2);
  endtask

  task automatic case_watchdog_heartbeat();
    config_t     settings = pattern_config(400);
    realtime     executed;
    logic [31:0] value;

    start();
    start_pattern();
    configure(settings);
    host.write(HEARTBEAT_MS, 2, "HEARTBEAT_MS");
    executed = host.last_reply_at;
    #(host.last_request_end + 1.0 * MS - 1.0 * US - $realtime);
    if (!laser_en || laser_off_at > executed)
      error("the heartbeat lapsed before its timeout");
    expect_outputs_off(executed, executed + 2.0 * MS + 1.0 * US, 20.0 * US, "heartbeat lapsed");
    host.read(FAULT, value, "FAULT");
    if (!value[2])
      error($sformatf("FAULT %08x after the heartbeat lapsed", value));
    host.write(HEARTBEAT_MS, 100, "HEARTBEAT_MS");
    rearm(settings, "heartbeat lapsed");
    expect_clear_releases(2);
  endtask


  // CONTROL BLOCK
  // Board-part figures shortened for simulation: the flash erases a sector in
  // 400 us and programs a page in 60 us. The head polls WIP, so only the run
  // time changes.
  initial begin
    flash.erase_time   = 400.0 * US;
    flash.program_time = 60.0 * US;
  end

  localparam logic [31:0] FLASH_ERASE   = 32'h1;
  localparam logic [31:0] FLASH_PROGRAM = 32'h2;
  localparam logic [31:0] FLASH_READ    = 32'h4;
  localparam logic [31:0] FLASH_VERIFY  = 32'h8;

  localparam int FLASH_KIND_ERASE   = 0;   // order of the flash model's operation kinds
  localparam int FLASH_KIND_PROGRAM = 1;

  task automatic expect_request(logic [7:0] opcode, logic [31:0] address, logic [31:0] data,
                                logic [7:0] want, string name, output reply_t reply);
    host.request(opcode, address, data, reply);
    if (!reply.valid)
      error({name, ": no reply"});
    else if (reply.status != want)
      error($sformatf("%s: status %0d, expected %0d", name, reply.status, want));
  endtask

  // Reads until (value & mask) == want, one read every `spacing`.
  task automatic wait_register(logic [31:0] address, logic [31:0] mask, logic [31:0] want,
                               realtime spacing, realtime timeout, string name,
                               output logic [31:0] value);
    realtime deadline_at = $realtime + timeout;
    forever begin
      host.read(address, value, name);
      if ((value & mask) == want)
        return;
      if ($realtime > deadline_at) begin
        error($sformatf("%s = %08x never reached %08x under mask %08x within %.1f us", name, value,
                        want, mask, timeout / US));
        return;
      end
      #(spacing);
    end
  endtask

  // Requests sent back to back on the wire, from the given sequence on, and
  // their replies in order. An open carries epoch 0. The caller holds the
  // host lock and updates the host's state.
  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] address;
    logic [31:0] data;
  } burst_item_t;

  function automatic burst_item_t burst_item(logic [7:0] opcode, logic [31:0] address,
                                             logic [31:0] data);
    burst_item_t item;
    item.opcode  = opcode;
    item.address = address;
    item.data    = data;
    return item;
  endfunction

  task automatic send_burst(burst_item_t items[$], logic [15:0] burst_epoch,
                            logic [15:0] first_sequence, output reply_t replies[$],
                            output realtime ends[$], input int gap = 12);
    longint marks[$];
    reply_t reply;
    bit     got;
    foreach (items[index]) begin
      bytes_t frame = request_frame(items[index].opcode,
                                    items[index].opcode == OP_OPEN ? 16'd0 : burst_epoch,
                                    first_sequence + 16'(index), items[index].address,
                                    items[index].data);
      bytes_t line = to_wire(frame);
      marks.push_back(host.phy.send(line, gap));
    end
    replies.delete();
    ends.delete();
    foreach (marks[index]) begin
      host.phy.wait_sent(marks[index]);
      ends.push_back($realtime);
    end
    foreach (items[index]) begin
      host.wait_reply(200.0 * US, reply, got);
      if (!got) begin
        error($sformatf("no reply to request %0d of a burst (address %04x)", index,
                        items[index].address));
        reply.valid = 0;
      end else begin
        host.check_echo(reply, items[index].opcode, first_sequence + 16'(index),
                        items[index].address);
      end
      replies.push_back(reply);
    end
  endtask

  // Model counters at the end of start-up. The PHY model counts the power-up
  // level of eth_rst_n as a short reset, so every model is judged from here on.
  int dac_violations_base, sensor_violations_base, phy_violations_base, flash_violations_base;

  function automatic int dac_violations();
    return dac_rising ? dac_bias_rising.violations + dac_threshold_rising.violations
                      : dac_bias.violations + dac_threshold.violations;
  endfunction

  function automatic void mark_models();
    dac_violations_base    = dac_violations();
    sensor_violations_base = sensor0.violations + sensor1.violations;
    phy_violations_base    = phy_management.violations;
    flash_violations_base  = flash.violations;
  endfunction

  function automatic void check_models(string where, bit dacs, bit sensors, bit phy, bit flash_part);
    if (dacs && dac_violations() != dac_violations_base)
      error($sformatf("%s: %0d timing or frame errors in the DAC models", where,
                      dac_violations() - dac_violations_base));
    if (sensors && sensor0.violations + sensor1.violations != sensor_violations_base)
      error($sformatf("%s: %0d timing errors in the sensor models", where,
                      sensor0.violations + sensor1.violations - sensor_violations_base));
    if (phy && phy_management.violations != phy_violations_base)
      error($sformatf("%s: %0d timing or frame errors in the PHY management model", where,
                      phy_management.violations - phy_violations_base));
    if (flash_part && flash.violations != flash_violations_base)
      error($sformatf("%s: %0d timing or command errors in the flash model", where,
                      flash.violations - flash_violations_base));
  endfunction

  // Timing or frame errors of the board-part models, counted from time 0.
  // Only the DAC pair that the case picks sees the selects.
  function automatic void note_models();
    int counts[5] = '{dac_violations(),
                      sensor0.violations + sensor1.violations, phy_management.violations,
                      flash.violations, host.phy.frames_lost};
    if (counts.sum() != 0)
      note($sformatf("model errors: DAC %0d, sensors %0d, PHY management %0d, flash %0d; %0d frames lost to the link",
                     counts[0], counts[1], counts[2], counts[3], counts[4]));
  endfunction

  // FLASH
  // Content that must survive: a few bytes of the golden image, its last
  // page, the free area, the jump data, and two sectors of the old field image.
  function automatic logic [7:0] preload_value(int address);
    return 8'((address * 7 + (address >> 8) * 13 + 3) & 8'h7F);
  endfunction

  function automatic void preload_flash();
    int starts[$] = '{32'h000000, 32'h010000, 32'h3FFF00, 32'h400000, 32'h5F8000, 32'h7F0000,
                      32'h7FFF00, 32'h800000, 32'hA00000, 32'hFF0000, 32'hFFFF00};
    foreach (starts[index])
      for (int offset = 0; offset < 256; offset++)
        flash.poke(starts[index] + offset, preload_value(starts[index] + offset));
  endfunction

  function automatic bytes_t test_page(int seed);
    bytes_t page;
    for (int index = 0; index < 256; index++)
      page.push_back(8'(index * 37 + seed * 101 + (index >> 3) * seed));
    return page;
  endfunction

  task automatic load_buffer(bytes_t page);
    for (int word = 0; word < 64; word++)
      host.write(FLASH_BUFFER + 32'(4 * word), 32'(get(page, 4 * word, 4)), "FLASH_BUFFER");
  endtask

  task automatic read_buffer(output bytes_t page);
    logic [31:0] value;
    page.delete();
    for (int word = 0; word < 64; word++) begin
      host.read(FLASH_BUFFER + 32'(4 * word), value, "FLASH_BUFFER");
      for (int index = 3; index >= 0; index--)
        page.push_back(value[8 * index +: 8]);
    end
  endtask

  task automatic flash_wait(string name, realtime timeout, output logic [31:0] status);
    wait_register(FLASH_STATUS, 32'h1, 32'h0, 10.0 * US, timeout, name, status);
  endtask

  // One command to its end: it must be taken, finish, and not give up a poll.
  task automatic flash_run(logic [31:0] command, logic [23:0] address, string name,
                           realtime timeout, output logic [31:0] status);
    reply_t reply;
    host.write(FLASH_ADDRESS, 32'(address), "FLASH_ADDRESS");
    expect_request(OP_WRITE, FLASH_COMMAND, command, STATUS_OK, name, reply);
    flash_wait(name, timeout, status);
    if (!status[1])
      error($sformatf("%s at %06x: FLASH_STATUS %08x, done not set", name, address, status));
    if (status[3])
      error($sformatf("%s at %06x: FLASH_STATUS %08x, a poll gave up", name, address, status));
  endtask

  function automatic int page_differences(bytes_t page, int address);
    int differences = 0;
    foreach (page[index])
      if (flash.peek(address + index) !== page[index])
        differences++;
    return differences;
  endfunction

  int      wp_rises = 0;
  realtime flash_idle_at[$];          // WIP cleared in the flash model
  realtime reconfig_falls[$];
  realtime reconfig_rises[$];

  always @(posedge flash_wp_n) wp_rises++;
  always @(flash.operation_done) flash_idle_at.push_back($realtime);
  always @(negedge reconfig_n) if ($realtime > 1.0 * US) reconfig_falls.push_back($realtime);
  always @(posedge reconfig_n) if ($realtime > 1.0 * US) reconfig_rises.push_back($realtime);

  // The fallback starts CONFIRM_SECONDS x CYCLES_PER_SECOND oscillator cycles
  // after configuration. The oscillator's offset moves this by 0.2 us at most.
  function automatic realtime boot_due();
    return real'(BOOT_SECONDS) * real'(BOOT_CYCLES_PER_SECOND) * 1.0e12 / CAL_FREQUENCY;
  endfunction

  function automatic bit boot_timer_ready();
    if (!BOOT_TIMER_SHORT)
      error("otdr_top has no CONFIRM_SECONDS and CYCLES_PER_SECOND parameters, so the 60 s confirmation time cannot be shortened");
    return BOOT_TIMER_SHORT;
  endfunction

  // BOOT CONFIRMED IN TIME
  // A field image is written and confirmed before the time runs out, so no
  // fallback erase comes and reconfig_n stays high.
  task automatic case_boot_confirm_in_time();
    realtime     due = boot_due();
    bytes_t      pages[2], back;
    logic [31:0] status, value, frozen;
    longint      golden, free_area;
    int          erased;
    reply_t      reply;

    if (!boot_timer_ready())
      return;
    preload_flash();
    golden = flash.signature(32'h400000, 32'h7FFFFF);
    free_area = flash.signature(32'h800000, 32'hFFFFFF);
    start();
    mark_models();
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value[2:0] != 3'b001 || value[31:16] == 0 || value[31:16] > BOOT_SECONDS)
      error($sformatf("BOOT_STATUS %08x at start-up, expected a waiting field image with 1 to %0d s left",
                      value, BOOT_SECONDS));

    // Image: erase, program and verify two pages, read them back.
    flash_run(FLASH_ERASE, 24'h000000, "erase", 2.0 * MS, status);
    erased = flash.stored_bytes(32'h000000, 32'h00FFFF);
    if (erased != 0)
      error($sformatf("%0d bytes of the first field sector survived its erase", erased));
    for (int index = 0; index < 2; index++) begin
      logic [23:0] address = 24'(256 * index);
      pages[index] = test_page(index + 1);
      load_buffer(pages[index]);
      flash_run(FLASH_PROGRAM, address, "program", 1.0 * MS, status);
      flash_run(FLASH_VERIFY, address, "verify", 1.0 * MS, status);
      if (status[2])
        error($sformatf("verify of page %06x found a difference", address));
      if (page_differences(pages[index], int'(address)) != 0)
        error($sformatf("page %06x differs from the buffer in %0d bytes of the flash model", address,
                        page_differences(pages[index], int'(address))));
    end
    for (int index = 0; index < 2; index++) begin
      logic [23:0] address = 24'(256 * index);
      int          differences = 0;
      flash_run(FLASH_READ, address, "read", 1.0 * MS, status);
      read_buffer(back);
      foreach (back[byte_index])
        if (back[byte_index] != pages[index][byte_index])
          differences++;
      if (differences != 0)
        error($sformatf("page %06x read back with %0d bytes wrong", address, differences));
    end

    // A verify against a changed buffer must see the change.
    host.write(FLASH_BUFFER + 32'd68, ~32'(get(pages[1], 68, 4)), "FLASH_BUFFER");
    flash_run(FLASH_VERIFY, 24'h000100, "verify of a changed buffer", 1.0 * MS, status);
    if (!status[2])
      error("verify against a changed buffer word found no difference");

    // Confirmation, with the seconds frozen from then on.
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value[2:0] != 3'b001 || value[31:16] == 0 || value[31:16] >= BOOT_SECONDS)
      error($sformatf("BOOT_STATUS %08x before the confirmation", value));
    if ($realtime > due - 0.5 * MS)
      error($sformatf("the image took until %.3f ms, too close to the fallback at %.3f ms",
                      $realtime / MS, due / MS));
    note($sformatf("image written, confirming at %.3f ms with %0d s left, fallback due at %.3f ms",
                   $realtime / MS, value[31:16], due / MS));
    host.write(BOOT_CONFIRM, 1, "BOOT_CONFIRM");
    host.read(BOOT_STATUS, frozen, "BOOT_STATUS");
    if (frozen[2:0] != 3'b011)
      error($sformatf("BOOT_STATUS %08x after the confirmation", frozen));
    while ($realtime < due + flash.erase_time + 0.5 * MS) begin
      #(1.0 * MS);
      host.read(BOOT_STATUS, value, "BOOT_STATUS");
      if (value != frozen) begin
        error($sformatf("BOOT_STATUS %08x at %.3f ms, %08x after the confirmation", value,
                        $realtime / MS, frozen));
        break;
      end
    end
    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_OK, "second confirmation", reply);
    flash_run(FLASH_READ, 24'h000000, "read after the due time", 1.0 * MS, status);

    if (reconfig_falls.size() != 0)
      error($sformatf("reconfig_n fell at %.3f ms after a confirmation in time",
                      reconfig_falls[0] / MS));
    if (flash.operations.size() != 3)
      error($sformatf("%0d erases and programs in the flash model, the host made 3",
                      flash.operations.size()));
    if (flash.signature(32'h400000, 32'h7FFFFF) != golden)
      error("the golden image changed");
    if (flash.signature(32'h800000, 32'hFFFFFF) != free_area)
      error("the free area or the jump data changed");
    check_models("boot confirmed in time", 0, 0, 0, 1);
    note($sformatf("%0d flash operations, reconfig_n high throughout, BOOT_STATUS %08x",
                   flash.operations.size(), frozen));
  endtask

  // BOOT FALLBACK
  // An image left unconfirmed erases the first field sector and pulses
  // reconfig_n once. A confirmation after the fallback started is refused.
  task automatic case_boot_fallback();
    realtime     due = boot_due();
    realtime     erase_at, erase_end, fall, rise, deadline_at;
    logic [31:0] value;
    int          seconds;
    int          kept;
    longint      golden, free_area;
    reply_t      reply;

    if (!boot_timer_ready())
      return;
    preload_flash();
    golden = flash.signature(32'h400000, 32'h7FFFFF);
    free_area = flash.signature(32'h800000, 32'hFFFFFF);
    kept = flash.stored_bytes(32'h010000, 32'h3FFFFF);
    start();
    mark_models();

    // The seconds count down.
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value[2:0] != 3'b001)
      error($sformatf("BOOT_STATUS %08x at start-up, expected a waiting field image", value));
    seconds = value[31:16];
    while ($realtime < due - 1.5 * MS) begin
      #(1.0 * MS);
      host.read(BOOT_STATUS, value, "BOOT_STATUS");
      if (value[2:0] != 3'b001 || value[31:16] > seconds || value[31:16] == 0)
        error($sformatf("BOOT_STATUS %08x at %.3f ms after %0d s left", value, $realtime / MS,
                        seconds));
      seconds = value[31:16];
    end
    if (seconds > 2)
      error($sformatf("%0d s left %.3f ms before the fallback", seconds, (due - $realtime) / MS));

    // The fallback erase.
    deadline_at = due + 200.0 * US;
    while (flash.operations.size() == 0 && $realtime < deadline_at)
      #(1.0 * US);
    if (flash.operations.size() == 0) begin
      error($sformatf("no fallback erase within 200 us of the due time %.3f ms (flash selects %0d)",
                      due / MS, flash.selects));
      return;
    end
    erase_at = flash.operations[0].taken;
    if (int'(flash.operations[0].kind) != FLASH_KIND_ERASE || flash.operations[0].address != 24'h000000 ||
        !flash.operations[0].wp_n)
      error($sformatf("first flash operation is kind %0d at %06x with wp_n %0d, expected the erase of 0x000000",
                      flash.operations[0].kind, flash.operations[0].address,
                      flash.operations[0].wp_n));
    if (erase_at < due - 2.0 * US || erase_at > due + 60.0 * US)
      error($sformatf("fallback erase taken %.3f us after the due time", (erase_at - due) / US));
    note($sformatf("fallback erase taken %.3f us after the due time of %.3f ms",
                   (erase_at - due) / US, due / MS));

    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_BUSY, "confirmation during the fallback erase",
                   reply);
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value != 32'h0000_0005)
      error($sformatf("BOOT_STATUS %08x during the fallback, expected 00000005", value));
    expect_request(OP_WRITE, FLASH_COMMAND, FLASH_READ, STATUS_BUSY,
                   "flash read during the fallback erase", reply);

    // reconfig_n falls once the erase has ended.
    deadline_at = erase_at + flash.erase_time + 100.0 * US;
    while ((reconfig_falls.size() == 0 || reconfig_rises.size() == 0) && $realtime < deadline_at)
      #(1.0 * US);
    if (reconfig_falls.size() == 0 || reconfig_rises.size() == 0 || flash_idle_at.size() == 0) begin
      error($sformatf("no reconfig_n pulse within %.1f us of the erase (%0d falls, flash idle %0d times)",
                      (deadline_at - erase_at) / US, reconfig_falls.size(), flash_idle_at.size()));
      return;
    end
    erase_end = flash_idle_at[0];
    fall = reconfig_falls[0];
    rise = reconfig_rises[0];
    note($sformatf("erase ended %.3f us after it was taken, reconfig_n fell %.3f us later, low for %.3f us",
                   (erase_end - erase_at) / US, (fall - erase_end) / US, (rise - fall) / US));
    if (fall < erase_end || fall - erase_end > 10.0 * US)
      error($sformatf("reconfig_n fell %.3f us after the erase ended", (fall - erase_end) / US));
    if (rise - fall < 1.0 * US)
      error($sformatf("reconfig_n low for only %.3f us", (rise - fall) / US));
    if (rise - fall < 1.95 * US || rise - fall > 2.12 * US)
      error($sformatf("reconfig_n low for %.3f us, the specification gives 2.03 us", (rise - fall) / US));

    // Nothing further: one pulse, one erase, and the confirmation still refused.
    #(1.0 * MS);
    if (reconfig_falls.size() != 1)
      error($sformatf("reconfig_n fell %0d times", reconfig_falls.size()));
    if (reconfig_n !== 1'b1)
      error("reconfig_n is not high after the pulse");
    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_BUSY, "confirmation after the pulse", reply);
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value != 32'h0000_0005)
      error($sformatf("BOOT_STATUS %08x after the pulse, expected 00000005", value));
    if (flash.operations.size() != 1)
      error($sformatf("%0d flash operations, expected the single fallback erase",
                      flash.operations.size()));
    if (flash.stored_bytes(32'h000000, 32'h00FFFF) != 0)
      error("the first field sector still holds data");
    if (flash.stored_bytes(32'h010000, 32'h3FFFFF) != kept)
      error("the field region beyond its first sector changed");
    if (flash.signature(32'h400000, 32'h7FFFFF) != golden)
      error("the golden image changed");
    if (flash.signature(32'h800000, 32'hFFFFFF) != free_area)
      error("the free area or the jump data changed");
    check_models("boot fallback", 0, 0, 0, 1);
  endtask

  // GOLDEN REGION
  // Erase and program commands that touch anything outside the field region
  // are refused before a frame reaches the flash.
  typedef struct {
    logic [31:0] command;
    logic [23:0] address;
    string       name;
  } flash_attempt_t;

  function automatic flash_attempt_t attempt(logic [31:0] command, logic [23:0] address,
                                             string name);
    flash_attempt_t item;
    item.command = command;
    item.address = address;
    item.name    = name;
    return item;
  endfunction

  task automatic case_flash_golden_refused();
    flash_attempt_t attempts[$];
    logic [31:0]    value, status;
    longint         golden, free_area;
    int             selects, rises, operations;
    reply_t         reply;
    bytes_t         back;

    attempts.push_back(attempt(FLASH_ERASE, 24'h400000, "erase of the first golden sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'h5F8000, "erase inside the golden image"));
    attempts.push_back(attempt(FLASH_ERASE, 24'h7F0000, "erase of the last golden sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'h7FFFFF, "erase named by the last golden byte"));
    attempts.push_back(attempt(FLASH_ERASE, 24'h800000, "erase of the first free sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'hA00000, "erase inside the free area"));
    attempts.push_back(attempt(FLASH_ERASE, 24'hFF0000, "erase of the last sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'hFFFFFF, "erase named by the last byte"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'h400000, "program of the first golden page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'h7FFF00, "program of the last golden page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'h7FFFFF, "program named by the last golden byte"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'h800000, "program of the first free page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'hFFFF00, "program of the last page"));
    attempts.push_back(attempt(FLASH_ERASE | FLASH_PROGRAM, 24'h000000, "two command bits"));
    attempts.push_back(attempt(32'h0, 24'h000000, "no command bit"));

    preload_flash();
    golden = flash.signature(32'h400000, 32'h7FFFFF);
    free_area = flash.signature(32'h800000, 32'hFFFFFF);
    start();
    mark_models();
    host.write(BOOT_CONFIRM, 1, "BOOT_CONFIRM");

    foreach (attempts[index]) begin
      selects = flash.selects;
      rises = wp_rises;
      operations = flash.operations.size();
      host.write(FLASH_ADDRESS, 32'(attempts[index].address), "FLASH_ADDRESS");
      host.read(FLASH_ADDRESS, value, "FLASH_ADDRESS");
      if (value != 32'(attempts[index].address))
        error($sformatf("FLASH_ADDRESS reads %08x after writing %06x", value,
                        attempts[index].address));
      expect_request(OP_WRITE, FLASH_COMMAND, attempts[index].command, STATUS_BAD_ADDRESS,
                     attempts[index].name, reply);
      #(20.0 * US);
      host.read(FLASH_STATUS, status, "FLASH_STATUS");
      if (flash.selects != selects || wp_rises != rises || flash.operations.size() != operations ||
          status[0])
        error($sformatf("%s at %06x: %0d flash selects, %0d wp_n rises, FLASH_STATUS %08x",
                        attempts[index].name, attempts[index].address, flash.selects - selects,
                        wp_rises - rises, status));
    end
    note($sformatf("%0d refused commands, flash selected %0d times in all", attempts.size(),
                   flash.selects));

    // Reads may name the golden image, and the field region is still writable.
    selects = flash.selects;
    flash_run(FLASH_READ, 24'h400000, "read of the golden image", 1.0 * MS, status);
    read_buffer(back);
    foreach (back[index])
      if (back[index] != flash.peek(32'h400000 + index)) begin
        error($sformatf("golden byte %0d read as %02x, the flash holds %02x", index, back[index],
                        flash.peek(32'h400000 + index)));
        break;
      end
    rises = wp_rises;
    flash_run(FLASH_ERASE, 24'h3F0000, "erase of the last field sector", 2.0 * MS, status);
    flash_run(FLASH_PROGRAM, 24'h3FFF00, "program of the last field page", 1.0 * MS, status);
    if (flash.selects == selects || wp_rises != rises + 2)
      error($sformatf("field commands: %0d flash selects and %0d wp_n rises",
                      flash.selects - selects, wp_rises - rises));
    if (flash.operations.size() != 2 || int'(flash.operations[0].kind) != FLASH_KIND_ERASE ||
        flash.operations[0].address != 24'h3F0000 || int'(flash.operations[1].kind) != FLASH_KIND_PROGRAM ||
        flash.operations[1].address != 24'h3FFF00)
      error($sformatf("%0d flash operations after the field erase and program",
                      flash.operations.size()));

    if (flash.signature(32'h400000, 32'h7FFFFF) != golden || flash.writes_touching(32'h400000, 32'h7FFFFF) != 0)
      error("the golden image changed");
    if (flash.signature(32'h800000, 32'hFFFFFF) != free_area ||
        flash.writes_touching(32'h800000, 32'hFFFFFF) != 0)
      error("the free area or the jump data changed");
    if (flash.refused != 0)
      error($sformatf("the flash model refused %0d writing commands", flash.refused));
    check_models("golden region", 0, 0, 0, 1);
  endtask

  // FLASH MAP
  // The golden-image cases take every flash address from here. The device
  // reads the field image at 0, and the jump record sits in the last sector.
  localparam int SECTOR_BYTES = 32'h10000;
  localparam int PAGE_BYTES   = 256;
  localparam int FIELD_FIRST  = 32'h000000;
  localparam int FIELD_LAST   = 32'h3FFFFF;
  localparam int GOLDEN_FIRST = 32'h400000;
  localparam int GOLDEN_LAST  = 32'h7FFFFF;
  localparam int JUMP_FIRST   = 32'hFF0000;
  localparam int JUMP_LAST    = 32'hFFFFFF;

  function automatic int middle_page(int first, int last);
    return ((first + last) / 2) & ~(PAGE_BYTES - 1);
  endfunction

  function automatic int last_page(int last);
    return last & ~(PAGE_BYTES - 1);
  endfunction

  // The first, a middle and the last page of the golden image and of the
  // jump data, and an old field image in both halves of its first sector,
  // in its second sector and in its last page.
  function automatic void preload_map();
    int starts[$] = '{GOLDEN_FIRST, middle_page(GOLDEN_FIRST, GOLDEN_LAST), last_page(GOLDEN_LAST),
                      JUMP_FIRST, middle_page(JUMP_FIRST, JUMP_LAST), last_page(JUMP_LAST),
                      FIELD_FIRST, FIELD_FIRST + SECTOR_BYTES / 2, FIELD_FIRST + SECTOR_BYTES,
                      last_page(FIELD_LAST)};
    foreach (starts[index])
      for (int offset = 0; offset < PAGE_BYTES; offset++)
        flash.poke(starts[index] + offset, preload_value(starts[index] + offset));
  endfunction

  // Content outside the field region, taken before the case and compared after it.
  longint golden_signature, jump_signature, below_field_signature, above_field_signature;

  function automatic void take_signatures();
    golden_signature      = flash.signature(GOLDEN_FIRST, GOLDEN_LAST);
    jump_signature        = flash.signature(JUMP_FIRST, JUMP_LAST);
    below_field_signature = FIELD_FIRST == 0 ? 0 : flash.signature(0, FIELD_FIRST - 1);
    above_field_signature = flash.signature(FIELD_LAST + 1, JUMP_LAST);
  endfunction

  function automatic void check_signatures();
    if (flash.signature(GOLDEN_FIRST, GOLDEN_LAST) != golden_signature ||
        flash.writes_touching(GOLDEN_FIRST, GOLDEN_LAST) != 0)
      error("the golden image changed");
    if (flash.signature(JUMP_FIRST, JUMP_LAST) != jump_signature ||
        flash.writes_touching(JUMP_FIRST, JUMP_LAST) != 0)
      error("the jump data changed");
    if ((FIELD_FIRST != 0 && (flash.signature(0, FIELD_FIRST - 1) != below_field_signature ||
                              flash.writes_touching(0, FIELD_FIRST - 1) != 0)) ||
        flash.signature(FIELD_LAST + 1, JUMP_LAST) != above_field_signature ||
        flash.writes_touching(FIELD_LAST + 1, JUMP_LAST) != 0)
      error("the flash outside the field region changed");
  endfunction

  task automatic expect_golden_status(string when);
    logic [31:0] value;
    host.read(BOOT_STATUS, value, "BOOT_STATUS");
    if (value != 0)
      error($sformatf("BOOT_STATUS %08x %s, the golden image reads 0", value, when));
  endtask

  // GOLDEN IMAGE WITHOUT A TIMER
  // Left unconfirmed past the time at which the field build falls back, the
  // golden image must neither select the flash nor pulse reconfig_n. The field
  // build's erase and pulse are over 0.41 ms after the due time, and the case
  // ends within 1.5 ms after it so that it lasts no longer than the field boot
  // cases.
  task automatic case_golden_no_fallback();
    realtime     end_at = boot_due() + 1.5 * MS;
    logic [31:0] value;
    int          reads = 0;
    bit          reported = 0;
    reply_t      reply;

    preload_map();
    take_signatures();
    start();
    mark_models();
    expect_golden_status("at start-up");

    while ($realtime + 1.0 * MS < end_at) begin
      #(1.0 * MS);
      host.read(BOOT_STATUS, value, "BOOT_STATUS");
      reads++;
      if (value != 0 && !reported) begin
        error($sformatf("BOOT_STATUS %08x at %.3f ms", value, $realtime / MS));
        reported = 1;
      end
    end

    if (flash.selects != 0 || flash.operations.size() != 0 || wp_rises != 0)
      error($sformatf("%0d flash selects, %0d erases or programs and %0d wp_n rises with no flash command sent",
                      flash.selects, flash.operations.size(), wp_rises));
    if (reconfig_falls.size() != 0)
      error($sformatf("reconfig_n fell %0d times, first at %.3f ms", reconfig_falls.size(),
                      reconfig_falls[0] / MS));
    if (reconfig_n !== 1'b1)
      error("reconfig_n is not high");

    // A field image would refuse this once its fallback has started.
    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_OK, "confirmation after the due time", reply);
    expect_golden_status("after the confirmation");
    check_signatures();
    check_models("golden image without a timer", 0, 0, 0, 1);
    note($sformatf("%0d BOOT_STATUS reads up to %.3f ms, the field build's fallback is due at %.3f ms",
                   reads, $realtime / MS, boot_due() / MS));
  endtask

  // BOOT REGISTERS OF THE GOLDEN IMAGE
  task automatic case_golden_boot_status();
    reply_t reply;

    start();
    mark_models();
    expect_golden_status("at start-up");
    read_expect(BOOT_CONFIRM, 0, "BOOT_CONFIRM");

    // Confirmations are taken and change nothing.
    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_OK, "confirmation", reply);
    expect_golden_status("after a confirmation");
    expect_request(OP_WRITE, BOOT_CONFIRM, 1, STATUS_OK, "second confirmation", reply);
    expect_request(OP_WRITE, BOOT_CONFIRM, 0, STATUS_OK, "BOOT_CONFIRM write of 0", reply);
    expect_request(OP_WRITE, BOOT_CONFIRM, 32'hFFFF_FFFF, STATUS_OK,
                   "BOOT_CONFIRM write of all ones", reply);
    read_expect(BOOT_CONFIRM, 0, "BOOT_CONFIRM after the writes");

    // Words without a register.
    expect_request(OP_WRITE, BOOT_STATUS, 1, STATUS_BAD_ADDRESS, "BOOT_STATUS write", reply);
    expect_request(OP_READ, BOOT_STATUS + 32'hC, 0, STATUS_BAD_ADDRESS, "read of word 3", reply);
    expect_request(OP_WRITE, BOOT_STATUS + 32'hC, 1, STATUS_BAD_ADDRESS, "write of word 3", reply);
    expect_request(OP_READ, BOOT_STATUS + 32'hFC, 0, STATUS_BAD_ADDRESS, "read of word 63", reply);

    // No seconds count down.
    #(3.0 * MS);
    expect_golden_status("3 ms later");
    if (flash.selects != 0 || reconfig_falls.size() != 0)
      error($sformatf("%0d flash selects and %0d reconfig_n pulses", flash.selects,
                      reconfig_falls.size()));
    check_models("golden boot registers", 0, 0, 0, 1);
  endtask

  // FIELD IMAGE WRITTEN FROM THE GOLDEN IMAGE
  // Three pages over the first two field sectors: both sectors erased, each
  // page programmed and verified, then read back through the buffer.
  task automatic case_golden_field_write();
    int          sectors[$] = '{FIELD_FIRST, FIELD_FIRST + SECTOR_BYTES};
    int          pages[$] = '{FIELD_FIRST, FIELD_FIRST + PAGE_BYTES, FIELD_FIRST + SECTOR_BYTES};
    bytes_t      images[$], back;
    logic [31:0] status;
    longint      kept;
    int          stored, differences;

    preload_map();
    take_signatures();
    kept = flash.signature(FIELD_FIRST + 2 * SECTOR_BYTES, FIELD_LAST);
    start();
    mark_models();
    expect_golden_status("at start-up");

    // Erase
    foreach (sectors[index]) begin
      flash_run(FLASH_ERASE, 24'(sectors[index]), "erase", 2.0 * MS, status);
      stored = flash.stored_bytes(sectors[index], sectors[index] + SECTOR_BYTES - 1);
      if (stored != 0)
        error($sformatf("%0d bytes of sector %06x survived its erase", stored, sectors[index]));
    end

    // Program and verify
    foreach (pages[index]) begin
      images.push_back(test_page(index + 3));
      load_buffer(images[index]);
      flash_run(FLASH_PROGRAM, 24'(pages[index]), "program", 1.0 * MS, status);
      flash_run(FLASH_VERIFY, 24'(pages[index]), "verify", 1.0 * MS, status);
      if (status[2])
        error($sformatf("verify of page %06x found a difference", pages[index]));
      differences = page_differences(images[index], pages[index]);
      if (differences != 0)
        error($sformatf("page %06x differs from the buffer in %0d bytes of the flash model",
                        pages[index], differences));
    end

    // Read back
    foreach (pages[index]) begin
      flash_run(FLASH_READ, 24'(pages[index]), "read", 1.0 * MS, status);
      read_buffer(back);
      differences = 0;
      foreach (back[byte_index])
        if (back[byte_index] != images[index][byte_index])
          differences++;
      if (differences != 0)
        error($sformatf("page %06x read back with %0d bytes wrong", pages[index], differences));
    end

    // The buffer now holds the last page, so a verify of the first must differ.
    flash_run(FLASH_VERIFY, 24'(pages[0]), "verify against another page", 1.0 * MS, status);
    if (!status[2])
      error("verify of the first page against the last page's data found no difference");

    // Flash record
    if (flash.operations.size() != sectors.size() + pages.size())
      error($sformatf("%0d erases and programs in the flash model, expected %0d",
                      flash.operations.size(), sectors.size() + pages.size()));
    foreach (flash.operations[index]) begin
      bit erase = index < sectors.size();
      int want = erase ? sectors[index] : pages[index - sectors.size()];
      if (int'(flash.operations[index].kind) != (erase ? FLASH_KIND_ERASE : FLASH_KIND_PROGRAM) ||
          int'(flash.operations[index].address) != want ||
          flash.operations[index].length != (erase ? SECTOR_BYTES : PAGE_BYTES) ||
          !flash.operations[index].wp_n)
        error($sformatf("flash operation %0d: kind %0d at %06x, %0d bytes, wp_n %0d; expected the %s of %06x",
                        index, flash.operations[index].kind, flash.operations[index].address,
                        flash.operations[index].length, flash.operations[index].wp_n,
                        erase ? "erase" : "program", want));
    end
    if (wp_rises != sectors.size() + pages.size() || flash_wp_n !== 1'b0)
      error($sformatf("%0d wp_n rises for %0d erases and programs, wp_n %b at the end", wp_rises,
                      sectors.size() + pages.size(), flash_wp_n));
    if (flash.refused != 0)
      error($sformatf("the flash model refused %0d writing commands", flash.refused));

    // Untouched content
    stored = 0;
    foreach (images[index])
      foreach (images[index][byte_index])
        stored += images[index][byte_index] != 8'hFF;
    if (flash.stored_bytes(sectors[0], sectors[sectors.size() - 1] + SECTOR_BYTES - 1) != stored)
      error($sformatf("the erased sectors hold %0d bytes, the new pages %0d",
                      flash.stored_bytes(sectors[0], sectors[sectors.size() - 1] + SECTOR_BYTES - 1),
                      stored));
    if (flash.signature(FIELD_FIRST + 2 * SECTOR_BYTES, FIELD_LAST) != kept)
      error("the field region beyond the erased sectors changed");
    check_signatures();
    if (reconfig_falls.size() != 0)
      error("reconfig_n fell");
    expect_golden_status("at the end");
    check_models("field image from the golden image", 0, 0, 0, 1);
    note($sformatf("%0d erases and %0d programs, image written by %.3f ms", sectors.size(),
                   pages.size(), $realtime / MS));
  endtask

  // GOLDEN REGION FROM THE GOLDEN IMAGE
  // Erases and programs of the golden image, of the jump data and next to
  // the field region are refused before a frame reaches the flash. Reads of
  // both are still carried out.
  task automatic case_golden_flash_refused();
    flash_attempt_t attempts[$];
    logic [31:0]    value, status;
    int             selects, reads[$];
    reply_t         reply;
    bytes_t         back;

    attempts.push_back(attempt(FLASH_ERASE, 24'(GOLDEN_FIRST), "erase of the first golden sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'(middle_page(GOLDEN_FIRST, GOLDEN_LAST)),
                               "erase inside the golden image"));
    attempts.push_back(attempt(FLASH_ERASE, 24'(GOLDEN_LAST - SECTOR_BYTES + 1),
                               "erase of the last golden sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'(GOLDEN_LAST), "erase named by the last golden byte"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(GOLDEN_FIRST), "program of the first golden page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(middle_page(GOLDEN_FIRST, GOLDEN_LAST)),
                               "program inside the golden image"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(last_page(GOLDEN_LAST)),
                               "program of the last golden page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(GOLDEN_LAST), "program named by the last golden byte"));
    attempts.push_back(attempt(FLASH_ERASE, 24'(JUMP_FIRST), "erase of the first jump data sector"));
    attempts.push_back(attempt(FLASH_ERASE, 24'(JUMP_LAST), "erase named by the last jump data byte"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(JUMP_FIRST), "program of the first jump data page"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(middle_page(JUMP_FIRST, JUMP_LAST)),
                               "program inside the jump data"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(JUMP_LAST), "program named by the last jump data byte"));
    if (FIELD_FIRST != 0) begin
      attempts.push_back(attempt(FLASH_ERASE, 24'(FIELD_FIRST - 1), "erase below the field region"));
      attempts.push_back(attempt(FLASH_PROGRAM, 24'(FIELD_FIRST - 1), "program below the field region"));
    end
    attempts.push_back(attempt(FLASH_ERASE, 24'(FIELD_LAST + 1), "erase above the field region"));
    attempts.push_back(attempt(FLASH_PROGRAM, 24'(FIELD_LAST + 1), "program above the field region"));

    preload_map();
    take_signatures();
    start();
    mark_models();
    expect_golden_status("at start-up");

    foreach (attempts[index]) begin
      host.write(FLASH_ADDRESS, 32'(attempts[index].address), "FLASH_ADDRESS");
      host.read(FLASH_ADDRESS, value, "FLASH_ADDRESS");
      if (value != 32'(attempts[index].address))
        error($sformatf("FLASH_ADDRESS reads %08x after writing %06x", value,
                        attempts[index].address));
      expect_request(OP_WRITE, FLASH_COMMAND, attempts[index].command, STATUS_BAD_ADDRESS,
                     attempts[index].name, reply);
      #(20.0 * US);
      host.read(FLASH_STATUS, status, "FLASH_STATUS");
      if (flash.selects != 0 || wp_rises != 0 || status != 0)
        error($sformatf("%s at %06x: %0d flash selects and %0d wp_n rises so far, FLASH_STATUS %08x",
                        attempts[index].name, attempts[index].address, flash.selects, wp_rises,
                        status));
    end
    note($sformatf("%0d refused commands, flash selected %0d times", attempts.size(), flash.selects));

    // Reads may name any address.
    reads = '{GOLDEN_FIRST, last_page(JUMP_LAST)};
    foreach (reads[index]) begin
      selects = flash.selects;
      flash_run(FLASH_READ, 24'(reads[index]), "read", 1.0 * MS, status);
      read_buffer(back);
      if (flash.selects == selects)
        error($sformatf("the read of %06x did not select the flash", reads[index]));
      foreach (back[byte_index])
        if (back[byte_index] != flash.peek(reads[index] + byte_index)) begin
          error($sformatf("byte %06x read as %02x, the flash holds %02x", reads[index] + byte_index,
                          back[byte_index], flash.peek(reads[index] + byte_index)));
          break;
        end
    end

    if (flash.operations.size() != 0 || wp_rises != 0 || flash.refused != 0)
      error($sformatf("%0d erases and programs, %0d wp_n rises and %0d refused writing commands in the flash model",
                      flash.operations.size(), wp_rises, flash.refused));
    check_signatures();
    check_models("golden region from the golden image", 0, 0, 0, 1);
  endtask

  // DAC WRITES
  // Every channel of both converters gets its own code. A write that meets a
  // transfer must get BUSY, which is decided from the select seen at the pins.
  realtime dac_falls[2][$];
  realtime dac_rises[2][$];

  always @(negedge dac_cs_n[0]) dac_falls[0].push_back($realtime);
  always @(posedge dac_cs_n[0]) if ($realtime > 1.0 * US) dac_rises[0].push_back($realtime);
  always @(negedge dac_cs_n[1]) dac_falls[1].push_back($realtime);
  always @(posedge dac_cs_n[1]) if ($realtime > 1.0 * US) dac_rises[1].push_back($realtime);

  function automatic int dac_frames(int converter);
    if (dac_rising)
      return converter == 0 ? dac_bias_rising.frames : dac_threshold_rising.frames;
    return converter == 0 ? dac_bias.frames : dac_threshold.frames;
  endfunction

  function automatic logic [11:0] dac_code(int converter, int channel);
    if (dac_rising)
      return converter == 0 ? dac_bias_rising.code[channel] : dac_threshold_rising.code[channel];
    return converter == 0 ? dac_bias.code[channel] : dac_threshold.code[channel];
  endfunction

  function automatic int dac_channel_frames(int converter, int channel);
    if (dac_rising)
      return converter == 0 ? dac_bias_rising.channel_frames[channel]
                            : dac_threshold_rising.channel_frames[channel];
    return converter == 0 ? dac_bias.channel_frames[channel] : dac_threshold.channel_frames[channel];
  endfunction

  function automatic int dac_bad_frames();
    if (dac_rising)
      return dac_bias_rising.short_frames + dac_threshold_rising.short_frames +
             dac_bias_rising.long_frames + dac_threshold_rising.long_frames +
             dac_bias_rising.command_frames + dac_threshold_rising.command_frames;
    return dac_bias.short_frames + dac_threshold.short_frames + dac_bias.long_frames +
           dac_threshold.long_frames + dac_bias.command_frames + dac_threshold.command_frames;
  endfunction

  function automatic logic [31:0] dac_register(int converter, int channel);
    return (converter == 0 ? DAC_BIAS : DAC_THRESHOLD) + 32'(4 * channel);
  endfunction

  task automatic dac_write(int converter, int channel, logic [11:0] code);
    int          frames_earlier = dac_frames(converter);
    realtime     deadline_at;
    logic [31:0] value;
    host.write(dac_register(converter, channel), 32'(code), "DAC write");
    deadline_at = $realtime + 100.0 * US;
    while (dac_frames(converter) == frames_earlier && $realtime < deadline_at)
      #(0.5 * US);
    if (dac_frames(converter) != frames_earlier + 1)
      error($sformatf("DAC %0d took %0d frames after the write of channel %0d", converter,
                      dac_frames(converter) - frames_earlier, channel));
    wait_register(DAC_STATUS, 32'h1, 32'h0, 1.0 * US, 50.0 * US, "DAC_STATUS", value);
  endtask

  // The transfer of the select of `converter` that starts after `after`, or 0s.
  function automatic void dac_transfer(int converter, realtime after, output realtime fall,
                                       output realtime rise);
    fall = 0;
    rise = 0;
    foreach (dac_falls[converter][index])
      if (dac_falls[converter][index] > after) begin
        fall = dac_falls[converter][index];
        break;
      end
    foreach (dac_rises[converter][index])
      if (fall > 0 && dac_rises[converter][index] > fall) begin
        rise = dac_rises[converter][index];
        break;
      end
  endfunction

  task automatic case_dac_writes();
    logic [11:0]   codes[2][8];
    logic [31:0]   value;
    burst_item_t   items[$];
    reply_t        replies[$];
    realtime       ends[$], fall, rise;
    int            frames_before[2];
    int            busy_placed = 0;
    localparam realtime REPLY_WIRE = 74 * 8000.0;   // a reply frame on the wire

    // The rising-edge pair is judged in mode 0. +dac_edge=falling judges the
    // falling-edge pair and sets both selects to mode 1 before the first write.
    start();
    mark_models();
    read_expect(DAC_STATUS, 0, "DAC_STATUS at start-up");
    read_expect(DAC_PHASE, 0, "DAC_PHASE at start-up");
    if (!dac_rising) begin
      host.write(DAC_PHASE, 32'h3, "DAC_PHASE");
      read_expect(DAC_PHASE, 32'h3, "DAC_PHASE in mode 1");
    end
    for (int channel = 0; channel < 8; channel++) begin
      codes[0][channel] = 12'(12'h123 + 12'h2F1 * channel);
      codes[1][channel] = 12'(12'hFED - 12'h1A3 * channel);
    end
    for (int channel = 0; channel < 8; channel++)
      for (int converter = 0; converter < 2; converter++)
        dac_write(converter, channel, codes[converter][channel]);
    for (int converter = 0; converter < 2; converter++)
      for (int channel = 0; channel < 8; channel++) begin
        int frames = dac_channel_frames(converter, channel);
        if (dac_code(converter, channel) != codes[converter][channel] || frames != 1)
          error($sformatf("DAC %0d channel %0d holds %03x after %0d frames, written %03x", converter,
                          channel, dac_code(converter, channel), frames, codes[converter][channel]));
        read_expect(dac_register(converter, channel), 32'(codes[converter][channel]),
                    $sformatf("DAC %0d channel %0d register", converter, channel));
      end
    if (dac_bad_frames() != 0)
      error("a DAC model saw a short, long or command frame");

    // Writes that meet the transfer of bias channel 2: a threshold write and
    // a second bias write, each one frame behind the one before. The gap
    // grows until a write is decided entirely inside the transfer.
    host.lock.get(1);
    for (int attempt = 0; attempt < 6 && busy_placed == 0; attempt++) begin
      logic [11:0] first = 12'(12'h5A0 + attempt);
      logic [11:0] second = 12'(12'h0F0 + attempt);
      logic [11:0] third = 12'(12'h777 - attempt);
      bit          taken[3];
      items.delete();
      items.push_back(burst_item(OP_WRITE, dac_register(0, 2), 32'(first)));
      items.push_back(burst_item(OP_WRITE, dac_register(1, 6), 32'(second)));
      items.push_back(burst_item(OP_WRITE, dac_register(0, 2), 32'(third)));
      frames_before[0] = dac_frames(0);
      frames_before[1] = dac_frames(1);
      send_burst(items, host.epoch, host.last_sequence + 16'd1, replies, ends, 12 + 25 * attempt);
      host.last_sequence += 16'd3;
      #(20.0 * US);
      dac_transfer(0, ends[0], fall, rise);
      if (replies[0].status != STATUS_OK || fall == 0 || rise == 0) begin
        error($sformatf("attempt %0d: the first bias write got status %0d, transfer %.3f to %.3f us",
                        attempt, replies[0].status, fall / US, rise / US));
        break;
      end
      taken[0] = 1;
      for (int index = 1; index < 3; index++) begin
        realtime decided_after = ends[index];
        realtime decided_before = replies[index].at - REPLY_WIRE;
        taken[index] = replies[index].status == STATUS_OK;
        if (fall < decided_after && rise > decided_before) begin
          busy_placed++;
          if (replies[index].status != STATUS_BUSY)
            error($sformatf("attempt %0d: write %0d decided between %.3f and %.3f us inside the transfer %.3f to %.3f us got status %0d",
                            attempt, index, decided_after / US, decided_before / US, fall / US,
                            rise / US, replies[index].status));
        end else if (rise < decided_after) begin
          if (replies[index].status != STATUS_OK)
            error($sformatf("attempt %0d: write %0d after the transfer got status %0d", attempt,
                            index, replies[index].status));
        end else if (replies[index].status != STATUS_OK && replies[index].status != STATUS_BUSY) begin
          error($sformatf("attempt %0d: write %0d got status %0d", attempt, index,
                          replies[index].status));
        end
      end
      note($sformatf("attempt %0d: transfer %.3f us long, writes decided after %.3f and %.3f us of it, statuses %0d %0d %0d",
                     attempt, (rise - fall) / US, (ends[1] - fall) / US, (ends[2] - fall) / US,
                     replies[0].status, replies[1].status, replies[2].status));

      // A refused write changes neither the register nor the converter.
      #(30.0 * US);
      codes[0][2] = taken[2] ? third : first;
      if (taken[1])
        codes[1][6] = second;
      if (dac_frames(0) != frames_before[0] + (taken[2] ? 2 : 1) ||
          dac_frames(1) != frames_before[1] + (taken[1] ? 1 : 0))
        error($sformatf("attempt %0d: %0d bias and %0d threshold frames for writes taken %0d%0d%0d",
                        attempt, dac_frames(0) - frames_before[0], dac_frames(1) - frames_before[1],
                        taken[0], taken[1], taken[2]));
      if (dac_code(0, 2) != codes[0][2] || dac_code(1, 6) != codes[1][6])
        error($sformatf("attempt %0d: converters hold %03x and %03x, expected %03x and %03x", attempt,
                        dac_code(0, 2), dac_code(1, 6), codes[0][2], codes[1][6]));
    end
    host.lock.put(1);
    if (busy_placed == 0)
      error("no write could be placed inside a DAC transfer");
    read_expect(dac_register(0, 2), 32'(codes[0][2]), "bias channel 2 register");
    read_expect(dac_register(1, 6), 32'(codes[1][6]), "threshold channel 6 register");
    read_expect(DAC_STATUS, 0, "DAC_STATUS at the end");
    check_models("DAC writes", 1, 0, 0, 0);
  endtask

  // SENSOR READS
  // Both sensors are read every 100 ms. Sensor 0 stretches the clock in the
  // first cycle, and sensor 1 refuses its address in the second.
  realtime sensor_read_at[2][$];
  realtime i2c_start_at[$];
  realtime i2c_stop_at[$];
  realtime i2c_clock_at[$];

  always @(sensor0.read_done) sensor_read_at[0].push_back($realtime);
  always @(sensor1.read_done) sensor_read_at[1].push_back($realtime);
  always @(negedge sens_sda) if (sens_scl === 1'b1) i2c_start_at.push_back($realtime);
  always @(posedge sens_sda) if (sens_scl === 1'b1) i2c_stop_at.push_back($realtime);
  always @(posedge sens_scl) if ($realtime > 1.0 * US) i2c_clock_at.push_back($realtime);

  function automatic logic [31:0] temperature_value(logic [15:0] reading);
    return {15'd0, 1'b1, reading};
  endfunction

  task automatic wait_sensor_reads(int sensor, int count, realtime timeout);
    realtime deadline_at = $realtime + timeout;
    while (sensor_read_at[sensor].size() < count && $realtime < deadline_at)
      #(20.0 * US);
    if (sensor_read_at[sensor].size() < count)
      error($sformatf("sensor %0d read %0d times by %.1f ms, expected %0d", sensor,
                      sensor_read_at[sensor].size(), $realtime / MS, count));
  endtask

  task automatic case_sensor_reads();
    int          cycles = plusarg_int("sensor_cycles", 3);
    realtime     period = 100.0 * MS;
    realtime     first_limit = real'(plusarg_int("sensor_first_ms", 110)) * MS;
    realtime     spacing;
    logic [31:0] value;

    sensor0.temperature = 16'h1A30;
    sensor0.stretch     = 20.0 * US;
    sensor1.temperature = 16'h0C80;
    start();
    mark_models();

    // First cycle, with a stretched clock.
    wait_sensor_reads(0, 1, first_limit);
    wait_sensor_reads(1, 1, 5.0 * MS);
    #(100.0 * US);
    note($sformatf("first readings at %.3f and %.3f ms, %0d stretched clocks",
                   sensor_read_at[0][0] / MS, sensor_read_at[1][0] / MS, sensor0.stretched));
    if (sensor0.stretched == 0)
      error("sensor 0 never stretched the clock");
    read_expect(TEMPERATURE0, temperature_value(16'h1A30), "TEMPERATURE0");
    read_expect(TEMPERATURE1, temperature_value(16'h0C80), "TEMPERATURE1");
    read_expect(SENSOR_STATUS, 0, "SENSOR_STATUS");
    read_expect(SENSOR_ERRORS, 0, "SENSOR_ERRORS");

    // Second cycle: a new temperature, and sensor 1 refuses its address.
    if (cycles >= 2) begin
      sensor0.stretch       = 0;
      sensor0.temperature   = 16'h1B48;
      sensor1.nack_address  = 1;
      wait_sensor_reads(0, 2, period + 5.0 * MS);
      #(5.0 * MS);
      if (sensor1.address_nacks == 0)
        error("sensor 1 was never addressed in the second cycle");
      read_expect(TEMPERATURE0, temperature_value(16'h1B48), "TEMPERATURE0 in the second cycle");
      read_expect(SENSOR_STATUS, 32'h2, "SENSOR_STATUS after the refused address");
      read_expect(SENSOR_ERRORS, 1, "SENSOR_ERRORS after the refused address");
      read_expect(SENSOR_STATUS, 0, "SENSOR_STATUS read again");
      read_expect(SENSOR_ERRORS, 0, "SENSOR_ERRORS read again");
      host.read(TEMPERATURE1, value, "TEMPERATURE1");
      note($sformatf("sensor 1 refused its address %0d times, TEMPERATURE1 then reads %08x",
                     sensor1.address_nacks, value));
      spacing = sensor_read_at[0][1] - sensor_read_at[0][0];
      note($sformatf("sensor 0 readings %.3f ms apart", spacing / MS));
      if (spacing < period - 0.5 * MS || spacing > period + 0.5 * MS)
        error($sformatf("sensor 0 readings %.3f ms apart, expected 100 ms", spacing / MS));
    end

    // Third cycle: sensor 1 answers again.
    if (cycles >= 3) begin
      sensor1.nack_address = 0;
      sensor1.temperature  = 16'h0D10;
      wait_sensor_reads(1, 2, period + 5.0 * MS);
      #(1.0 * MS);
      read_expect(TEMPERATURE1, temperature_value(16'h0D10), "TEMPERATURE1 in the third cycle");
      read_expect(SENSOR_STATUS, 0, "SENSOR_STATUS in the third cycle");
      read_expect(SENSOR_ERRORS, 0, "SENSOR_ERRORS in the third cycle");
    end
    check_models("sensor reads", 0, 1, 0, 0);
  endtask

  // PHY MANAGEMENT
  function automatic logic [31:0] mdio_word(bit write, logic [4:0] phy, logic [4:0] register,
                                            logic [15:0] data);
    return {5'd0, write, phy, register, data};
  endfunction

  // One host transfer. A link poll can hold the unit, so BUSY is tried again.
  task automatic mdio_transfer(bit write, logic [4:0] phy, logic [4:0] register, logic [15:0] data,
                               string name, output logic [15:0] result);
    reply_t      reply;
    logic [31:0] value;
    int          tries = 0;
    do begin
      if (tries > 0)
        #(40.0 * US);
      host.request(OP_WRITE, MDIO_ACCESS, mdio_word(write, phy, register, data), reply);
      tries++;
    end while (reply.valid && reply.status == STATUS_BUSY && tries < 5);
    if (!reply.valid || reply.status != STATUS_OK)
      error($sformatf("%s: MDIO_ACCESS write got status %0d after %0d tries", name, reply.status,
                      tries));
    wait_register(MDIO_RESULT, 32'h1_0000, 32'h0, 5.0 * US, 500.0 * US, name, value);
    result = value[15:0];
  endtask

  task automatic case_mdio_access();
    config_t     settings = pattern_config(400);
    logic [15:0] result;
    logic [31:0] value;
    reply_t      reply;
    longint      dwells[$];
    int          writes, rx_pulses, lost_before, lost;
    realtime     dropped_at, restored_at, reset_at, released_at, deadline_at;
    bit          released_early = 0;

    start();
    mark_models();
    wait_register(MDIO_RESULT, 32'h2_0000, 32'h2_0000, 20.0 * US, 3.0 * MS, "MDIO_RESULT link up",
                  value);
    if (value[19])
      error($sformatf("MDIO_RESULT %08x shows the PHY in reset", value));

    // A write, and a second access while it runs.
    writes = phy_management.writes;
    expect_request(OP_WRITE, MDIO_ACCESS, mdio_word(1, 0, 4, 16'h01E1), STATUS_OK, "MDIO write",
                   reply);
    expect_request(OP_WRITE, MDIO_ACCESS, mdio_word(0, 0, 2, 0), STATUS_BUSY,
                   "MDIO access during a transfer", reply);
    wait_register(MDIO_RESULT, 32'h1_0000, 32'h0, 5.0 * US, 500.0 * US, "MDIO_RESULT", value);
    if (phy_management.writes != writes + 1 || phy_management.registers[4] != 16'h01E1)
      error($sformatf("PHY register 4 holds %04x after %0d writes", phy_management.registers[4],
                      phy_management.writes - writes));

    // Reads of the identifier, the written register and an absent PHY.
    mdio_transfer(0, 0, 2, 0, "read of register 2", result);
    if (result != 16'h0022)
      error($sformatf("PHY register 2 reads %04x, expected 0022", result));
    mdio_transfer(0, 0, 3, 0, "read of register 3", result);
    if (result != 16'h1622)
      error($sformatf("PHY register 3 reads %04x, expected 1622", result));
    mdio_transfer(0, 0, 4, 0, "read of register 4", result);
    if (result != 16'h01E1)
      error($sformatf("PHY register 4 reads %04x, expected 01E1", result));
    mdio_transfer(0, 5, 2, 0, "read of an absent PHY", result);
    if (result != 16'hFFFF)
      error($sformatf("an absent PHY reads %04x, expected FFFF", result));

    // Interrupts on link changes, with the pending ones cleared.
    mdio_transfer(1, 0, 5'h1B, 16'h0500, "interrupt enable", result);
    mdio_transfer(0, 0, 5'h1B, 0, "interrupt status", result);
    #(1.5 * MS);
    host.read(MDIO_RESULT, value, "MDIO_RESULT");
    if (eth_int_n !== 1'b1 || value[18] || !value[17])
      error($sformatf("MDIO_RESULT %08x with eth_int_n %b before the link loss", value, eth_int_n));

    // Link loss in the middle of a trace frame.
    start_pattern();
    configure(settings);
    wait_dwells(1, 0, 6.0 * MS, dwells);
    host.lock.get(1);
    rx_pulses = reset_pulses.exists("rx") ? reset_pulses["rx"] : 0;
    lost_before = host.phy.frames_lost;
    @(posedge eth_tx_ctl);
    #(3.0 * US);
    dropped_at = $realtime;
    phy_management.partner = 0;
    deadline_at = dropped_at + 3.0 * MS;
    while (dut.rst_rx !== 1'b1 && $realtime < deadline_at)
      #(0.1 * US);
    reset_at = $realtime;
    if (dut.rst_rx !== 1'b1)
      error("clk_rx was not reset within 3 ms of the link loss");
    else
      note($sformatf("clk_rx reset %.3f us after the link loss, eth_int_n %b", (reset_at - dropped_at) / US,
                     eth_int_n));
    if (eth_int_n !== 1'b0)
      error("eth_int_n is not low after the link loss with the interrupt enabled");

    // The receive side stays in reset while the link is down.
    deadline_at = $realtime + 500.0 * US;
    while ($realtime < deadline_at) begin
      #(1.0 * US);
      if (dut.rst_rx !== 1'b1)
        released_early = 1;
    end
    if (released_early)
      error("clk_rx left reset while the link was down");
    restored_at = $realtime;
    phy_management.partner = 1;
    deadline_at = restored_at + 3.0 * MS;
    while (dut.rst_rx !== 1'b0 && $realtime < deadline_at)
      #(0.1 * US);
    released_at = $realtime;
    if (dut.rst_rx !== 1'b0)
      error("clk_rx still in reset 3 ms after the link returned");
    else
      note($sformatf("link down for %.3f us, clk_rx released %.3f us after the link returned",
                     (restored_at - dropped_at) / US, (released_at - restored_at) / US));
    host.lock.put(1);

    // Register requests are answered again.
    host.read(MDIO_RESULT, value, "MDIO_RESULT after the link returned");
    if (!value[17] || !value[20] || !value[18])
      error($sformatf("MDIO_RESULT %08x after the link returned, expected link up, link lost and the interrupt",
                      value));
    host.read(MDIO_RESULT, value, "MDIO_RESULT read again");
    if (value[20])
      error($sformatf("MDIO_RESULT %08x still shows the link loss after it was read", value));
    mdio_transfer(0, 0, 5'h1B, 0, "interrupt status after the link loss", result);
    if (result[2:0] != 3'b101)
      error($sformatf("PHY interrupt status %04x, expected link down and link up", result));
    #(1.5 * MS);
    host.read(MDIO_RESULT, value, "MDIO_RESULT");
    if (eth_int_n !== 1'b1 || value[18])
      error($sformatf("MDIO_RESULT %08x with eth_int_n %b after the interrupt was cleared", value,
                      eth_int_n));
    if (reset_pulses["rx"] != rx_pulses + 1)
      error($sformatf("clk_rx reset %0d times for one link loss", reset_pulses["rx"] - rx_pulses));

    // Trace frames: those on the wire while the link was down are lost, and
    // complete dwells follow once it is back.
    lost = host.phy.frames_lost - lost_before;
    wait_dwells(1, released_at, 2.0 * dwell_time(settings) + 4.0 * MS, dwells);
    note($sformatf("%0d frames from the head were cut or sent into the lost link; %0d complete dwells after it",
                   lost, dwells.size()));
    if (lost == 0)
      error("no frame was lost, so the link did not drop during a frame");
    check_models("PHY management", 0, 0, 1, 0);
  endtask

  // FAULTS AGAINST THE OUTPUTS
  // At B = 8 a gate stays open for 514 cycles (4.1 us), so a gate that a fault
  // finds open must be closed by safe_off, not by the end of its window.
  function automatic config_t long_gate_config();
    config_t settings = pattern_config(400);
    settings.trig_period = 1000;
    settings.setting     = 2;
    return settings;
  endfunction

  task automatic wait_gate_open();
    @(posedge gate_p[3]);
    #(200_000.0);
  endtask

  // Time from the fault until trig_p and every gate are low, and until laser_en is low.
  task automatic measure_off(string cause, realtime fault_at, realtime bound);
    realtime deadline_at = fault_at + 10.0 * US;
    realtime gates_off, laser_off;
    logic [7:0] open_gates = gate_p;
    if (open_gates == '0)
      error($sformatf("%s: no gate was open at the fault, so nothing is measured", cause));
    while ((trig_p || gate_p != '0) && $realtime < deadline_at)
      #(1_000.0);
    gates_off = $realtime - fault_at;
    while (laser_en && $realtime < deadline_at)
      #(1_000.0);
    laser_off = $realtime - fault_at;
    note($sformatf("%s: gates %02x open at the fault, trigger and gates low after %.3f us, laser_en after %.3f us (bound %.1f us)",
                   cause, open_gates, gates_off / US, laser_off / US, bound / US));
    if (gates_off > bound || laser_off > bound)
      error($sformatf("%s: outputs low only %.3f us (gates) and %.3f us (laser_en) after the fault, bound %.1f us",
                      cause, gates_off / US, laser_off / US, bound / US));
  endtask

  task automatic expect_fault(logic [31:0] want, logic [31:0] mask, string cause);
    logic [31:0] value;
    host.read(FAULT, value, "FAULT");
    if ((value & mask) != want)
      error($sformatf("%s: FAULT %08x, expected %08x under mask %08x", cause, value, want, mask));
  endtask

  task automatic case_reference_lost();
    config_t     settings = long_gate_config();
    realtime     fault_at;
    logic [31:0] value;
    logic [15:0] old_epoch;

    start();
    configure(settings);
    #(50.0 * US);
    if (!laser_en)
      error("laser_en is low after the head was armed");

    // The reference stops while the PLL holds LOCK, so the reference monitor
    // trips first. The outputs of the PLL stop with the reference.
    old_epoch = host.epoch;
    dut.u_pll.lock_hold = 20.0 * US;
    wait_gate_open();
    @(posedge clk_ref);
    host.phy.excused = 1;
    fault_at = $realtime;
    ref_running = 0;
    measure_off("reference lost, PLL locked", fault_at, 1.0 * US);
    #(fault_at + 10.0 * US - $realtime);
    ref_running = 1;
    #(100.0 * US);
    dut.u_pll.lock_hold = 0;
    host.phy.excused = 0;
    expect_fault(32'h2, 32'h3, "reference lost, PLL locked");
    host.read(EPOCH, value, "EPOCH");
    if (value != 32'(old_epoch))
      error($sformatf("EPOCH %0d after a reference gap inside the PLL's hold, %0d before", value,
                      old_epoch));
    rearm(settings, "reference lost, PLL locked");

    // The reference stops and the PLL drops LOCK first.
    wait_gate_open();
    @(posedge clk_ref);
    host.phy.excused = 1;
    host.restart_expected = 1;
    host.epoch_high = host.epoch + 16'd1;
    old_epoch = host.epoch;
    fault_at = $realtime;
    ref_running = 0;
    measure_off("reference lost, PLL unlocked", fault_at, 1.0 * US);
    #(fault_at + 5.0 * US - $realtime);
    ref_running = 1;
    #(100.0 * US);
    host.phy.excused = 0;
    host.retries_allowed = 1;
    host.open();
    host.retries_allowed = 0;
    host.retries = 0;
    if (host.epoch != old_epoch + 16'd1)
      error($sformatf("epoch %0d after the PLL lost lock, expected %0d", host.epoch,
                      old_epoch + 16'd1));
    host.epoch_high = host.epoch;
    expect_fault(32'h1, 32'h1, "reference lost, PLL unlocked");
    rearm(settings, "reference lost, PLL unlocked");

    // The calibration oscillator stops, which only the clk_reg check sees.
    wait_gate_open();
    fault_at = $realtime;
    cal_running = 0;
    measure_off("calibration oscillator stopped", fault_at, 1.5 * US);
    #(fault_at + 20.0 * US - $realtime);
    cal_running = 1;
    #(50.0 * US);
    expect_fault(32'h10, 32'h10, "calibration oscillator stopped");
    rearm(settings, "calibration oscillator stopped");

    // The interlock opens. Arming is refused while it stays open.
    wait_gate_open();
    fault_at = $realtime;
    interlock_n = 1'b0;
    measure_off("interlock", fault_at, 1.0 * US);
    #(20.0 * US);
    expect_fault(32'h8, 32'h8, "interlock");
    host.write(CONTROL, 3 | (settings.setting << 4), "CONTROL");
    #(20.0 * US);
    if (outputs_active())
      error("the head armed while the interlock was open");
    interlock_n = 1'b1;
    #(20.0 * US);
    if (outputs_active())
      error("the head armed itself when the interlock closed");
    rearm(settings, "interlock");
    expect_clear_releases(5);
  endtask

  // CLK_REG RESET DURING A FLASH PROGRAM
  // The program runs on in clk_cal. The request in the first cycle after the
  // reset is an open, because the last sequence after a reset is not given,
  // and the flash request follows it on the wire. It must get BUSY while the
  // program runs.
  task automatic case_reset_reg_flash();
    bytes_t      page = test_page(7);
    logic [31:0] status, value;
    logic [15:0] old_epoch, next;
    burst_item_t items[$];
    reply_t      replies[$], reply;
    realtime     ends[$], command_at, reset_at, program_end;
    longint      golden;
    bit          got;

    preload_flash();
    golden = flash.signature(32'h400000, 32'h7FFFFF);
    flash.program_time = 400.0 * US;
    start();
    mark_models();
    host.write(BOOT_CONFIRM, 1, "BOOT_CONFIRM");
    load_buffer(page);
    host.write(FLASH_ADDRESS, 32'h020300, "FLASH_ADDRESS");
    expect_request(OP_WRITE, FLASH_COMMAND, FLASH_PROGRAM, STATUS_OK, "program", reply);
    command_at = reply.at;

    host.lock.get(1);
    old_epoch = host.epoch;
    next = host.last_sequence + 16'd1;
    host.epoch_high = old_epoch + 16'd1;
    host.send_request(OP_WRITE, old_epoch, next, RESET, 32'h8);
    host.wait_reply(200.0 * US, reply, got);
    if (!got || reply.status != STATUS_OK)
      error($sformatf("RESET[3] write: reply %0d, status %0d", got, reply.status));
    @(posedge dut.rst_reg);
    reset_at = $realtime;
    note($sformatf("clk_reg reset with flash_cs_n %b and %0d flash operations recorded", flash_cs_n,
                   flash.operations.size()));
    if (flash.operations.size() != 0 || flash_idle_at.size() != 0)
      error("the program was over before the clk_reg reset");
    @(negedge dut.rst_reg);
    items.push_back(burst_item(OP_OPEN, 0, 0));
    items.push_back(burst_item(OP_WRITE, FLASH_COMMAND, FLASH_READ));
    items.push_back(burst_item(OP_READ, FLASH_STATUS, 0));
    send_burst(items, old_epoch + 16'd1, 16'd700, replies, ends);
    expect_status("open in the first cycle after the reset", replies[0], STATUS_OK,
                  32'(old_epoch + 16'd1));
    expect_status("flash command after the reset", replies[1], STATUS_BUSY, 0, 0);
    expect_status("FLASH_STATUS after the reset", replies[2], STATUS_OK, replies[2].data);
    if (replies[2].valid && !replies[2].data[0])
      error($sformatf("FLASH_STATUS %08x after the reset, the program is not busy",
                      replies[2].data));
    host.epoch = old_epoch + 16'd1;
    host.epoch_high = host.epoch;
    host.last_sequence = 16'd702;
    host.lock.put(1);

    // The program ends as it would have without the reset.
    flash_wait("program across the reset", 2.0 * MS, status);
    program_end = flash_idle_at.size() != 0 ? flash_idle_at[0] : 0;
    if (replies[1].valid && replies[1].at > program_end)
      error("the BUSY answer came after the flash had finished the program");
    note($sformatf("reset %.3f us into the command, answers %.3f us after the reset, program ended %.3f us after it",
                   (reset_at - command_at) / US, (replies[2].at - reset_at) / US,
                   (program_end - reset_at) / US));
    if (!status[1] || status[3])
      error($sformatf("FLASH_STATUS %08x after the program", status));
    if (flash.operations.size() != 1 || int'(flash.operations[0].kind) != FLASH_KIND_PROGRAM ||
        flash.operations[0].address != 24'h020300 || flash.operations[0].length != 256)
      error($sformatf("%0d flash operations, expected the one program of page 0x020300",
                      flash.operations.size()));
    if (page_differences(page, 32'h020300) != 0)
      error($sformatf("page 0x020300 differs from the buffer in %0d bytes",
                      page_differences(page, 32'h020300)));
    read_expect(FLASH_ADDRESS, 32'h020300, "FLASH_ADDRESS after the clk_reg reset");
    if (flash.signature(32'h400000, 32'h7FFFFF) != golden)
      error("the golden image changed");
    check_models("clk_reg reset during a flash program", 0, 0, 0, 1);
  endtask

  // CLK_REG RESET DURING A SENSOR READ
  // The reset cuts a read, and sensor 0 then holds SDA low for three clocks.
  // The next read must first free the bus with nine clocks and a stop, twice
  // at most.
  task automatic case_reset_reg_i2c();
    realtime     first_limit = real'(plusarg_int("sensor_first_ms", 110)) * MS;
    realtime     deadline_at, reset_at, stop_at, start_at;
    logic [31:0] value;
    logic [15:0] old_epoch, next;
    burst_item_t items[$];
    reply_t      replies[$], reply;
    realtime     ends[$];
    int          starts_before, reads_before, clocks, violations;
    bit          got;

    sensor0.temperature = 16'h1A30;
    sensor1.temperature = 16'h0C80;
    start();
    mark_models();

    // A read starts on the bus.
    starts_before = i2c_start_at.size();
    deadline_at = $realtime + first_limit;
    while (i2c_start_at.size() == starts_before && $realtime < deadline_at)
      #(1.0 * US);
    if (i2c_start_at.size() == starts_before) begin
      error($sformatf("no I2C start within %.0f ms", first_limit / MS));
      return;
    end
    host.lock.get(1);
    old_epoch = host.epoch;
    next = host.last_sequence + 16'd1;
    host.epoch_high = old_epoch + 16'd1;
    host.send_request(OP_WRITE, old_epoch, next, RESET, 32'h8);
    host.wait_reply(200.0 * US, reply, got);
    if (!got || reply.status != STATUS_OK)
      error($sformatf("RESET[3] write: reply %0d, status %0d", got, reply.status));
    @(posedge dut.rst_reg);
    reset_at = $realtime;
    if (i2c_clock_at.size() == 0 || reset_at - i2c_clock_at[$] > 20.0 * US)
      error("the clk_reg reset did not fall inside a sensor read");
    sensor0.stick_sda(3);
    reads_before = sensor0.reads;

    @(negedge dut.rst_reg);
    items.push_back(burst_item(OP_OPEN, 0, 0));
    items.push_back(burst_item(OP_READ, TEMPERATURE0, 0));
    items.push_back(burst_item(OP_READ, SENSOR_STATUS, 0));
    send_burst(items, old_epoch + 16'd1, 16'd700, replies, ends);
    expect_status("open in the first cycle after the reset", replies[0], STATUS_OK,
                  32'(old_epoch + 16'd1));
    expect_status("TEMPERATURE0 after the reset", replies[1], STATUS_OK, 0);
    expect_status("SENSOR_STATUS after the reset", replies[2], STATUS_OK, replies[2].data);
    host.epoch = old_epoch + 16'd1;
    host.epoch_high = host.epoch;
    host.last_sequence = 16'd702;
    host.lock.put(1);
    #(2.0 * US);
    if (sens_scl !== 1'b1)
      error("SCL is not released after the clk_reg reset");
    violations = sensor0.violations + sensor1.violations;

    // The next read frees the bus first: clocks, a stop, then its start.
    deadline_at = reset_at + first_limit;
    stop_at = 0;
    start_at = 0;
    while ((stop_at == 0 || start_at == 0) && $realtime < deadline_at) begin
      #(10.0 * US);
      foreach (i2c_stop_at[index])
        if (stop_at == 0 && i2c_stop_at[index] > reset_at)
          stop_at = i2c_stop_at[index];
      foreach (i2c_start_at[index])
        if (start_at == 0 && i2c_start_at[index] > reset_at)
          start_at = i2c_start_at[index];
    end
    if (stop_at == 0 || start_at == 0) begin
      error($sformatf("no stop and start on the bus within %.0f ms of the reset", first_limit / MS));
      return;
    end
    clocks = 0;
    foreach (i2c_clock_at[index])
      if (i2c_clock_at[index] > reset_at && i2c_clock_at[index] < stop_at)
        clocks++;
    note($sformatf("bus freed %.3f ms after the reset with %0d clocks and a stop, next start %.3f us later",
                   (stop_at - reset_at) / MS, clocks, (start_at - stop_at) / US));
    if (start_at < stop_at)
      error("a start came before the stop that frees the bus");
    // SCL rises nine times for the clocks of a clear and once for its stop, and once more first
    // when the reset cut a clock while it was low. A read gives at most two clears, and the first
    // one's stop may be held down by a sensor that went on sending.
    if (clocks < 10 || clocks > 21)
      error($sformatf("%0d rises of SCL before the stop, expected one or two clears of nine clocks and a stop",
                      clocks));

    // The read completes.
    deadline_at = $realtime + 5.0 * MS;
    while (sensor0.reads == reads_before && $realtime < deadline_at)
      #(10.0 * US);
    #(1.0 * MS);
    read_expect(TEMPERATURE0, temperature_value(16'h1A30), "TEMPERATURE0 after the recovery");
    if (sensor0.violations + sensor1.violations != violations)
      error($sformatf("%0d sensor timing errors after the reset",
                      sensor0.violations + sensor1.violations - violations));
  endtask

  // STATUS LEDS
  // Each LED must show its bit of STATUS in every state that the host can reach. The oscillator
  // steps judge led[1] only, because a stopped oscillator also freezes the watchdog's own bits.
  task automatic expect_leds(string when, logic [3:0] want, logic [3:0] mask = 4'hF);
    logic [31:0] value;
    host.read(STATUS, value, "STATUS");
    if ((value[3:0] & mask) != want)
      error($sformatf("%s: STATUS %08x, expected %1x in bits 3:0 under mask %1x", when, value, want,
                      mask));
    if (led !== value[3:0])
      error($sformatf("%s: led %1x but STATUS[3:0] %1x (lock, fault, armed, running from bit 0)",
                      when, led, value[3:0]));
  endtask

  task automatic case_led_status();
    config_t settings = pattern_config(400);

    start();
    #(20.0 * US);
    expect_leds("unarmed", 4'h1);
    host.write(CONTROL, 1, "CONTROL");
    #(20.0 * US);
    expect_leds("armed", 4'h5);

    interlock_n = 1'b0;
    #(20.0 * US);
    expect_leds("interlock open after the arm", 4'h3);
    interlock_n = 1'b1;
    #(20.0 * US);
    expect_leds("interlock closed, fault still latched", 4'h3);

    start_pattern();
    configure(settings, 0);
    #(50.0 * US);
    expect_leds("armed and running", 4'hD);

    cal_running = 0;
    #(20.0 * US);
    expect_leds("oscillator stopped", 4'h2, 4'h2);
    cal_running = 1;
    #(50.0 * US);
    expect_leds("oscillator running again, its fault latched", 4'h2, 4'h2);
  endtask

  // ARM REQUEST BEFORE THE OSCILLATOR RUNS
  // clk_cal is held low from configuration, so its domain stays in reset and must ignore the
  // arm request. Once the oscillator runs, the watchdog stays disarmed until the next request.
  int cal_edges = 0;
  int laser_rises = 0;

  always @(posedge clk_cal) cal_edges++;
  always @(posedge laser_en) laser_rises++;

  task automatic case_arm_before_clk_cal();
    realtime     requested_at, started_at;
    logic [31:0] value;
    int          rises;

    cal_running = 0;
    start();
    host.read(FAULT, value, "FAULT");
    if (!value[4])
      error($sformatf("FAULT %08x with the oscillator idle from configuration", value));
    host.write(CONTROL, 1, "CONTROL");
    requested_at = $realtime;
    host.read(STATUS, value, "STATUS");
    if (value[2])
      error($sformatf("STATUS %08x after an arm request with the oscillator idle", value));
    if (cal_edges != 0) begin
      error($sformatf("clk_cal rose %0d times before the arm request", cal_edges));
      return;
    end

    // The host sends nothing but two reads after the oscillator starts.
    if ($realtime < requested_at + 7.0 * US)
      #(requested_at + 7.0 * US - $realtime);
    rises = laser_rises;
    cal_running = 1;
    started_at = $realtime;
    note($sformatf("oscillator started %.3f us after the arm request", (started_at - requested_at) / US));
    #(10.0 * US);
    if (cal_edges == 0)
      error("clk_cal did not start");
    host.read(STATUS, value, "STATUS");
    if (value[2])
      error($sformatf("STATUS %08x 10 us after the oscillator started: armed by the request made while clk_cal stood still",
                      value));
    #(40.0 * US);
    host.read(STATUS, value, "STATUS");
    if (value[2])
      error($sformatf("STATUS %08x 50 us after the oscillator started, still armed without a new request",
                      value));
    if (laser_rises != rises)
      error("laser_en rose after the oscillator started, without a new arm request");

    // The next request arms.
    host.write(CONTROL, 1, "CONTROL");
    #(20.0 * US);
    host.read(STATUS, value, "STATUS");
    if (!value[2] || laser_en !== 1'b1)
      error($sformatf("STATUS %08x and laser_en %b after an arm request with the oscillator running",
                      value, laser_en));
    read_expect(FAULT, 0, "FAULT after the arm");
  endtask

  // NO_CALIBRATION BY DWELL
  // The head stays stopped, so each COMMIT closes a dwell without shots. The oscillator runs for
  // the first 5 us of dwell 1, stands still through dwells 2 and 3 and runs again in dwell 4, so
  // dwells 2 and 3 alone have no calibration hit. Every frame of a dwell must carry the
  // NO_CALIBRATION and table id that TABLE_STATUS shows right after the boundary ending it.
  localparam int FLAG_DWELLS = 5;

  logic [31:0] ended_status[FLAG_DWELLS][8];   // TABLE_STATUS right after each dwell ended

  task automatic close_dwell(int dwell, int shots);
    host.write(DWELL_SHOTS, shots, "DWELL_SHOTS");
    host.write(COMMIT, 1, "COMMIT");
    host.poll(STATUS, 0, STATUS_COMMIT_PENDING, 3.0 * MS, "STATUS");
    for (int channel = 0; channel < 8; channel++)
      host.read(channel_register(channel, TABLE_STATUS), ended_status[dwell][channel],
                "TABLE_STATUS");
  endtask

  task automatic case_no_calibration_dwell();
    int          frames[FLAG_DWELLS][8];
    int          differing[FLAG_DWELLS][8];
    logic [15:0] flags_seen[FLAG_DWELLS][8];
    logic [7:0]  table_seen[FLAG_DWELLS][8];
    int          edges, received;
    realtime     deadline_at;

    start();
    host.write(TRIG_PERIOD, 500, "TRIG_PERIOD");
    close_dwell(0, 5);
    edges = cal_edges;
    #(5.0 * US);
    cal_running = 0;
    if (cal_edges - edges < 100)
      error($sformatf("clk_cal rose only %0d times in dwell 1", cal_edges - edges));
    #(5.0 * US);
    close_dwell(1, 6);
    close_dwell(2, 7);
    close_dwell(3, 8);
    cal_running = 1;
    #(5.0 * US);
    close_dwell(4, 9);

    for (int dwell = 0; dwell < FLAG_DWELLS; dwell++)
      for (int channel = 0; channel < 8; channel++)
        if (ended_status[dwell][channel][10] != (dwell == 2 || dwell == 3))
          error($sformatf("TABLE_STATUS%0d reads %08x right after dwell %0d ended, which had %s calibration hit",
                          channel, ended_status[dwell][channel], dwell,
                          (dwell == 2 || dwell == 3) ? "no" : "a"));

    deadline_at = $realtime + 3.0 * MS;
    do begin
      #(20.0 * US);
      received = 0;
      for (int dwell = 0; dwell < FLAG_DWELLS; dwell++)
        received += tail_frames(dwell);
    end while (received < 128 * FLAG_DWELLS && $realtime < deadline_at);

    foreach (frames[dwell, channel]) begin
      frames[dwell][channel] = 0;
      differing[dwell][channel] = 0;
    end
    foreach (host.traces[index]) begin
      trace_t trace = host.traces[index];
      int     dwell = int'(trace.sequence_number);
      if (trace.sequence_number >= FLAG_DWELLS)
        continue;
      frames[dwell][trace.channel]++;
      if (trace.flags[4] != ended_status[dwell][trace.channel][10] ||
          trace.table_id != ended_status[dwell][trace.channel][7:0]) begin
        flags_seen[dwell][trace.channel] = trace.flags;
        table_seen[dwell][trace.channel] = trace.table_id;
        differing[dwell][trace.channel]++;
      end
    end
    for (int dwell = 0; dwell < FLAG_DWELLS; dwell++)
      for (int channel = 0; channel < 8; channel++) begin
        if (frames[dwell][channel] != 16)
          error($sformatf("dwell %0d channel %0d: %0d of 16 frames", dwell, channel,
                          frames[dwell][channel]));
        if (differing[dwell][channel] != 0)
          error($sformatf("dwell %0d channel %0d: %0d frames carry flags %04x (NO_CALIBRATION %0d) and table id %0d, but TABLE_STATUS read %08x right after the dwell ended",
                          dwell, channel, differing[dwell][channel], flags_seen[dwell][channel],
                          flags_seen[dwell][channel][4], table_seen[dwell][channel],
                          ended_status[dwell][channel]));
      end
    note($sformatf("%0d frames of dwells 0 to %0d checked", received, FLAG_DWELLS - 1));
  endtask

  // SENSOR RECOVERY FROM A BYTE
  // A clk_reg reset lands while sensor 0 acknowledges its read address, so the sensor goes on
  // to send 0x54 into the recovery of the next read. The RESET[3] write is placed from the
  // lead of the pointer's acknowledge over that of the read address, taken in the first cycle
  // after configuration, and from the delay of a first reset made with the bus idle.
  realtime i2c_fall_at[$];

  always @(negedge sens_scl) if ($realtime > 1.0 * US) i2c_fall_at.push_back($realtime);

  task automatic reset_registers(output realtime sent_at, output realtime reset_at,
                                 output bit in_read_acknowledge);
    logic [15:0] old_epoch = host.epoch;
    reply_t      reply;
    bit          got;

    host.lock.get(1);
    host.epoch_high = old_epoch + 16'd1;
    sent_at = $realtime;
    host.send_request(OP_WRITE, old_epoch, host.last_sequence + 16'd1, RESET, 32'h8);
    host.wait_reply(200.0 * US, reply, got);
    if (!got || reply.status != STATUS_OK)
      error($sformatf("RESET[3] write: reply %0d, status %0d", got, reply.status));
    @(posedge dut.rst_reg);
    reset_at = $realtime;
    in_read_acknowledge = sensor0.acknowledging_read();
    @(negedge dut.rst_reg);
    host.lock.put(1);

    host.retries_allowed = 1;
    host.open();
    host.retries_allowed = 0;
    host.retries = 0;
    if (host.epoch != old_epoch + 16'd1)
      error($sformatf("epoch %0d after the clk_reg reset, expected %0d", host.epoch,
                      old_epoch + 16'd1));
    host.epoch_high = host.epoch;
  endtask

  task automatic expect_sensor_register(logic [31:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    host.read(address, value, name);
    if (value != want)
      error($sformatf("%s reads %05x 3 ms after the reset, expected %05x", name, value, want));
  endtask

  task automatic case_sensor_recovery_byte();
    realtime     lead, window, delay, sent_at, reset_at, send_at, stop_at, start_at, deadline_at;
    int          violations, clocks;
    bit          landed;

    sensor0.temperature = 16'h5400;
    sensor1.temperature = 16'h5400;
    start();
    mark_models();

    // First cycle
    wait_sensor_reads(1, 1, 5.0 * MS);
    lead = sensor0.read_acknowledged - sensor0.pointer_acknowledged;
    window = 0;
    foreach (i2c_fall_at[index])
      if (window == 0 && i2c_fall_at[index] > sensor0.read_acknowledged)
        window = i2c_fall_at[index] - sensor0.read_acknowledged;
    if (sensor0.pointer_acknowledged < 0 || lead <= 0 || window == 0) begin
      error("the first cycle did not show sensor 0 acknowledging its pointer and read address");
      return;
    end

    // First reset, with the bus idle
    #(100.0 * US);
    reset_registers(sent_at, reset_at, landed);
    delay = reset_at - sent_at;
    note($sformatf("pointer acknowledged %.3f us before the read address, whose acknowledge lasts %.3f us; reset %.3f us after its write",
                   lead / US, window / US, delay / US));

    // Second reset, three quarters into the acknowledge of the read address
    deadline_at = reset_at + 2.0 * MS;
    while (sensor0.pointer_acknowledged < reset_at && $realtime < deadline_at)
      #(0.1 * US);
    if (sensor0.pointer_acknowledged < reset_at) begin
      error("sensor 0 acknowledged no pointer within 2 ms of the first reset");
      return;
    end
    send_at = sensor0.pointer_acknowledged + lead + 0.75 * window - delay;
    if (send_at < $realtime) begin
      error($sformatf("the RESET[3] write was due %.3f us before the pointer was acknowledged",
                      ($realtime - send_at) / US));
      return;
    end
    #(send_at - $realtime);
    reset_registers(sent_at, reset_at, landed);
    note($sformatf("clk_reg reset %.3f us after sensor 0 began to acknowledge its read address",
                   (reset_at - sensor0.read_acknowledged) / US));
    if (!landed) begin
      error("the clk_reg reset did not land while sensor 0 drove its acknowledge of the read address");
      return;
    end
    #(2.0 * US);
    violations = sensor0.violations + sensor1.violations;

    // The bus 3 ms after the reset. The release of a cut clock is not a recovery clock.
    #(reset_at + 3.0 * MS - $realtime);
    stop_at = 0;
    start_at = 0;
    foreach (i2c_stop_at[index])
      if (stop_at == 0 && i2c_stop_at[index] > reset_at)
        stop_at = i2c_stop_at[index];
    foreach (i2c_start_at[index])
      if (start_at == 0 && i2c_start_at[index] > reset_at)
        start_at = i2c_start_at[index];
    clocks = 0;
    foreach (i2c_clock_at[index])
      if (i2c_clock_at[index] > reset_at + 1.0 * US && (stop_at == 0 || i2c_clock_at[index] < stop_at))
        clocks++;
    if (stop_at == 0) begin
      error($sformatf("no STOP on the bus within 3 ms of the reset, after %0d clocks", clocks));
    end else begin
      note($sformatf("bus freed %.3f us after the reset with %0d clocks, the stop's own included",
                     (stop_at - reset_at) / US, clocks));
      if (clocks > 10)
        error($sformatf("%0d clocks before the STOP, at most nine and the STOP's own", clocks));
      if (start_at != 0 && start_at < stop_at)
        error("a START came before the STOP that frees the bus");
    end
    expect_sensor_register(TEMPERATURE0, temperature_value(16'h5400), "TEMPERATURE0");
    expect_sensor_register(TEMPERATURE1, temperature_value(16'h5400), "TEMPERATURE1");
    expect_sensor_register(SENSOR_STATUS, 0, "SENSOR_STATUS");
    expect_sensor_register(SENSOR_ERRORS, 0, "SENSOR_ERRORS");
    if (sensor0.violations + sensor1.violations != violations)
      error($sformatf("%0d sensor timing errors after the reset",
                      sensor0.violations + sensor1.violations - violations));
  endtask

  // CASE TABLE
  // Each case runs in its own process, so that the code of one case stays in
  // one function of moderate size.
  bit    case_started = 0;
  bit    case_known = 0;

  `define CASE(NAME, BODY) \
    initial begin \
      wait (case_started); \
      if (case_name == NAME) begin \
        case_known = 1; \
        BODY; \
        finish_case(); \
      end \
    end

  `CASE("default_table", case_default_table())
  `CASE("fine_direction", case_fine_direction())
  `CASE("edge_phases", case_edge_phases())
  `CASE("sync_phase", case_sync_phase())
  `CASE("link_hold", case_link_hold())
  `CASE("reflection_burst", case_reflection_burst())
  `CASE("reset_sample", case_reset("sample"))
  `CASE("reset_hist", case_reset("hist"))
  `CASE("reset_rx", case_reset("rx"))
  `CASE("reset_reg", case_reset("reg"))
  `CASE("pll_unlock", case_reset("pll"))
  `CASE("bad_frames", case_bad_frames())
  `CASE("requests_replay", case_requests_replay())
  `CASE("watchdog_healthy", case_watchdog_healthy())
  `CASE("watchdog_reference", case_watchdog_reference())
  `CASE("watchdog_heartbeat", case_watchdog_heartbeat())
  `CASE("boot_confirm_in_time", case_boot_confirm_in_time())
  `CASE("boot_fallback", case_boot_fallback())
  `CASE("flash_golden_refused", case_flash_golden_refused())
  `CASE("golden_no_fallback", case_golden_no_fallback())
  `CASE("golden_boot_status", case_golden_boot_status())
  `CASE("golden_field_write", case_golden_field_write())
  `CASE("golden_flash_refused", case_golden_flash_refused())
  `CASE("dac_writes", case_dac_writes())
  `CASE("sensor_reads", case_sensor_reads())
  `CASE("mdio_access", case_mdio_access())
  `CASE("reference_lost", case_reference_lost())
  `CASE("reset_reg_flash", case_reset_reg_flash())
  `CASE("reset_reg_i2c", case_reset_reg_i2c())
  `CASE("led_status", case_led_status())
  `CASE("arm_before_clk_cal", case_arm_before_clk_cal())
  `CASE("no_calibration_dwell", case_no_calibration_dwell())
  `CASE("sensor_recovery_byte", case_sensor_recovery_byte())
