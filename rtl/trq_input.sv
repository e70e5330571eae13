// Group input and dispatch

module trq_input #(
  parameter int ENGINES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               scan_mode,

  // group input port
  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_first,
  input  logic [127:0]       in_data,

  // control from the registers
  input  logic [ENGINES-1:0] stall,
  input  logic [6:0]         admit,
  input  logic [63:0]        weights,
  input  logic [15:0]        base,

  // engine feed
  input  logic [ENGINES-1:0] fetch_ready,
  output logic [ENGINES-1:0] group_load,
  output logic [255:0]       group_levels,
  output logic [33:0]        group_header,
  output logic [7:0]         group_seq,
  input  logic [ENGINES-1:0] slot_release,

  // status and counter strobes
  output logic               input_empty,
  output logic [ENGINES-1:0] engine_pending,
  output logic               group_strobe,
  output logic               header_error_strobe,
  output logic               framing_error_strobe
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_BEAT1  = 2'd1;
  localparam logic [1:0] EXPECT_BEAT2  = 2'd2;
  localparam logic [1:0] LAST_ENGINE   = 2'(ENGINES - 1);
  localparam int         SLOTS_MAX     = 64;

  function automatic logic [1:0] next_engine(input logic [1:0] engine);
    next_engine = (engine == LAST_ENGINE) ? 2'd0 : engine + 2'd1;
  endfunction

  function automatic logic [ENGINES-1:0] engine_select(input logic [1:0] engine);
    for (int index = 0; index < ENGINES; index++) begin
      engine_select[index] = engine == 2'(index);
    end
  endfunction

  function automatic logic [8:0] lambda_step(input logic [5:0] qp);
    case (qp % 6'd6)
      6'd0:    lambda_step = 9'd256;
      6'd1:    lambda_step = 9'd203;
      6'd2:    lambda_step = 9'd161;
      6'd3:    lambda_step = 9'd128;
      6'd4:    lambda_step = 9'd102;
      default: lambda_step = 9'd81;
    endcase
  endfunction

  function automatic logic [5:0] clamp_qp(input logic [5:0] qp);
    clamp_qp = (qp > 6'd51) ? 6'd51 : qp;
  endfunction

  // Beat tracker on the ungated clock

  logic       in_ready_q;
  logic [1:0] expect_q;
  logic [1:0] front_engine_q;
  logic [6:0] slots_q;
  logic       transfer;
  logic [1:0] expect_next;
  logic [1:0] front_engine_next;
  logic [6:0] admit_limit;
  logic       admission_open;
  logic       ready_next;

  assign transfer = in_valid & in_ready_q;

  always_comb begin
    expect_next = expect_q;
    front_engine_next = front_engine_q;
    if (transfer) begin
      if (in_first) begin
        expect_next = EXPECT_BEAT1;
      end else if (expect_q == EXPECT_BEAT1) begin
        expect_next = EXPECT_BEAT2;
      end else if (expect_q == EXPECT_BEAT2) begin
        expect_next = EXPECT_HEADER;
        front_engine_next = next_engine(front_engine_q);
      end
    end
  end

  // A header enters the slot count two cycles after its transfer. That is the
  // cycle of its beat 2 at the earliest, which is the first cycle that decides
  // in_ready for the next header, so the count is never stale here.
  assign admit_limit = (admit > 7'(SLOTS_MAX)) ? 7'(SLOTS_MAX) : admit;
  assign admission_open = (slots_q < admit_limit) & ~(|(stall & engine_select(front_engine_next)));
  assign ready_next = (expect_next != EXPECT_HEADER) | admission_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
      expect_q <= EXPECT_HEADER;
      front_engine_q <= 2'd0;
    end else begin
      in_ready_q <= ready_next;
      expect_q <= expect_next;
      front_engine_q <= front_engine_next;
    end
  end

  assign in_ready = in_ready_q;

  // Port capture

  logic         port_in_valid_q;
  logic         port_in_first_q;
  logic [127:0] port_in_data_q;
  logic [1:0]   beat_kind_q;

  always_ff @(posedge clk) begin
    port_in_valid_q <= transfer & ~rst;
    port_in_first_q <= in_first;
    port_in_data_q <= in_data;
    beat_kind_q <= expect_q;
  end

  // Classify the captured beat

  logic is_header;
  logic is_abandon;
  logic is_dropped;
  logic is_beat1;
  logic is_beat2;

  assign is_header = port_in_valid_q & port_in_first_q;
  assign is_abandon = is_header & (beat_kind_q != EXPECT_HEADER);
  assign is_dropped = port_in_valid_q & ~port_in_first_q & (beat_kind_q == EXPECT_HEADER);
  assign is_beat1 = port_in_valid_q & ~port_in_first_q & (beat_kind_q == EXPECT_BEAT1);
  assign is_beat2 = port_in_valid_q & ~port_in_first_q & (beat_kind_q == EXPECT_BEAT2);

  // Admission slots

  logic [6:0] slots_released;

  always_comb begin
    slots_released = 7'(is_abandon);
    for (int engine = 0; engine < ENGINES; engine++) begin
      slots_released = slots_released + 7'(slot_release[engine]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_q <= 7'd0;
    end else begin
      slots_q <= slots_q + 7'(is_header) - slots_released;
    end
  end

  // Header check and first lambda stage

  logic [5:0]  header_qo_raw;
  logic [5:0]  header_qt_raw;
  logic [5:0]  header_qt;
  logic [2:0]  header_program;
  logic [7:0]  header_weight;
  logic [2:0]  hdr_program_q;
  logic [5:0]  hdr_qo_q;
  logic [5:0]  hdr_qt_q;
  logic [1:0]  hdr_ctx_q;
  logic        hdr_error_q;
  logic [23:0] scaled_base_q;
  logic [8:0]  step_q;
  logic        lambda_pending_q;

  assign header_program = port_in_data_q[2:0];
  assign header_qo_raw = port_in_data_q[13:8];
  assign header_qt_raw = port_in_data_q[21:16];
  assign header_qt = clamp_qp(header_qt_raw);
  assign header_weight = weights[8*header_program +: 8];

  // Keep these on the ungated clock because a header can follow an idle gap.
  always_ff @(posedge clk) begin
    if (is_header) begin
      hdr_program_q <= header_program;
      hdr_qo_q <= clamp_qp(header_qo_raw);
      hdr_qt_q <= header_qt;
      hdr_ctx_q <= port_in_data_q[25:24];
      hdr_error_q <= (header_qo_raw > 6'd51) | (header_qt_raw > 6'd51);
      scaled_base_q <= base * header_weight;
      step_q <= lambda_step(header_qt);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda_pending_q <= 1'b0;
    end else begin
      lambda_pending_q <= is_header;
    end
  end

  // Coarse clock gate

  logic gate_enable_q;
  logic gated_clk;
  logic pending_dispatch;
  logic read_now;
  logic stage_valid_q;

  always_ff @(posedge clk) begin
    gate_enable_q <= rst | port_in_valid_q | (expect_q != EXPECT_HEADER) | stage_valid_q | pending_dispatch | read_now;
  end

  trq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Second lambda stage

  // Bits 13:0 fall below the lambda scale.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] lambda_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] lambda_q;

  assign lambda_product = scaled_base_q * step_q;

  always_ff @(posedge gated_clk) begin
    if (lambda_pending_q) begin
      lambda_q <= (|lambda_product[32:30]) ? 16'hFFFF : lambda_product[29:14];
    end
  end

  // Level staging

  logic [127:0] levels_low_q;
  logic [127:0] stage_high_q;
  logic         write_now;

  always_ff @(posedge gated_clk) begin
    if (is_beat1) begin
      levels_low_q <= port_in_data_q;
    end
  end

  // Hold beat 2 for one cycle when a dispatch read takes the RAM pair. Reads
  // never come in consecutive cycles, so the held write always goes next.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= is_beat2 & read_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (is_beat2) begin
      stage_high_q <= port_in_data_q;
    end
  end

  assign write_now = ~rst & (is_beat2 | stage_valid_q) & ~read_now;

  // Group and dispatch counters

  logic [7:0]         complete_count_q;
  logic [1:0]         complete_engine_q;
  logic [7:0]         dispatch_count_q;
  logic [1:0]         dispatch_engine_q;
  logic               read_last_q;
  logic [ENGINES-1:0] group_load_q;
  logic [7:0]         group_seq_q;

  assign pending_dispatch = complete_count_q != dispatch_count_q;
  assign read_now = ~rst & pending_dispatch & ~read_last_q & (|(fetch_ready & engine_select(dispatch_engine_q)));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      complete_count_q <= 8'd0;
      complete_engine_q <= 2'd0;
    end else if (write_now) begin
      complete_count_q <= complete_count_q + 8'd1;
      complete_engine_q <= next_engine(complete_engine_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dispatch_count_q <= 8'd0;
      dispatch_engine_q <= 2'd0;
      read_last_q <= 1'b0;
      group_load_q <= '0;
    end else begin
      read_last_q <= read_now;
      group_load_q <= read_now ? engine_select(dispatch_engine_q) : '0;
      if (read_now) begin
        dispatch_count_q <= dispatch_count_q + 8'd1;
        dispatch_engine_q <= next_engine(dispatch_engine_q);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_now) begin
      group_seq_q <= dispatch_count_q;
    end
  end

  // Input RAM pair

  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] level_write_data;
  logic [255:0] header_write_data;
  // The header row uses bits 33:0 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] header_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_enable = (read_now | write_now) & ~scan_mode;
  assign ram_address = read_now ? dispatch_count_q[5:0] : complete_count_q[5:0];
  assign level_write_data = {(stage_valid_q ? stage_high_q : port_in_data_q), levels_low_q};
  assign header_write_data = {222'd0, lambda_q, hdr_error_q, hdr_ctx_q, hdr_qt_q, hdr_qo_q, hdr_program_q};

  trq_sram_64x256 u_level_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_now),
    .address      (ram_address),
    .write_data   (level_write_data),
    .read_data    (group_levels)
  );

  trq_sram_64x256 u_header_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_now),
    .address      (ram_address),
    .write_data   (header_write_data),
    .read_data    (header_read_data)
  );

  assign group_header = header_read_data[33:0];
  assign group_load = group_load_q;
  assign group_seq = group_seq_q;

  // Counter strobes

  logic group_strobe_q;
  logic header_error_strobe_q;
  logic framing_error_strobe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_strobe_q <= 1'b0;
      header_error_strobe_q <= 1'b0;
      framing_error_strobe_q <= 1'b0;
    end else begin
      group_strobe_q <= write_now;
      header_error_strobe_q <= write_now & hdr_error_q;
      framing_error_strobe_q <= is_dropped | is_abandon;
    end
  end

  assign group_strobe = group_strobe_q;
  assign header_error_strobe = header_error_strobe_q;
  assign framing_error_strobe = framing_error_strobe_q;

  // Status

  logic [7:0] undispatched;

  assign undispatched = complete_count_q - dispatch_count_q;
  assign input_empty = (slots_q == 7'd0) & (expect_q == EXPECT_HEADER) & ~port_in_valid_q;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [1:0] offset;
      offset = (2'(engine) >= dispatch_engine_q) ? 2'(engine) - dispatch_engine_q : 2'(engine + ENGINES) - dispatch_engine_q;
      engine_pending[engine] = ((expect_q != EXPECT_HEADER) & (front_engine_q == 2'(engine)))
                             | ((is_beat2 | stage_valid_q) & (complete_engine_q == 2'(engine)))
                             | (undispatched > 8'(offset))
                             | group_load_q[engine];
    end
  end

endmodule
