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

  function automatic logic [27:0] saturate(input logic [34:0] weighted, input logic [3:0] qt_div);
    logic [34:0] shifted;
    shifted = weighted >> {qt_div, 1'b0};
    saturate = (|shifted[34:28]) ? DISTORTION_MAX : shifted[27:0];
  endfunction

  // Reduce three rows to a sum row and a carry row
  function automatic logic [1:0][46:0] compress(input logic [46:0] first, input logic [46:0] second, input logic [46:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [10:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[9:1], issue_valid};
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

  // Requantize at qt in two byte products
  // The low byte of the lower product never carries into down, so it is not
  // kept and the sum starts at bit 8.
  logic [22:0] quotient_high_q3;
  logic [15:0] quotient_low_q3;
  logic [15:0] magnitude_q3;
  logic        negative_q3;
  logic [6:0]  target_scale_q3;
  logic [3:0]  qt_div_q3;
  logic [15:0] lambda_q3;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      quotient_high_q3 <= 23'(magnitude_q2) * 23'(quant_scale_q2[14:8]);
      quotient_low_q3  <= 16'((24'(magnitude_q2) * 24'(quant_scale_q2[7:0])) >> 8);
      magnitude_q3     <= magnitude_q2;
      negative_q3      <= negative_q2;
      target_scale_q3  <= target_scale_q2;
      qt_div_q3        <= qt_div_q2;
      lambda_q3        <= lambda_q2;
    end
  end

  // Sum and round down
  // The sum is a * QS >> 8, so down is the sum shifted by 11 + qt/6.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] quotient_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] down_q4;
  logic        negative_q4;
  logic [15:0] magnitude_q4;
  logic [6:0]  target_scale_q4;
  logic [3:0]  qt_div_q4;
  logic [15:0] lambda_q4;

  assign quotient_sum = quotient_high_q3 + 23'(quotient_low_q3);

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      down_q4         <= 11'(quotient_sum >> (5'd11 + 5'(qt_div_q3)));
      negative_q4     <= negative_q3;
      magnitude_q4    <= magnitude_q3;
      target_scale_q4 <= target_scale_q3;
      qt_div_q4       <= qt_div_q3;
      lambda_q4       <= lambda_q3;
    end
  end

  // Scale both candidates
  logic [16:0] round_up;
  logic [16:0] scaled_down_q5;
  logic [16:0] scaled_up_q5;
  logic [15:0] magnitude_q5;
  logic [3:0]  qt_div_q5;
  logic [15:0] lambda_q5;

  // Fold the rounding of the qt/6 = 0 case into the multiplier sum.
  assign round_up = 17'(qt_div_q4 == 4'd0);

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      scaled_down_q5 <= 17'(down_q4) * 17'(target_scale_q4) + round_up;
      scaled_up_q5   <= 17'(down_q4) * 17'(target_scale_q4) + 17'(target_scale_q4) + round_up;
      magnitude_q5   <= magnitude_q4;
      qt_div_q5      <= qt_div_q4;
      lambda_q5      <= lambda_q4;
    end
  end

  assign candidate_down     = down_q4;
  assign candidate_negative = negative_q4;

  // Reconstruct, form the errors
  logic signed [16:0] error_zero_q6;
  logic signed [16:0] error_down_q6;
  logic signed [16:0] error_up_q6;
  logic [3:0]         qt_div_q6;
  logic [15:0]        lambda_q6;

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      error_zero_q6 <= signed'({1'b0, magnitude_q5});
      error_down_q6 <= signed'({1'b0, magnitude_q5} - {2'b0, reconstruct(scaled_down_q5, qt_div_q5)});
      error_up_q6   <= signed'({1'b0, magnitude_q5} - {2'b0, reconstruct(scaled_up_q5, qt_div_q5)});
      qt_div_q6     <= qt_div_q5;
      lambda_q6     <= lambda_q5;
    end
  end

  // Square each error in byte products
  // The square is split at bit 8 and summed in the next stage because a full
  // 16-bit square does not fit the cycle. With e = 256*h + l,
  // e*e = (h*h << 16) + (h*l << 9) + l*l.
  logic [2:0][16:0] errors;
  logic [2:0][14:0] high_square_q7;
  logic [2:0][16:0] cross_q7;
  logic [2:0][15:0] low_square_q7;
  logic [3:0]       qt_div_q7;
  logic [15:0]      lambda_q7;

  assign errors = {error_up_q6, error_down_q6, error_zero_q6};

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_square
    logic signed [8:0] high;
    logic [7:0]        low;

    assign high = signed'(errors[candidate][16:8]);
    assign low  = errors[candidate][7:0];

    always_ff @(posedge clk) begin
      if (valid_q[6]) begin
        high_square_q7[candidate] <= 15'(18'(high) * 18'(high));
        cross_q7[candidate]       <= 17'(high) * 17'(signed'({1'b0, low}));
        low_square_q7[candidate]  <= 16'(low) * 16'(low);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      qt_div_q7 <= qt_div_q6;
      lambda_q7 <= lambda_q6;
    end
  end

  // Sum the byte products
  logic [2:0][30:0] square_q8;
  logic [3:0]       qt_div_q8;
  logic [8:0]       booth_one_q8;
  logic [8:0]       booth_two_q8;
  logic [8:0]       booth_negative_q8;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_sum
    logic [30:0] sum;

    assign sum = {high_square_q7[candidate], 16'b0}
               + (31'(signed'(cross_q7[candidate])) << 9)
               + 31'(low_square_q7[candidate]);

    always_ff @(posedge clk) begin
      if (valid_q[7]) begin
        square_q8[candidate] <= sum;
      end
    end
  end

  // Recode lambda_inv into radix-4 Booth digits
  // Digit 8 sees only bit 15 of the unsigned operand, so it is 0 or +1.
  logic [17:0] lambda_padded;

  assign lambda_padded = {1'b0, lambda_q7, 1'b0};

  always_ff @(posedge clk) begin
    if (valid_q[7]) begin
      qt_div_q8 <= qt_div_q7;
      for (int digit = 0; digit < 9; digit++) begin
        booth_one_q8[digit]      <= lambda_padded[2 * digit + 1] ^ lambda_padded[2 * digit];
        booth_two_q8[digit]      <= (lambda_padded[2 * digit + 2] & ~lambda_padded[2 * digit + 1] & ~lambda_padded[2 * digit])
                                  | (~lambda_padded[2 * digit + 2] & lambda_padded[2 * digit + 1] & lambda_padded[2 * digit]);
        booth_negative_q8[digit] <= lambda_padded[2 * digit + 2] & ~(lambda_padded[2 * digit + 1] & lambda_padded[2 * digit]);
      end
    end
  end

  // Weight by lambda_inv in carry-save form
  // The nine Booth rows are reduced to a sum and a carry row here, and the
  // carry-propagate add is left to the next stage. Each row's negation bit
  // sits in the empty low bits of the row above it.
  logic [2:0][46:0] weighted_sum_q9;
  logic [2:0][46:0] weighted_carry_q9;
  logic [3:0]       qt_div_q9;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_weight
    logic [8:0][46:0] rows;
    logic [5:0][46:0] level_one;
    logic [3:0][46:0] level_two;
    logic [2:0][46:0] level_three;
    logic [1:0][46:0] level_four;

    always_comb begin
      for (int digit = 0; digit < 9; digit++) begin
        logic [46:0] multiple;
        multiple = booth_two_q8[digit] ? {15'b0, square_q8[candidate], 1'b0}
                 : booth_one_q8[digit] ? {16'b0, square_q8[candidate]}
                 : 47'd0;
        rows[digit] = (booth_negative_q8[digit] ? ~multiple : multiple) << (2 * digit);
        if (digit > 0) begin
          rows[digit][2 * digit - 2] = booth_negative_q8[digit - 1];
        end
      end
    end

    assign level_one[1:0]   = compress(rows[0], rows[1], rows[2]);
    assign level_one[3:2]   = compress(rows[3], rows[4], rows[5]);
    assign level_one[5:4]   = compress(rows[6], rows[7], rows[8]);
    assign level_two[1:0]   = compress(level_one[0], level_one[1], level_one[2]);
    assign level_two[3:2]   = compress(level_one[3], level_one[4], level_one[5]);
    assign level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
    assign level_three[2]   = level_two[3];
    assign level_four       = compress(level_three[0], level_three[1], level_three[2]);

    always_ff @(posedge clk) begin
      if (valid_q[8]) begin
        weighted_sum_q9[candidate]   <= level_four[0];
        weighted_carry_q9[candidate] <= level_four[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[8]) begin
      qt_div_q9 <= qt_div_q8;
    end
  end

  // Add the sum and carry rows
  // Bits below 12 of the weighted square are always shifted out, so the
  // result is kept from bit 12.
  logic [2:0][34:0] weighted_q10;
  logic [3:0]       qt_div_q10;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_combine
    /* verilator lint_off UNUSEDSIGNAL */
    logic [46:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum = weighted_sum_q9[candidate] + weighted_carry_q9[candidate];

    always_ff @(posedge clk) begin
      if (valid_q[9]) begin
        weighted_q10[candidate] <= sum[46:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[9]) begin
      qt_div_q10 <= qt_div_q9;
    end
  end

  // Normalize and saturate
  logic [2:0][27:0] distortion;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_normalize
    always_ff @(posedge clk) begin
      if (valid_q[10]) begin
        distortion[candidate] <= saturate(weighted_q10[candidate], qt_div_q10);
      end
    end
  end

  assign distortion_zero = distortion[0];
  assign distortion_down = distortion[1];
  assign distortion_up   = distortion[2];

endmodule
