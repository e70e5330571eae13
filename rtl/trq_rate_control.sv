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

  // Multiply by each half of the offset

  // The lower product is kept from bit 16 up because its low half never
  // carries into the rounded result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] product_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] partial_high_q;
  logic signed [16:0] partial_low_q;
  logic [15:0]        partial_value_q;

  assign product_low = $signed(slope_q) * $signed({1'b0, offset_q[15:0]});

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= offset_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (offset_valid_q) begin
      partial_high_q <= $signed(slope_q) * $signed({1'b0, offset_q[31:16]});
      partial_low_q <= product_low[32:16];
      partial_value_q <= value_q;
    end
  end

  // Sum, round and add the value

  // Add the value at bit 4, above the rounding term, so that one carry
  // chain gives V + ((p + 2^19) >> 20).
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] base_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [29:0] base_sum_q;

  assign base_total = 34'(partial_high_q) + 34'(partial_low_q) + 34'sd8 + 34'({partial_value_q, 4'b0});

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q & ~table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid_q) begin
      base_sum_q <= base_total[33:4];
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
