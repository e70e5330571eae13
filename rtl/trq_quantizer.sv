// Quantizer front end

module trq_quantizer (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic [15:0] issue_level,
  input  logic [5:0]  issue_qo,
  input  logic [5:0]  issue_qt,
  input  logic [15:0] issue_lambda_inv,

  output logic [10:0] candidate_down,
  output logic        candidate_negative,

  output logic [27:0] distortion_zero,
  output logic [27:0] distortion_down,
  output logic [27:0] distortion_up
);

  localparam logic [27:0] DISTORTION_MAX = 28'hFFF_FFFF;

  function automatic logic [6:0] level_scale(input logic [2:0] remainder);
    case (remainder)
      3'd0:    level_scale = 7'd40;
      3'd1:    level_scale = 7'd45;
      3'd2:    level_scale = 7'd51;
      3'd3:    level_scale = 7'd57;
      3'd4:    level_scale = 7'd64;
      default: level_scale = 7'd72;
    endcase
  endfunction

  function automatic logic [14:0] quant_scale(input logic [2:0] remainder);
    case (remainder)
      3'd0:    quant_scale = 15'd26214;
      3'd1:    quant_scale = 15'd23302;
      3'd2:    quant_scale = 15'd20560;
      3'd3:    quant_scale = 15'd18396;
      3'd4:    quant_scale = 15'd16384;
      default: quant_scale = 15'd14564;
    endcase
  endfunction

  function automatic logic [14:0] reconstruct(input logic [16:0] scaled, input logic [3:0] shift);
    logic [25:0] halved;
    halved = 26'((27'(scaled) << shift) >> 1);
    reconstruct = (|halved[25:15]) ? 15'h7FFF : halved[14:0];
  endfunction

  function automatic logic signed [15:0] clip_level(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      clip_level = 16'sh7FFF;
    end else if (value < -33'sd32768) begin
      clip_level = 16'sh8000;
    end else begin
      clip_level = value[15:0];
    end
  endfunction

  function automatic logic [27:0] saturate(input logic [46:0] product, input logic [3:0] qt_div);
    logic [46:0] shifted;
    shifted = product >> (6'd12 + {1'b0, qt_div, 1'b0});
    saturate = (|shifted[46:28]) ? DISTORTION_MAX : shifted[27:0];
  endfunction

  logic [8:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[7:1], issue_valid};
    end
  end

  // Scale the level at qo
  logic [2:0]         qo_remainder;
  logic [3:0]         qo_div;
  logic [2:0]         qt_remainder;
  logic signed [22:0] product_q1;
  logic [3:0]         qo_div_q1;
  logic [14:0]        quant_scale_q1;
  logic [6:0]         target_scale_q1;
  logic [3:0]         qt_div_q1;
  logic [15:0]        lambda_q1;

  assign qo_remainder = 3'(issue_qo % 6'd6);
  assign qo_div       = 4'(issue_qo / 6'd6);
  assign qt_remainder = 3'(issue_qt % 6'd6);

  // Add the rounding term of the qo/6 = 0 case in the multiplier so that
  // the next stage only shifts.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      product_q1      <= 23'(signed'(issue_level)) * 23'(signed'({1'b0, level_scale(qo_remainder)})) + 23'(qo_div == 4'd0);
      qo_div_q1       <= qo_div;
      quant_scale_q1  <= quant_scale(qt_remainder);
      target_scale_q1 <= level_scale(qt_remainder);
      qt_div_q1       <= 4'(issue_qt / 6'd6);
      lambda_q1       <= issue_lambda_inv;
    end
  end

  // Shift, clip, take the magnitude
  logic signed [32:0] dequantized;
  logic signed [15:0] clipped;
  logic [15:0]        magnitude_q2;
  logic               negative_q2;
  logic [14:0]        quant_scale_q2;
  logic [6:0]         target_scale_q2;
  logic [3:0]         qt_div_q2;
  logic [15:0]        lambda_q2;

  assign dequantized = (qo_div_q1 == 4'd0) ? 33'(product_q1) >>> 1 : 33'(product_q1) <<< (qo_div_q1 - 4'd1);
  assign clipped     = clip_level(dequantized);

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      magnitude_q2    <= clipped[15] ? 16'(-clipped) : 16'(clipped);
      negative_q2     <= clipped[15];
      quant_scale_q2  <= quant_scale_q1;
      target_scale_q2 <= target_scale_q1;
      qt_div_q2       <= qt_div_q1;
      lambda_q2       <= lambda_q1;
    end
  end

  // Requantize at qt
  logic [30:0] quotient_q3;
  logic [15:0] magnitude_q3;
  logic        negative_q3;
  logic [6:0]  target_scale_q3;
  logic [3:0]  qt_div_q3;
  logic [15:0] lambda_q3;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      quotient_q3     <= 31'(magnitude_q2) * 31'(quant_scale_q2);
      magnitude_q3    <= magnitude_q2;
      negative_q3     <= negative_q2;
      target_scale_q3 <= target_scale_q2;
      qt_div_q3       <= qt_div_q2;
      lambda_q3       <= lambda_q2;
    end
  end

  // Round down, scale both candidates
  logic [10:0] down;
  logic [16:0] round_up;
  logic [10:0] down_q4;
  logic        negative_q4;
  logic [16:0] scaled_down_q4;
  logic [16:0] scaled_up_q4;
  logic [15:0] magnitude_q4;
  logic [3:0]  qt_div_q4;
  logic [15:0] lambda_q4;

  assign down = 11'(quotient_q3 >> (5'd19 + 5'(qt_div_q3)));

  // Fold the rounding of the qt/6 = 0 case into the multiplier sum.
  assign round_up = 17'(qt_div_q3 == 4'd0);

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      down_q4        <= down;
      negative_q4    <= negative_q3;
      scaled_down_q4 <= 17'(down) * 17'(target_scale_q3) + round_up;
      scaled_up_q4   <= 17'(down) * 17'(target_scale_q3) + 17'(target_scale_q3) + round_up;
      magnitude_q4   <= magnitude_q3;
      qt_div_q4      <= qt_div_q3;
      lambda_q4      <= lambda_q3;
    end
  end

  assign candidate_down     = down_q4;
  assign candidate_negative = negative_q4;

  // Reconstruct, form the errors
  logic signed [16:0] error_zero_q5;
  logic signed [16:0] error_down_q5;
  logic signed [16:0] error_up_q5;
  logic [3:0]         qt_div_q5;
  logic [15:0]        lambda_q5;

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      error_zero_q5 <= signed'({1'b0, magnitude_q4});
      error_down_q5 <= signed'({1'b0, magnitude_q4} - {2'b0, reconstruct(scaled_down_q4, qt_div_q4)});
      error_up_q5   <= signed'({1'b0, magnitude_q4} - {2'b0, reconstruct(scaled_up_q4, qt_div_q4)});
      qt_div_q5     <= qt_div_q4;
      lambda_q5     <= lambda_q4;
    end
  end

  // Square each error in byte products
  // The square is split at bit 8 and summed in the next stage because a full
  // 16-bit square does not fit the cycle. With e = 256*h + l,
  // e*e = (h*h << 16) + (h*l << 9) + l*l.
  logic [2:0][16:0] errors;
  logic [2:0][14:0] high_square_q6;
  logic [2:0][16:0] cross_q6;
  logic [2:0][15:0] low_square_q6;
  logic [3:0]       qt_div_q6;
  logic [15:0]      lambda_q6;

  assign errors = {error_up_q5, error_down_q5, error_zero_q5};

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_square
    logic signed [8:0] high;
    logic [7:0]        low;

    assign high = signed'(errors[candidate][16:8]);
    assign low  = errors[candidate][7:0];

    always_ff @(posedge clk) begin
      if (valid_q[5]) begin
        high_square_q6[candidate] <= 15'(18'(high) * 18'(high));
        cross_q6[candidate]       <= 17'(high) * 17'(signed'({1'b0, low}));
        low_square_q6[candidate]  <= 16'(low) * 16'(low);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      qt_div_q6 <= qt_div_q5;
      lambda_q6 <= lambda_q5;
    end
  end

  // Sum the byte products
  logic [2:0][30:0] square_q7;
  logic [3:0]       qt_div_q7;
  logic [15:0]      lambda_q7;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_sum
    logic [30:0] sum;

    assign sum = {high_square_q6[candidate], 16'b0}
               + (31'(signed'(cross_q6[candidate])) << 9)
               + 31'(low_square_q6[candidate]);

    always_ff @(posedge clk) begin
      if (valid_q[6]) begin
        square_q7[candidate] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      qt_div_q7 <= qt_div_q6;
      lambda_q7 <= lambda_q6;
    end
  end

  // Weight by each byte of lambda_inv
  logic [2:0][38:0] weighted_low_q8;
  logic [2:0][38:0] weighted_high_q8;
  logic [3:0]       qt_div_q8;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_weight
    always_ff @(posedge clk) begin
      if (valid_q[7]) begin
        weighted_low_q8[candidate]  <= 39'(square_q7[candidate]) * 39'(lambda_q7[7:0]);
        weighted_high_q8[candidate] <= 39'(square_q7[candidate]) * 39'(lambda_q7[15:8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[7]) begin
      qt_div_q8 <= qt_div_q7;
    end
  end

  // Combine, normalize, saturate
  logic [2:0][27:0] distortion;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_normalize
    logic [46:0] weighted;

    assign weighted = 47'(weighted_low_q8[candidate]) + {weighted_high_q8[candidate], 8'b0};

    always_ff @(posedge clk) begin
      if (valid_q[8]) begin
        distortion[candidate] <= saturate(weighted, qt_div_q8);
      end
    end
  end

  assign distortion_zero = distortion[0];
  assign distortion_down = distortion[1];
  assign distortion_up   = distortion[2];

endmodule
