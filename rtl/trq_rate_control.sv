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

  logic [7:1]  above;
  logic [7:1]  compare_q;
  logic [31:0] word_q;
  logic        compare_valid_q;

  always_comb begin
    for (int segment = 1; segment < 8; segment++) begin
      above[segment] = port_fullness_data_q >= thresholds[32*(segment-1) +: 32];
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
        compare_q <= above;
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

  // Select the segment

  logic [2:0]  segment_index;
  logic [31:0] segment_threshold;
  logic [31:0] offset_q;
  logic [15:0] slope_q;
  logic [15:0] value_q;

  always_comb begin
    segment_index = 3'd0;
    for (int segment = 1; segment < 8; segment++) begin
      if (compare_q[segment]) begin
        segment_index = 3'(segment);
      end
    end
  end

  assign segment_threshold = (segment_index == 3'd0) ? 32'd0 : thresholds[32*(32'(segment_index)-1) +: 32];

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
      value_q <= segments[32*segment_index +: 16];
      slope_q <= segments[32*segment_index+16 +: 16];
    end
  end

  // Split the slope product in two halves

  logic signed [32:0] partial_low_q;
  logic signed [32:0] partial_high_q;
  logic [15:0]        partial_value_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= offset_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (offset_valid_q) begin
      partial_low_q <= $signed(slope_q) * $signed({1'b0, offset_q[15:0]});
      partial_high_q <= $signed(slope_q) * $signed({1'b0, offset_q[31:16]});
      partial_value_q <= value_q;
    end
  end

  // Sum the halves

  logic signed [48:0] product_q;
  logic [15:0]        product_value_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid_q) begin
      product_q <= (49'(partial_high_q) <<< 16) + 49'(partial_low_q);
      product_value_q <= partial_value_q;
    end
  end

  // Round, offset and clip into BASE

  // The rounded product fits in 30 bits, so its upper bits are only sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [48:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [29:0] base_sum;
  logic [15:0]        base_q;

  assign rounded = (product_q + 49'sd524288) >>> 20;
  assign base_sum = $signed({14'd0, product_value_q}) + 30'(rounded);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      base_q <= BASE_RESET;
    end else if (product_valid_q) begin
      if (base_sum < 0) begin
        base_q <= 16'd0;
      end else if (base_sum > 30'sd65535) begin
        base_q <= 16'hFFFF;
      end else begin
        base_q <= base_sum[15:0];
      end
    end
  end

  assign fullness = word_q;
  assign base = base_q;

endmodule
