// Host model: register requests over UDP, ARP, and the trace frame checker.
`timescale 1ps / 1fs

module tb_host (
  output logic       eth_rxc,
  output logic [3:0] eth_rxd,
  output logic       eth_rx_ctl,
  input  logic       eth_txc,
  input  logic [3:0] eth_txd,
  input  logic       eth_tx_ctl
);

  import tb_net_pkg::*;
  import tb_report_pkg::*;

  tb_rgmii_phy phy (.*);

  // HOST STATE
  logic [15:0] epoch = 16'd0;               // the head's epoch as the host knows it
  logic [15:0] last_sequence = 16'd0;
  realtime     last_request_end = 0;        // last symbol of the last executed request sent
  realtime     last_reply_at = 0;           // its reply received
  semaphore    lock = new(1);
  bit          retries_allowed = 0;
  int          retries = 0;
  realtime     reply_timeout = 200.0e6;     // 200 us
  bit          keepalive = 0;
  bit          verbose = 0;
  realtime     keepalive_period = 20.0e9;   // 20 ms

  reply_t      replies[$];
  bytes_t      arp_replies[$];
  trace_t      traces[$];

  // EXPECTED TRACES
  bytes_t      expected[longint];
  int          seen[longint];
  longint      last_expected = -1;          // highest sequence in the expected frames
  int          generation = 0;              // advanced when the sequence restarts after a reset
  bit          restart_expected = 0;
  longint      highest_sequence = 0;
  int          dump_file = 0;
  logic [15:0] epoch_low = 16'd1;
  logic [15:0] epoch_high = 16'd1;
  int          frames_compared = 0;
  int          frames_differing = 0;

  function automatic longint key(longint sequence_number, int channel, int segment);
    return (longint'(generation) << 40) | (sequence_number << 8) | longint'(channel * 16 + segment);
  endfunction

  function automatic longint plain_key(longint sequence_number, int channel, int segment);
    return (sequence_number << 8) | longint'(channel * 16 + segment);
  endfunction

  // Returns 0 when the file is missing, holds a bad line or not `count` frames.
  function automatic bit load_expected(string path, int count);
    int     file = $fopen(path, "r");
    string  line, text;
    int     sequence_number, channel, segment, loaded = 0;
    bytes_t payload;
    if (file == 0)
      return 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %s", sequence_number, channel, segment, text) != 4 ||
          !from_hex(text, payload) || payload.size() != TRACE_PAYLOAD) begin
        $fclose(file);
        return 0;
      end
      expected[plain_key(sequence_number, channel, segment)] = payload;
      if (sequence_number > last_expected)
        last_expected = sequence_number;
      loaded++;
    end
    $fclose(file);
    return loaded == count;
  endfunction

  function automatic string field_at(int offset);
    if (offset < 4)  return "magic";
    if (offset < 5)  return "version";
    if (offset < 6)  return "channel";
    if (offset < 7)  return "setting";
    if (offset < 8)  return "segment";
    if (offset < 12) return "sequence";
    if (offset < 16) return "window_start";
    if (offset < 20) return "shots";
    if (offset < 22) return "flags";
    if (offset < 23) return "table_id";
    if (offset < 24) return "reserved";
    if (offset < 26) return "dead_bins";
    if (offset < 28) return "epoch";
    if (offset < 32) return "triggers";
    if (offset < 36) return "background";
    if (offset < 40) return "measured";
    if (offset < 44) return "dark_shots";
    return $sformatf("bin word %0d", (offset - TRACE_HEADER) / 4);
  endfunction

  // FRAME DISPATCH
  initial begin
    frame_t item;
    string  dump_path;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("dump=%s", dump_path))
      dump_file = $fopen(dump_path, "w");
    forever begin
      phy.received.get(item);
      dispatch(item);
    end
  end

  function automatic void dispatch(frame_t item);
    bytes_t frame = item.data;
    string  fault;
    if (frame.size() < 42 + 16 && get(frame, 12, 2) != 64'(TYPE_ARP)) begin
      error($sformatf("short frame of %0d bytes from the head", frame.size()));
      return;
    end
    if (get(frame, 12, 2) == 64'(TYPE_ARP)) begin
      fault = check_arp_reply(frame, HOST_MAC, HOST_IP);
      if (fault != "") error({"ARP reply: ", fault});
      else             arp_replies.push_back(frame);
    end else if (get(frame, 34, 2) == 64'(CONTROL_PORT)) begin
      on_reply(item);
    end else if (get(frame, 34, 2) == 64'(TRACE_PORT)) begin
      on_trace(item);
    end else begin
      error($sformatf("unexpected frame of %0d bytes, ethertype %04x", frame.size(),
                      get(frame, 12, 2)));
    end
  endfunction

  function automatic void on_reply(frame_t item);
    reply_t reply;
    string  fault = check_ipv4_udp(item.data, HOST_MAC, HOST_IP, CONTROL_PORT, HOST_PORT, 20);
    if (fault != "") begin
      error({"reply frame: ", fault});
      return;
    end
    reply.raw             = slice(item.data, 42, 20);
    reply.valid           = 1;
    reply.opcode          = reply.raw[3];
    reply.epoch           = get(reply.raw, 4, 2);
    reply.sequence_number = get(reply.raw, 6, 2);
    reply.address         = get(reply.raw, 8, 4);
    reply.data            = get(reply.raw, 12, 4);
    reply.status          = reply.raw[16];
    reply.at              = item.finish;
    if (get(reply.raw, 0, 3) != 64'h4F5401 || get(reply.raw, 17, 3) != 64'h0)
      error($sformatf("reply body %s is malformed", hex(reply.raw)));
    replies.push_back(reply);
  endfunction

  function automatic void on_trace(frame_t item);
    trace_t trace;
    string  fault;
    longint index;
    bytes_t reference;
    int     at;

    fault = check_ipv4_udp(item.data, HOST_MAC, HOST_IP, TRACE_PORT, HOST_PORT, TRACE_PAYLOAD);
    if (fault != "") begin
      error({"trace frame: ", fault});
      return;
    end
    trace.payload         = slice(item.data, 42, TRACE_PAYLOAD);
    trace.channel         = trace.payload[5];
    trace.setting         = trace.payload[6];
    trace.segment         = trace.payload[7];
    trace.sequence_number = get(trace.payload, 8, 4);
    trace.window_start    = get(trace.payload, 12, 4);
    trace.shots           = get(trace.payload, 16, 4);
    trace.flags           = get(trace.payload, 20, 2);
    trace.table_id        = trace.payload[22];
    trace.dead_bins       = get(trace.payload, 24, 2);
    trace.epoch           = get(trace.payload, 26, 2);
    trace.triggers        = get(trace.payload, 28, 4);
    trace.background      = get(trace.payload, 32, 4);
    trace.measured        = get(trace.payload, 36, 4);
    trace.dark_shots      = get(trace.payload, 40, 4);
    trace.at              = item.finish;
    if (restart_expected && trace.sequence_number < highest_sequence) begin
      generation++;
      restart_expected = 0;
      highest_sequence = 0;
    end
    if (trace.sequence_number > highest_sequence)
      highest_sequence = trace.sequence_number;
    trace.generation      = generation;
    if (dump_file != 0)
      $fdisplay(dump_file, "%0d %0d %0d %s", trace.sequence_number, trace.channel, trace.segment,
                hex(trace.payload));

    if (get(trace.payload, 0, 4) != 64'(TRACE_MAGIC) || trace.payload[4] != TRACE_VERSION ||
        trace.channel > 7 || trace.setting > 2 || trace.segment > 15 || trace.payload[23] != 0) begin
      error($sformatf("trace header %s is malformed", hex(slice(trace.payload, 0, TRACE_HEADER))));
      return;
    end
    if (trace.epoch < epoch_low || trace.epoch > epoch_high)
      error($sformatf("trace %0d/%0d/%0d carries epoch %0d, expected %0d to %0d",
                      trace.sequence_number, trace.channel, trace.segment, trace.epoch,
                      epoch_low, epoch_high));
    traces.push_back(trace);
    if (verbose)
      note($sformatf("trace dwell %0d channel %0d segment %0d: window %0d shots %0d triggers %0d flags %04x background %08x measured %08x dark shots %0d",
                     trace.sequence_number, trace.channel, trace.segment, trace.window_start,
                     trace.shots, trace.triggers, trace.flags, trace.background, trace.measured,
                     trace.dark_shots));

    index = plain_key(trace.sequence_number, trace.channel, trace.segment);
    if (expected.exists(index)) begin
      reference = expected[index];
      reference[26] = trace.payload[26];
      reference[27] = trace.payload[27];
      at = first_difference(trace.payload, reference);
      frames_compared++;
      if (at >= 0) begin
        frames_differing++;
        error($sformatf("trace dwell %0d channel %0d segment %0d differs first at byte %0d (%s): %02x, expected %02x",
                        trace.sequence_number, trace.channel, trace.segment, at, field_at(at),
                        trace.payload[at], reference[at]));
      end
    end

    if (trace.generation == generation) begin
      index = key(trace.sequence_number, trace.channel, trace.segment);
      if (seen.exists(index)) begin
        seen[index]++;
        error($sformatf("extra trace dwell %0d channel %0d segment %0d, copy %0d",
                        trace.sequence_number, trace.channel, trace.segment, seen[index]));
      end else begin
        seen[index] = 1;
      end
    end
  endfunction

  // Every expected frame must have arrived exactly once in this generation.
  function automatic int missing_frames();
    int missing = 0;
    foreach (expected[index])
      if (!seen.exists((longint'(generation) << 40) | index)) begin
        missing++;
        if (missing <= 5)
          error($sformatf("missing trace dwell %0d channel %0d segment %0d", index >> 8,
                          (index & 255) / 16, index & 15));
      end
    return missing;
  endfunction

  function automatic int expected_seen();
    int count = 0;
    foreach (expected[index])
      if (seen.exists((longint'(generation) << 40) | index))
        count++;
    return count;
  endfunction

  // REQUESTS
  task automatic send_raw(bytes_t frame, bit good_fcs = 1, int error_at = -1);
    bytes_t line = to_wire(frame, good_fcs);
    longint mark = phy.send(line, 12, error_at);
    phy.wait_sent(mark);
  endtask

  task automatic send_request(logic [7:0] opcode, logic [15:0] request_epoch,
                              logic [15:0] sequence_number, logic [31:0] address,
                              logic [31:0] data);
    bytes_t frame = request_frame(opcode, request_epoch, sequence_number, address, data);
    send_raw(frame);
  endtask

  // Waits for the next reply, and got stays 0 on a time-out.
  task automatic wait_reply(realtime timeout, output reply_t reply, output bit got);
    realtime deadline_at = $realtime + timeout;
    got = 0;
    reply.valid = 0;
    while (replies.size() == 0 && $realtime < deadline_at)
      #(100.0e3);
    if (replies.size() != 0) begin
      reply = replies.pop_front();
      got = 1;
    end
  endtask

  function automatic void check_echo(reply_t reply, logic [7:0] opcode, logic [15:0] sequence_number,
                                     logic [31:0] address);
    if (reply.opcode != (opcode | 8'h80) || reply.sequence_number != sequence_number ||
        reply.address != address)
      error($sformatf("reply %s does not echo opcode %0d sequence %0d address %04x",
                      hex(reply.raw), opcode, sequence_number, address));
  endfunction

  typedef struct {
    bit          raw;                       // given epoch and sequence, sent once
    logic [7:0]  opcode;
    logic [15:0] epoch;
    logic [15:0] sequence_number;
    logic [31:0] address;
    logic [31:0] data;
    int          attempts;
  } job_t;

  // One request, resent on a lost reply. A retry is a failure unless the case
  // drops frames on purpose.
  task automatic execute(job_t job, output reply_t reply);
    logic [15:0] sequence_number = last_sequence + 16'd1;
    logic [15:0] request_epoch = (job.opcode == OP_OPEN) ? 16'd0 : epoch;
    bit          got = 0;
    for (int attempt = 0; attempt < job.attempts && !got; attempt++) begin
      if (attempt > 0) begin
        retries++;
        if (!retries_allowed)
          error($sformatf("no reply to opcode %0d address %04x sequence %0d, resent",
                          job.opcode, job.address, sequence_number));
      end
      send_request(job.opcode, request_epoch, sequence_number, job.address, job.data);
      last_request_end = $realtime;
      wait_reply(reply_timeout, reply, got);
    end
    if (!got) begin
      error($sformatf("no reply to opcode %0d address %04x after %0d attempts", job.opcode,
                      job.address, job.attempts));
      return;
    end
    check_echo(reply, job.opcode, sequence_number, job.address);
    if (reply.status != STATUS_BAD_EPOCH && reply.status != STATUS_BAD_SEQUENCE) begin
      last_sequence = sequence_number;
      last_reply_at = reply.at;
      if (job.opcode == OP_OPEN)
        epoch = reply.data[15:0];
    end
    drain_replays(reply);
  endtask

  // REQUEST QUEUE
  // Every request runs in one process. Verilator inlines a task at each of its
  // call sites, and this keeps the request code out of every case.
  job_t   jobs[$];
  reply_t results[int];
  int     issued = 0;
  int     finished = 0;

  initial begin
    job_t   job;
    reply_t reply;
    bit     got;
    forever begin
      wait (jobs.size() != 0);
      job = jobs.pop_front();
      reply.valid = 0;
      if (job.raw) begin
        send_request(job.opcode, job.epoch, job.sequence_number, job.address, job.data);
        wait_reply(reply_timeout, reply, got);
      end else begin
        execute(job, reply);
      end
      results[finished + 1] = reply;
      finished++;
    end
  end

  task automatic submit(job_t job, output reply_t reply);
    int ticket;
    jobs.push_back(job);
    issued++;
    ticket = issued;
    wait (finished >= ticket);
    reply = results[ticket];
    results.delete(ticket);
  endtask

  task automatic request(logic [7:0] opcode, logic [31:0] address, logic [31:0] data,
                         output reply_t reply, input int attempts = 4);
    job_t job;
    job.raw      = 0;
    job.opcode   = opcode;
    job.address  = address;
    job.data     = data;
    job.attempts = attempts;
    submit(job, reply);
  endtask

  // A request with the given epoch and sequence, sent once and changing no host state.
  task automatic exchange(logic [7:0] opcode, logic [15:0] request_epoch,
                          logic [15:0] sequence_number, logic [31:0] address, logic [31:0] data,
                          output reply_t reply);
    job_t job;
    job.raw             = 1;
    job.opcode          = opcode;
    job.epoch           = request_epoch;
    job.sequence_number = sequence_number;
    job.address         = address;
    job.data            = data;
    submit(job, reply);
  endtask

  // Replies to earlier copies of a resent request arrive late, and each must
  // be the stored reply byte for byte.
  task automatic drain_replays(reply_t reply);
    reply_t extra;
    bit     got;
    if (retries == 0)
      return;
    wait_reply(20.0e6, extra, got);
    while (got) begin
      if (first_difference(extra.raw, reply.raw) >= 0)
        error($sformatf("late reply %s differs from %s", hex(extra.raw), hex(reply.raw)));
      wait_reply(20.0e6, extra, got);
    end
  endtask

  task automatic open();
    reply_t reply;
    request(OP_OPEN, 32'h0, 32'h0, reply, 20);
    if (reply.valid && reply.status != STATUS_OK)
      error($sformatf("open refused with status %0d", reply.status));
  endtask

  task automatic write(logic [31:0] address, logic [31:0] data, string name = "");
    reply_t reply;
    request(OP_WRITE, address, data, reply);
    if (reply.valid && reply.status != STATUS_OK)
      error($sformatf("write %s (%04x) = %0d: status %0d", name, address, data, reply.status));
  endtask

  task automatic read(logic [31:0] address, output logic [31:0] data, input string name = "");
    reply_t reply;
    request(OP_READ, address, 32'h0, reply);
    data = reply.data;
    if (reply.valid && reply.status != STATUS_OK)
      error($sformatf("read %s (%04x): status %0d", name, address, reply.status));
  endtask

  task automatic heartbeat();
    reply_t reply;
    request(OP_HEARTBEAT, 32'h0, 32'h0, reply);
    if (reply.valid && reply.status != STATUS_OK)
      error($sformatf("heartbeat: status %0d", reply.status));
  endtask

  // Reads until (value & mask) == want or the time runs out.
  task automatic poll(logic [31:0] address, logic [31:0] want, logic [31:0] mask,
                      realtime timeout, string name = "");
    logic [31:0] value;
    realtime     deadline_at = $realtime + timeout;
    do begin
      read(address, value, name);
      if ((value & mask) == want)
        return;
      #(2.0e6);
    end while ($realtime < deadline_at);
    error($sformatf("%s (%04x) = %08x never reached %08x under mask %08x", name, address, value,
                    want, mask));
  endtask

  task automatic arp_request(logic [31:0] target_ip);
    bytes_t frame = arp_request_frame(target_ip);
    send_raw(frame);
  endtask

  // KEEPALIVE
  initial forever begin
    #(1.0e9);
    if (keepalive && epoch != 0 && $realtime - last_request_end > keepalive_period &&
        lock.try_get(1)) begin
      heartbeat();
      lock.put(1);
    end
  end

  // Replies nobody asked for are failures at the end of a case.
  function automatic void check_idle();
    if (replies.size() != 0)
      error($sformatf("%0d unexpected replies, first %s", replies.size(), hex(replies[0].raw)));
    if (phy.faults != 0)
      foreach (phy.fault_text[index])
        error({"transmit side: ", phy.fault_text[index]});
  endfunction

endmodule
