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
  output logic [27:0] distortion_even,
  output logic [27:0] distortion_odd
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

  // Smallest shifted candidate whose reconstruction saturates, ceil(65535 / LS)
  function automatic logic [10:0] saturation_limit(input logic [2:0] remainder);
    case (remainder)
      3'd0:    saturation_limit = 11'd1639;
      3'd1:    saturation_limit = 11'd1457;
      3'd2:    saturation_limit = 11'd1285;
      3'd3:    saturation_limit = 11'd1150;
      3'd4:    saturation_limit = 11'd1024;
      default: saturation_limit = 11'd911;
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

  // Recode three multiplier bits into a radix-4 Booth digit {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
  endfunction

  // Recode a level scale, whose top digit is never negative
  function automatic logic [3:0][2:0] level_digits(input logic [6:0] scale);
    logic [8:0] padded;
    padded = {1'b0, scale, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      level_digits[digit] = booth_digit(padded[2 * digit +: 3]);
    end
  endfunction

  // Recode a quantization scale, whose top digit is never negative
  function automatic logic [7:0][2:0] quant_digits(input logic [14:0] scale);
    logic [16:0] padded;
    padded = {1'b0, scale, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      quant_digits[digit] = booth_digit(padded[2 * digit +: 3]);
    end
  endfunction

  // Form one Booth row of a 47-bit sign-extended multiplicand
  function automatic logic [46:0] booth_row(input logic [46:0] multiplicand, input logic [2:0] digit);
    logic [46:0] multiple;
    multiple = digit[1] ? multiplicand << 1 : digit[0] ? multiplicand : 47'd0;
    booth_row = digit[2] ? ~multiple : multiple;
  endfunction

  logic [10:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[9:1], issue_valid};
    end
  end

  // Scale the level at qo in carry-save form
  // The qo/6 = 0 rounding bit rides in an empty low bit of row 2.
  logic [2:0]       qo_remainder;
  logic [3:0]       qo_div;
  logic [3:0][2:0]  qo_digits;
  logic [3:0][46:0] level_rows;
  logic [1:0][46:0] level_first;
  logic [1:0][46:0] level_second;
  logic [22:0]      product_sum_q1;
  logic [22:0]      product_carry_q1;
  logic [3:0]       qo_div_q1;
  logic [2:0]       qt_remainder_q1;
  logic [3:0]       qt_div_q1;
  logic [15:0]      lambda_q1;

  assign qo_remainder = 3'(issue_qo % 6'd6);
  assign qo_div       = 4'(issue_qo / 6'd6);
  assign qo_digits    = level_digits(level_scale(qo_remainder));

  for (genvar digit = 0; digit < 4; digit++) begin : g_level_row
    logic [46:0] row;

    assign row = booth_row(47'(signed'(issue_level)), qo_digits[digit]) << (2 * digit);

    if (digit == 0) begin : g_bottom
      assign level_rows[digit] = row;
    end else if (digit == 2) begin : g_round
      assign level_rows[digit] = row | (47'(qo_digits[digit - 1][2]) << (2 * digit - 2)) | 47'(qo_div == 4'd0);
    end else begin : g_upper
      assign level_rows[digit] = row | (47'(qo_digits[digit - 1][2]) << (2 * digit - 2));
    end
  end

  assign level_first  = compress(level_rows[0], level_rows[1], level_rows[2]);
  assign level_second = compress(level_first[0], level_first[1], level_rows[3]);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      product_sum_q1   <= level_second[0][22:0];
      product_carry_q1 <= level_second[1][22:0];
      qo_div_q1        <= qo_div;
      qt_remainder_q1  <= 3'(issue_qt % 6'd6);
      qt_div_q1        <= 4'(issue_qt / 6'd6);
      lambda_q1        <= issue_lambda_inv;
    end
  end

  // Add, shift, clip, fold the sign
  // The result fits 16 bits exactly when bits 22 to 16 - qo/6 of P are all
  // equal, so the clip is a masked reduction of P beside the shifter, and
  // only the low 17 bits of P are shifted. Both clip values fold to 7FFF.
  // The magnitude leaves as c ^ s, and the missing +s is added back as an
  // s * QS row in the next stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]        product;
  logic [24:0]        widened;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        sign_mask;
  logic [15:0]        shifted;
  logic               clip;
  logic [14:0]        folded_q2;
  logic               negative_q2;
  logic [7:0][2:0]    quant_digits_q2;
  logic [14:0]        quant_scale_q2;
  logic [2:0]         qt_remainder_q2;
  logic [3:0]         qt_div_q2;
  logic [15:0]        lambda_q2;

  assign product    = product_sum_q1 + product_carry_q1;
  assign sign_mask  = 23'h7F_FFFF << (5'd16 - 5'(qo_div_q1));
  assign clip       = !(&(product | ~sign_mask)) && (|(product & sign_mask));
  assign widened    = 25'(product[16:0]) << qo_div_q1;
  assign shifted    = widened[16:1];

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      folded_q2       <= clip ? 15'h7FFF : shifted[14:0] ^ {15{shifted[15]}};
      negative_q2     <= product[22];
      quant_digits_q2 <= quant_digits(quant_scale(qt_remainder_q1));
      quant_scale_q2  <= quant_scale(qt_remainder_q1);
      qt_remainder_q2 <= qt_remainder_q1;
      qt_div_q2       <= qt_div_q1;
      lambda_q2       <= lambda_q1;
    end
  end

  // Requantize at qt in carry-save form
  logic [8:0][46:0] quotient_rows;
  logic [5:0][46:0] quotient_first;
  logic [3:0][46:0] quotient_second;
  logic [2:0][46:0] quotient_third;
  logic [1:0][46:0] quotient_fourth;
  logic [30:0]      quotient_sum_q3;
  logic [30:0]      quotient_carry_q3;
  logic [15:0]      magnitude_q3;
  logic             negative_q3;
  logic [2:0]       qt_remainder_q3;
  logic [3:0]       qt_div_q3;
  logic [15:0]      lambda_q3;

  for (genvar digit = 0; digit < 8; digit++) begin : g_quotient_row
    logic [46:0] row;

    assign row = booth_row(47'(folded_q2), quant_digits_q2[digit]) << (2 * digit);

    if (digit == 0) begin : g_bottom
      assign quotient_rows[digit] = row;
    end else begin : g_upper
      assign quotient_rows[digit] = row | (47'(quant_digits_q2[digit - 1][2]) << (2 * digit - 2));
    end
  end

  assign quotient_rows[8] = negative_q2 ? 47'(quant_scale_q2) : 47'd0;

  assign quotient_first[1:0]  = compress(quotient_rows[0], quotient_rows[1], quotient_rows[2]);
  assign quotient_first[3:2]  = compress(quotient_rows[3], quotient_rows[4], quotient_rows[5]);
  assign quotient_first[5:4]  = compress(quotient_rows[6], quotient_rows[7], quotient_rows[8]);
  assign quotient_second[1:0] = compress(quotient_first[0], quotient_first[1], quotient_first[2]);
  assign quotient_second[3:2] = compress(quotient_first[3], quotient_first[4], quotient_first[5]);
  assign quotient_third[1:0]  = compress(quotient_second[0], quotient_second[1], quotient_second[2]);
  assign quotient_third[2]    = quotient_second[3];
  assign quotient_fourth      = compress(quotient_third[0], quotient_third[1], quotient_third[2]);

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      quotient_sum_q3   <= quotient_fourth[0][30:0];
      quotient_carry_q3 <= quotient_fourth[1][30:0];
      magnitude_q3      <= 16'(folded_q2) + 16'(negative_q2);
      negative_q3       <= negative_q2;
      qt_remainder_q3   <= qt_remainder_q2;
      qt_div_q3         <= qt_div_q2;
      lambda_q3         <= lambda_q2;
    end
  end

  // Add and round down
  // Both candidates leave shifted left by qt/6, which is the quotient with
  // its low qt/6 bits cleared, so reconstruction needs no shifter. Down
  // itself is shifted back after the register, on its way to the rate
  // lookup, which has the slack for it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]     quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]     down_shifted;
  logic [11:0]     down_shifted_q4;
  logic [11:0]     up_shifted_q4;
  logic            negative_q4;
  logic [15:0]     magnitude_q4;
  logic [3:0][2:0] target_digits_q4;
  logic [10:0]     saturation_limit_q4;
  logic [15:0]     lambda_q4;
  logic [3:0]      qt_div_q4;

  assign quotient     = quotient_sum_q3 + quotient_carry_q3;
  assign down_shifted = quotient[29:19] & (11'h7FF << qt_div_q3);

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      down_shifted_q4  <= 12'(down_shifted);
      up_shifted_q4    <= 12'(down_shifted) + (12'd1 << qt_div_q3);
      negative_q4      <= negative_q3;
      magnitude_q4     <= magnitude_q3;
      target_digits_q4 <= level_digits(level_scale(qt_remainder_q3));
      saturation_limit_q4 <= saturation_limit(qt_remainder_q3);
      qt_div_q4        <= qt_div_q3;
      lambda_q4        <= lambda_q3;
    end
  end

  assign candidate_down     = down_shifted_q4[10:0] >> qt_div_q4;
  assign candidate_negative = negative_q4;

  // Scale both candidates, fold in the magnitude
  // With the candidate already shifted by qt/6, r(l) = min(32767, P >> 1)
  // for P = (l << qt/6) * LS + 1 at every qt. The rows of P are reduced
  // with 2a + P[0] to give 2e = 2a + P[0] - P and -2e in two rows each, so
  // the next stage only adds. P stays below 2^18, so all rows are kept to 19
  // bits. Saturation is found by comparing the candidate against
  // ceil(65535 / LS) instead of from P.
  logic [1:0][11:0] shifted_candidates;
  logic [1:0][17:0] forward_sum_q5;
  logic [1:0][16:0] forward_carry_q5;
  logic [1:0][15:0] reverse_sum_q5;
  logic [1:0][14:0] reverse_carry_q5;
  logic [1:0]       saturated_q5;
  logic [15:0]      magnitude_q5;
  logic [14:0]      saturated_error_q5;
  logic [3:0]       qt_div_q5;
  logic [15:0]      lambda_q5;

  assign shifted_candidates = {up_shifted_q4, down_shifted_q4};

  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_scale
    logic [3:0][46:0] rows;
    logic [1:0][46:0] first;
    logic [1:0][46:0] second;
    logic [46:0]      doubled;
    logic [1:0][46:0] forward;
    logic [1:0][46:0] reverse;

    for (genvar digit = 0; digit < 4; digit++) begin : g_row
      logic [46:0] row;

      assign row = booth_row(47'(shifted_candidates[candidate]), target_digits_q4[digit]) << (2 * digit);

      if (digit == 0) begin : g_bottom
        assign rows[digit] = row;
      end else if (digit == 2) begin : g_round
        assign rows[digit] = row | (47'(target_digits_q4[digit - 1][2]) << (2 * digit - 2)) | 47'd1;
      end else begin : g_upper
        assign rows[digit] = row | (47'(target_digits_q4[digit - 1][2]) << (2 * digit - 2));
      end
    end

    assign first   = compress(rows[0], rows[1], rows[2]);
    assign second  = compress(first[0], first[1], rows[3]);
    assign doubled = {30'b0, magnitude_q4, second[0][0]};
    assign forward = compress(doubled, ~second[0], ~second[1]);
    assign reverse = compress(~doubled, second[0], second[1]);

    // Register only the bits that vary. Bit 0 of each sum row and bits 1:0
    // of each carry row are fixed by the inputs at bit 0 (forward: 0 and 11,
    // reverse: 1 and 01, once bit 0 of the carry row is set to complete the
    // negation), and bits above 16 of the reverse rows are never used.
    always_ff @(posedge clk) begin
      if (valid_q[4]) begin
        forward_sum_q5[candidate]   <= forward[0][18:1];
        forward_carry_q5[candidate] <= forward[1][18:2];
        reverse_sum_q5[candidate]   <= reverse[0][16:1];
        reverse_carry_q5[candidate] <= reverse[1][16:2];
        saturated_q5[candidate]     <= shifted_candidates[candidate] >= 12'(saturation_limit_q4);
      end
    end
  end

  // Form |a - 32767| for a saturated reconstruction
  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      magnitude_q5       <= magnitude_q4;
      saturated_error_q5 <= magnitude_q4[15] ? 15'd1 : ~magnitude_q4[14:0];
      qt_div_q5          <= qt_div_q4;
      lambda_q5          <= lambda_q4;
    end
  end

  // Form the error magnitudes
  logic [2:0][15:0] error_q6;
  logic [3:0]       qt_div_q6;
  logic [15:0]      lambda_q6;

  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_error
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] forward;
    logic [18:0] reverse;
    /* verilator lint_on UNUSEDSIGNAL */

    assign forward = {forward_sum_q5[candidate], 1'b0} + {forward_carry_q5[candidate], 2'b11} + 19'd1;
    assign reverse = {2'b0, reverse_sum_q5[candidate], 1'b1} + {2'b0, reverse_carry_q5[candidate], 2'b01};

    always_ff @(posedge clk) begin
      if (valid_q[5]) begin
        error_q6[candidate + 1] <= saturated_q5[candidate] ? {1'b0, saturated_error_q5}
                                 : forward[18] ? reverse[16:1]
                                 : forward[16:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      error_q6[0] <= magnitude_q5;
      qt_div_q6   <= qt_div_q5;
      lambda_q6   <= lambda_q5;
    end
  end

  // Square each error magnitude in carry-save form
  // The magnitude is recoded into nine Booth digits in this stage, and its
  // top digit is never negative. The add is left to the next stage.
  logic [2:0][30:0] square_sum_q7;
  logic [2:0][30:0] square_carry_q7;
  logic [3:0]       qt_div_q7;
  logic [15:0]      lambda_q7;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_square
    logic [18:0]      padded;
    logic [8:0][2:0]  digits;
    logic [8:0][46:0] rows;
    logic [5:0][46:0] first;
    logic [3:0][46:0] second;
    logic [2:0][46:0] third;
    logic [1:0][46:0] fourth;

    assign padded = {2'b0, error_q6[candidate], 1'b0};

    for (genvar digit = 0; digit < 9; digit++) begin : g_row
      logic [46:0] row;

      assign digits[digit] = booth_digit(padded[2 * digit +: 3]);
      assign row           = booth_row(47'(error_q6[candidate]), digits[digit]) << (2 * digit);

      if (digit == 0) begin : g_bottom
        assign rows[digit] = row;
      end else begin : g_upper
        assign rows[digit] = row | (47'(digits[digit - 1][2]) << (2 * digit - 2));
      end
    end

    assign first[1:0]  = compress(rows[0], rows[1], rows[2]);
    assign first[3:2]  = compress(rows[3], rows[4], rows[5]);
    assign first[5:4]  = compress(rows[6], rows[7], rows[8]);
    assign second[1:0] = compress(first[0], first[1], first[2]);
    assign second[3:2] = compress(first[3], first[4], first[5]);
    assign third[1:0]  = compress(second[0], second[1], second[2]);
    assign third[2]    = second[3];
    assign fourth      = compress(third[0], third[1], third[2]);

    always_ff @(posedge clk) begin
      if (valid_q[6]) begin
        square_sum_q7[candidate]   <= fourth[0][30:0];
        square_carry_q7[candidate] <= fourth[1][30:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      qt_div_q7 <= qt_div_q6;
      lambda_q7 <= lambda_q6;
    end
  end

  // Add the square rows
  logic [2:0][30:0] square_q8;
  logic [3:0]       qt_div_q8;
  logic [8:0]       booth_one_q8;
  logic [8:0]       booth_two_q8;
  logic [8:0]       booth_negative_q8;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_sum
    always_ff @(posedge clk) begin
      if (valid_q[7]) begin
        square_q8[candidate] <= square_sum_q7[candidate] + square_carry_q7[candidate];
      end
    end
  end

  // Recode lambda_inv into radix-4 Booth digits
  // Digit 8 sees only bit 15 of the unsigned operand, so it is 0 or +1.
  logic [18:0] lambda_padded;

  assign lambda_padded = {2'b0, lambda_q7, 1'b0};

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

    for (genvar digit = 0; digit < 9; digit++) begin : g_row
      logic [46:0] multiple;
      logic [46:0] row;

      assign multiple = booth_two_q8[digit] ? {15'b0, square_q8[candidate], 1'b0}
                      : booth_one_q8[digit] ? {16'b0, square_q8[candidate]}
                      : 47'd0;
      assign row      = (booth_negative_q8[digit] ? ~multiple : multiple) << (2 * digit);

      if (digit == 0) begin : g_bottom
        assign rows[digit] = row;
      end else begin : g_upper
        assign rows[digit] = row | (47'(booth_negative_q8[digit - 1]) << (2 * digit - 2));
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

  // Carry the parity of down to the output select
  logic [10:5] down_odd_q;

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      down_odd_q[5] <= candidate_down[0];
    end
  end

  for (genvar stage = 6; stage <= 10; stage++) begin : g_parity
    always_ff @(posedge clk) begin
      if (valid_q[stage - 1]) begin
        down_odd_q[stage] <= down_odd_q[stage - 1];
      end
    end
  end

  // Normalize and saturate, order by parity
  logic [2:0][27:0] normalized;
  logic [27:0]      distortion_zero_q11;
  logic [27:0]      distortion_even_q11;
  logic [27:0]      distortion_odd_q11;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_normalize
    assign normalized[candidate] = saturate(weighted_q10[candidate], qt_div_q10);
  end

  always_ff @(posedge clk) begin
    if (valid_q[10]) begin
      distortion_zero_q11 <= normalized[0];
      distortion_even_q11 <= down_odd_q[10] ? normalized[2] : normalized[1];
      distortion_odd_q11  <= down_odd_q[10] ? normalized[1] : normalized[2];
    end
  end

  assign distortion_zero = distortion_zero_q11;
  assign distortion_even = distortion_even_q11;
  assign distortion_odd  = distortion_odd_q11;

endmodule
