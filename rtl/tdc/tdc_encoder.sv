// Pipelined, bubble-tolerant first-sighting encoder of one chain's samples.
module tdc_encoder #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                sample_valid,
  input  logic [511:0]        sample,
  input  logic [TAG_BITS-1:0] sample_tag,
  output logic                edge_valid,
  output logic                edge_first,      // the sample holds a rising edge and the one before held none
  output logic [8:0]          edge_code,
  output logic [TAG_BITS-1:0] edge_tag
);

  localparam int TAPS   = 512;
  localparam int GROUPS = TAPS / 4;
  localparam int STAGES = 5;

  function automatic logic [1:0] highest(logic [3:1] any);
    if (any[3])      return 2'd3;
    else if (any[2]) return 2'd2;
    else if (any[1]) return 2'd1;
    else             return 2'd0;
  endfunction

  // VALID AND TAG
  logic [STAGES:1]   valid;
  logic [TAG_BITS-1:0] tag [STAGES:1];

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[STAGES-1:1], sample_valid};
    tag[1] <= sample_tag;
    for (int stage = 2; stage <= STAGES; stage++)
      tag[stage] <= tag[stage-1];
  end

  // STAGE 1: SMOOTHED EDGES BY GROUPS OF FOUR
  // Edge i is s[i] & ~s[i+1] with s the three-input majority and the code
  // extended by its end taps, so edge 511 cannot exist. Each group keeps only
  // the index of its highest edge, which is 0 when edges 1 to 3 are clear.
  logic [TAPS-1:0] lower;
  logic [TAPS-1:0] upper;
  logic [TAPS-1:0] smooth;
  logic [TAPS-1:0] edges;
  logic [GROUPS-1:0] group_any;
  logic [1:0]        group_index [GROUPS];

  assign lower  = {sample[TAPS-2:0], sample[0]};          // t[i-1]
  assign upper  = {sample[TAPS-1], sample[TAPS-1:1]};     // t[i+1]
  assign smooth = (lower & sample) | (lower & upper) | (sample & upper);
  assign edges  = smooth & ~{1'b1, smooth[TAPS-1:1]};

  always_ff @(posedge clk)
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   <= |edges[4*group +: 4];
      group_index[group] <= highest(edges[4*group+1 +: 3]);
    end

  // STAGE 2: HIGHEST GROUP OF EACH BLOCK OF SIXTEEN, AND THE INDEX WITHIN IT
  // Each block selects the index of its highest group as soon as the search is done. The first
  // two levels of the selection only need each quad's own highest group, which is ready a level
  // before the block's pick, so this costs one LUT level against a registered select and saves
  // carrying every group's index into stage 3.
  logic [7:0]      block_any;
  logic [3:0]      block_index [8];
  logic [1:0]      part_2 [8];
  logic [3:0]      quad_any [8];
  logic [3:0][1:0] quad_index [8];
  logic [1:0]      pick [8];

  always_comb
    for (int block = 0; block < 8; block++) begin
      for (int quad = 0; quad < 4; quad++) begin
        quad_any[block][quad]   = |group_any[16*block + 4*quad +: 4];
        quad_index[block][quad] = highest(group_any[16*block + 4*quad + 1 +: 3]);
      end
      pick[block] = highest(quad_any[block][3:1]);
    end

  always_ff @(posedge clk)
    for (int block = 0; block < 8; block++) begin
      block_any[block]   <= |quad_any[block];
      block_index[block] <= {pick[block], quad_index[block][pick[block]]};
    end

  for (genvar block = 0; block < 8; block++) begin : g_block
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_bit
      logic [15:0] column;
      logic        chosen;

      always_comb
        for (int group = 0; group < 16; group++)
          column[group] = group_index[16*block + group][bit_index];

      tdc_mux16 selection (
        .data(column), .quad_choice(quad_index[block]), .choice(pick[block]), .out(chosen)
      );

      always_ff @(posedge clk)
        part_2[block][bit_index] <= chosen;
    end
  end

  // STAGE 3: HIGHEST BLOCK
  logic       found_3;
  logic [2:0] block_3;
  logic [3:0] block_index_3 [8];
  logic [1:0] part_3 [8];

  function automatic logic [2:0] highest_block(logic [7:1] any);
    logic [1:0] upper_pick, lower_pick;
    upper_pick = highest(any[7:5]);
    lower_pick = highest(any[3:1]);
    return (|any[7:4]) ? {1'b1, upper_pick} : {1'b0, lower_pick};
  endfunction

  always_ff @(posedge clk)
    for (int block = 0; block < 8; block++)
      part_3[block] <= part_2[block];

  always_ff @(posedge clk) begin
    found_3       <= |block_any;
    block_3       <= highest_block(block_any[7:1]);
    for (int block = 0; block < 8; block++)
      block_index_3[block] <= block_index[block];
  end

  // STAGE 4: TAP CODE
  logic       found_4;
  logic [8:0] code_4;

  always_ff @(posedge clk) begin
    found_4 <= found_3;
    code_4  <= {block_3, block_index_3[block_3], part_3[block_3]};
  end

  // STAGE 5: FIRST SIGHTING
  // The stage sees one sample per cycle, so its own previous result belongs
  // to the sample of the cycle before.
  logic found_5;

  always_ff @(posedge clk) begin
    found_5    <= found_4;
    edge_first <= found_4 & ~found_5;
    edge_code  <= code_4;
  end

  assign edge_valid = valid[STAGES];
  assign edge_tag   = tag[STAGES];

endmodule
