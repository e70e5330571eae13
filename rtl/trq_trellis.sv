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

  logic [3:0][27:0] cost_base;
  logic [3:0][19:0] rate_base;
  logic [3:0][27:0] cost_next;
  logic [3:0][19:0] rate_next;
  logic [3:0]       decision;
  logic [3:0]       pick;

  // Start each group from costs {0, M, M, M}
  for (genvar state = 0; state < 4; state++) begin : g_start
    if (state == 0) begin : g_origin
      assign cost_base[state] = branch_first ? 28'd0 : path_cost[state];
    end else begin : g_other
      assign cost_base[state] = branch_first ? COST_MAX : path_cost[state];
    end
    assign rate_base[state] = branch_first ? 20'd0 : rate_sum[state];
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

    assign lower_sum  = {1'b0, cost_base[LOWER]} + {1'b0, branch_metric[LOWER_BRANCH]};
    assign upper_sum  = {1'b0, cost_base[UPPER]} + {1'b0, branch_metric[UPPER_BRANCH]};
    assign lower_cost = lower_sum[28] ? COST_MAX : lower_sum[27:0];
    assign upper_cost = upper_sum[28] ? COST_MAX : upper_sum[27:0];

    assign decision[state]  = upper_cost < lower_cost;
    assign cost_next[state] = decision[state] ? upper_cost : lower_cost;
    assign rate_next[state] = decision[state] ? rate_base[UPPER] + 20'(branch_rate[UPPER_BRANCH])
                                              : rate_base[LOWER] + 20'(branch_rate[LOWER_BRANCH]);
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
      survivor[{survivor_bank, branch_position} * 20 +: 20] <= {branch_down, branch_negative, decision, pick};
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
