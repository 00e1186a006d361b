// I2C reader of the two temperature sensors, with clock stretching, NACK handling and bus recovery.
/* verilator lint_off PROCASSINIT */  // the bus is released from configuration, before the first clock
module sensor_i2c #(
  parameter int STEP          = 25,         // clk_reg cycles per 500 ns bus step
  parameter int PERIOD        = 5_000_000,  // clk_reg cycles from one read cycle to the next, 100 ms
  parameter int STRETCH_LIMIT = 1_250_000   // clk_reg cycles that SCL may stay low when released, 25 ms
) (
  input  logic        clk,                  // clk_reg
  input  logic        rst,

  // REGISTER PORT
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  word,
  /* verilator lint_off UNUSEDSIGNAL */  // every register is read only
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] read_data,
  output logic [1:0]  outcome,

  // PINS, open drain
  output logic        scl_low = 1'b0,
  input  logic        scl_in,               // asynchronous
  output logic        sda_low = 1'b0,
  input  logic        sda_in                // asynchronous
);

  localparam logic [1:0] OK          = 2'd0;
  localparam logic [1:0] BAD_ADDRESS = 2'd1;

  localparam logic [6:0] SENSOR_ADDRESS = 7'h48;   // sensor 1 at 0x49

  // BUS TIMES in clk_reg cycles
  // The high times count from the cycle in which SCL reads high, and each time keeps the
  // standard-mode minimum with a 1 us rise and a 300 ns fall.
  localparam int DATA_AT      = 2 * STEP;   // SDA changes 1 us after SCL is pulled low
  localparam int LOW_TIME     = 11 * STEP;  // 5.5 us
  localparam int HIGH_TIME    = 11 * STEP;  // 5.5 us, also the STOP setup
  localparam int HOLD_TIME    = 10 * STEP;  // 5.0 us, START hold
  localparam int RESTART_TIME = 12 * STEP;  // 6.0 us, repeated START setup
  localparam int FREE_TIME    = 13 * STEP;  // 6.5 us, bus free after a STOP
  localparam int TIMER_MAX    = STRETCH_LIMIT > FREE_TIME ? STRETCH_LIMIT : FREE_TIME;
  localparam int TIMER_BITS   = $clog2(TIMER_MAX);

  // The bus timer counts down from these, so each state ends on zero.
  localparam logic [TIMER_BITS-1:0] LOW_LOAD     = TIMER_BITS'(LOW_TIME - 1);
  localparam logic [TIMER_BITS-1:0] DATA_LOAD    = TIMER_BITS'(LOW_TIME - DATA_AT);
  localparam logic [TIMER_BITS-1:0] HIGH_LOAD    = TIMER_BITS'(HIGH_TIME - 1);
  localparam logic [TIMER_BITS-1:0] HOLD_LOAD    = TIMER_BITS'(HOLD_TIME - 1);
  localparam logic [TIMER_BITS-1:0] RESTART_LOAD = TIMER_BITS'(RESTART_TIME - 1);
  localparam logic [TIMER_BITS-1:0] FREE_LOAD    = TIMER_BITS'(FREE_TIME - 1);
  localparam logic [TIMER_BITS-1:0] STRETCH_LOAD = TIMER_BITS'(STRETCH_LIMIT - 1);

  // LINE SYNCHRONIZER
  (* async_reg = "true" *) logic [1:0] line_first, line_second;
  logic scl_seen, sda_seen;

  always_ff @(posedge clk) begin
    line_first  <= {scl_in, sda_in};
    line_second <= line_first;
  end

  assign {scl_seen, sda_seen} = line_second;

  // READ CYCLE TIMER
  // A cycle reads sensor 0 and then sensor 1. One is due at once after a reset and then every
  // PERIOD from the start of the previous one.
  logic [$clog2(PERIOD)-1:0] period_count;
  logic                      due, cycle_start;

  always_ff @(posedge clk)
    if (rst || cycle_start) begin
      period_count <= ($bits(period_count))'(PERIOD - 2);
      due          <= rst;
    end else if (!due) begin
      period_count <= period_count - 1'b1;
      if (period_count == '0) due <= 1'b1;
    end

  // BUS ENGINE
  typedef enum logic [3:0] {
    IDLE, BEGIN, CHECK, HOLD, LOW, RISE, HIGH, FREE, FINISH
  } state_t;

  typedef enum logic [2:0] {
    ADDRESS_WRITE, POINTER, RESTART, ADDRESS_READ, DATA_HIGH, DATA_LOW, STOP, RECOVERY
  } stage_t;

  state_t                        state;
  stage_t                        stage;
  logic [TIMER_BITS-1:0]         timer;
  logic [3:0]                    bit_index;      // 8 is the acknowledge
  logic [3:0]                    clocks;         // recovery clocks given
  logic [7:0]                    byte_out;
  logic [15:0]                   reading;
  logic                          sensor;
  logic                          failed, recovering, recovery_pending;
  logic [1:0]                    recoveries;          // bus clears given in this read
  logic                          result_valid, result_failed, stuck_event;

  logic timer_done;

  assign cycle_start = state == IDLE && due;
  assign timer_done  = timer == '0;

  always_ff @(posedge clk)
    if (rst) begin
      state            <= IDLE;
      stage            <= RECOVERY;
      timer            <= '0;
      bit_index        <= '0;
      clocks           <= '0;
      sensor           <= 1'b0;
      failed           <= 1'b0;
      recovering       <= 1'b0;
      recoveries       <= '0;
      recovery_pending <= 1'b1;
      scl_low          <= 1'b0;
      sda_low          <= 1'b0;
      result_valid     <= 1'b0;
      result_failed    <= 1'b0;
      stuck_event      <= 1'b0;
    end else begin
      timer         <= timer - 1'b1;
      result_valid  <= 1'b0;
      result_failed <= 1'b0;
      stuck_event   <= 1'b0;

      case (state)
        IDLE:
          if (due) begin
            sensor <= 1'b0;
            state  <= BEGIN;
          end

        BEGIN: begin
          failed     <= 1'b0;
          recoveries <= '0;
          if (recovery_pending) begin
            recovery_pending <= 1'b0;
            recovering       <= 1'b1;
            recoveries       <= 2'd1;
            stage            <= RECOVERY;
            clocks           <= '0;
            timer            <= STRETCH_LOAD;
            state            <= RISE;
          end else begin
            state <= CHECK;
          end
        end

        // Both lines must be high before a START. A busy bus is cleared at most twice per read,
        // and if it is still busy after that it counts as stuck. The second clear frees a sensor
        // that took a held-down SDA for its acknowledge in the first and went on sending.
        CHECK: begin
          if (scl_seen && sda_seen) begin
            timer    <= HOLD_LOAD;
            sda_low  <= 1'b1;
            stage    <= ADDRESS_WRITE;
            byte_out <= {SENSOR_ADDRESS | 7'(sensor), 1'b0};
            state    <= HOLD;
          end else if (recoveries != 2'd2) begin
            recovering <= 1'b1;
            recoveries <= recoveries + 1'b1;
            stage      <= RECOVERY;
            clocks     <= '0;
            timer      <= STRETCH_LOAD;
            state      <= RISE;
          end else begin
            stuck_event      <= 1'b1;
            recovery_pending <= 1'b1;
            failed           <= 1'b1;
            state            <= FINISH;
          end
        end

        HOLD:
          if (timer_done) begin
            scl_low   <= 1'b1;
            bit_index <= '0;
            timer     <= LOW_LOAD;
            state     <= LOW;
          end

        LOW: begin
          if (timer == DATA_LOAD)
            case (stage)
              ADDRESS_WRITE, POINTER, ADDRESS_READ: sda_low <= bit_index != 4'd8 && !byte_out[7];
              DATA_HIGH:                            sda_low <= bit_index == 4'd8;
              STOP:                                 sda_low <= 1'b1;
              default:                              sda_low <= 1'b0;
            endcase
          if (timer_done) begin
            scl_low <= 1'b0;
            timer   <= STRETCH_LOAD;
            state   <= RISE;
          end
        end

        RISE:
          if (scl_seen) begin
            timer <= stage == RESTART ? RESTART_LOAD : HIGH_LOAD;
            state <= HIGH;
          end else if (timer_done) begin
            sda_low          <= 1'b0;
            stuck_event      <= 1'b1;
            recovery_pending <= 1'b1;
            recovering       <= 1'b0;
            failed           <= 1'b1;
            state            <= FINISH;
          end

        HIGH:
          if (timer_done) begin
            timer <= LOW_LOAD;
            case (stage)
              ADDRESS_WRITE, POINTER, ADDRESS_READ: begin
                scl_low <= 1'b1;
                state   <= LOW;
                if (bit_index != 4'd8) begin
                  bit_index <= bit_index + 1'b1;
                  byte_out  <= byte_out << 1;
                end else begin
                  bit_index <= '0;
                  byte_out  <= 8'h00;            // pointer 0
                  if (sda_seen) begin
                    failed <= 1'b1;
                    stage  <= STOP;
                  end else if (stage == ADDRESS_WRITE) begin
                    stage <= POINTER;
                  end else if (stage == POINTER) begin
                    stage <= RESTART;
                  end else begin
                    stage <= DATA_HIGH;
                  end
                end
              end

              DATA_HIGH, DATA_LOW: begin
                scl_low <= 1'b1;
                state   <= LOW;
                if (bit_index != 4'd8) begin
                  bit_index <= bit_index + 1'b1;
                  reading   <= {reading[14:0], sda_seen};
                end else begin
                  bit_index <= '0;
                  if (stage == DATA_HIGH) stage <= DATA_LOW;
                  else                    stage <= STOP;
                end
              end

              RESTART: begin
                timer    <= HOLD_LOAD;
                sda_low  <= 1'b1;
                stage    <= ADDRESS_READ;
                byte_out <= {SENSOR_ADDRESS | 7'(sensor), 1'b1};
                state    <= HOLD;
              end

              STOP: begin
                timer   <= FREE_LOAD;
                sda_low <= 1'b0;
                state   <= FREE;
              end

              // All nine clocks are given whatever SDA reads, and then the STOP. A sensor that is
              // sending a byte drives its next bit on the STOP's falling edge, so a STOP begun on
              // a high SDA can be held down. Within nine clocks a sending sensor reaches the
              // acknowledge, reads the released SDA as a NACK and lets go.
              default: begin                     // RECOVERY
                scl_low <= 1'b1;
                state   <= LOW;
                if (clocks == 4'd9) stage  <= STOP;
                else                clocks <= clocks + 1'b1;
              end
            endcase
          end

        FREE:
          if (timer_done) begin
            if (recovering) begin
              recovering <= 1'b0;
              state      <= CHECK;
            end else begin
              state <= FINISH;
            end
          end

        FINISH: begin
          scl_low       <= 1'b0;
          sda_low       <= 1'b0;
          result_valid  <= !failed;
          result_failed <= failed;
          sensor        <= 1'b1;
          if (sensor) state <= IDLE;
          else        state <= BEGIN;
        end

        default: state <= IDLE;
      endcase
    end

  // READINGS AND ERRORS
  // A register is cleared by the edge that reads it, and an event on that same edge is kept for
  // the next read.
  logic [1:0][15:0] temperature;
  logic [1:0]  valid;
  logic [2:0]  status;
  logic [15:0] errors;
  logic        reported;                    // sensor of the result, which FINISH has already advanced
  logic        read_status, read_errors;

  assign read_status = access && !write && word == 6'd2;
  assign read_errors = access && !write && word == 6'd3;

  always_ff @(posedge clk)
    if (rst) reported <= 1'b0;
    else if (state == FINISH) reported <= sensor;

  always_ff @(posedge clk)
    if (rst) begin
      temperature <= '0;
      valid       <= '0;
      status      <= '0;
      errors      <= '0;
    end else begin
      if (result_valid) begin
        temperature[reported] <= reading;
        valid[reported]       <= 1'b1;
      end
      if (result_failed) valid[reported] <= 1'b0;

      status <= (read_status ? 3'b000 : status)
                | {stuck_event, result_failed && reported, result_failed && !reported};

      if (read_errors)                 errors <= {15'd0, result_failed};
      else if (result_failed && !(&errors)) errors <= errors + 1'b1;
    end

  // REGISTER ANSWERS
  always_ff @(posedge clk)
    if (rst) begin
      done      <= 1'b0;
      read_data <= '0;
      outcome   <= OK;
    end else begin
      done      <= access;
      read_data <= '0;
      outcome   <= OK;
      if (access) begin
        if (write || word > 6'd3) outcome <= BAD_ADDRESS;
        else
          case (word[1:0])
            2'd0:    read_data <= {15'd0, valid[0], temperature[0]};
            2'd1:    read_data <= {15'd0, valid[1], temperature[1]};
            2'd2:    read_data <= {29'd0, status};
            default: read_data <= {16'd0, errors};
          endcase
      end
    end

endmodule
