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
    rst = 1'b1;
    for (int c = 0; c < CHANNELS; c++) freed[c] = 0;
    repeat (4) @(negedge clk);
    if (trig !== 1'b0 || gate !== '0 || on_detector !== '0) fail("outputs active during reset");
    rst = 1'b0;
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
  endtask
