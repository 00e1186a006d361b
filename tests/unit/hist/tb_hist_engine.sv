// Self-checking testbench of the histogram engine against a ghost copy of both banks.

module tb_hist_engine;
  import otdr_pkg::event_hit, otdr_pkg::event_preroll, otdr_pkg::event_marker;

  // The summary must be the last line, and both $fatal and $finish print
  // after it, so the run ends through libc exit.
  import "DPI-C" function void exit(input int status);

  localparam int CLEAR_CYCLES = 2048;
  localparam int PREROLL      = otdr_pkg::PREROLL_BINS;
  localparam int READ_WORDS   = 4096 + PREROLL;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        event_valid = 1'b0;
  logic [19:0] event_data = '0;
  logic        event_ready;
  logic [1:0]  freed_gray;
  logic        dwell_ready;
  logic [16:0] dwell_sequence;
  logic        dwell_done = 1'b0;
  logic [12:0] read_addr_a = '0;
  logic [12:0] read_addr_b = '0;
  logic [31:0] read_data_a, read_data_b;
  logic [2:0]  protocol_error;
  logic [31:0] dwell_events;

  always #8 clk = !clk;

  hist_engine dut (.*);

  // RANDOM NUMBERS
  int unsigned seed = 1;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // BOOKKEEPING
  int    cycle = 0;
  int    mismatches = 0;
  int    passed = 0;
  int    failed = 0;
  string test_name = "";

  task automatic mismatch(string what);
    mismatches++;
    if (mismatches <= 20) $display("  MISMATCH cycle %0d [%s]: %s", cycle, test_name, what);
  endtask

  // GHOST MODEL
  // Banks as the engine must hold them, with the expected cycle of every
  // registered output change derived from the acceptance cycle of each word.
  typedef enum {G_CLEAR_BOTH, G_FREE, G_DRAIN, G_OWNED, G_CLEAR} ghost_state_t;

  int unsigned  ghost_bins [2][4096];
  int unsigned  ghost_pre  [2][PREROLL];
  bit           ghost_active;
  ghost_state_t ghost_state;
  int           free_at;           // cycle at which the idle bank becomes free
  int           ready_at;          // cycle at which dwell_ready must pulse
  logic [16:0]  ready_sequence;
  int unsigned  ready_events;
  int unsigned  dwell_count;       // events of the dwell in progress
  logic [1:0]   freed_expected;
  int           error_at [3];      // cycle at which an error bit must appear, -1 for never
  int           last_seen [2][4096 + PREROLL];
  int           words_seen [2][4096 + PREROLL];
  int           words_taken;       // hit and pre-roll words since the last reset
  int           spacing_seen [2][5][2];  // kind, spacing, filled with idle cycles or with words

  function automatic logic [1:0] gray_next(logic [1:0] gray);
    return {gray[0], !gray[1]};
  endfunction

  task automatic ghost_reset();
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4096; i++) ghost_bins[b][i] = 0;
      for (int i = 0; i < PREROLL; i++) ghost_pre[b][i] = 0;
      for (int i = 0; i < 4096 + PREROLL; i++) last_seen[b][i] = -100;
      for (int i = 0; i < 4096 + PREROLL; i++) words_seen[b][i] = 0;
    end
    ghost_active   = 1'b0;
    ghost_state    = G_CLEAR_BOTH;
    free_at        = -1;
    ready_at       = -1;
    dwell_count    = 0;
    words_taken    = 0;
    freed_expected = 2'b00;
    for (int e = 0; e < 3; e++) error_at[e] = -1;
  endtask

  function automatic bit free_in(int at);
    return ghost_state == G_FREE
        || ((ghost_state == G_CLEAR || ghost_state == G_CLEAR_BOTH) && free_at >= 0 && at >= free_at);
  endfunction

  task automatic flag_error(int bit_index, int at);
    if (error_at[bit_index] < 0) error_at[bit_index] = at;
  endtask

  // A repeat counts as filled with idle cycles if no word came in between,
  // and as filled with words if one came in every cycle.
  task automatic note_spacing(int key, bit preroll);
    int distance, between;
    distance = cycle - last_seen[ghost_active][key];
    between  = words_taken - words_seen[ghost_active][key];
    if (distance >= 1 && distance <= 5) begin
      if (between == 0) spacing_seen[preroll][distance - 1][0]++;
      if (between == distance - 1 && distance > 1) spacing_seen[preroll][distance - 1][1]++;
    end
    last_seen[ghost_active][key]  = cycle;
    words_seen[ghost_active][key] = words_taken + 1;
  endtask

  // A word accepted in this cycle reaches stage R in the next one.
  task automatic ghost_accept(logic [19:0] word);
    case (word[19:18])
      2'd0: begin
        ghost_bins[ghost_active][word[11:0]]++;
        note_spacing(int'(word[11:0]), 1'b0);
        dwell_count++;
        words_taken++;
      end
      2'd1: begin
        ghost_pre[ghost_active][word[7:0]]++;
        note_spacing(4096 + int'(word[7:0]), 1'b1);
        dwell_count++;
        words_taken++;
      end
      2'd2: begin
        if (free_in(cycle + 1)) begin
          ghost_state    = G_DRAIN;
          ghost_active   = !ghost_active;
          ready_at       = cycle + 4;
          ready_sequence = word[16:0];
          ready_events   = dwell_count;
          dwell_count    = 0;
        end else begin
          flag_error(0, cycle + 2);
        end
      end
      default: flag_error(1, cycle + 2);
    endcase
  endtask

  // EVENT STREAM
  typedef struct {
    logic [19:0] word;
    int          gap;        // idle cycles before the word
    bit          wait_free;  // hold a marker until the idle bank is free
  } item_t;

  item_t stream [$];
  int    gap_left = 0;

  task automatic push(logic [19:0] word, int gap = 0, bit wait_free = 1'b0);
    item_t item;
    item.word      = word;
    item.gap       = gap;
    item.wait_free = wait_free;
    stream.push_back(item);
  endtask

  // A dwell of random hits with bursts in one bin at every spacing of 0 to 4
  // idle or busy cycles, as at a connector reflection.
  task automatic push_dwell(int events);
    int hot, count, spacing, key;
    bit preroll, fill;
    while (events > 0) begin
      case (below(4))
        0: begin
          preroll = below(4) == 0;
          hot     = preroll ? below(PREROLL) : (below(3) == 0 ? below(2) * 4095 : below(4096));
          count   = 2 + below(12);
          for (int i = 0; i < count; i++) begin
            spacing = below(5);
            fill    = below(2) == 1;
            if (i > 0 && fill) begin
              for (int j = 0; j < spacing; j++) push(event_hit(12'((hot + 1 + below(4095)) % 4096)));
              push(preroll != 0 ? event_preroll(8'(hot)) : event_hit(12'(hot)));
            end else begin
              push(preroll != 0 ? event_preroll(8'(hot)) : event_hit(12'(hot)), i > 0 ? spacing : 0);
            end
          end
          events -= count;
        end
        1: begin
          key = below(PREROLL);
          push(event_preroll(8'(key)), below(3) == 0 ? below(3) : 0);
          events--;
        end
        default: begin
          push(event_hit(12'(below(4096))), below(3) == 0 ? below(3) : 0);
          events--;
        end
      endcase
    end
  endtask

  // CORRECTOR
  // Reads the idle bank after dwell_ready, either as two full sweeps in
  // opposite directions or as random pairs, then returns it with dwell_done.
  typedef enum {C_IDLE, C_READ, C_WAIT, C_ZERO} corrector_state_t;

  corrector_state_t corrector_state = C_IDLE;
  bit          random_reads = 1'b0;
  bit          check_zero = 1'b0;       // read the freed bank back as zero
  bit          hold_done = 1'b0;        // keep the bank, send no dwell_done
  bit          stray_done = 1'b0;       // one dwell_done outside ownership
  int          reads_left = 0;
  int          read_index = 0;
  int          done_delay = 0;
  bit          idle_bank;
  bit          checking = 1'b0;         // data of this cycle's addresses due next cycle
  bit          checking_zero = 1'b0;
  logic [31:0] expect_a, expect_b;
  logic [12:0] probe_a, probe_b;
  int          dwells_checked = 0;
  int          both_preroll = 0;

  function automatic logic [31:0] expected_count(bit bank, logic [12:0] address);
    int w;
    w = int'($signed(address));
    if (w >= 0) return ghost_bins[bank][w];
    return ghost_pre[bank][w + PREROLL];
  endfunction

  function automatic logic [12:0] random_address();
    return 13'(below(READ_WORDS) - PREROLL);
  endfunction

  task automatic corrector_reset();
    corrector_state = C_IDLE;
    checking        = 1'b0;
    checking_zero   = 1'b0;
  endtask

  task automatic corrector_step();
    bit done_allowed;
    probe_a       = random_address();
    probe_b       = random_address();
    checking      = 1'b0;
    checking_zero = 1'b0;
    done_allowed  = ghost_state == G_OWNED;
    dwell_done    = 1'b0;

    case (corrector_state)
      C_READ: begin
        if (random_reads) begin
          if (below(8) == 0) probe_b = probe_a;
        end else begin
          probe_a = 13'(read_index - PREROLL);
          probe_b = 13'(4095 - read_index);
        end
        checking = 1'b1;
        expect_a = expected_count(idle_bank, probe_a);
        expect_b = expected_count(idle_bank, probe_b);
        // The bank's one pre-roll read port follows port A when both ports address the pre-roll.
        if (probe_a[12] && probe_b[12]) begin
          expect_b = expect_a;
          both_preroll++;
        end
        read_index++;
        reads_left--;
        if (reads_left == 0) begin
          corrector_state = C_WAIT;
          done_delay      = below(16);
        end
      end
      C_WAIT: begin
        if (!hold_done && done_delay == 0) begin
          dwell_done = 1'b1;
          for (int i = 0; i < 4096; i++) ghost_bins[idle_bank][i] = 0;
          for (int i = 0; i < PREROLL; i++) ghost_pre[idle_bank][i] = 0;
          ghost_state = G_CLEAR;
          free_at     = cycle + 1 + CLEAR_CYCLES;
          dwells_checked++;
          corrector_state = check_zero ? C_ZERO : C_IDLE;
          read_index = 0;
        end else if (done_delay > 0) begin
          done_delay--;
        end
      end
      C_ZERO: begin
        if (cycle > free_at) begin
          probe_a       = 13'(read_index - PREROLL);
          probe_b       = 13'(4095 - read_index);
          checking_zero = 1'b1;
          read_index++;
          if (read_index == READ_WORDS) corrector_state = C_IDLE;
        end
      end
      default: ;
    endcase

    if (stray_done) begin
      dwell_done = 1'b1;
      stray_done = 1'b0;
    end
    if (dwell_done && !done_allowed) flag_error(2, cycle + 1);

    read_addr_a = probe_a;
    read_addr_b = probe_b;
  endtask

  // MAIN CYCLE
  // Registered outputs are checked first, then the inputs for the next edge
  // are driven, and after the combinational settle the transfer is recorded.
  int rst_cycles_left = 0;

  always @(negedge clk) begin
    cycle++;

    // FREED COUNT
    // A marker taken in the cycle before may already have moved the state on.
    if (!rst && free_at == cycle) begin
      freed_expected = gray_next(freed_expected);
      if (ghost_state inside {G_CLEAR, G_CLEAR_BOTH}) ghost_state = G_FREE;
    end
    if (freed_gray !== freed_expected)
      mismatch($sformatf("freed_gray %b, expected %b", freed_gray, freed_expected));

    // DWELL READY
    if (dwell_ready !== (ready_at == cycle))
      mismatch($sformatf("dwell_ready %b, expected at %0d", dwell_ready, ready_at));
    if (ready_at == cycle) begin
      if (dwell_sequence !== ready_sequence)
        mismatch($sformatf("dwell_sequence %h, expected %h", dwell_sequence, ready_sequence));
      if (dwell_events !== ready_events)
        mismatch($sformatf("dwell_events %0d, expected %0d", dwell_events, ready_events));
      ghost_state      = G_OWNED;
      idle_bank        = !ghost_active;
      corrector_state  = C_READ;
      reads_left       = random_reads ? 3000 : READ_WORDS;
      read_index       = 0;
    end

    // PROTOCOL ERRORS
    for (int e = 0; e < 3; e++) begin
      if (protocol_error[e] !== (error_at[e] >= 0 && cycle >= error_at[e]))
        mismatch($sformatf("protocol_error[%0d] %b, expected from %0d", e, protocol_error[e], error_at[e]));
    end

    // READ DATA
    if (checking) begin
      if (read_data_a !== expect_a)
        mismatch($sformatf("port A bin %0d read %0d, expected %0d", $signed(probe_a), read_data_a, expect_a));
      if (read_data_b !== expect_b)
        mismatch($sformatf("port B bin %0d read %0d, expected %0d", $signed(probe_b), read_data_b, expect_b));
    end
    if (checking_zero && (read_data_a !== 0 || read_data_b !== 0))
      mismatch($sformatf("freed bank holds %0d and %0d at bins %0d and %0d", read_data_a, read_data_b,
                         $signed(probe_a), $signed(probe_b)));

    // RESET
    rst = rst_cycles_left > 0;
    if (rst_cycles_left > 0) rst_cycles_left--;

    // CORRECTOR
    if (rst) begin
      corrector_reset();
      dwell_done  = 1'b0;
      read_addr_a = random_address();
      read_addr_b = random_address();
    end else begin
      corrector_step();
    end

    // EVENTS
    if (gap_left == 0 && stream.size() > 0 && stream[0].gap > 0) begin
      gap_left      = stream[0].gap;
      stream[0].gap = 0;
    end
    if (gap_left > 0) begin
      gap_left--;
      event_valid = 1'b0;
    end else if (stream.size() > 0
                 && (!stream[0].wait_free || (free_in(cycle + 1) && corrector_state != C_ZERO))) begin
      event_valid = 1'b1;
      event_data  = stream[0].word;
    end else begin
      event_valid = 1'b0;
      event_data  = 20'(random32());
    end

    #1;

    // TRANSFER
    if ((rst || ghost_state == G_CLEAR_BOTH) && event_ready)
      mismatch("event_ready high in reset or in the clear after it");
    if (!rst && ghost_state != G_CLEAR_BOTH && event_valid && !event_ready)
      mismatch("event refused outside reset");
    if (event_ready && !event_valid)
      mismatch("event_ready without event_valid");
    if (event_valid && event_ready) begin
      ghost_accept(event_data);
      void'(stream.pop_front());
    end

    if (rst) begin
      ghost_reset();
    end else if (ghost_state == G_CLEAR_BOTH && free_at < 0) begin
      free_at = cycle + CLEAR_CYCLES;
    end
  end

  // SEQUENCING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_engine(int cycles = 3);
    rst_cycles_left = cycles;
    stream.delete();
    gap_left = 0;
    wait_cycles(cycles + 2);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((stream.size() > 0 || corrector_state != C_IDLE || ghost_state != G_FREE
            || gap_left > 0) && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000000) mismatch("time-out waiting for the engine to drain");
    wait_cycles(8);
  endtask

  task automatic start_test(string name);
    random_reads = 1'b0;
    check_zero   = 1'b0;
    hold_done    = 1'b0;
    reset_engine();
    test_name      = name;
    mismatches     = 0;
    dwells_checked = 0;
    for (int p = 0; p < 2; p++) for (int s = 0; s < 5; s++) spacing_seen[p][s] = '{0, 0};
    wait_cycles(CLEAR_CYCLES + 4);
  endtask

  task automatic end_test();
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", test_name, mismatches);
    end
  endtask

  function automatic logic [19:0] marker(int sequence_number, bit extended = 1'b0);
    return event_marker(16'(sequence_number), extended);
  endfunction

  // TESTS
  task automatic test_repeats();
    string kind_names [2] = '{"window", "pre-roll"};
    string fill_names [2] = '{"idle cycles", "words"};
    start_test("repeats");
    for (int dwell = 0; dwell < 6; dwell++) begin
      push_dwell(3000);
      push(marker(dwell, dwell[0]), 0, 1'b1);
    end
    wait_drained();
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 5; s++)
        for (int f = 0; f < 2; f++)
          if ((s > 0 || f == 0) && spacing_seen[p][s][f] < 10)
            mismatch($sformatf("only %0d %s repeats at spacing %0d filled with %s", spacing_seen[p][s][f],
                               kind_names[p], s, fill_names[f]));
    if (dwells_checked < 6) mismatch("fewer than six dwells were read back");
    end_test();
  endtask

  // Runs of one pre-roll slot at 0 to 4 cycles apart, so that each update
  // takes its operand from W, the last or the prior write or from the block
  // RAM. The cycles between are idle, or hold other slots, or hold the window
  // bin of the same number, which must not forward into the slot.
  task automatic test_preroll_forwarding();
    int slots [4];
    int filler;
    string fill_names [2] = '{"idle cycles", "words"};
    start_test("preroll_forwarding");
    slots = '{0, 1, PREROLL - 1, 1 + below(PREROLL - 2)};
    for (int fill = 0; fill < 3; fill++) begin
      for (int s = 0; s < 4; s++) begin
        for (int spacing = 0; spacing < 5; spacing++) begin
          for (int i = 0; i < 6; i++) begin
            if (i == 0 || fill == 0) begin
              push(event_preroll(8'(slots[s])), i > 0 ? spacing : 0);
            end else begin
              for (int j = 0; j < spacing; j++) begin
                filler = fill == 1 ? (slots[s] + 1 + j) % PREROLL : slots[s];
                push(fill == 1 ? event_preroll(8'(filler)) : event_hit(12'(filler)));
              end
              push(event_preroll(8'(slots[s])));
            end
          end
        end
        // the same slot and window bin alternating, then side by side
        for (int i = 0; i < 4; i++) begin
          push(event_hit(12'(slots[s])));
          push(event_preroll(8'(slots[s])));
        end
        push(event_preroll(8'(slots[s])));
        push(event_hit(12'(slots[s])));
        push(event_hit(12'(slots[s])));
        push(event_preroll(8'(slots[s])));
      end
      push(marker(fill), 0, 1'b1);
      wait_drained();
    end
    push(marker(9), 0, 1'b1);
    wait_drained();
    for (int spacing = 0; spacing < 5; spacing++)
      for (int f = 0; f < 2; f++)
        if ((spacing > 0 || f == 0) && spacing_seen[1][spacing][f] < 20)
          mismatch($sformatf("only %0d pre-roll repeats at spacing %0d filled with %s",
                             spacing_seen[1][spacing][f], spacing, fill_names[f]));
    if (dwells_checked < 4) mismatch("fewer than four dwells were read back");
    end_test();
  endtask

  // Each pair on either side of the marker is spaced by 0 to 4 cycles.
  task automatic test_bank_swap();
    int key;
    start_test("bank_swap");
    for (int preroll = 0; preroll < 2; preroll++) begin
      for (int gap_before = 0; gap_before < 5; gap_before++) begin
        for (int gap_after = 0; gap_after < 5; gap_after++) begin
          wait_drained();
          key = below(PREROLL);
          push(preroll != 0 ? event_preroll(8'(key)) : event_hit(12'(key)));
          push(preroll != 0 ? event_preroll(8'(key)) : event_hit(12'(key)), below(5));
          push(marker(gap_before * 5 + gap_after, 1'b1), gap_before);
          push(preroll != 0 ? event_preroll(8'(key)) : event_hit(12'(key)), gap_after);
          push(preroll != 0 ? event_preroll(8'(key)) : event_hit(12'(key)), below(5));
        end
      end
    end
    // Flush the last pattern out of the active bank.
    wait_drained();
    push(marker(99));
    wait_drained();
    end_test();
  endtask

  task automatic test_read_ports();
    start_test("read_ports");
    random_reads = 1'b1;
    both_preroll = 0;
    for (int dwell = 0; dwell < 3; dwell++) begin
      push_dwell(4000);
      push(marker(dwell), 0, 1'b1);
    end
    wait_drained();
    if (both_preroll < 10) mismatch($sformatf("only %0d reads addressed the pre-roll on both ports", both_preroll));
    end_test();
  endtask

  task automatic test_clear();
    start_test("clear");
    check_zero = 1'b1;
    for (int dwell = 0; dwell < 3; dwell++) begin
      push_dwell(5000);
      push(marker(dwell), 0, 1'b1);
      // traffic into the active bank while the idle one clears
      push_dwell(3000);
    end
    push(marker(3), 0, 1'b1);
    wait_drained();
    end_test();
  endtask

  // A word is offered through every reset and in the first cycle after it,
  // and must be taken exactly when the clear after the reset ends.
  task automatic reset_in_traffic(int cycles);
    rst_cycles_left = cycles;
    stream.delete();
    gap_left = 0;
    push(event_hit(12'(below(4096))));
    wait_cycles(cycles + 2);
  endtask

  task automatic test_reset();
    int delay;
    start_test("reset");
    for (int round = 0; round < 8; round++) begin
      push_dwell(2500);
      push(marker(round), 0, 1'b1);
      push_dwell(2500);
      case (round % 4)
        0: delay = below(2000);                    // in traffic
        1: delay = 2500 + below(4000);             // corrector reading
        2: delay = below(CLEAR_CYCLES);            // clear after an earlier reset
        default: delay = 2 + below(3);             // just after a word was taken
      endcase
      if (round % 4 == 2) reset_in_traffic(1 + below(3));
      wait_cycles(delay);
      reset_in_traffic(1 + below(4));
      push_dwell(200);
      push(marker(100 + round), 0, 1'b1);
      push_dwell(200);
      push(marker(200 + round), 0, 1'b1);
      wait_drained();
    end

    // one-cycle resets while every stage holds an event
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++) push(event_hit(12'(i % 3)));
      for (int i = 0; i < 64; i++) push(event_preroll(8'(i % 3)));
      wait_cycles(20 + round * 30);
      reset_in_traffic(1);
      push(marker(300 + round), 0, 1'b1);
      push(marker(400 + round), 0, 1'b1);
      wait_drained();
    end
    end_test();
  endtask

  task automatic test_errors();
    start_test("errors");

    // marker while the corrector still holds the idle bank
    hold_done = 1'b1;
    push_dwell(500);
    push(marker(1), 0, 1'b1);
    push_dwell(500);
    while (corrector_state != C_WAIT) @(posedge clk);
    push(marker(2));
    push_dwell(500);
    while (stream.size() > 0) @(posedge clk);
    wait_cycles(20);
    hold_done = 1'b0;
    wait_drained();

    // the merged dwell leaves with the next accepted marker
    push(marker(3), 0, 1'b1);
    wait_drained();

    // kind 3 word, which changes no count
    push(20'hC0123);
    push(event_hit(12'h123));
    wait_drained();

    // second marker while the first one drains
    push(marker(5), 0, 1'b1);
    push(marker(6), 1);
    push_dwell(100);
    wait_drained();

    // dwell_done while the idle bank is free
    stray_done = 1'b1;
    wait_cycles(4);
    push(marker(4), 0, 1'b1);
    wait_drained();
    if (error_at[0] < 0 || error_at[1] < 0 || error_at[2] < 0) mismatch("an error case did not run");
    end_test();

    // sticky bits clear only with a reset
    start_test("errors_cleared_by_reset");
    wait_cycles(10);
    end_test();
  endtask

  // MURPHI COUNTEREXAMPLES
  // A trace of the pipeline model is replayed edge by edge. An idle edge
  // offers no word, a hit offers its window bin, the model's pre-roll bin
  // becomes window bin -1, and a marker offers a marker. Both banks are read
  // back afterwards.
  task automatic test_murphi(string list_file, int preroll_bin);
    int    list, trace, gap, rules, bin, sequence_number;
    string path, line, kind;
    list = $fopen(list_file, "r");
    if (list == 0) begin
      $display("FAIL murphi: cannot open %s", list_file);
      failed++;
      return;
    end
    while ($fgets(path, list) > 0) begin
      if (path.len() > 0 && path[path.len() - 1] == "\n") path = path.substr(0, path.len() - 2);
      if (path.len() == 0) continue;
      start_test({"murphi ", path});
      trace = $fopen(path, "r");
      if (trace == 0) begin
        mismatch("trace not readable");
      end else begin
        gap = 0;
        rules = 0;
        sequence_number = 500;
        while ($fgets(line, trace) > 0) begin
          if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
          if (line.len() >= 17 && line.substr(0, 16) == "Rule \"clock edge\"") begin
            if ($sscanf(line, "Rule \"clock edge\", kind: %s bin: %d fired.", kind, bin) != 2) begin
              mismatch({"unparsed rule: ", line});
            end else if (kind == "IDLE,") begin
              gap++;
            end else if (kind == "HIT,") begin
              push(bin == preroll_bin ? event_preroll(8'(PREROLL - 1)) : event_hit(12'(bin)), gap);
              gap = 0;
            end else if (kind == "MARKER,") begin
              push(marker(sequence_number++), gap);
              gap = 0;
            end else begin
              mismatch({"unknown input kind: ", line});
            end
            rules++;
          end else if (line.len() >= 5 && line.substr(0, 4) == "Rule ") begin
            mismatch({"rule outside the pipeline model: ", line});
          end
        end
        $fclose(trace);
        if (rules == 0) mismatch("no pipeline rule in the trace");
        for (int flush = 0; flush < 2; flush++) begin
          wait_drained();
          push(marker(sequence_number++), 0, 1'b1);
        end
        wait_drained();
      end
      end_test();
    end
    $fclose(list);
  endtask

  initial begin
    string only, murphi_list;
    int    murphi_preroll;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (seed == 0) seed = 1;
    if (!$value$plusargs("test=%s", only)) only = "";
    ghost_reset();
    corrector_reset();
    rst_cycles_left = 4;

    if (only == "" || only == "repeats")   test_repeats();
    if (only == "" || only == "preroll_forwarding") test_preroll_forwarding();
    if (only == "" || only == "bank_swap") test_bank_swap();
    if (only == "" || only == "read_ports") test_read_ports();
    if (only == "" || only == "clear")     test_clear();
    if (only == "" || only == "reset")     test_reset();
    if (only == "" || only == "errors")    test_errors();
    if ($value$plusargs("murphi=%s", murphi_list)) begin
      if (!$value$plusargs("murphi_preroll=%d", murphi_preroll)) murphi_preroll = -1;
      test_murphi(murphi_list, murphi_preroll);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    exit(failed > 0 || passed == 0 ? 1 : 0);
  end

endmodule
