// Trellis add-compare-select

module trq_trellis (
  input  logic             clk,
  input  logic             rst,

  input  logic             branch_valid,
  input  logic             branch_first,
  input  logic             branch_last,
  input  logic [3:0]       branch_position,
  input  logic [7:0][27:0] branch_metric,
  input  logic [7:0][12:0] branch_rate,
  input  logic [3:0]       branch_pick,
  input  logic [10:0]      branch_down,
  input  logic             branch_negative,

  output logic [3:0][27:0] path_cost,
  output logic [3:0][19:0] rate_sum,
  output logic             group_done,
  output logic             survivor_bank,
  output logic [639:0]     survivor
);

  localparam logic [27:0] COST_MAX = 28'hFFF_FFFF;

  logic [3:0][27:0] cost_next;
  logic [3:0][19:0] rate_next;
  logic [3:0]       decision;
  logic [3:0]       pick;

  // Start each group from costs {0, M, M, M}
  // The first step is formed apart and selected after the compare, so the
  // wide fan-out of branch_first stays off the add-compare-select loop.
  // Only state 0 is finite at the start, so every first decision picks the
  // lower predecessor.
  logic [3:0][27:0] cost_first;
  logic [3:0][19:0] rate_first;

  for (genvar state = 0; state < 4; state++) begin : g_start
    localparam int FIRST_BRANCH = state / 2;

    if (state % 2 == 0) begin : g_reached
      assign cost_first[state] = branch_metric[FIRST_BRANCH];
    end else begin : g_unreached
      assign cost_first[state] = COST_MAX;
    end
    assign rate_first[state] = 20'(branch_rate[2 * (2 * (state % 2)) + FIRST_BRANCH]);
  end

  // Add, compare and select, ties to the lower predecessor
  for (genvar state = 0; state < 4; state++) begin : g_acs
    localparam int LOWER = 2 * (state % 2);
    localparam int UPPER = LOWER + 1;
    localparam int LOWER_BRANCH = 2 * LOWER + state / 2;
    localparam int UPPER_BRANCH = 2 * UPPER + 1 - state / 2;

    logic [28:0] lower_sum;
    logic [28:0] upper_sum;
    logic [27:0] lower_cost;
    logic [27:0] upper_cost;
    logic [19:0] lower_rate;
    logic [19:0] upper_rate;
    logic        upper_wins;

    assign lower_sum  = {1'b0, path_cost[LOWER]} + {1'b0, branch_metric[LOWER_BRANCH]};
    assign upper_sum  = {1'b0, path_cost[UPPER]} + {1'b0, branch_metric[UPPER_BRANCH]};
    assign lower_cost = lower_sum[28] ? COST_MAX : lower_sum[27:0];
    assign upper_cost = upper_sum[28] ? COST_MAX : upper_sum[27:0];

    // Add the rates ahead of the select
    assign lower_rate = rate_sum[LOWER] + 20'(branch_rate[LOWER_BRANCH]);
    assign upper_rate = rate_sum[UPPER] + 20'(branch_rate[UPPER_BRANCH]);

    assign upper_wins       = upper_cost < lower_cost;
    assign decision[state]  = upper_wins && !branch_first;
    assign cost_next[state] = branch_first ? cost_first[state] : (upper_wins ? upper_cost : lower_cost);
    assign rate_next[state] = branch_first ? rate_first[state] : (upper_wins ? upper_rate : lower_rate);
    assign pick[state]      = decision[state] ? branch_pick[UPPER] : branch_pick[LOWER];
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      path_cost <= cost_next;
      rate_sum  <= rate_next;
    end
  end

  // Store survivors, one bank per group
  always_ff @(posedge clk) begin
    if (branch_valid) begin
      // Decode the entry with constant selects. Yosys rewrites an indexed
      // part-select write into a form that Verilator then drops.
      for (int entry = 0; entry < 32; entry++) begin
        if ({survivor_bank, branch_position} == 5'(entry)) begin
          survivor[20 * entry +: 20] <= {branch_down, branch_negative, decision, pick};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_bank <= 1'b0;
      group_done    <= 1'b0;
    end else begin
      survivor_bank <= survivor_bank ^ branch_last;
      group_done    <= branch_last;
    end
  end

endmodule
