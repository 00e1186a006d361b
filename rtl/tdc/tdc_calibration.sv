// Online code-density calibration, table lookup and width snapshot of one chain.
module tdc_calibration #(
  parameter bit SNAPSHOT = 1'b1            // keep the width snapshot RAM
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cal_valid,           // accepted calibration edge
  input  logic [8:0]  cal_code,

  input  logic        lookup_valid,        // accepted detector or sync edge
  input  logic [8:0]  lookup_code,
  output logic        bin_valid,           // three cycles after the lookup
  output logic [4:0]  bin,

  input  logic [1:0]  setting,
  // The sync chain has no width snapshot, so it reads neither of these.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        boundary,
  input  logic        commit,

  input  logic [4:0]  snap_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] snap_width,

  output logic [7:0]  table_id,
  output logic        calibrated,
  output logic        range,
  output logic [31:0] batches,
  output logic [31:0] skipped
);

  import tdc_pkg::*;

  localparam logic [20:0] DEFAULT_WIDTH = 21'(1 << (BATCH_LOG2 - 5));

  // MEMORIES
  // The histogram, the table and the widths of both table halves (H_32 only)
  // each fill one block RAM, and the snapshot is LUT RAM. H_16 and H_8 are
  // sums of neighbouring H_32, because bin_16 = bin_32 >> 1 and
  // bin_8 = bin_32 >> 2 hold for every tap. As LUT RAM the widths took 24
  // cells per channel in a fabric that had no room left for them.
  (* ram_style = "block" *)       logic [20:0] histogram [TAPS];
  (* ram_style = "block" *)       logic [11:0] table_ram [2*TAPS];
  (* ram_style = "block" *)       logic [20:0] widths [64];

  logic        hist_write;
  logic [8:0]  hist_write_addr;
  logic [20:0] hist_write_data;
  logic [8:0]  hist_read_addr;
  logic [20:0] hist_read_data;

  always_ff @(posedge clk) begin
    if (hist_write)
      histogram[hist_write_addr] <= hist_write_data;
    hist_read_data <= histogram[hist_read_addr];
  end

  logic        table_write;
  logic [9:0]  table_write_addr;
  logic [11:0] table_write_data;
  logic [9:0]  table_read_addr;
  logic [11:0] table_read_data;

  always_ff @(posedge clk) begin
    if (table_write)
      table_ram[table_write_addr] <= table_write_data;
    table_read_data <= table_ram[table_read_addr];
  end

  logic        width_write, width_write_early;
  logic [5:0]  width_write_addr, width_write_addr_early;
  logic [20:0] width_write_data, width_write_data_early;
  logic [5:0]  width_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] width_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The read data is registered in the block RAM, a cycle after its address. Its clock to output
  // is 4.1 ns, so the snapshot registers it again before adding.
  always_ff @(posedge clk) begin
    if (width_write)
      widths[width_write_addr] <= width_write_data;
    width_read_data <= widths[width_read_addr];
  end

  // BATCH STATE
  // INIT clears the histogram after a reset, COUNT fills it, CLEAR zeroes the
  // idle widths and SCAN computes the idle table while clearing the histogram.
  typedef enum logic [1:0] {INIT, COUNT, CLEAR, SCAN} state_t;

  state_t      state;
  logic [9:0]  step;                       // INIT, CLEAR and SCAN address
  logic [BATCH_LOG2-1:0] batch_hits;
  logic [BATCH_LOG2-1:0] batch_next;
  logic                  batch_full;       // this hit is the last of the batch
  logic        active_half;
  logic        table_ready;
  logic        ready_range;
  logic        scan_done;
  logic        scan_range;

  wire idle_half = ~active_half;
  wire counting  = cal_valid & (state == COUNT);

  assign {batch_full, batch_next} = {1'b0, batch_hits} + 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      state       <= INIT;
      step        <= '0;
      batch_hits  <= '0;
      active_half <= 1'b0;
      ready_range <= 1'b0;
      table_id    <= '0;
      calibrated  <= 1'b0;
      range       <= 1'b0;
      skipped     <= '0;
    end else begin
      if (cal_valid & ~counting)
        skipped <= skipped + 1'b1;

      case (state)
        INIT: begin
          step <= step + 1'b1;
          if (step == 10'(TAPS - 1)) begin
            step  <= '0;
            state <= COUNT;
          end
        end
        COUNT:
          if (counting) begin
            batch_hits <= batch_next;
            if (batch_full)
              state <= CLEAR;
          end
        CLEAR: begin
          step <= step + 1'b1;
          if (step == 10'd31) begin
            step  <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (step != 10'(TAPS))
            step <= step + 1'b1;
          if (scan_done) begin
            step        <= '0;
            state       <= COUNT;
            ready_range <= scan_range;
          end
        end
      endcase

      // A table finishing in the cycle of a commit waits for the next one.
      if (commit & table_ready) begin
        active_half <= idle_half;
        table_id    <= table_id + 1'b1;
        calibrated  <= 1'b1;
        range       <= ready_range;
      end
    end

  // TABLE READY
  // Set at the end of a scan, cleared by a full batch and by the commit that takes the table.
  // Inferred, this flop took its clears on its own set and reset inputs, and the placer's
  // legalisation put it up to 116 tiles from its logic on some seeds, so it is an instance with
  // the clears in its data.
  logic table_ready_next;

  assign table_ready_next = !rst && !(commit && table_ready) &&
                            ((state == SCAN && scan_done) || (table_ready && !(counting && batch_full)));

`ifdef SYNTHESIS
  /* verilator lint_off PINMISSING */
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET"))
    table_ready_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(table_ready_next), .Q(table_ready));
  /* verilator lint_on PINMISSING */
`else
  always_ff @(posedge clk) table_ready <= table_ready_next;
`endif

  // The batch count steps a cycle after the end of its pass, from a register, so the end of the
  // pass does not also drive the count's 32 enables.
  logic batch_end;

  always_ff @(posedge clk) begin
    batch_end <= !rst && state == SCAN && scan_done;
    if (rst)            batches <= '0;
    else if (batch_end) batches <= batches + 1'b1;
  end

  // READ-MODIFY-WRITE
  // The read data arrives two cycles after the address. First sightings are
  // at least two cycles apart, so only a write two cycles back can have met
  // the read of the same tap, and its value is forwarded.
  logic        rmw_valid_1, rmw_valid_2;
  logic [8:0]  rmw_addr_1, rmw_addr_2;
  logic [20:0] rmw_data_2;
  logic        wrote_1;
  logic [8:0]  wrote_addr_1;
  logic [20:0] wrote_data_1, wrote_data_2;
  logic [20:0] rmw_count;

  logic        forward_2;                  // compared a cycle ahead

  // Outside a read-modify-write the increment is fed all ones, so the same
  // write data clears the histogram.
  assign rmw_count = ((forward_2 ? wrote_data_2 : rmw_data_2) | {21{~rmw_valid_2}}) + 1'b1;

  always_ff @(posedge clk) begin
    rmw_valid_1  <= counting & ~rst;
    rmw_addr_1   <= cal_code;
    rmw_valid_2  <= rmw_valid_1 & ~rst;
    rmw_addr_2   <= rmw_addr_1;
    rmw_data_2   <= hist_read_data;
    wrote_1      <= rmw_valid_2 & ~rst;
    wrote_addr_1 <= rmw_addr_2;
    wrote_data_1 <= rmw_count;
    wrote_data_2 <= wrote_data_1;
    forward_2    <= wrote_1 && wrote_addr_1 == rmw_addr_1;
  end

  // SCAN PIPELINE
  // Cycle 1 reads h[k], cycle 2 registers it, cycle 3 forms C(k) and
  // Q(k) = 2 C(k) + h[k], cycle 4 the bins and whether tap k opens a new bin,
  // cycle 5 writes the table entry and the running width of the tap's bin.
  // Bins visited in a pass never decrease.
  logic        scan_read;
  logic        scan_valid_1, scan_valid_2, scan_valid_3, scan_valid_4;
  logic [8:0]  scan_tap_1, scan_tap_2, scan_tap_3, scan_tap_4;
  logic        scan_first_2, scan_ranged_2;   // tap 0, tap at or above RANGE_TAP, from stage 1
  logic        scan_first_3, scan_ranged_3, scan_nonzero_3;
  logic        scan_first_4, scan_ranged_4, scan_nonzero_4;
  logic [20:0] scan_count_2, scan_count_3, scan_count_4;
  logic [5:0]  centre_3;
  logic [20:0] below;                      // C(k)
  logic [5:0]  centre;                     // Q(k) >> 16, Q(k) at most 2^21
  logic [4:0]  new_32;
  logic [4:0]  bin_32;
  logic [3:0]  bin_16;
  logic [2:0]  bin_8;
  logic        restart;
  logic [20:0] run_width;
  logic [20:0] next_width;

  // scan_read is a register that equals (state == SCAN) && (step != TAPS), set on the edge that
  // enters SCAN at step 0 and cleared on the edge that steps to TAPS, so the block RAM address
  // takes one LUT from flops. The simulation check below holds it to that definition.
  always_ff @(posedge clk)
    if (rst)                                       scan_read <= 1'b0;
    else if (state == CLEAR && step == 10'd31)     scan_read <= 1'b1;
    else if (scan_read && step == 10'(TAPS - 1))   scan_read <= 1'b0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (scan_read == ((state == SCAN) && (step != 10'(TAPS))))
        else $error("tdc_calibration: scan_read differs from its definition");
`endif

  assign centre    = 6'((scan_first_2 ? 22'(scan_count_2) : {below, 1'b0} + 22'(scan_count_2)) >> 16);
  assign new_32    = centre_3[5] ? 5'd31 : centre_3[4:0];

  always_ff @(posedge clk) begin
    scan_valid_1 <= scan_read & ~rst;
    scan_tap_1   <= step[8:0];
    scan_valid_2 <= scan_valid_1 & ~rst;
    scan_tap_2   <= scan_tap_1;
    scan_first_2  <= scan_tap_1 == 9'd0;
    scan_ranged_2 <= scan_tap_1 >= 9'(RANGE_TAP);
    scan_count_2 <= hist_read_data;
    scan_valid_3 <= scan_valid_2 & ~rst;
    scan_tap_3   <= scan_tap_2;
    scan_count_3 <= scan_valid_2 ? scan_count_2 : '0;
    scan_first_3   <= scan_first_2;
    scan_ranged_3  <= scan_ranged_2;
    scan_nonzero_3 <= scan_count_2 != '0;
    centre_3       <= centre;
    if (scan_valid_2)
      below <= scan_first_2 ? scan_count_2 : below + scan_count_2;

    // The bins take stage 3, from the registered Q(k) >> 16, so the adder and the compare with
    // the last bin lie in different cycles.
    scan_valid_4   <= scan_valid_3 & ~rst;
    scan_tap_4     <= scan_tap_3;
    scan_count_4   <= scan_count_3;
    scan_first_4   <= scan_first_3;
    scan_ranged_4  <= scan_ranged_3;
    scan_nonzero_4 <= scan_nonzero_3;
    if (scan_valid_3) begin
      bin_32  <= new_32;
      bin_16  <= centre_3[5] ? 4'd15 : centre_3[4:1];
      bin_8   <= centre_3[5] ? 3'd7  : centre_3[4:2];
      restart <= scan_first_3 || (new_32 != bin_32);
    end

    if (scan_valid_4) run_width <= next_width;
  end

  // The range bit takes stage 4, where the count's zero test is already a register. In synthesis
  // it is an instance that takes its next value through LUTs, with no enable or clear: inferred,
  // it had an enable and a clear that no neighbour shared, and legalisation put it far enough from
  // stage 4 to miss clk_sample under the clock-tree estimate (8.113 ns, golden seed 3 of the fifth
  // release 1.1 run).
`ifdef SYNTHESIS
  logic scan_range_next;

  assign scan_range_next = (scan_valid_4 && scan_ranged_4 && scan_nonzero_4) ||
                           (scan_range && !(scan_valid_4 && scan_first_4));

  /* verilator lint_off PINMISSING */
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
    range_flop (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(scan_range_next), .Q(scan_range));
  /* verilator lint_on PINMISSING */
`else
  always_ff @(posedge clk)
    if (scan_valid_4) begin
      if (scan_first_4)
        scan_range <= 1'b0;
      if (scan_ranged_4 && scan_nonzero_4)
        scan_range <= 1'b1;
    end
`endif

  assign next_width = ((!scan_valid_4 || restart) ? '0 : run_width) + scan_count_4;

  // The end of the pass is a register, formed from stage 4, because it steers the whole batch
  // state; the last tap's table entry and range bit are written on the edge that sets it.
  always_ff @(posedge clk) scan_done <= scan_valid_4 && !rst && scan_tap_4 == 9'(TAPS - 1);

  // MEMORY PORTS
  // INIT also gives the active half the default widths H_32[m] = 2^15.
  always_comb begin
    hist_write      = (state == INIT) | scan_valid_2 | rmw_valid_2;
    hist_write_addr = (state == INIT) ? step[8:0] : (scan_valid_2 ? scan_tap_2 : rmw_addr_2);
    hist_write_data = rmw_count;

    hist_read_addr = scan_read ? step[8:0] : cal_code;

    table_write      = scan_valid_4;
    table_write_addr = {idle_half, scan_tap_4};
    table_write_data = {bin_8, bin_16, bin_32};

    width_write_early      = (state == CLEAR) || scan_valid_4 || (state == INIT && step < 10'd32);
    width_write_addr_early = scan_valid_4 ? {idle_half, bin_32}
                                          : {(state == INIT) ? active_half : idle_half, step[4:0]};
    width_write_data_early = next_width | ((state == INIT) ? DEFAULT_WIDTH : '0);
  end

  // The width LUT RAM writes a cycle after its write is formed, from registers, so the batch
  // state and step compares do not also drive the write enables and address decode of its 24
  // LUT RAM cells. The step into that write enable missed clk_sample on golden seeds of two
  // release runs, at seven levels of logic. Nothing reads an entry within a cycle of its write:
  // INIT and CLEAR write 32 and more cycles before the first scan write, the scan writes only
  // the idle half, and the commit that makes it active comes at least two cycles after the
  // last scan write (scan_done, then table_ready).
  always_ff @(posedge clk) begin
    width_write      <= width_write_early && !rst;
    width_write_addr <= width_write_addr_early;
    width_write_data <= width_write_data_early;
  end

  // LOOKUP
  // The default table is bin_B(k) = min(B - 1, k B / 384), formed here from
  // min(31, k / 12) because the shifts that relate the settings hold for it too.
  logic       lookup_valid_1, lookup_valid_2;
  logic       lookup_calibrated_1, lookup_calibrated_2;
  logic [4:0] default_1, default_2;
  logic [11:0] entry_2;
  logic [4:0] bin_2;

  // A ROM on k / 4, which synthesis builds from a few LUTs, where a divider
  // by twelve would take carry chains.
  (* rom_style = "logic" *) logic [4:0] default_rom [128];

  initial
    for (int quarter = 0; quarter < 128; quarter++)
      default_rom[quarter] = (quarter / 3 > 31) ? 5'd31 : 5'(quarter / 3);

  assign table_read_addr = {active_half, lookup_code};

  always_ff @(posedge clk) begin
    lookup_valid_1      <= lookup_valid & ~rst;
    lookup_calibrated_1 <= calibrated;
    default_1           <= default_rom[lookup_code[8:2]];
    lookup_valid_2      <= lookup_valid_1 & ~rst;
    lookup_calibrated_2 <= lookup_calibrated_1;
    default_2           <= default_1;
    entry_2             <= table_read_data;
    bin_valid           <= lookup_valid_2 & ~rst;
    bin                 <= bin_2;
  end

  always_comb begin
    logic [4:0] full;
    full = lookup_calibrated_2 ? entry_2[4:0] : default_2;
    case (setting)
      2'd1:    bin_2 = lookup_calibrated_2 ? {1'b0, entry_2[8:5]} : {1'b0, full[4:1]};
      2'd2:    bin_2 = lookup_calibrated_2 ? {2'b0, entry_2[11:9]} : {2'b0, full[4:2]};
      default: bin_2 = full;
    endcase
  end

  // WIDTH SNAPSHOT
  // The snapshot reads one active H_32 per cycle from the boundary cycle on,
  // registers it, and writes H_B[m] at the end of each group of 32 / B, so
  // its last entry is written 33 cycles after the boundary. Entries from B
  // upward keep older values.
  if (SNAPSHOT) begin : g_snapshot
    (* ram_style = "distributed" *) logic [20:0] snapshot [32];
    logic        copying;
    logic [4:0]  copy_step;
    logic [4:0]  read_step;
    logic        reading, adding;
    logic [4:0]  fetch_step, add_step;
    logic [20:0] add_width;           // the block RAM's read, registered in the fabric
    logic [20:0] copy_sum;
    logic [20:0] copy_total;
    logic        group_end;
    logic [4:0]  copy_addr;

    assign read_step  = boundary ? 5'd0 : copy_step;
    assign copy_total = copy_sum + add_width;

    always_comb
      case (setting)
        2'd1:    begin group_end = add_step[0];    copy_addr = {1'b0, add_step[4:1]}; end
        2'd2:    begin group_end = &add_step[1:0]; copy_addr = {2'b0, add_step[4:2]}; end
        default: begin group_end = 1'b1;           copy_addr = add_step;              end
      endcase

    always_ff @(posedge clk) begin
      if (rst) begin
        copying <= 1'b0;
        reading <= 1'b0;
        adding  <= 1'b0;
      end else begin
        if (boundary) begin
          copying   <= 1'b1;
          copy_step <= 5'd1;
        end else if (copying) begin
          copy_step <= copy_step + 1'b1;
          if (copy_step == 5'd31)
            copying <= 1'b0;
        end
        reading <= boundary | copying;
        adding  <= reading;
      end
      fetch_step <= read_step;
      add_step   <= fetch_step;
      add_width  <= width_read_data;
      if (boundary)
        copy_sum <= '0;
      else if (adding)
        copy_sum <= group_end ? '0 : copy_total;
    end

    always_ff @(posedge clk)
      if (adding && group_end && !rst)
        snapshot[copy_addr] <= copy_total;

    assign width_read_addr = {active_half, read_step};
    assign snap_width      = snapshot[snap_addr];
  end else begin : g_no_snapshot
    assign width_read_addr = '0;
    assign snap_width      = '0;
  end

endmodule
