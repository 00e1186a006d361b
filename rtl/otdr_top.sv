// Top level of the eight-channel OTDR timing head.
module otdr_top
  import otdr_pkg::CHANNELS, otdr_pkg::CHAINS, otdr_pkg::COARSE_BITS, otdr_pkg::EVENT_BITS;
  import otdr_pkg::dwell_common_t, otdr_pkg::dwell_channel_t, otdr_pkg::dwell_background_t;
  import sched_pkg::sched_config_t, sched_pkg::CONFIG_BITS, sched_pkg::CONFIG_RESET;
#(
  // The golden image is the default build. A field image sets FIELD_IMAGE, which arms the
  // confirmation timer; a golden image with the timer would erase the field region and reload
  // itself every time a confirmation is missed.
  parameter bit FIELD_IMAGE           = 1'b0,
  parameter int CONFIRM_SECONDS       = 60,

  // Long times of the board control, shortened only by the testbench
  parameter int CAL_CYCLES_PER_SECOND = 24_576_000,   // clk_cal
  parameter int PHY_RESET_CYCLES      = 500_000,      // clk_reg, 10 ms
  parameter int LINK_POLL_CYCLES      = 50_000,       // clk_reg, 1 ms
  parameter int SENSOR_PERIOD_CYCLES  = 5_000_000     // clk_reg, 100 ms
) (
  // DETECTORS, LASER AND GATES (LVDS, true side of each pair)
  input  logic [CHANNELS-1:0] det_p,
  input  logic                sync_p,
  output logic [CHANNELS-1:0] gate_p,
  output logic                trig_p,

  // CLOCKS
  input  logic                clk_ref,
  input  logic                clk_cal,

  // RGMII AND PHY
  input  logic                eth_rxc,
  input  logic [3:0]          eth_rxd,
  input  logic                eth_rx_ctl,
  output logic                eth_txc,
  output logic [3:0]          eth_txd,
  output logic                eth_tx_ctl,
  output logic                eth_mdc,
  inout  wire                 eth_mdio,
  output logic                eth_rst_n,
  input  logic                eth_int_n,

  // BOARD CONTROL
  output logic                dac_sclk,
  output logic                dac_mosi,
  output logic [1:0]          dac_cs_n,
  inout  wire                 sens_scl,
  inout  wire                 sens_sda,
  output logic                laser_en,
  output logic                reconfig_n,
  input  logic                interlock_n,
  output logic [3:0]          led,

  // CONFIGURATION FLASH
  output logic                flash_cs_n,
  output logic                flash_mosi,
  input  logic                flash_miso,
  output logic                flash_wp_n,
  output logic                flash_hold_n
);

  /* verilator lint_off PINCONNECTEMPTY */  // outputs kept for test benches and later use

  // CLOCKS
  logic clk_sample, clk_hist, clk_reg, clk_txc, clk_rx;
  logic pll_lock;

  // CLKOS3 lags CLKOP by 2.5 ns (112.5 degrees), not 2 ns, because the TXD pins hang from a clock
  // spine further from the centre than TXC does and see clk_sample about 0.6 ns late.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "62.5",
     FREQUENCY_PIN_CLKOS2 = "50", FREQUENCY_PIN_CLKOS3 = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),   .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(8),   .CLKOS_CPHASE(2),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4),  .CLKOS3_CPHASE(3), .CLKOS3_FPHASE(2),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) u_pll (
    .CLKI(clk_ref), .CLKFB(clk_sample),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sample), .CLKOS(clk_hist), .CLKOS2(clk_reg), .CLKOS3(clk_txc),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // The reference pin also clocks this divider for the watchdog.
  logic ref_divided;

  ref_monitor u_ref_monitor (.clk_ref, .ref_divided);

  // RESETS
  // PLL unlock resets the three PLL domains. A software reset of clk_sample also resets clk_hist,
  // because the banks hold hits of the dwell that the reset loses.
  logic [3:0] reset_request;                // {clk_reg, clk_rx, clk_hist, clk_sample}
  logic       rst_sample_sync, rst_hist, rst_reg, rst_rx, rst_cal;

  reset_sync u_reset_sample (.clk(clk_sample), .rst_in(!pll_lock || reset_request[0]), .rst_out(rst_sample_sync));
  reset_sync u_reset_hist (.clk(clk_hist), .rst_in(!pll_lock || reset_request[0] || reset_request[1]), .rst_out(rst_hist));
  reset_sync u_reset_reg (.clk(clk_reg), .rst_in(!pll_lock || reset_request[3]), .rst_out(rst_reg));
  logic       link_down;                    // clk_reg register, from PHY management
  reset_sync u_reset_rx (.clk(clk_rx), .rst_in(reset_request[2] || link_down), .rst_out(rst_rx));
  reset_sync u_reset_cal (.clk(clk_cal), .rst_in(1'b0), .rst_out(rst_cal));

  // clk_sample reaches every unit through a flop of its own, released one edge after the
  // synchronizer, because one flop driving the whole domain set its slowest paths.
  localparam int RESET_TDC        = 0;                    // one per chain
  localparam int RESET_WINDOW     = RESET_TDC + CHAINS;   // one per channel
  localparam int RESET_SYNC       = RESET_WINDOW + CHANNELS;
  localparam int RESET_SCHEDULER  = RESET_SYNC + 1;
  localparam int RESET_CONFIG     = RESET_SYNC + 2;
  localparam int RESET_STATUS     = RESET_SYNC + 3;
  localparam int RESET_ETHERNET   = RESET_SYNC + 4;
  localparam int RESET_CORRECTORS = RESET_SYNC + 5;
  localparam int RESET_CROSSINGS  = RESET_SYNC + 6;   // the scheduler's two synchronizers
  localparam int RESET_PHASE      = RESET_SYNC + 7;   // the scheduler's phase counter
  localparam int SAMPLE_RESETS    = RESET_SYNC + 8;

  logic [SAMPLE_RESETS-1:0] rst_sample;
  /* verilator lint_off UNUSEDSIGNAL */   // only the scheduler's early copy is used
  logic [SAMPLE_RESETS-1:0] rst_sample_first;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_fanout #(.COPIES(SAMPLE_RESETS)) u_reset_sample_copies (
    .clk(clk_sample), .rst_in(!pll_lock || reset_request[0]), .rst(rst_sample_sync), .rst_out(rst_sample),
    .rst_first(rst_sample_first)
  );

  // SAFETY
  logic        safe_off, watchdog_safe_off, oscillator_safe_off;
  logic        arm, arm_request, arm_request_cal, heartbeat, heartbeat_cal;
  logic [15:0] heartbeat_ms, heartbeat_ms_cal;
  logic        armed, fault_latched, cal_divided, oscillator_stopped;
  logic [3:0]  faults;

  cdc_toggle u_heartbeat_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(heartbeat),
    .dst_clk(clk_cal), .dst_rst(rst_cal), .dst_pulse(heartbeat_cal)
  );

  cdc_toggle u_arm_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(arm_request),
    .dst_clk(clk_cal), .dst_rst(rst_cal), .dst_pulse(arm_request_cal)
  );

  // Copied continuously, so a reset on either side only delays the next copy.
  cdc_handshake #(.WIDTH(16), .INIT(16'd100)) u_heartbeat_ms_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(1'b1), .src_data(heartbeat_ms), .src_ready(),
    .dst_clk(clk_cal), .dst_rst(rst_cal), .dst_valid(), .dst_data(heartbeat_ms_cal)
  );

  watchdog u_watchdog (
    .clk(clk_cal), .rst(rst_cal),
    .pll_lock, .ref_divided, .interlock_n,
    .heartbeat(heartbeat_cal), .heartbeat_ms(heartbeat_ms_cal),
    .arm, .arm_request(arm_request_cal),
    .safe_off(watchdog_safe_off), .armed, .fault_latched, .faults, .cal_divided
  );

  oscillator_monitor u_oscillator_monitor (
    .clk(clk_reg), .rst(rst_reg), .cal_divided, .arm_request,
    .stopped(oscillator_stopped), .safe_off(oscillator_safe_off)
  );

  // safe_off is the OR of two register outputs, so it cannot glitch low while either is high.
  assign safe_off = watchdog_safe_off || oscillator_safe_off;
  assign laser_en = !safe_off;

  // CONTROL AND STATUS CROSSINGS
  logic run, run_sample;
  logic [CHANNELS+1:0] outputs_enabled;
  logic config_pending, config_pending_reg, running, running_reg;
  logic armed_reg, fault_latched_reg, pll_lock_reg;
  logic [3:0] faults_reg;

  cdc_sync #(.WIDTH(1)) u_sample_levels (
    .clk(clk_sample), .rst(rst_sample[RESET_CROSSINGS]), .d(run), .q(run_sample)
  );

  // The outputs are disabled as soon as safe_off rises and until four clk_sample edges after it
  // falls, so the data inputs of the cleared I/O registers are low whenever their clear releases,
  // however short the fault. Each output stage has its own copy of the hold, set by safe_off
  // with the rest, so the path into its data input starts beside it; the scheduler's shot flag has
  // one more. Every copy releases on the same edge. The floorplan fixes the first level of every
  // copy in the middle of the die, because a copy left to the placer went to its pad and took
  // 7.9 ns of route from the synchronizer.
  logic                safe_hold;
  logic [CHANNELS+1:0] safe_hold_copies;    // gate c at bit c, the trigger, the shot flag

  reset_sync u_safe_hold (.clk(clk_sample), .rst_in(safe_off), .rst_out(safe_hold));

  reset_fanout #(.COPIES(CHANNELS + 2), .FIXED(1'b1)) u_safe_hold_copies (
    .clk(clk_sample), .rst_in(safe_off), .rst(safe_hold), .rst_out(safe_hold_copies), .rst_first()
  );

  assign outputs_enabled = ~safe_hold_copies;

  cdc_sync #(.WIDTH(9)) u_reg_levels (
    .clk(clk_reg), .rst(rst_reg),
    .d({config_pending, running, armed, fault_latched, pll_lock, faults}),
    .q({config_pending_reg, running_reg, armed_reg, fault_latched_reg, pll_lock_reg, faults_reg})
  );

  // STAGED SET
  logic          config_offer, config_ready, config_arrived;
  sched_config_t config_staged, config_committed;

  cdc_handshake #(.WIDTH(CONFIG_BITS), .INIT(CONFIG_RESET), .SOURCE_HOLDS(1'b1)) u_config_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(config_offer), .src_data(config_staged),
    .src_ready(config_ready),
    .dst_clk(clk_sample), .dst_rst(rst_sample[RESET_CONFIG]), .dst_valid(config_arrived), .dst_data(config_committed)
  );

  // STATUS OF clk_sample
  logic        status_ask, status_ask_ready, status_asked;
  logic [7:0]  status_question, status_question_sample;
  logic [127:0] status_select, status_select_sample;
  logic        status_answer_offer, status_answer_ready, status_answered;
  logic [31:0] status_answer_sample, status_answer;

  // The index crosses with its one-hot copy, so the answer's select lines are registers.
  cdc_handshake #(.WIDTH(136)) u_question_crossing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(status_ask), .src_data({status_select, status_question}),
    .src_ready(status_ask_ready),
    .dst_clk(clk_sample), .dst_rst(rst_sample[RESET_STATUS]), .dst_valid(status_asked),
    .dst_data({status_select_sample, status_question_sample})
  );

  cdc_handshake #(.WIDTH(32)) u_answer_crossing (
    .src_clk(clk_sample), .src_rst(rst_sample[RESET_STATUS]), .src_valid(status_answer_offer),
    .src_data(status_answer_sample), .src_ready(status_answer_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(status_answered), .dst_data(status_answer)
  );

  // REGISTER BUS
  logic         command_valid, command_read, reply_write, reply_ready;
  logic [224:0] command_data;
  logic [256:0] reply_data;
  logic [47:0]  head_mac, host_mac;
  logic [31:0]  head_ip, host_ip;
  logic [15:0]  trace_port, host_port, epoch;
  logic         rx_counts_valid, tx_counts_valid;
  logic [15:0]  rx_dropped_add, rx_bad_fcs_add, tx_frames_add;
  logic         periph_access, periph_write, periph_done;
  logic [11:2]  periph_address;
  logic [31:0]  periph_write_data, periph_read_data;
  logic [1:0]   periph_outcome;

  reg_bus u_reg_bus (
    .clk(clk_reg), .rst(rst_reg),
    .command_valid, .command_data, .command_read, .reply_write, .reply_data, .reply_ready,
    .head_mac, .head_ip, .trace_port, .host_mac, .host_ip, .host_port, .epoch,
    .rx_counts_valid, .rx_dropped_add, .rx_bad_fcs_add, .tx_counts_valid, .tx_frames_add,
    .config_offer, .config_staged, .config_ready, .config_pending(config_pending_reg),
    .running(running_reg),
    .status_ask, .status_question, .status_select, .status_ask_ready, .status_answered, .status_answer,
    .pll_lock(pll_lock_reg), .fault_latched(fault_latched_reg), .armed(armed_reg),
    .fault_causes(faults_reg), .oscillator_stopped,
    .arm, .arm_request, .run, .heartbeat_ms, .heartbeat,
    .periph_access, .periph_write, .periph_address, .periph_write_data,
    .periph_done, .periph_read_data, .periph_outcome,
    .reset_request
  );

  // SCHEDULER
  logic [COARSE_BITS-1:0]               coarse;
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
  logic                                 extended_event, missed_event, event_discard, hist_reset;
  logic [CHANNELS-1:0][1:0]             freed_gray, freed_gray_sample;
  logic [CHANNELS-1:0]                  event_refused;
  logic [CHAINS-1:0][7:0]               table_id;
  logic [CHAINS-1:0][2:0]               table_status;
  logic                                 sync_done, sync_found;

  cdc_sync #(.WIDTH(2 * CHANNELS)) u_freed_crossing (
    .clk(clk_sample), .rst(rst_sample[RESET_CROSSINGS]), .d(freed_gray), .q(freed_gray_sample)
  );

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_hist_reset_crossing (
    .clk(clk_sample), .rst(1'b0), .d(rst_hist), .q(hist_reset)
  );

  gate_scheduler u_scheduler (
    .clk(clk_sample), .rst(rst_sample[RESET_SCHEDULER]), .rst_phase(rst_sample[RESET_PHASE]),
    .rst_load(rst_sample_first[RESET_SCHEDULER]), .safe_off, .outputs_enabled, .run(run_sample),
    .config_valid(config_arrived), .config_data(config_committed), .config_pending,
    .freed_gray(freed_gray_sample), .hist_reset, .event_discard,
    .sync_done, .sync_found, .event_refused,
    .table_id(table_id[CHANNELS-1:0]), .table_status(table_status[CHANNELS-1:0]),
    .coarse, .trig(trig_p), .gate(gate_p), .on_detector, .shot_start, .shot_kind, .shot_reference, .sync_close, .boundary, .commit,
    .setting, .window_start, .snapshot_common, .snapshot_channel, .snapshot_background,
    .dwell_sequence, .running, .extended_event, .missed_event
  );

`ifndef SYNTHESIS
  // The configuration set's hold exception rests on this: the crossing never delivers at an edge
  // at which the set loads (Timing closure, Hold exceptions).
  sched_pkg::sched_config_t config_before;
  logic                     load_before;

  always_ff @(posedge clk_sample) begin
    config_before <= config_committed;
    load_before   <= u_scheduler.g_load[0].load_replica;
    if (load_before)
      assert (config_committed == config_before) else $error("otdr_top: the configuration crossing delivered at a load");
  end
`endif

  // TDC CHANNELS
  // Chain rows from the pin and bank plan. Left strips start at column 2, right strips end at 124.
  function automatic int chain_column(int chain);
    return chain >= 4 && chain <= 7 ? 60 : 2;
  endfunction

  function automatic int chain_row(int chain);
    case (chain)
      0:       return 16;
      1:       return 37;
      2:       return 85;
      3:       return 91;
      4:       return 19;
      5:       return 40;
      6:       return 57;
      7:       return 88;
      default: return 55;
    endcase
  endfunction

  logic [CHAINS-1:0]                  chain_pin;
  logic [CHAINS-1:0]                  hit_valid;
  logic [CHAINS-1:0][COARSE_BITS-1:0] hit_coarse;
  logic [CHAINS-1:0][4:0]             hit_bin;
  logic [CHAINS-1:0][31:0]            cal_batches;
  logic [CHAINS-1:0][4:0]             width_addr;
  logic [CHAINS-1:0][20:0]            width_count;

  assign chain_pin = {sync_p, det_p};
  assign width_addr[CHANNELS] = '0;

  for (genvar n = 0; n < CHAINS; n++) begin : u_tdc
    tdc_channel #(.SYNC(n == CHAINS - 1), .CHAIN(n), .CHAIN_X(chain_column(n)), .CHAIN_Y(chain_row(n))) channel (
      .clk(clk_sample), .clk_switch(clk_txc), .rst(rst_sample[RESET_TDC + n]),
      .pin(chain_pin[n]), .cal_osc(clk_cal), .on_detector(on_detector[n]),
      .coarse, .setting, .boundary, .commit,
      .hit_valid(hit_valid[n]), .hit_coarse(hit_coarse[n]), .hit_bin(hit_bin[n]), .hit_tap(),
      .snap_addr(width_addr[n]), .snap_width(width_count[n]),
      .table_id(table_id[n]), .table_status(table_status[n]), .cal_batches(cal_batches[n]),
      .cal_skipped()
    );
  end

  // SYNC TRACKER
  logic                   shot_open;
  logic [COARSE_BITS-1:0] sync_coarse;
  logic [4:0]             sync_bin;
  logic [1:0]             sync_kind;
  logic [4:0]             sync_snapshot_addr;
  logic [31:0]            sync_snapshot_count;

  sync_tracker u_sync_tracker (
    .clk(clk_sample), .rst(rst_sample[RESET_SYNC]),
    .hit_valid(hit_valid[CHAINS-1]), .hit_coarse(hit_coarse[CHAINS-1]), .hit_bin(hit_bin[CHAINS-1]),
    .shot_start, .shot_kind, .shot_reference, .sync_close, .boundary,
    .shot_open, .sync_done, .sync_found, .sync_coarse, .sync_bin, .sync_kind,
    .dwell_shots(), .missed(),
    .snap_addr(sync_snapshot_addr), .snap_count(sync_snapshot_count)
  );

  // DETECTOR WINDOWS AND EVENT FIFOS
  logic [CHANNELS-1:0]                 event_write, event_write_ready;
  logic [CHANNELS-1:0][EVENT_BITS-1:0] event_word;
  logic [CHANNELS-1:0]                 event_valid, event_ready;
  logic [CHANNELS-1:0][EVENT_BITS-1:0] event_data;
  logic [CHANNELS-1:0][31:0]           hits, prerolls, outside, dropped;
  logic [CHANNELS-1:0][31:0]           dark_count;           // latched at the commit

  // A refused event reaches the scheduler from a register beside its window, a cycle late. The
  // flag only marks the dwell, and the event stream's own marker settles which dwell a refused hit
  // was in (dwell_dropped), so the cycle moves no hit.
  always_ff @(posedge clk_sample) event_refused <= event_write & ~event_write_ready;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_window
    hit_window window (
      .clk(clk_sample), .rst(rst_sample[RESET_WINDOW + c]),
      .hit_valid(hit_valid[c]), .hit_coarse(hit_coarse[c]), .hit_bin(hit_bin[c]),
      .shot_open, .sync_found, .sync_coarse, .sync_bin, .sync_kind,
      .setting, .window_start(window_start[c]), .commit,
      .marker_sequence(snapshot_common.sequence_number[15:0]), .marker_extended(snapshot_channel[0].flags[0]),
      .wr_en(event_write[c]), .wr_data(event_word[c]), .wr_ready(event_write_ready[c]),
      .hits(hits[c]), .prerolls(prerolls[c]), .outside(outside[c]), .dropped(dropped[c]),
      .overflows(), .unsynced(), .markers_lost(), .dark_count(dark_count[c]), .dwell_dropped()
    );

    // The write side is also held in reset while the scheduler discards a dwell after a
    // clk_hist reset, which empties the FIFO of every hit of the lost dwell. The discard is
    // registered beside the FIFO, one cycle late, which the engines' reset covers: the read side is
    // already in reset when a discard starts, and it ends only after a period without shots.
    logic discard_replica;

    always_ff @(posedge clk_sample) discard_replica <= event_discard;

    cdc_fifo #(.WIDTH(EVENT_BITS), .DEPTH_LOG2(5)) events (
      .wr_clk(clk_sample), .wr_rst(rst_sample[RESET_WINDOW + c] || discard_replica),
      .wr_en(event_write[c]), .wr_data(event_word[c]), .wr_ready(event_write_ready[c]),
      .rd_clk(clk_hist), .rd_rst(rst_hist),
      .rd_en(event_ready[c]), .rd_data(event_data[c]), .rd_valid(event_valid[c])
    );
  end

  // HISTOGRAMS AND CORRECTORS
  logic [CHANNELS-1:0]            dwell_ready, dwell_done;
  logic [CHANNELS-1:0][12:0]      read_addr_a, read_addr_b;
  logic [CHANNELS-1:0][31:0]      read_data_a, read_data_b;
  logic [CHANNELS-1:0][12:0]      dead_bins;
  logic [CHANNELS-1:0]            buffer_we;
  logic [CHANNELS-1:0][8:0]       buffer_addr;
  logic [CHANNELS-1:0][31:0]      buffer_data;
  logic [CHANNELS-1:0][1:0]       buffer_full, buffer_free;
  logic [CHANNELS-1:0][1:0][4:0]  buffer_meta;

  logic [CHANNELS-1:0][2:0]       hist_errors;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_hist
    hist_engine engine (
      .clk(clk_hist), .rst(rst_hist),
      .event_valid(event_valid[c]), .event_data(event_data[c]), .event_ready(event_ready[c]),
      .freed_gray(freed_gray[c]), .dwell_ready(dwell_ready[c]), .dwell_sequence(),
      .dwell_done(dwell_done[c]),
      .read_addr_a(read_addr_a[c]), .read_addr_b(read_addr_b[c]),
      .read_data_a(read_data_a[c]), .read_data_b(read_data_b[c]),
      .protocol_error(hist_errors[c]), .dwell_events()
    );
  end

  logic [CHANNELS-1:0][31:0]      snap_background;
  logic [CHANNELS-1:0]            snap_background_source;
  logic [3:0]                     background_addr;
  logic [32:0]                    background_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_dead_bins
    assign dead_bins[c]              = snapshot_channel[c].dead_bins;
    assign snap_background[c]        = snapshot_background[c].background;
    assign snap_background_source[c] = snapshot_background[c].source;
  end

  corrector_array #(.CHANNELS(CHANNELS)) u_correctors (
    .clk_sample, .rst_sample(rst_sample[RESET_CORRECTORS]), .boundary, .sync_snapshot_addr, .sync_snapshot_count,
    .clk(clk_hist), .rst(rst_hist),
    .dwell_ready, .dwell_done, .read_addr_a, .read_addr_b, .read_data_a, .read_data_b,
    .snap_shots(snapshot_common.shots), .snap_setting(snapshot_common.setting), .snap_dead_bins(dead_bins),
    .width_addr(width_addr[CHANNELS-1:0]), .width_count(width_count[CHANNELS-1:0]),
    .snap_dark_shots(snapshot_common.dark_shots), .snap_dark_count(dark_count),
    .snap_background(snap_background), .snap_background_source(snap_background_source),
    .background_addr, .background_data,
    .buffer_we, .buffer_addr, .buffer_data, .buffer_full, .buffer_meta, .buffer_free
  );

  // ETHERNET
  eth_top #(.CHANNELS(CHANNELS)) u_eth (
    .clk_sample, .rst_sample(rst_sample[RESET_ETHERNET]), .clk_txc, .clk_hist, .rst_hist, .clk_reg, .rst_reg, .clk_rx, .rst_rx,
    .eth_txc, .eth_txd, .eth_tx_ctl, .eth_rxc, .eth_rxd, .eth_rx_ctl,
    .buffer_we, .buffer_addr, .buffer_data, .buffer_full, .buffer_meta, .buffer_free,
    .snapshot_common, .snapshot_channel, .background_addr, .background_data,
    .command_valid, .command_data, .command_read, .reply_write, .reply_data, .reply_ready,
    .head_mac, .head_ip, .trace_port, .host_mac, .host_ip, .host_port, .epoch,
    .rx_counts_valid, .rx_dropped_add, .rx_bad_fcs_add, .tx_counts_valid, .tx_frames_add
  );

  // STATUS REGISTERS OF clk_sample
  status_sample u_status (
    .clk(clk_sample), .rst(rst_sample[RESET_STATUS]),
    .asked(status_asked), .question(status_question_sample), .select(status_select_sample),
    .answer_offer(status_answer_offer), .answer(status_answer_sample), .answer_ready(status_answer_ready),
    .dwell_sequence, .missed_event, .extended_event,
    .table_id, .table_status, .cal_batches,
    .outside, .hits, .prerolls, .dropped
  );

  // CONTROL UNITS
  logic        unit_write, cal_write;
  logic [5:0]  unit_word, cal_word;
  logic [31:0] unit_write_data, cal_write_data;
  logic        dac_access, dac_done, sensor_access, sensor_done, mdio_access, mdio_done;
  logic [31:0] dac_read_data, sensor_read_data, mdio_read_data;
  logic [1:0]  dac_outcome, sensor_outcome, mdio_outcome;
  logic        flash_access, flash_done, buffer_access, buffer_done, boot_access, boot_done;
  logic [31:0] flash_read_data, buffer_read_data, boot_read_data;
  logic [1:0]  flash_outcome, buffer_outcome, boot_outcome;
  logic [23:0] hist_errors_reg;

  // Every flag is sticky until a clk_hist reset, so each bit changes at most once between resets
  // and no value ever relates two bits. A per-bit synchronizer can only show a flag a cycle late.
  cdc_sync #(.WIDTH(3 * CHANNELS)) u_hist_errors_crossing (
    .clk(clk_reg), .rst(rst_reg), .d(hist_errors), .q(hist_errors_reg)
  );

  ctrl_peripherals u_control (
    .clk(clk_reg), .rst(rst_reg), .clk_cal, .rst_cal,
    .periph_access, .periph_write, .periph_address, .periph_write_data,
    .periph_done, .periph_read_data, .periph_outcome,
    .hist_errors(hist_errors_reg),
    .unit_write, .unit_word, .unit_write_data,
    .dac_access, .dac_done, .dac_read_data, .dac_outcome,
    .sensor_access, .sensor_done, .sensor_read_data, .sensor_outcome,
    .mdio_access, .mdio_done, .mdio_read_data, .mdio_outcome,
    .cal_write, .cal_word, .cal_write_data,
    .flash_access, .flash_done, .flash_read_data, .flash_outcome,
    .buffer_access, .buffer_done, .buffer_read_data, .buffer_outcome,
    .boot_access, .boot_done, .boot_read_data, .boot_outcome
  );

  dac_spi u_control_dac (
    .clk(clk_reg), .rst(rst_reg),
    .access(dac_access), .write(unit_write), .word(unit_word), .write_data(unit_write_data),
    .done(dac_done), .read_data(dac_read_data), .outcome(dac_outcome),
    .dac_sclk, .dac_mosi, .dac_cs_n
  );

  // I2C lines are open drain: driven low or released to the board's pull-ups
  logic scl_low, sda_low;

  sensor_i2c #(.PERIOD(SENSOR_PERIOD_CYCLES)) u_control_sensors (
    .clk(clk_reg), .rst(rst_reg),
    .access(sensor_access), .write(unit_write), .word(unit_word), .write_data(unit_write_data),
    .done(sensor_done), .read_data(sensor_read_data), .outcome(sensor_outcome),
    .scl_low, .scl_in(sens_scl), .sda_low, .sda_in(sens_sda)
  );

  assign sens_scl = scl_low ? 1'b0 : 1'bz;
  assign sens_sda = sda_low ? 1'b0 : 1'bz;

  // MDIO
  logic mdio_out, mdio_drive, link_up;

  mdio #(.RESET_HOLD(PHY_RESET_CYCLES), .POLL_PERIOD(LINK_POLL_CYCLES)) u_control_mdio (
    .clk(clk_reg), .rst(rst_reg),
    .access(mdio_access), .write(unit_write), .word(unit_word), .write_data(unit_write_data),
    .done(mdio_done), .read_data(mdio_read_data), .outcome(mdio_outcome),
    .eth_mdc, .mdio_out, .mdio_drive, .mdio_in(eth_mdio), .eth_rst_n, .eth_int_n, .link_up
  );

  assign eth_mdio = mdio_drive ? mdio_out : 1'bz;

  // A lost link resets clk_rx through reset_sync, which releases it on clk_rx. The flop keeps a
  // glitch of the unit's logic off the asynchronous reset.
  always_ff @(posedge clk_reg)
    if (rst_reg) link_down <= 1'b0;
    else         link_down <= !link_up;

  // FLASH AND BOOT CONFIRMATION
  logic flash_sclk, erase_request, erase_done;

  flash_update u_control_flash (
    .clk(clk_cal), .rst(rst_cal),
    .access(flash_access), .write(cal_write), .word(cal_word), .write_data(cal_write_data),
    .done(flash_done), .read_data(flash_read_data), .outcome(flash_outcome),
    .buffer_access, .buffer_write(cal_write), .buffer_word(cal_word), .buffer_write_data(cal_write_data),
    .buffer_done, .buffer_read_data, .buffer_outcome,
    .erase_request, .erase_done,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .flash_sclk
  );

  // The flash clock pin is reached only through USRMCLK.
  USRMCLK u_flash_clock (.USRMCLKI(flash_sclk), .USRMCLKTS(1'b0));

  boot_confirm #(
    .FIELD_IMAGE(FIELD_IMAGE), .CONFIRM_SECONDS(CONFIRM_SECONDS), .CYCLES_PER_SECOND(CAL_CYCLES_PER_SECOND)
  ) u_control_boot (
    .clk(clk_cal), .rst(rst_cal),
    .access(boot_access), .write(cal_write), .word(cal_word), .write_data(cal_write_data),
    .done(boot_done), .read_data(boot_read_data), .outcome(boot_outcome),
    .reconfig_n, .erase_request, .erase_done
  );

  // LEDS
  assign led = {running_reg, armed_reg, fault_latched_reg || oscillator_stopped, pll_lock_reg};

  /* verilator lint_on PINCONNECTEMPTY */

  // The sync chain keeps no width snapshot.
  logic unused;
  assign unused = ^width_count[CHANNELS];

endmodule
