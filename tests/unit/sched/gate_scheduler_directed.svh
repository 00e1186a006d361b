  // Counts the pulses of one output over a number of cycles.
  task automatic count_pulses(int cycles, output int starts, output int commits, output int boundaries_out);
    starts = 0; commits = 0; boundaries_out = 0;
    repeat (cycles) begin
      @(posedge clk);
      starts += int'(shot_start);
      commits += int'(commit);
      boundaries_out += int'(boundary);
    end
  endtask

  // Raises safe_off 1 ns after a rising edge and holds it over the given number of edges, none
  // meaning a release before the next edge. The data inputs are read 0.5 ns ahead of each edge.
  task automatic safe_off_pulse(int edges, bit copies_follow, string what);
    int checked;

    @(posedge clk);
    #1;
    outputs_masked = 1'b1;
    masked_high = 0;
    safe_off = 1'b1;
    #0.1;
    if (trig !== 1'b0 || gate !== '0) fail($sformatf("%s: trig %b gate %b after safe_off rose", what, trig, gate));
    if (register_inputs !== '0) fail($sformatf("%s: data inputs %b as safe_off rose", what, register_inputs));

    if (edges == 0) #2;
    repeat (edges) begin
      @(negedge clk);
      #3.5;
      if (register_inputs !== '0) fail($sformatf("%s: data inputs %b ahead of an edge in safe_off", what, register_inputs));
      @(posedge clk);
      #1;
    end

    safe_off = 1'b0;
    #0.1;
    if (register_inputs !== '0)
      fail($sformatf("%s: data inputs %b at the release of safe_off", what, register_inputs));

    // every edge until outputs_enabled rises
    checked = 0;
    if (copies_follow) begin
      forever begin
        @(negedge clk);
        #3.5;
        if (outputs_enabled_port !== '0) break;
        if (register_inputs !== '0)
          fail($sformatf("%s: data inputs %b ahead of edge %0d after the release, outputs_enabled low", what,
                         register_inputs, checked + 1));
        checked++;
      end
      if (checked == 0) fail($sformatf("%s: outputs_enabled never seen low after the release", what));
    end
  endtask

  task automatic run_directed();
    int starts, commits, marks;
    int missed_seen, missed_expected;
    sched_config_t set, previous;

    // SAFE_OFF CLEARS AT ONCE
    set = random_config(1000, 4);
    set.trig_width = 24'd40;
    for (int c = 0; c < CHANNELS; c++) set.channel[c].rtt = '0;
    start_running(set);
    model_on = 1'b0;
    for (int i = 0; i < 10; i++) begin
      @(posedge trig);
      #(1 + $urandom_range(0, 5));
      safe_off = 1'b1;
      #0.1;
      if (trig !== 1'b0 || gate !== '0) fail("trigger or gate still high after safe_off");
      repeat ($urandom_range(1, 5)) @(posedge clk);
      if (trig !== 1'b0 || gate !== '0) fail("trigger or gate high while safe_off");
      #1 safe_off = 1'b0;
    end
    finish_scenario("safe_off clears trigger and gates asynchronously");

    // OUTPUTS DISABLED STOP THE SHOTS
    @(negedge clk);
    outputs_enabled = '0;
    safe_off = 1'b1;
    repeat (1100) @(posedge clk);
    count_pulses(5000, starts, commits, marks);
    if (starts != 0) fail($sformatf("%0d shots with the outputs disabled", starts));
    if (running) fail("running with the outputs disabled");
    outputs_enabled = '1;
    safe_off = 1'b0;
    count_pulses(5000, starts, commits, marks);
    if (starts < 4) fail("shots did not resume");
    finish_scenario("no trigger while the outputs are disabled");

    // RESET OF clk_hist ALONE IN MID-DWELL
    set = random_config(1000, 6);
    start_running(set);
    wait_periods(9);                 // mid-dwell
    model_on = 1'b0;
    begin
      int sequence_before;
      sequence_before = model_sequence;
      @(negedge clk);
      hist_reset = 1'b1;
      for (int c = 0; c < CHANNELS; c++) freed[c] = 0;
      repeat (3) @(negedge clk);
      hist_reset = 1'b0;
      @(posedge clk); #1;
      if (!event_discard) fail("no discard after the clk_hist reset");
      // engines clear for a while, then free one bank each
      count_pulses(3000, starts, commits, marks);
      if (commits != 0 || marks != 0) fail("boundary during the discard");
      if (starts > 1) fail($sformatf("%0d shots while the banks were clearing", starts));
      if (!event_discard) fail("discard ended before the banks were free");
      for (int c = 0; c < CHANNELS; c++) freed[c] = 1;
      for (int c = 0; c < CHANNELS; c++) free_at[c].delete();
      model_boundaries = 0;
      for (int c = 0; c < CHANNELS; c++) model_dropped[c] = 1'b0;
      wait_first_trigger(3000);
      if (event_discard) fail("discard still on at the first shot");
      model_sequence = sequence_before;
      wait_periods(14);
      if (model_sequence != sequence_before + 2) fail("dwell sequence not continued after the discard");
    end
    finish_scenario("clk_hist reset alone: dwell discarded unmarked, restart at freed = 1");

    // RESET OF clk_sample ALONE, WITH A COMMIT IN THE FIRST CYCLE AFTER IT
    wait_periods(2);
    model_on = 1'b0;
    set = random_config(1150, 3);
    previous = config_data;
    @(negedge clk);
    rst_early = 1'b1;
    for (int c = 0; c < CHANNELS; c++) freed[c] = 0;
    repeat (4) @(negedge clk);
    if (trig !== 1'b0 || gate !== '0 || on_detector !== '0) fail("outputs active during reset");
    rst_early = 1'b0;
    @(negedge clk);                    // rst follows at the edge between
    config_data = set;
    config_arrived = 1'b1;             // first cycle after the reset
    @(negedge clk);
    config_arrived = 1'b0;
    if (!config_pending) fail("delivery in the first cycle after reset not taken");
    if (coarse > 24'd2) fail("coarse not restarted");
    for (int c = 0; c < CHANNELS; c++) freed[c] = 1;
    for (int c = 0; c < CHANNELS; c++) free_at[c].delete();
    model_pending_set = set;
    model_pending = 1'b1;
    model_boundaries = 0;
    model_sequence = 0;
    // the model keeps the active set the DUT had before the reset, as the DUT reloads it
    model_active = previous;
    for (int c = 0; c < CHANNELS; c++) model_window[c] = int'(previous.channel[c].win_first);
    wait_first_trigger(5000);
    wait_periods(12);
    if (config_pending) fail("the set delivered after reset was never applied");
    finish_scenario("clk_sample reset alone: restart, delivery in the first cycle after it applies");

    // MISSED SYNCS
    model_on = 1'b0;
    missed_seen = 0;
    missed_expected = 0;
    repeat (20000) begin
      @(posedge clk);
      missed_seen += int'(missed_event);
      if (sync_done && !sync_found) missed_expected++;
    end
    if (missed_seen != missed_expected || missed_expected == 0)
      fail($sformatf("%0d missed pulses for %0d missed syncs", missed_seen, missed_expected));
    finish_scenario("missed sync pulses");

    // SHORT SAFE_OFF WITH A GATE OR THE TRIGGER HIGH
    // In the first six shots the hold copies follow safe_off as at the top level. In the last six
    // they stay high, so only the stage clear can keep the data inputs low at the release.
    set = random_config(1000, 4);
    set.trig_width = 24'd40;
    start_running(set);
    for (int shot = 0; shot < 12; shot++) begin
      int    edges, channel, waited;
      bit    on_trigger, copies_follow;
      string what;

      edges = shot % 3 == 0 ? 0 : shot % 3 == 1 ? 1 : 3 + shot / 3;
      on_trigger = (shot / 3) % 2;
      copies_follow = shot < 6;
      channel = (3 * shot + 1) % CHANNELS;
      what = on_trigger ? "trigger" : $sformatf("gate %0d", channel);
      what = {what, $sformatf(", safe_off over %0d edges", edges)};
      what = {what, copies_follow ? ", copies follow" : ", copies held high"};
      masked_output = on_trigger ? CHANNELS : channel;

      wait_mid_period();
      hold_model_on = copies_follow;
      waited = 0;
      do begin
        @(posedge clk);
        #1;
        waited++;
      end while (!(on_trigger ? trig : gate[channel]) && waited < 2000);
      if (waited >= 2000) fail($sformatf("%s: output never high", what));
      repeat (5) @(posedge clk);

      safe_off_pulse(edges, copies_follow, what);
      wait_periods(2);
      $display("%s: high again for %0d cycles of the interrupted period", what, masked_high);
    end
    hold_model_on = 1'b1;
    finish_scenario("a short safe_off leaves every I/O register data input low at its release and until outputs_enabled rises");

    // SAFE_OFF OVER A PERIOD START
    // The hold covers the shot flag's sample, so the next period has no shot and the one after does.
    begin
      longint interrupted, phase;
      int     waited;

      wait_mid_period();
      do begin
        @(negedge clk);
        phase = longint'(coarse) - period_start;
      end while (phase != period_length - 40);
      interrupted = period_start;
      safe_off_pulse(60, 1'b1, "safe_off over a period start");
      waited = 0;
      while (!trig && waited < 3 * period_length) begin
        @(posedge clk);
        #1;
        waited++;
      end
      phase = longint'(coarse) - interrupted;
      if (phase < 0) phase += 64'(1) << COARSE_BITS;
      if (phase != 2 * period_length)
        fail($sformatf("first trigger after the hold %0d cycles after the interrupted period start, expected %0d",
                       phase, 2 * period_length));
      wait_periods(3);
    end
    model_on = 1'b0;
    hold_model_on = 1'b0;
    finish_scenario("outputs come back only from the next period whose shot flag was set");
  endtask
