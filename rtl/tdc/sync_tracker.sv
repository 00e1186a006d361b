// Picks the sync of every shot and counts the sync fine bins of each dwell.
module sync_tracker #(
  parameter int HIT_LATENCY = tdc_pkg::HIT_LATENCY
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        hit_valid,           // sync channel
  input  logic [23:0] hit_coarse,
  input  logic [4:0]  hit_bin,

  input  logic        shot_start,          // cycle T_k
  input  logic [1:0]  shot_kind,           // with shot_start: 0 lit, 2 lead-in, 3 dark
  input  logic [23:0] shot_reference,      // with shot_start: S_k of the shot
  input  logic        sync_close,          // cycle S_k + SYNC_GUARD
  input  logic        boundary,

  output logic        shot_open,           // the current shot's sync is not known yet
  output logic        sync_done,
  output logic        sync_found,
  output logic [23:0] sync_coarse,
  output logic [4:0]  sync_bin,
  output logic [1:0]  sync_kind,           // shot_kind of the decided shot, held

  output logic [31:0] dwell_shots,         // shots with a sync in the last dwell
  output logic [31:0] missed,              // shots without a sync since reset

  input  logic [4:0]  snap_addr,
  output logic [31:0] snap_count
);

  import tdc_pkg::SHOT_LIT;

  // SHOT WINDOW IN HIT TIME
  // Both pulses are delayed by the channel latency, so a sync first sighted
  // in [T_k, S_k + SYNC_GUARD) arrives while the window is open.
  logic [HIT_LATENCY-1:0] start_delay;
  logic [HIT_LATENCY-1:0] close_delay;
  logic                   start_late;
  logic                   close_late;

  always_ff @(posedge clk)
    if (rst) begin
      start_delay <= '0;
      close_delay <= '0;
    end else begin
      start_delay <= {start_delay[HIT_LATENCY-2:0], shot_start};
      close_delay <= {close_delay[HIT_LATENCY-2:0], sync_close};
    end

  assign start_late = start_delay[HIT_LATENCY-1];
  assign close_late = close_delay[HIT_LATENCY-1];

  // SHOT KIND
  // shot_kind and shot_reference are held from shot_start and enter the shot with its delayed start.
  // Shots are over 128 cycles apart, so the held copy is still that shot's. accept is its lit flag
  // taken a cycle early, as shot_open is, so a sync in the first open cycle is judged by its own shot.
  logic [1:0]  held_kind, open_kind;
  logic [23:0] held_reference, open_reference;
  logic        accept;
  logic        open_lit;

  always_ff @(posedge clk)
    if (shot_start) begin
      held_kind      <= shot_kind;
      held_reference <= shot_reference;
    end

  always_ff @(posedge clk)
    if (rst) begin
      open_kind <= SHOT_LIT;
      accept    <= 1'b1;
    end else begin
      if (start_late)                 open_kind <= held_kind;
      if (start_delay[HIT_LATENCY-2]) accept    <= held_kind == SHOT_LIT;
    end

  always_ff @(posedge clk)
    if (start_late) open_reference <= held_reference;

  assign open_lit = open_kind == SHOT_LIT;

  // SYNC DECISION
  // shot_open is the register of open | start_late, computed one cycle early, so the eight hit
  // windows see a flop and not a gate behind it. A lead-in or dark shot takes no sync and is
  // decided at its delayed sync_close with sync_coarse = S_k, so the hit windows can place its hits.
  logic open, open_next;
  logic found_now;
  logic missed_now;

  assign found_now  = shot_open & hit_valid & accept;
  assign missed_now = open_lit & ((open & start_late) | (shot_open & close_late & ~hit_valid));

  always_comb
    if (found_now)                   open_next = 1'b0;
    else if (shot_open & close_late) open_next = 1'b0;
    else if (start_late)             open_next = 1'b1;
    else                             open_next = open;

  logic [31:0] shots;

  always_ff @(posedge clk)
    if (rst) begin
      open        <= 1'b0;
      shot_open   <= 1'b0;
      sync_done   <= 1'b0;
      sync_found  <= 1'b0;
      sync_coarse <= '0;
      sync_bin    <= '0;
      sync_kind   <= SHOT_LIT;
      shots       <= '0;
      dwell_shots <= '0;
      missed      <= '0;
    end else begin
      open      <= open_next;
      shot_open <= open_next | start_delay[HIT_LATENCY-2];
      sync_done <= found_now | (shot_open & close_late);
      if (found_now) begin
        sync_found  <= 1'b1;
        sync_coarse <= hit_coarse;
        sync_bin    <= hit_bin;
        sync_kind   <= SHOT_LIT;
      end else if (shot_open & close_late) begin
        sync_found <= 1'b0;
        sync_kind  <= open_kind;
        if (!open_lit) sync_coarse <= open_reference;
      end

      if (missed_now)
        missed <= missed + 1'b1;

      // A sync decided in the cycle of a boundary counts in the new dwell.
      if (boundary) begin
        dwell_shots <= shots;
        shots       <= 32'(found_now);
      end else if (found_now) begin
        shots <= shots + 1'b1;
      end
    end

  // FINE-BIN COUNTERS
  // Two LUT RAM banks swap at every boundary. The counting bank is cleared in
  // the 32 cycles after the swap, and an increment waits for the clear to end.
  // An increment reads, adds and writes in three registered steps, without
  // forwarding, because two syncs are at least a trigger period (over 128
  // cycles) apart, and a sync is decided more than 40 cycles before a
  // boundary, so the bank cannot swap under an increment either. The
  // assertions below hold both.
  (* ram_style = "distributed" *) logic [31:0] bank_0 [32];
  (* ram_style = "distributed" *) logic [31:0] bank_1 [32];

  logic        counting_bank;
  logic        clearing;
  logic [4:0]  clear_step;
  logic        pending;
  logic [4:0]  pending_bin;
  logic        reading, summing, adding;
  logic [4:0]  read_bin, add_bin;
  logic [31:0] read_count, added;
  logic [4:0]  count_addr;
  logic        count_write;
  logic [31:0] count_data;
  logic [31:0] read_0, read_1;

  assign count_addr  = clearing ? clear_step : add_bin;
  assign count_write = clearing | adding;
  assign count_data  = clearing ? '0 : added;

  always_ff @(posedge clk)
    if (rst) begin
      counting_bank <= 1'b0;
      clearing      <= 1'b1;
      clear_step    <= '0;
      pending       <= 1'b0;
      pending_bin   <= '0;
      reading       <= 1'b0;
      summing       <= 1'b0;
      adding        <= 1'b0;
    end else begin
      reading <= 1'b0;
      summing <= reading;
      adding  <= summing;

      if (clearing) begin
        clear_step <= clear_step + 1'b1;
        if (clear_step == 5'd31)
          clearing <= 1'b0;
      end else if (pending) begin
        pending <= 1'b0;
        reading <= 1'b1;
      end

      if (found_now) begin
        pending     <= 1'b1;
        pending_bin <= hit_bin;
      end

      if (boundary) begin
        counting_bank <= ~counting_bank;
        clearing      <= 1'b1;
        clear_step    <= '0;
      end
    end

  always_ff @(posedge clk) begin
    if (pending && !clearing) read_bin <= pending_bin;
    read_count <= counting_bank ? read_1 : read_0;
    add_bin    <= read_bin;
    added      <= read_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (count_write && !rst && counting_bank == 1'b0)
      bank_0[count_addr] <= count_data;
    if (count_write && !rst && counting_bank == 1'b1)
      bank_1[count_addr] <= count_data;
  end

  assign read_0     = bank_0[counting_bank ? snap_addr : read_bin];
  assign read_1     = bank_1[counting_bank ? read_bin : snap_addr];
  assign snap_count = counting_bank ? read_0 : read_1;

`ifndef SYNTHESIS
  // SPACING
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(found_now && (pending || reading || summing || adding)))
        else $error("sync_tracker: a sync decided while the last one is still being counted");
      assert (!(boundary && (pending || reading || summing || adding)))
        else $error("sync_tracker: a boundary while a sync is being counted");
    end
`endif

endmodule
