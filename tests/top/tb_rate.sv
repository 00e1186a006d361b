// Full-length rate run of the model's rate scenario, with monitors of every buffer on the trace path.
`timescale 1ps / 1fs

module tb_rate;

  import tb_net_pkg::*;
  import tb_report_pkg::*;

  localparam real US = 1.0e6;
  localparam real MS = 1.0e9;
  localparam real BYTE_TIME = 8000.0;
  localparam int  WIRE_BYTES = 1122;                // trace frame on the wire, without the gap
  localparam int  CHANNELS = 8;
  localparam int  FRAMES_PER_DWELL = 128;
  localparam int  DWELL_BYTES = FRAMES_PER_DWELL * 4 * 256;
  localparam int  LOSS_FLAGS = 16'h0029;            // DROPPED_EVENTS, SATURATED, EXTENDED
  localparam logic [31:0] CONTROL = 32'h000C;

  tb_top bench ();

  // tb_top fails a case name that it does not know, so the rate case announces itself.
  initial bench.case_known = 1;

  // EVENT FIFOS
  int event_high[CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_event
    initial event_high[c] = 0;

    always @(posedge bench.dut.clk_sample or posedge bench.dut.clk_hist) begin
      automatic int level = int'(6'(bench.dut.u_window[c].events.wr_binary
                                    - bench.dut.u_window[c].events.rd_binary));
      if (level > event_high[c])
        event_high[c] = level;
    end
  end

  // FRAME BUFFERS AND REQUEST FIFOS
  int      buffer_high[CHANNELS];
  int      buffers_high = 0;
  realtime buffers_high_at = 0;
  int      buffers_since = 0;                      // high water since the last boundary
  int      buffers_between[$];                     // high water before each boundary
  int      reply_high = 0;
  int      command_high = 0;

  initial foreach (buffer_high[c]) buffer_high[c] = 0;

  always @(posedge bench.dut.clk_sample) begin
    automatic int total = 0;
    automatic int reply_level = int'(3'(bench.dut.u_eth.reply_fifo.wr_binary
                                        - bench.dut.u_eth.reply_fifo.rd_binary));
    automatic int command_level = int'(3'(bench.dut.u_eth.command_fifo.wr_binary
                                          - bench.dut.u_eth.command_fifo.rd_binary));
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int waiting = int'(bench.dut.u_eth.pending[c][0]) + int'(bench.dut.u_eth.pending[c][1]);
      total += waiting;
      if (waiting > buffer_high[c])
        buffer_high[c] = waiting;
    end
    if (total > buffers_high) begin
      buffers_high = total;
      buffers_high_at = $realtime;
    end
    if (bench.dut.boundary) begin
      buffers_between.push_back(buffers_since);
      buffers_since = 0;
    end
    if (total > buffers_since)
      buffers_since = total;
    if (reply_level > reply_high)
      reply_high = reply_level;
    if (command_level > command_high)
      command_high = command_level;
  end

  // DWELL TIMING
  realtime boundaries[$];
  int      extended_events = 0;
  realtime freed_at[CHANNELS][$];

  always @(posedge bench.dut.clk_sample) begin
    if (bench.dut.boundary)
      boundaries.push_back($realtime);
    if (bench.dut.extended_event)
      extended_events++;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_freed
    always @(bench.dut.freed_gray[c])
      if (!bench.dut.rst_hist)
        freed_at[c].push_back($realtime);
  end

  // WIRE
  longint  wire_bytes = 0;
  longint  wire_frames = 0;
  bit      sending = 0;

  always @(posedge bench.eth_txc) begin
    if (bench.eth_tx_ctl) begin
      wire_bytes++;
      if (!sending)
        wire_frames++;
    end
    sending = bench.eth_tx_ctl;
  end

  // REGISTER SET
  task automatic play_registers(string path);
    int          file = $fopen(path, "r");
    string       line, kind, name;
    logic [31:0] address, data, mask;
    if (file == 0) begin
      error({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %h %h %s", kind, address, data, mask, name) != 5) begin
        error({"cannot parse register line ", line});
        break;
      end
      case (kind)
        "open":  bench.host.open();
        "write": begin
          if (address == CONTROL && data[1])
            bench.lvds.restart();
          bench.host.write(address, data, name);
        end
        "poll":  bench.host.poll(address, data, mask, 3.0 * MS, name);
        default: error({"unknown register operation ", kind});
      endcase
    end
    $fclose(file);
  endtask

  // DWELL CHECKS
  // Every frame of the scenario's dwells must be there once, unflagged, with
  // the dwell's shots, and the reflection bin must hold exactly 3 L / 4 counts.
  int      dwells;
  int      dwell_shots;
  realtime dwell_first[int];
  realtime dwell_last[int];

  function automatic void check_dwells();
    int  frames[int];
    int  bytes[int];
    int  reflections[int];
    int  flags_seen = 0;
    real worst = 0.0;
    int  empty = 0;

    for (int index = 0; index < bench.host.traces.size(); index++) begin
      trace_t trace = bench.host.traces[index];
      int     sequence_number = int'(trace.sequence_number);
      string  where = $sformatf("dwell %0d channel %0d segment %0d", sequence_number, trace.channel,
                                trace.segment);
      if (trace.generation != 0)
        error({where, ": the sequence restarted during the run"});
      if (sequence_number == 0 && trace.shots == 0)
        empty++;
      if (sequence_number < 1 || sequence_number > dwells)
        continue;
      frames[sequence_number] = frames.exists(sequence_number) ? frames[sequence_number] + 1 : 1;
      bytes[sequence_number] = (bytes.exists(sequence_number) ? bytes[sequence_number] : 0)
                               + trace.payload.size() - TRACE_HEADER;
      if (!dwell_first.exists(sequence_number) || trace.at < dwell_first[sequence_number])
        dwell_first[sequence_number] = trace.at;
      if (!dwell_last.exists(sequence_number) || trace.at > dwell_last[sequence_number])
        dwell_last[sequence_number] = trace.at;
      flags_seen |= int'(trace.flags);
      if ((trace.flags & LOSS_FLAGS) != 0)
        error($sformatf("%s: flags %04x", where, trace.flags));
      if (trace.shots != dwell_shots || trace.triggers != dwell_shots)
        error($sformatf("%s: %0d shots and %0d triggers, expected %0d", where, trace.shots,
                        trace.triggers, dwell_shots));

      for (int bin = 0; bin < 256; bin++) begin
        real count;
        if (!bench.is_finite(trace, bin))
          continue;
        count = bench.count_of(bench.bin_value(trace, bin), trace.shots);
        if (count > real'(trace.shots) / 2.0) begin
          int  key = sequence_number * 16 + int'(trace.channel);
          int  window_bin = int'(trace.segment) * 256 + bin;
          real aim = real'(bench.fact($sformatf("reflection_ps%0d", trace.channel))
                           - bench.fact("tail_sync_ps")) / 250.0 - real'(trace.window_start * 32);
          real want = 3.0 * real'(trace.shots) / 4.0;
          reflections[key] = reflections.exists(key) ? reflections[key] + 1 : 1;
          if (trace.shots % 4 != 0)
            error($sformatf("%s: %0d shots is not a whole number of reflection periods", where,
                            trace.shots));
          if (magnitude(real'(window_bin) - aim) > 8.0)
            error($sformatf("%s: reflection in bin %0d, aimed at %.1f", where, window_bin, aim));
          if (magnitude(count - want) > worst)
            worst = magnitude(count - want);
          if (magnitude(count - want) >= 0.5)
            error($sformatf("%s: reflection bin %0d holds %.3f counts, expected %0d", where,
                            window_bin, count, int'(want)));
        end
      end
    end

    for (int sequence_number = 1; sequence_number <= dwells; sequence_number++) begin
      int seen_frames = frames.exists(sequence_number) ? frames[sequence_number] : 0;
      int seen_bytes = bytes.exists(sequence_number) ? bytes[sequence_number] : 0;
      if (seen_frames != FRAMES_PER_DWELL || seen_bytes != DWELL_BYTES)
        error($sformatf("dwell %0d: %0d frames and %0d bytes of trace, expected %0d and %0d",
                        sequence_number, seen_frames, seen_bytes, FRAMES_PER_DWELL, DWELL_BYTES));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int key = sequence_number * 16 + channel;
        if (!reflections.exists(key) || reflections[key] != 1)
          error($sformatf("dwell %0d channel %0d: %0d reflection bins, expected one", sequence_number,
                          channel, reflections.exists(key) ? reflections[key] : 0));
      end
    end
    note($sformatf("RATE dwells %0d, frames checked %0d a dwell, flags seen %04x, empty dwell-0 frames %0d",
                   dwells, FRAMES_PER_DWELL, flags_seen, empty));
    note($sformatf("RATE reflection bins %0d, worst deviation from 3 L / 4 of %.4f counts",
                   reflections.size(), worst));
  endfunction

  // REPORT
  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic realtime first_after(realtime list[$], realtime at);
    foreach (list[index])
      if (list[index] > at)
        return list[index];
    return -1.0;
  endfunction

  function automatic void report();
    string   line;
    realtime worst_freed = 0, worst_last = 0, least_margin = 1.0e12;

    line = "RATE event FIFO high water";
    foreach (event_high[c])
      line = {line, $sformatf(" %0d", event_high[c])};
    note({line, " of 32"});
    line = "RATE frame buffers waiting, high water by channel";
    foreach (buffer_high[c])
      line = {line, $sformatf(" %0d", buffer_high[c])};
    note($sformatf("%s, all channels %0d of 16 at %.3f us", line, buffers_high, buffers_high_at / US));
    note($sformatf("RATE reply FIFO high water %0d of 4, command FIFO %0d of 4", reply_high,
                   command_high));
    note($sformatf("RATE wire %0d frames, %0d bytes, extended-dwell events %0d", wire_frames,
                   wire_bytes, extended_events));
    foreach (boundaries[index])
      note($sformatf("RATE boundary at %.3f us", boundaries[index] / US));

    // A dwell ends at the last boundary before its first frame.
    for (int sequence_number = 1; sequence_number <= dwells; sequence_number++) begin
      realtime ended_at = -1.0, next_at, start, span, freed = 0;
      int      waiting = 0;
      if (!dwell_first.exists(sequence_number))
        continue;
      foreach (boundaries[index])
        if (boundaries[index] < dwell_first[sequence_number])
          ended_at = boundaries[index];
      if (ended_at < 0.0) begin
        error($sformatf("dwell %0d: no boundary before its first frame", sequence_number));
        continue;
      end
      next_at = first_after(boundaries, ended_at);
      foreach (boundaries[index])
        if (boundaries[index] == ended_at)
          waiting = index + 1 < buffers_between.size() ? buffers_between[index + 1] : buffers_since;
      for (int c = 0; c < CHANNELS; c++) begin
        realtime at = first_after(freed_at[c], ended_at);
        if (at < 0.0)
          error($sformatf("dwell %0d channel %0d: bank never freed", sequence_number, c));
        else if (at - ended_at > freed)
          freed = at - ended_at;
      end
      start = dwell_first[sequence_number] - real'(WIRE_BYTES) * BYTE_TIME;
      span = dwell_last[sequence_number] - start;
      if (freed > worst_freed)
        worst_freed = freed;
      if (dwell_last[sequence_number] - ended_at > worst_last)
        worst_last = dwell_last[sequence_number] - ended_at;
      if (next_at > 0.0 && next_at - ended_at - freed < least_margin)
        least_margin = next_at - ended_at - freed;
      note($sformatf("RATE dwell %0d ended at %.3f us, %s; frames %.3f to %.3f us after the end, %.1f Mb/s of bins while sending; banks freed %.3f us after the end; at most %0d of 16 frame buffers waiting",
                     sequence_number, ended_at / US,
                     next_at > 0.0 ? $sformatf("next boundary %.3f us later", (next_at - ended_at) / US)
                                   : "no later boundary in the run",
                     (start - ended_at) / US, (dwell_last[sequence_number] - ended_at) / US,
                     real'(DWELL_BYTES) * 8.0 / (span / US), freed / US, waiting));
    end
    if (boundaries.size() >= 2) begin
      realtime period = (boundaries[boundaries.size() - 1] - boundaries[1])
                        / real'(boundaries.size() - 2);
      note($sformatf("RATE mean dwell %.3f us, %.1f Mb/s of bins over the dwell; last frame at most %.3f us and banks freed at most %.3f us after a boundary, %.3f us before the next at least",
                     period / US, real'(DWELL_BYTES) * 8.0 / (period / US), worst_last / US,
                     worst_freed / US, least_margin / US));
    end
  endfunction

  // CASE
  task automatic run_case();
    string   folder = bench.scenario_dir;
    int      pulses, frames;
    realtime deadline_at;

    if (folder == "" || !bench.load_facts({folder, "/scenario.txt"})) begin
      error({"cannot read the scenario in '", folder, "'"});
      return;
    end
    dwells = bench.fact("dwells");
    dwell_shots = bench.fact("dwell_shots");
    frames = bench.fact("frames");
    if (!bench.lvds.load({folder, "/stimulus.txt"}, pulses))
      error("cannot read stimulus.txt");
    if (!bench.host.load_expected({folder, "/frames.txt"}, frames))
      error("cannot read frames.txt, or it does not hold the stated number of frames");
    if (errors != 0)
      return;
    bench.lvds.tail(bench.fact("shots"), bench.fact("tail_sync_ps"), bench.fact("tail_sync_width_ps"));
    bench.host.epoch_low = 16'(bench.fact("epoch"));
    bench.host.epoch_high = 16'(bench.fact("epoch"));
    note($sformatf("%0d pulses, %0d dwells of %0d shots, %0d expected frames", pulses, dwells,
                   dwell_shots, frames));

    bench.start();
    play_registers({folder, "/regs.txt"});
    deadline_at = $realtime + real'(dwells + 1) * real'(dwell_shots * bench.fact("trig_period")) * 8000.0
                  + 3.0 * MS;
    while (bench.host.expected_seen() < frames && $realtime < deadline_at)
      #(20.0 * US);
    void'(bench.host.missing_frames());
    note($sformatf("%0d frames compared with the model, %0d differ", bench.host.frames_compared,
                   bench.host.frames_differing));
    check_dwells();
    bench.check_counters({folder, "/counters.txt"});
    report();
  endtask

  initial begin
    wait (bench.case_started);
    run_case();
    bench.finish_case();
  end

endmodule
