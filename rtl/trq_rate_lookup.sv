// Rate lookup and branch metrics

module trq_rate_lookup (
  input  logic             clk,
  input  logic             rst,

  input  logic             issue_valid,
  input  logic [1:0]       issue_context,
  input  logic [3:0]       issue_position,

  input  logic [10:0]      candidate_down,
  input  logic             candidate_negative,

  input  logic [27:0]      distortion_zero,
  input  logic [27:0]      distortion_even,
  input  logic [27:0]      distortion_odd,

  output logic             row_read,
  output logic [5:0]       row_address,
  input  logic [239:0]     row_data,

  output logic             branch_valid,
  output logic             branch_first,
  output logic             branch_last,
  output logic             branch_release,
  output logic [3:0]       branch_position,
  output logic [7:0][27:0] branch_metric,
  output logic [7:0][12:0] branch_rate,
  output logic [3:0]       branch_pick,
  output logic [10:0]      branch_down,
  output logic             branch_negative,

  output logic             busy
);

  localparam logic [27:0] METRIC_MAX = 28'hFFF_FFFF;

  function automatic logic [2:0] level_class(input logic [10:0] level);
    level_class = (level >= 11'd4) ? 3'd4 : level[2:0];
  endfunction

  function automatic logic [8:0] escape_rate(input logic [10:0] level);
    logic [10:0] excess;
    logic [3:0]  msb;
    excess = level - 11'd3;
    msb = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (excess[bit_index]) begin
        msb = 4'(bit_index);
      end
    end
    escape_rate = (level >= 11'd4) ? {msb, 5'b10000} : 9'd0;
  endfunction

  function automatic logic [11:0] table_entry(input logic [239:0] row, input int state, input logic [2:0] class_index);
    table_entry = 12'd0;
    for (int k = 0; k < 5; k++) begin
      if (class_index == 3'(k)) begin
        table_entry = row[12 * (5 * state + k) +: 12];
      end
    end
  endfunction

  logic [12:1]       valid_q;
  logic [12:1][3:0]  position_q;
  logic [9:1][1:0]   context_q;
  logic [11:5][10:0] down_q;
  logic [11:5]       negative_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[11:1], issue_valid};
    end
  end

  // Carry position and context to the table read
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      position_q[1] <= issue_position;
      context_q[1]  <= issue_context;
    end
  end

  for (genvar stage = 2; stage <= 12; stage++) begin : g_position
    always_ff @(posedge clk) begin
      if (valid_q[stage - 1]) begin
        position_q[stage] <= position_q[stage - 1];
      end
    end
  end

  for (genvar stage = 2; stage <= 9; stage++) begin : g_context
    always_ff @(posedge clk) begin
      if (valid_q[stage - 1]) begin
        context_q[stage] <= context_q[stage - 1];
      end
    end
  end

  // Take the candidates from the quantizer and carry them on
  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      down_q[5]     <= candidate_down;
      negative_q[5] <= candidate_negative;
    end
  end

  for (genvar stage = 6; stage <= 11; stage++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (valid_q[stage - 1]) begin
        down_q[stage]     <= down_q[stage - 1];
        negative_q[stage] <= negative_q[stage - 1];
      end
    end
  end

  // Read the rate row one cycle ahead of the selection
  assign row_read    = valid_q[9];
  assign row_address = {context_q[9], position_q[9]};

  // Select the rates of each candidate
  logic [10:0]      even_level;
  logic [10:0]      odd_level;
  logic [2:0]       even_class;
  logic [2:0]       odd_class;
  logic [8:0]       even_escape;
  logic [8:0]       odd_escape;
  logic [3:0][11:0] rate_zero_q;
  logic [3:0][12:0] rate_even_q;
  logic [3:0][12:0] rate_odd_q;

  assign even_level  = down_q[10] + 11'(down_q[10][0]);
  assign odd_level   = down_q[10] + 11'(!down_q[10][0]);
  assign even_class  = level_class(even_level);
  assign odd_class   = level_class(odd_level);
  assign even_escape = escape_rate(even_level);
  assign odd_escape  = escape_rate(odd_level);

  always_ff @(posedge clk) begin
    if (valid_q[10]) begin
      for (int state = 0; state < 4; state++) begin
        rate_zero_q[state] <= row_data[60 * state +: 12];
        rate_even_q[state] <= 13'(table_entry(row_data, state, even_class)) + 13'(even_escape);
        rate_odd_q[state]  <= 13'(table_entry(row_data, state, odd_class)) + 13'(odd_escape);
      end
    end
  end

  // Form the branch metrics, ties to the smaller magnitude
  // Each sum is split at bit 13. Only the 13-bit low part is added per state,
  // and the high parts of zero and even are compared once to pick the winner
  // from the two low carries. Each distance of -1, 0, 1 and above 0 has its
  // own comparator to keep a subtractor off the path. An even sum at or above
  // METRIC_MAX never wins.
  localparam logic [14:0] HIGH_MAX = 15'h7FFF;

  logic [2:0][27:0] distortions;
  logic [2:0][14:0] high;
  logic [2:0][14:0] high_next;
  logic [2:0]       high_full;
  logic             high_above;
  logic             high_same;
  logic             high_one_above;
  logic             high_one_below;

  assign distortions = {distortion_odd, distortion_even, distortion_zero};

  for (genvar index = 0; index < 3; index++) begin : g_high
    assign high[index]      = distortions[index][27:13];
    assign high_next[index] = high[index] + 15'd1;
    assign high_full[index] = (high[index] == HIGH_MAX);
  end

  assign high_above     = high[0] > high[1];
  assign high_same      = high[0] == high[1];
  assign high_one_above = !high_full[1] && (high[0] == high_next[1]);
  assign high_one_below = !high_full[0] && (high[1] == high_next[0]);

  for (genvar state = 0; state < 4; state++) begin : g_metric
    logic [2:0][12:0] rates;
    logic [2:0][13:0] low;
    logic [2:0][27:0] metric;
    logic             high_less;
    logic             high_equal;
    logic             even_at_max;
    logic             even_wins;

    assign rates = {rate_odd_q[state], rate_even_q[state], 13'(rate_zero_q[state])};

    // Add the low parts and saturate
    for (genvar index = 0; index < 3; index++) begin : g_sum
      assign low[index]    = {1'b0, distortions[index][12:0]} + {1'b0, rates[index]};
      assign metric[index] = !low[index][13] ? {high[index], low[index][12:0]}
                           : high_full[index] ? METRIC_MAX
                           : {high_next[index], low[index][12:0]};
    end

    // Compare the high parts with the low carries applied
    always_comb begin
      case ({low[1][13], low[0][13]})
        2'b01:   begin high_less = high_above || high_same;       high_equal = high_one_below; end
        2'b10:   begin high_less = high_above && !high_one_above; high_equal = high_one_above; end
        default: begin high_less = high_above;                    high_equal = high_same;      end
      endcase
    end

    assign even_at_max = high_full[1] && (low[1][13] || (&low[1][12:0]));
    assign even_wins   = !even_at_max && (high_less || (high_equal && (low[1][12:0] < low[0][12:0])));

    always_ff @(posedge clk) begin
      if (valid_q[11]) begin
        branch_metric[2 * state]     <= even_wins ? metric[1] : metric[0];
        branch_rate[2 * state]       <= even_wins ? rates[1] : rates[0];
        branch_metric[2 * state + 1] <= metric[2];
        branch_rate[2 * state + 1]   <= rates[2];
        branch_pick[state]           <= even_wins;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[11]) begin
      branch_down     <= down_q[11];
      branch_negative <= negative_q[11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_first   <= 1'b0;
      branch_last    <= 1'b0;
      branch_release <= 1'b0;
    end else begin
      branch_first   <= valid_q[11] && (position_q[11] == 4'd15);
      branch_last    <= valid_q[11] && (position_q[11] == 4'd0);
      branch_release <= valid_q[11] && (position_q[11] == 4'd3);
    end
  end

  assign branch_valid    = valid_q[12];
  assign branch_position = position_q[12];
  assign busy            = |valid_q;

endmodule
