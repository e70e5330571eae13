// Rate control

module trq_rate_control (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fullness port
  input  logic         fullness_valid,
  input  logic [31:0]  fullness_data,

  // lambda table from the registers
  input  logic [223:0] thresholds,
  input  logic [255:0] segments,
  input  logic         table_write,

  output logic [31:0]  fullness,
  output logic [15:0]  base
);

  localparam logic [15:0] BASE_RESET = 16'h0400;

  // Port capture

  logic        port_fullness_valid_q;
  logic [31:0] port_fullness_data_q;
  logic        cancel_q;

  always_ff @(posedge clk) begin
    port_fullness_valid_q <= fullness_valid & ~rst;
    port_fullness_data_q <= fullness_data;
    cancel_q <= table_write;
  end

  // Compare against the thresholds
  // The highest threshold passed picks the segment, and the pick is kept
  // one-hot so that the offset stage starts with a plain AND-OR select.

  logic [7:1]  above;
  logic [7:0]  select;
  logic [7:0]  select_q;
  logic [31:0] word_q;
  logic        compare_valid_q;

  always_comb begin
    for (int segment = 1; segment < 8; segment++) begin
      above[segment] = port_fullness_data_q >= thresholds[32*(segment-1) +: 32];
    end
    select[0] = ~|above;
    for (int segment = 1; segment < 8; segment++) begin
      select[segment] = above[segment];
      for (int higher = segment + 1; higher < 8; higher++) begin
        select[segment] = select[segment] & ~above[higher];
      end
    end
  end

  // Keep this stage on the ungated clock because a word can follow an idle
  // gap. The word register is FULLNESS, so a cancelled word still updates it.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= 32'd0;
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= port_fullness_valid_q & ~cancel_q & ~table_write;
      if (port_fullness_valid_q) begin
        word_q <= port_fullness_data_q;
        select_q <= select;
      end
    end
  end

  // Coarse clock gate

  logic gate_enable_q;
  logic gated_clk;
  logic offset_valid_q;
  logic partial_valid_q;
  logic product_valid_q;

  always_ff @(posedge clk) begin
    gate_enable_q <= rst | port_fullness_valid_q | compare_valid_q | offset_valid_q | partial_valid_q | product_valid_q;
  end

  trq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Select the segment, recode its slope

  logic [31:0]     segment_threshold;
  logic [15:0]     segment_value;
  logic [15:0]     segment_slope;
  logic [16:0]     slope_padded;
  logic [31:0]     offset_q;
  logic [7:0][2:0] slope_digits_q;
  logic [15:0]     value_q;

  always_comb begin
    segment_threshold = 32'd0;
    segment_value = 16'd0;
    segment_slope = 16'd0;
    for (int segment = 0; segment < 8; segment++) begin
      if (segment > 0) begin
        segment_threshold = segment_threshold | (thresholds[32*(segment-1) +: 32] & {32{select_q[segment]}});
      end
      segment_value = segment_value | (segments[32*segment +: 16] & {16{select_q[segment]}});
      segment_slope = segment_slope | (segments[32*segment+16 +: 16] & {16{select_q[segment]}});
    end
  end

  assign slope_padded = {segment_slope, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= compare_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_valid_q) begin
      offset_q <= word_q - segment_threshold;
      value_q <= segment_value;
    end
  end

  // Register the Booth digits of the slope
  for (genvar digit = 0; digit < 8; digit++) begin : g_recode
    always_ff @(posedge gated_clk) begin
      if (compare_valid_q) begin
        slope_digits_q[digit][0] <= slope_padded[2*digit+1] ^ slope_padded[2*digit];
        slope_digits_q[digit][1] <= (slope_padded[2*digit+2] & ~slope_padded[2*digit+1] & ~slope_padded[2*digit])
                                  | (~slope_padded[2*digit+2] & slope_padded[2*digit+1] & slope_padded[2*digit]);
        slope_digits_q[digit][2] <= slope_padded[2*digit+2] & ~(slope_padded[2*digit+1] & slope_padded[2*digit]);
      end
    end
  end

  // Multiply in carry-save form
  // The eight Booth rows of slope x offset and a ninth row holding the value
  // at bit 20 and the rounding bit at bit 19 are reduced to two rows here.
  // Each row's negation bit sits in the empty low bits of the row above it,
  // and the top row's in the ninth row at bit 14.
  logic [8:0][49:0] rows;
  logic [5:0][49:0] level_one;
  logic [3:0][49:0] level_two;
  logic [2:0][49:0] level_three;
  logic [1:0][49:0] level_four;
  logic [49:0]      partial_sum_q;
  logic [49:0]      partial_carry_q;

  function automatic logic [1:0][49:0] compress(input logic [49:0] first, input logic [49:0] second, input logic [49:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  for (genvar digit = 0; digit < 8; digit++) begin : g_row
    logic [49:0] multiple;
    logic [49:0] row;

    assign multiple = slope_digits_q[digit][1] ? {17'b0, offset_q, 1'b0}
                    : slope_digits_q[digit][0] ? {18'b0, offset_q}
                    : 50'd0;
    assign row      = (slope_digits_q[digit][2] ? ~multiple : multiple) << (2*digit);

    if (digit == 0) begin : g_bottom
      assign rows[digit] = row;
    end else begin : g_upper
      assign rows[digit] = row | (50'(slope_digits_q[digit-1][2]) << (2*digit-2));
    end
  end

  assign rows[8] = {14'b0, value_q, 1'b1, 4'b0, slope_digits_q[7][2], 14'b0};

  assign level_one[1:0]   = compress(rows[0], rows[1], rows[2]);
  assign level_one[3:2]   = compress(rows[3], rows[4], rows[5]);
  assign level_one[5:4]   = compress(rows[6], rows[7], rows[8]);
  assign level_two[1:0]   = compress(level_one[0], level_one[1], level_one[2]);
  assign level_two[3:2]   = compress(level_one[3], level_one[4], level_one[5]);
  assign level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
  assign level_three[2]   = level_two[3];
  assign level_four       = compress(level_three[0], level_three[1], level_three[2]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= offset_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (offset_valid_q) begin
      partial_sum_q <= level_four[0];
      partial_carry_q <= level_four[1];
    end
  end

  // Add the two rows
  // The sum is V * 2^20 + p + 2^19, so bits 49:20 are V + ((p + 2^19) >> 20).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] base_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0] base_sum_q;

  assign base_total = partial_sum_q + partial_carry_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid_q) begin
      base_sum_q <= base_total[49:20];
    end
  end

  // Clip into BASE
  logic [15:0] base_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      base_q <= BASE_RESET;
    end else if (product_valid_q) begin
      if (base_sum_q[29]) begin
        base_q <= 16'd0;
      end else if (|base_sum_q[28:16]) begin
        base_q <= 16'hFFFF;
      end else begin
        base_q <= base_sum_q[15:0];
      end
    end
  end

  assign fullness = word_q;
  assign base = base_q;

endmodule
