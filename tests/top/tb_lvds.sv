// LVDS stimulus of the detector and sync inputs, timed from each shot's trigger cycle.
`timescale 1ps / 1fs

module tb_lvds (
  input  logic       trig_p,
  output logic [7:0] det_p,
  output logic       sync_p
);

  localparam int SYNC_CHAIN = 8;

  typedef struct {
    int     chain;
    longint rise;       // ps after the sampling edge of the shot's trigger
    longint width;      // ps
  } pulse_t;

  // STIMULUS
  pulse_t  pulses[int][$];          // by shot
  int      shot = -1;               // shot of the last trigger, -1 before the first
  bit      counting = 0;
  int      tail_from = 1 << 30;     // shots from here on get the tail sync
  longint  tail_rise = 0;
  longint  tail_width = 0;
  pulse_t  pattern[2][$];            // every shot by its parity, when no list is given
  bit      pattern_on = 0;
  longint  pulses_driven = 0;

  // PERIOD GRID
  // Lead-in and dark shots have no trigger, so a scenario with unlit shots is played on the grid
  // of periods from the first trigger after restart, and every trigger must fall on that grid.
  bit      grid_on = 0;
  real     grid_period = 0.0;       // ps
  realtime grid_start = 0;
  int      triggers_at[int];        // trigger rises by grid shot
  int      off_grid = 0;            // trigger rises between grid points

  function automatic void add(int at_shot, int chain, longint rise, longint width);
    pulse_t pulse;
    pulse.chain = chain;
    pulse.rise  = rise;
    pulse.width = width;
    pulses[at_shot].push_back(pulse);
  endfunction

  function automatic void add_pattern(int parity, int chain, longint rise, longint width);
    pulse_t pulse;
    pulse.chain = chain;
    pulse.rise  = rise;
    pulse.width = width;
    pattern[parity].push_back(pulse);
    pattern_on = 1;
  endfunction

  function automatic void clear();
    pulses.delete();
    pattern[0].delete();
    pattern[1].delete();
    pattern_on = 0;
    tail_from = 1 << 30;
    grid_on = 0;
  endfunction

  function automatic void grid(int period_cycles);
    grid_on = 1;
    grid_period = real'(period_cycles) * 8000.0;
    triggers_at.delete();
    off_grid = 0;
  endfunction

  // Shot of the grid period that holds `at`, -1 before the first trigger.
  function automatic int grid_shot(realtime at);
    if (!grid_on || shot < 0 || at < grid_start)
      return -1;
    return int'($floor((at - grid_start) / grid_period));
  endfunction

  // The next rising edge of trig_p becomes shot 0.
  function automatic void restart();
    shot = -1;
    counting = 1;
  endfunction

  // Returns 0 when the file is missing or holds a line it cannot parse.
  function automatic bit load(string path, output int count);
    int    file = $fopen(path, "r");
    string line;
    int    at_shot, chain;
    longint rise, width;
    count = 0;
    if (file == 0)
      return 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d", at_shot, chain, rise, width) != 4 ||
          chain < 0 || chain > SYNC_CHAIN || width <= 0) begin
        $fclose(file);
        return 0;
      end
      add(at_shot, chain, rise, width);
      count++;
    end
    $fclose(file);
    return 1;
  endfunction

  function automatic void tail(int first_shot, longint rise, longint width);
    tail_from  = first_shot;
    tail_rise  = rise;
    tail_width = width;
  endfunction

  // DRIVERS
  initial begin
    det_p  = '0;
    sync_p = 1'b0;
  end

  task automatic drive(int chain, realtime rise_at, longint width);
    #(rise_at - $realtime);
    if (chain == SYNC_CHAIN) sync_p = 1'b1;
    else                     det_p[chain] = 1'b1;
    #(real'(width));
    if (chain == SYNC_CHAIN) sync_p = 1'b0;
    else                     det_p[chain] = 1'b0;
  endtask

  // One pulse on every detector input now, for an access right after a reset.
  task automatic pulse_all(longint width);
    for (int chain = 0; chain < SYNC_CHAIN; chain++) begin
      automatic int target = chain;
      if (!det_p[target])
        fork
          drive(target, $realtime + 1.0, width);
        join_none
    end
  endtask

  task automatic play_grid();
    int last_shot;
    if (pulses.last(last_shot) == 0)
      return;
    for (int at_shot = 0; at_shot <= last_shot; at_shot++) begin
      realtime edge_time = grid_start + real'(at_shot) * grid_period;
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      if (!pulses.exists(at_shot))
        continue;
      foreach (pulses[at_shot][index]) begin
        automatic pulse_t pulse = pulses[at_shot][index];
        pulses_driven++;
        fork
          drive(pulse.chain, edge_time + real'(pulse.rise), pulse.width);
        join_none
      end
    end
  endtask

  // The trigger output register rises at the sampling edge itself in
  // simulation, so the edge time is the time of the rising edge of trig_p.
  always @(posedge trig_p) begin
    if (counting && grid_on) begin
      automatic realtime edge_time = $realtime;
      if (shot < 0) begin
        grid_start = edge_time;
        shot = 0;
        fork
          play_grid();
        join_none
      end else begin
        shot = grid_shot(edge_time);
      end
      if (edge_time - (grid_start + real'(shot) * grid_period) > 0.5)
        off_grid++;
      triggers_at[shot] = triggers_at.exists(shot) ? triggers_at[shot] + 1 : 1;
      if (shot >= tail_from)
        fork
          drive(SYNC_CHAIN, edge_time + real'(tail_rise), tail_width);
        join_none
    end else if (counting) begin
      automatic realtime edge_time = $realtime;
      shot++;
      if (pulses.exists(shot)) begin
        foreach (pulses[shot][index]) begin
          automatic pulse_t pulse = pulses[shot][index];
          pulses_driven++;
          fork
            drive(pulse.chain, edge_time + real'(pulse.rise), pulse.width);
          join_none
        end
      end else if (pattern_on) begin
        foreach (pattern[shot % 2][index]) begin
          automatic pulse_t pulse = pattern[shot % 2][index];
          pulses_driven++;
          fork
            drive(pulse.chain, edge_time + real'(pulse.rise), pulse.width);
          join_none
        end
      end else if (shot >= tail_from) begin
        fork
          drive(SYNC_CHAIN, edge_time + real'(tail_rise), tail_width);
        join_none
      end
    end
  end

endmodule
