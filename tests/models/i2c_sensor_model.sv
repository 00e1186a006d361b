// I2C temperature sensor with a 16-bit temperature register at pointer 0.
`timescale 1ps/1ps

module i2c_sensor_model #(
  parameter logic [6:0] ADDRESS = 7'h48,
  // standard mode, 100 kHz
  parameter realtime T_LOW      = 4.7us,
  parameter realtime T_HIGH     = 4.0us,
  parameter realtime T_PERIOD   = 10us,    // rising edge to rising edge
  parameter realtime T_SU_DAT   = 250ns,
  parameter realtime T_HD_STA   = 4.0us,
  parameter realtime T_SU_STA   = 4.7us,
  parameter realtime T_SU_STO   = 4.0us,
  parameter realtime T_BUF      = 4.7us,
  parameter realtime T_OUTPUT   = 300ns    // own data change after the falling scl
) (
  inout wire scl,
  inout wire sda
);

  // KNOBS
  logic [15:0] temperature = 16'h1A30;   // register at pointer 0
  logic [15:0] configuration = 16'h0000; // register at pointer 1
  bit          nack_address = 1'b0;      // ignore the own address
  realtime     stretch = 0;              // scl held low after every acknowledge
  int          stuck_clocks = 0;         // sda held low for this many more scl clocks, -1 for ever
  bit          quiet = 1'b0;             // count violations without listing them

  // RECORD
  int  starts = 0, stops = 0;
  int  reads = 0;           // temperature reads answered through the last byte
  int  address_acks = 0, address_nacks = 0;
  int  clocks = 0;          // rising scl edges
  int  stretched = 0;
  int  violations = 0;      // timing errors of the bus master
  realtime pointer_acknowledged = -1.0;  // falling scl into the last acknowledge of a pointer byte
  realtime read_acknowledged = -1.0;     // the same for the own address with read
  event read_done;

  function automatic void violation(string message);
    violations++;
    if (violations <= 20 && !quiet) $display("MODEL %m %0t: %s", $realtime, message);
  endfunction

  // Time literals scale through a real, so a limit met exactly may read a fraction short.
  function automatic bit shorter(realtime measured, realtime limit);
    return measured < limit - 0.5;
  endfunction

  task automatic stick_sda(int clocks_held);
    stuck_clocks = clocks_held;
  endtask

  // OPEN-DRAIN DRIVERS
  logic sda_low = 1'b0, scl_low = 1'b0;
  assign sda = (sda_low || stuck_clocks != 0) ? 1'b0 : 1'bz;
  assign scl = scl_low ? 1'b0 : 1'bz;

  // BUS TIMING
  realtime scl_rise = -1.0, scl_fall = -1.0, sda_change = -1.0, scl_change = -1.0;
  realtime start_at = -1.0, stop_at = -1.0;

  // PROTOCOL STATE
  typedef enum {IDLE, ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE, READ_BYTE, IGNORE} state_t;
  state_t      state = IDLE;
  int          bit_index = 0;     // bits of the current byte seen
  bit          acknowledge = 1'b0;
  bit          master_ack = 1'b0;
  logic [7:0]  shift = '0;
  logic [7:0]  pointer = '0;
  logic [7:0]  transmit = '0;
  int          byte_count = 0;
  bit          read_mode = 1'b0;

  // Idle with SDA released, as after a power cycle of the part. The record is kept.
  task automatic power_cycle();
    state = IDLE;
    acknowledge = 1'b0;
    sda_low = 1'b0;
    stuck_clocks = 0;
  endtask

  // The sensor drives a data bit now.
  function automatic bit sending();
    return state == READ_BYTE && !acknowledge;
  endfunction

  // The sensor holds sda low to acknowledge its address with read.
  function automatic bit acknowledging_read();
    return state == ADDRESS_BYTE && acknowledge && read_mode && sda_low;
  endfunction

  function automatic logic [15:0] register_value(logic [7:0] index);
    case (index)
      8'd0:    return temperature;
      8'd1:    return configuration;
      default: return 16'hFFFF;
    endcase
  endfunction

  // START AND STOP
  // A change of sda in the same instant as a falling scl is a data change with zero hold,
  // which standard mode allows, so it is not taken for a start or a stop.
  always @(sda) begin
    realtime now;
    now = $realtime;
    sda_change = now;
    #1;
    if (scl === 1'b1 && scl_change < now) begin
      if (sda === 1'b0) begin
        if (stop_at >= 0 && start_at < stop_at && shorter(now - stop_at, T_BUF))
          violation($sformatf("bus free for only %0t", now - stop_at));
        if (start_at > stop_at && scl_rise >= 0 && shorter(now - scl_rise, T_SU_STA))
          violation($sformatf("repeated start setup %0t", now - scl_rise));
        starts++;
        start_at = now;
        state = ADDRESS_BYTE;
        bit_index = 0;
        acknowledge = 1'b0;
        sda_low = 1'b0;
      end else if (sda === 1'b1) begin
        if (scl_rise >= 0 && shorter(now - scl_rise, T_SU_STO))
          violation($sformatf("stop setup %0t", now - scl_rise));
        stops++;
        stop_at = now;
        state = IDLE;
        sda_low = 1'b0;
      end
    end
  end

  // SAMPLING EDGE
  always @(posedge scl) begin
    realtime now;
    now = $realtime;
    scl_change = now;
    clocks++;
    if (scl_fall >= 0 && shorter(now - scl_fall, T_LOW))
      violation($sformatf("scl low for %0t", now - scl_fall));
    if (scl_rise >= 0 && shorter(now - scl_rise, T_PERIOD))
      violation($sformatf("scl period %0.3f ps", now - scl_rise));
    if (scl_fall >= 0 && shorter(now - sda_change, T_SU_DAT) && sda_change > scl_fall)
      violation($sformatf("data setup %0t", now - sda_change));
    scl_rise = now;
    if (state inside {ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE, READ_BYTE}) begin
      if (acknowledge) begin
        if (state == READ_BYTE) master_ack = (sda === 1'b0);
      end else begin
        shift = {shift[6:0], sda === 1'b1};
        bit_index++;
      end
    end
  end

  // DRIVING EDGE
  always @(negedge scl) begin
    realtime     now;
    logic [15:0] word;
    now = $realtime;
    scl_change = now;
    if (scl_rise >= 0 && shorter(now - scl_rise, T_HIGH))
      violation($sformatf("scl high for %0t", now - scl_rise));
    if (start_at > scl_rise && shorter(now - start_at, T_HD_STA))
      violation($sformatf("start hold %0t", now - start_at));
    scl_fall = now;
    if (stuck_clocks > 0) stuck_clocks--;

    if (state inside {ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE, READ_BYTE}) begin
      if (!acknowledge && bit_index == 8) begin
        // into the acknowledge clock
        acknowledge = 1'b1;
        case (state)
          ADDRESS_BYTE:
            if (shift[7:1] == ADDRESS && !nack_address) begin
              address_acks++;
              read_mode = shift[0];
              if (read_mode) read_acknowledged = now;
              drive(1'b0);
            end else begin
              if (shift[7:1] == ADDRESS) address_nacks++;
              state = IGNORE;
            end
          POINTER_BYTE: begin
            pointer_acknowledged = now;
            drive(1'b0);
          end
          WRITE_BYTE:
            drive(1'b0);
          READ_BYTE:
            drive(1'b1);
          default: ;
        endcase
      end else if (acknowledge) begin
        // out of the acknowledge clock
        acknowledge = 1'b0;
        bit_index = 0;
        case (state)
          ADDRESS_BYTE:
            if (read_mode) begin
              state = READ_BYTE;
              byte_count = 0;
              word = register_value(pointer);
              transmit = word[15:8];
            end else begin
              state = POINTER_BYTE;
            end
          POINTER_BYTE: begin
            pointer = shift;
            state = WRITE_BYTE;
            byte_count = 0;
          end
          WRITE_BYTE: begin
            if (pointer == 8'd1) begin
              if (byte_count == 0) configuration[15:8] = shift;
              else configuration[7:0] = shift;
            end
            byte_count++;
          end
          READ_BYTE: begin
            byte_count++;
            if (byte_count == 2 && pointer == 8'd0) begin
              reads++;
              ->read_done;
            end
            word = register_value(pointer);
            if (master_ack) transmit = byte_count[0] ? word[7:0] : word[15:8];
            else state = IGNORE;
          end
          default: ;
        endcase
        if (state == READ_BYTE) begin
          drive(transmit[7]);
          transmit = {transmit[6:0], 1'b1};
        end else begin
          drive(1'b1);
        end
        if (stretch > 0 && state != IGNORE) begin
          stretched++;
          scl_low = 1'b1;
          #(stretch);
          scl_low = 1'b0;
        end
      end else if (state == READ_BYTE) begin
        drive(transmit[7]);
        transmit = {transmit[6:0], 1'b1};
      end
    end else begin
      sda_low = 1'b0;
    end
  end

  // Data changes a little after the falling scl, and only while scl stays low.
  task automatic drive(logic level);
    fork
      begin
        #(T_OUTPUT);
        if (scl === 1'b0) sda_low = !level;
      end
    join_none
  endtask

endmodule
