// Survivor traceback

module trq_traceback (
  input  logic             clk,
  input  logic             rst,

  input  logic             group_done,
  input  logic [3:0][27:0] path_cost,
  input  logic [3:0][19:0] rate_sum,
  input  logic             survivor_bank,
  input  logic [639:0]     survivor,

  output logic             result_valid,
  output logic [191:0]     result_levels,
  output logic [19:0]      result_bits,
  output logic             busy
);

  // Pick the lowest final cost, ties to the lower state
  logic [1:0] lower_pair;
  logic [1:0] upper_pair;
  logic [1:0] winner;

  assign lower_pair = (path_cost[1] < path_cost[0]) ? 2'd1 : 2'd0;
  assign upper_pair = (path_cost[3] < path_cost[2]) ? 2'd3 : 2'd2;
  assign winner     = (path_cost[upper_pair] < path_cost[lower_pair]) ? upper_pair : lower_pair;

  logic       walking_q;
  logic [1:0] step_q;
  logic [1:0] state_q;
  logic       bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking_q    <= 1'b0;
      step_q       <= 2'd0;
      result_valid <= 1'b0;
    end else begin
      if (group_done) begin
        walking_q <= 1'b1;
      end else if (walking_q && (step_q == 2'd3)) begin
        walking_q <= 1'b0;
      end

      if (walking_q) begin
        step_q <= step_q + 2'd1;
      end

      result_valid <= walking_q && (step_q == 2'd3);
    end
  end

  // Walk four positions a cycle, from position 0 upward
  logic [1:0]       walk_state [5];
  logic [3:0][11:0] walk_level;

  assign walk_state[0] = state_q;

  for (genvar offset = 0; offset < 4; offset++) begin : g_walk
    logic [19:0] record;
    logic [10:0] down;
    logic [3:0]  decision;
    logic [3:0]  pick;
    logic        from_upper;
    logic        odd;
    logic        nonzero;
    logic [11:0] magnitude;

    assign record     = survivor[{bank_q, step_q, 2'(offset)} * 20 +: 20];
    assign down       = record[19:9];
    assign decision   = record[7:4];
    assign pick       = record[3:0];
    assign from_upper = decision[walk_state[offset]];
    assign odd        = from_upper ^ walk_state[offset][1];
    assign nonzero    = odd || pick[walk_state[offset]];
    assign magnitude  = nonzero ? {1'b0, down + 11'(odd ^ down[0])} : 12'd0;

    assign walk_level[offset]     = record[8] ? -magnitude : magnitude;
    assign walk_state[offset + 1] = {walk_state[offset][0], from_upper};
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      state_q     <= winner;
      bank_q      <= !survivor_bank;
      result_bits <= rate_sum[winner];
    end else if (walking_q) begin
      state_q <= walk_state[4];
    end
  end

  always_ff @(posedge clk) begin
    if (walking_q) begin
      // Decode the step with constant selects, as in trq_trellis
      for (int step = 0; step < 4; step++) begin
        if (step_q == 2'(step)) begin
          result_levels[48 * step +: 48] <= walk_level;
        end
      end
    end
  end

  assign busy = group_done || walking_q;

endmodule
