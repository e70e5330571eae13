// Granville-TRQ reference arithmetic

package trq_ref_pkg;

  localparam longint COST_MAX = 64'd268435455;

  function automatic longint level_scale(input int index);
    case (index)
      0: return 40;
      1: return 45;
      2: return 51;
      3: return 57;
      4: return 64;
      default: return 72;
    endcase
  endfunction

  function automatic longint quant_scale(input int index);
    case (index)
      0: return 26214;
      1: return 23302;
      2: return 20560;
      3: return 18396;
      4: return 16384;
      default: return 14564;
    endcase
  endfunction

  function automatic longint lambda_step(input int index);
    case (index)
      0: return 256;
      1: return 203;
      2: return 161;
      3: return 128;
      4: return 102;
      default: return 81;
    endcase
  endfunction

  function automatic int clamp_qp(input int qp);
    return (qp > 51) ? 51 : qp;
  endfunction

  function automatic longint saturate(input longint value);
    return (value > COST_MAX) ? COST_MAX : value;
  endfunction

  function automatic int next_state(input int state, input int parity);
    case (state)
      0: return (parity != 0) ? 2 : 0;
      1: return (parity != 0) ? 0 : 2;
      2: return (parity != 0) ? 3 : 1;
      default: return (parity != 0) ? 1 : 3;
    endcase
  endfunction

  // Dequantize at qo and clip to 16 bits
  function automatic longint dequantize(input logic [15:0] level, input int qo);
    longint value;
    value = longint'($signed(level)) * 16 * level_scale(qo % 6);
    value = value <<< (qo / 6);
    value = (value + 16) >>> 5;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value;
  endfunction

  function automatic longint reconstruct(input longint magnitude, input int qt);
    longint value;
    value = ((magnitude * 16 * level_scale(qt % 6)) <<< (qt / 6)) + 16;
    value = value >>> 5;
    return (value > 32767) ? 32767 : value;
  endfunction

  function automatic longint distortion(input longint coefficient, input longint magnitude,
                                        input int qt, input longint lambda_inv);
    longint error;
    longint value;
    error = coefficient - reconstruct(magnitude, qt);
    value = (error * error * lambda_inv) >>> (12 + 2 * (qt / 6));
    return saturate(value);
  endfunction

  // Extra rate of a level of 4 or more
  function automatic longint escape_rate(input longint magnitude);
    longint excess;
    int msb;
    if (magnitude < 4) return 0;
    excess = magnitude - 3;
    msb = 0;
    while (excess > 1) begin
      excess = excess >> 1;
      msb++;
    end
    return 16 * (2 * msb + 1);
  endfunction

  function automatic longint lambda_inverse(input longint base, input longint weight, input int qt);
    longint value;
    value = (base * weight * lambda_step(qt % 6)) >>> 14;
    return (value > 65535) ? 65535 : value;
  endfunction

  // Piecewise-linear base lambda; thresholds[0] must be 0
  function automatic longint evaluate_base(input logic [31:0] fullness,
                                           input logic [7:0][31:0] thresholds,
                                           input logic [7:0][31:0] segments);
    /*verilator no_inline_task*/
    int index;
    longint slope;
    longint offset;
    longint value;
    index = 0;
    for (int i = 1; i < 8; i++) begin
      if (thresholds[i] <= fullness) index = i;
    end
    slope = longint'($signed(segments[index][31:16]));
    offset = longint'({32'd0, fullness}) - longint'({32'd0, thresholds[index]});
    value = longint'({48'd0, segments[index][15:0]}) + ((slope * offset + 64'sd524288) >>> 20);
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return value;
  endfunction

  // Requantize one group; rows[pos] is the rate row of {ctx, pos}.
  // The result holds output beat b at bits 128*b +: 128. The pragmas keep one
  // out-of-line copy of this function, because inlined and unrolled at every
  // call it took the bench an hour to compile.
  function automatic logic [383:0] requantize(input logic [127:0] header,
                                              input logic [127:0] beat1,
                                              input logic [127:0] beat2,
                                              input longint lambda_inv,
                                              input logic [15:0][255:0] rows);
    /*verilator no_inline_task*/
    int qo;
    int qt;
    bit header_error;
    logic [15:0] level;
    longint coefficient [16];
    longint magnitude [16];
    longint down [16];
    longint cost [4];
    longint new_cost [4];
    longint metric [4][2];
    longint metric_level [4][2];
    longint metric_rate [4][2];
    int survivor_state [16][4];
    longint survivor_level [16][4];
    longint survivor_rate [16][4];
    longint candidate;
    longint rate;
    longint total;
    longint best;
    longint bits;
    longint signed_level;
    int parity;
    int state;
    logic [383:0] result;

    // Clamp the QPs
    qo = clamp_qp(int'(header[13:8]));
    qt = clamp_qp(int'(header[21:16]));
    header_error = (header[13:8] > 51) || (header[21:16] > 51);

    // Form the candidates
    /*verilator unroll_disable*/
    for (int pos = 0; pos < 16; pos++) begin
      level = (pos < 8) ? beat1[16*pos +: 16] : beat2[16*(pos-8) +: 16];
      coefficient[pos] = dequantize(level, qo);
      magnitude[pos] = (coefficient[pos] < 0) ? -coefficient[pos] : coefficient[pos];
      down[pos] = (magnitude[pos] * quant_scale(qt % 6)) >>> (19 + qt / 6);
    end

    // Run the trellis from position 15 down to 0
    cost[0] = 0;
    cost[1] = COST_MAX;
    cost[2] = COST_MAX;
    cost[3] = COST_MAX;
    /*verilator unroll_disable*/
    for (int pos = 15; pos >= 0; pos--) begin
      for (int s = 0; s < 4; s++) begin
        metric[s][0] = -1;
        metric[s][1] = -1;
        for (int option = 0; option < 3; option++) begin
          if (option == 0) begin
            candidate = 0;
          end else if (option == 1) begin
            if (down[pos] == 0) continue;
            candidate = down[pos];
          end else begin
            candidate = down[pos] + 1;
          end
          parity = int'(candidate & 1);
          rate = longint'(rows[pos][12*(5*s + ((candidate > 4) ? 4 : int'(candidate))) +: 12]);
          rate = rate + escape_rate(candidate);
          total = saturate(distortion(magnitude[pos], candidate, qt, lambda_inv) + rate);
          if (metric[s][parity] < 0 || total < metric[s][parity]) begin
            metric[s][parity] = total;
            metric_level[s][parity] = candidate;
            metric_rate[s][parity] = rate;
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        best = -1;
        for (int s = 0; s < 4; s++) begin
          for (int p = 0; p < 2; p++) begin
            if (next_state(s, p) == n) begin
              total = saturate(cost[s] + metric[s][p]);
              if (best < 0 || total < best) begin
                best = total;
                survivor_state[pos][n] = s;
                survivor_level[pos][n] = metric_level[s][p];
                survivor_rate[pos][n] = metric_rate[s][p];
              end
            end
          end
        end
        new_cost[n] = best;
      end
      for (int n = 0; n < 4; n++) cost[n] = new_cost[n];
    end

    // Pick the final state
    state = 0;
    for (int n = 1; n < 4; n++) begin
      if (cost[n] < cost[state]) state = n;
    end

    // Trace back and pack the beats
    result = '0;
    bits = 0;
    /*verilator unroll_disable*/
    for (int pos = 0; pos < 16; pos++) begin
      signed_level = (coefficient[pos] < 0) ? -survivor_level[pos][state] : survivor_level[pos][state];
      bits = bits + survivor_rate[pos][state];
      result[16*pos +: 16] = signed_level[15:0];
      state = survivor_state[pos][state];
    end
    result[256 +: 20] = bits[19:0];
    result[256 + 32 +: 3] = header[2:0];
    result[256 + 40 +: 6] = qt[5:0];
    result[256 + 48] = header_error;
    return result;
  endfunction

  // Stimulus source, kept in a class because Verilator does not inline methods
  class trq_stimulus;
    logic [63:0] state;

    function new(input logic [63:0] seed_value);
      state = seed_value;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(input int low, input int high);
      logic [31:0] value;
      value = next();
      return low + int'(value % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      logic [31:0] value;
      value = next();
      return int'(value % 100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

    function logic [15:0] level();
      int pick;
      logic [31:0] value;
      pick = range(0, 99);
      value = next();
      if (pick < 35) return 16'(range(-3, 3));
      if (pick < 65) return 16'(range(-40, 40));
      if (pick < 82) return 16'(range(-1000, 1000));
      if (pick < 95) return value[15:0];
      case (range(0, 4))
        0: return 16'h7FFF;
        1: return 16'h8000;
        2: return 16'h0000;
        3: return 16'h0001;
        default: return 16'hFFFF;
      endcase
    endfunction

    function logic [127:0] levels();
      logic [127:0] beat;
      for (int i = 0; i < 8; i++) beat[16*i +: 16] = level();
      return beat;
    endfunction

    // Rates rise with the level class, with a few full-range entries
    function logic [255:0] rate_row();
      logic [255:0] row;
      logic [31:0] value;
      row = '0;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 5; k++) begin
          value = next();
          if (!chance(6)) value = 32'(4 + 20 * k + range(0, 40 + 24 * k));
          row[12*(5*s + k) +: 12] = value[11:0];
        end
      end
      return row;
    endfunction

    function logic [255:0] full_row();
      logic [255:0] row;
      for (int j = 0; j < 8; j++) row[32*j +: 32] = next();
      row[255:240] = '0;
      return row;
    endfunction

    function int context_from(input logic [3:0] contexts);
      int ctx;
      ctx = range(0, 3);
      while (!contexts[ctx]) ctx = (ctx + 1) % 4;
      return ctx;
    endfunction

    function logic [127:0] header(input int program_number, input int qo, input int qt, input int ctx, input bit junk);
      logic [127:0] beat;
      beat = junk ? wide() : 128'd0;
      beat[2:0] = 3'(program_number);
      beat[13:8] = 6'(qo);
      beat[21:16] = 6'(qt);
      beat[25:24] = 2'(ctx);
      return beat;
    endfunction

    function logic [127:0] random_header(input int error_percent, input bit junk, input logic [3:0] contexts);
      int qo;
      int qt;
      qo = range(0, 51);
      qt = chance(60) ? qo + range(0, 12) : range(0, 51);
      if (qt > 51) qt = 51;
      if (chance(error_percent)) begin
        case (range(0, 2))
          0: qo = range(52, 63);
          1: qt = range(52, 63);
          default: begin
            qo = range(52, 63);
            qt = range(52, 63);
          end
        endcase
      end
      return header(range(0, 7), qo, qt, context_from(contexts), junk);
    endfunction
  endclass

endpackage
