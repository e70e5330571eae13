// Register bank

module trq_regs #(
  parameter int ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // access from the bridge
  input  logic                   access_active,
  input  logic                   request,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [31:0]            request_wdata,
  output logic                   response,
  output logic                   response_error,
  output logic [31:0]            response_rdata,

  // control
  output logic [ENGINES-1:0]     stall,
  output logic [6:0]             admit,
  output logic [223:0]           thresholds,
  output logic [255:0]           segments,
  output logic [63:0]            weights,
  output logic                   table_write,

  // status and counters
  input  logic [ENGINES-1:0]     engine_idle,
  input  logic [ENGINES-1:0]     engine_pending,
  input  logic                   input_empty,
  input  logic                   output_empty,
  input  logic                   group_in_strobe,
  input  logic                   group_out_strobe,
  input  logic                   header_error_strobe,
  input  logic                   framing_error_strobe,
  input  logic [31:0]            fullness,
  input  logic [15:0]            base,

  // rate-table access
  output logic [ENGINES-1:0]     rt_valid,
  output logic                   rt_write,
  output logic [5:0]             rt_row,
  output logic [255:0]           rt_wdata,
  input  logic [ENGINES-1:0]     rt_done,
  input  logic [256*ENGINES-1:0] rt_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4754_5200 | 32'(ENGINES);
  localparam logic [6:0]  ADMIT_RESET = 7'(2 * ENGINES);

  function automatic logic [ENGINES-1:0] engine_select(input logic [1:0] engine);
    for (int index = 0; index < ENGINES; index++) begin
      engine_select[index] = engine == 2'(index);
    end
  endfunction

  // Word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_ERRORS         = 10'h003;
  localparam logic [9:0] ADDR_GROUPS_IN      = 10'h004;
  localparam logic [9:0] ADDR_GROUPS_OUT     = 10'h005;
  localparam logic [9:0] ADDR_HEADER_ERRORS  = 10'h006;
  localparam logic [9:0] ADDR_FRAMING_ERRORS = 10'h007;
  localparam logic [9:0] ADDR_FULLNESS       = 10'h008;
  localparam logic [9:0] ADDR_BASE           = 10'h009;
  localparam logic [9:0] ADDR_THRESHOLD      = 10'h010;
  localparam logic [9:0] ADDR_SEGMENT        = 10'h018;
  localparam logic [9:0] ADDR_WEIGHT         = 10'h020;
  localparam logic [9:0] ADDR_RT_DATA        = 10'h040;
  localparam logic [9:0] ADDR_RT_CMD         = 10'h048;

  // Counters, sticky errors and status on the ungated clock

  logic [31:0]        groups_in_q;
  logic [31:0]        groups_out_q;
  logic [31:0]        header_errors_q;
  logic [31:0]        framing_errors_q;
  logic               error_header_q;
  logic               error_framing_q;
  logic [ENGINES-1:0] stalled_q;
  logic               errors_clear_header;
  logic               errors_clear_framing;
  logic [ENGINES-1:0] stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_in_q <= 32'd0;
      groups_out_q <= 32'd0;
      header_errors_q <= 32'd0;
      framing_errors_q <= 32'd0;
    end else begin
      groups_in_q <= groups_in_q + 32'(group_in_strobe);
      groups_out_q <= groups_out_q + 32'(group_out_strobe);
      header_errors_q <= header_errors_q + 32'(header_error_strobe);
      framing_errors_q <= framing_errors_q + 32'(framing_error_strobe);
    end
  end

  // Let a new error win over a clear in the same cycle so that none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_header_q <= 1'b0;
      error_framing_q <= 1'b0;
    end else begin
      error_header_q <= (error_header_q & ~errors_clear_header) | header_error_strobe;
      error_framing_q <= (error_framing_q & ~errors_clear_framing) | framing_error_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled_q <= '0;
    end else begin
      stalled_q <= stall_q & engine_idle & ~engine_pending;
    end
  end

  // Coarse clock gate

  logic gate_enable_q;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable_q <= rst | access_active;
  end

  trq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode

  logic       is_threshold;
  logic       is_segment;
  logic       is_weight;
  logic       is_rt_data;
  logic [2:0] index;
  logic       read_only;
  logic       mapped;
  logic [1:0] command_engine;
  logic       command_refused;
  logic       do_write;
  logic       do_command;
  logic [3:0] stalled_padded;

  assign index = request_address[2:0];
  assign is_threshold = (request_address[9:3] == ADDR_THRESHOLD[9:3]) & (index != 3'd7);
  assign is_segment = request_address[9:3] == ADDR_SEGMENT[9:3];
  assign is_weight = request_address[9:3] == ADDR_WEIGHT[9:3];
  assign is_rt_data = request_address[9:3] == ADDR_RT_DATA[9:3];

  always_comb begin
    read_only = 1'b0;
    mapped = 1'b1;
    case (request_address)
      ADDR_ID, ADDR_STATUS, ADDR_GROUPS_IN, ADDR_GROUPS_OUT, ADDR_HEADER_ERRORS, ADDR_FRAMING_ERRORS, ADDR_FULLNESS, ADDR_BASE: begin
        read_only = 1'b1;
      end
      ADDR_CTRL, ADDR_ERRORS, ADDR_RT_CMD: begin
        mapped = 1'b1;
      end
      default: begin
        mapped = is_threshold | is_segment | is_weight | is_rt_data;
      end
    endcase
  end

  assign command_engine = request_wdata[9:8];
  assign stalled_padded = 4'(stalled_q);
  assign command_refused = (32'(command_engine) >= 32'(ENGINES)) | ~stalled_padded[command_engine];
  assign do_write = request & ~rst & request_write & mapped & ~read_only & ~((request_address == ADDR_RT_CMD) & command_refused);
  assign do_command = do_write & (request_address == ADDR_RT_CMD);
  assign errors_clear_header = do_write & (request_address == ADDR_ERRORS) & request_wdata[0];
  assign errors_clear_framing = do_write & (request_address == ADDR_ERRORS) & request_wdata[1];
  assign table_write = do_write & (is_threshold | is_segment);

  // Writable registers

  logic [6:0]   admit_q;
  logic [31:0]  threshold_q [7];
  logic [31:0]  segment_q [8];
  logic [7:0]   weight_q [8];
  logic [31:0]  rt_data_q [8];
  logic [5:0]   command_row_q;
  logic [1:0]   command_engine_q;
  logic         command_write_q;
  logic         command_busy_q;
  logic [255:0] rt_read_row;
  logic         command_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stall_q <= '0;
      admit_q <= ADMIT_RESET;
      command_row_q <= 6'd0;
      command_engine_q <= 2'd0;
      command_write_q <= 1'b0;
    end else if (do_write & (request_address == ADDR_CTRL)) begin
      stall_q <= request_wdata[ENGINES-1:0];
      admit_q <= request_wdata[14:8];
    end else if (do_command) begin
      command_row_q <= request_wdata[5:0];
      command_engine_q <= command_engine;
      command_write_q <= request_wdata[16];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        segment_q[i] <= 32'h0000_0400;
        weight_q[i] <= 8'h40;
      end else if (do_write & is_segment & (index == 3'(i))) begin
        segment_q[i] <= request_wdata;
      end else if (do_write & is_weight & (index == 3'(i))) begin
        weight_q[i] <= request_wdata[7:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (rst) begin
        threshold_q[i] <= 32'hFFFF_FFFF;
      end else if (do_write & is_threshold & (index == 3'(i))) begin
        threshold_q[i] <= request_wdata;
      end
    end
  end

  // Load the staging words from a finished rate-table read.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        rt_data_q[i] <= 32'd0;
      end else if (command_done & ~command_write_q) begin
        rt_data_q[i] <= rt_read_row[32*i +: 32];
      end else if (do_write & is_rt_data & (index == 3'(i))) begin
        rt_data_q[i] <= request_wdata;
      end
    end
  end

  // Rate-table command

  logic [ENGINES-1:0] rt_valid_q;

  logic [3:0]    rt_done_padded;
  logic [1023:0] rt_rdata_padded;

  assign rt_done_padded = 4'(rt_done);
  assign rt_rdata_padded = 1024'(rt_rdata);
  assign rt_read_row = rt_rdata_padded[256*command_engine_q +: 256];
  assign command_done = command_busy_q & rt_done_padded[command_engine_q];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rt_valid_q <= '0;
      command_busy_q <= 1'b0;
    end else begin
      rt_valid_q <= do_command ? engine_select(command_engine) : '0;
      if (do_command) begin
        command_busy_q <= 1'b1;
      end else if (command_done) begin
        command_busy_q <= 1'b0;
      end
    end
  end

  assign rt_valid = rt_valid_q;
  assign rt_write = command_write_q;
  assign rt_row = command_row_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rt_wdata[32*i +: 32] = rt_data_q[i];
    end
  end

  // Read data

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {17'd0, admit_q, 8'(stall_q)};
      ADDR_STATUS:         read_value = {22'd0, output_empty, input_empty, 8'(stalled_q)};
      ADDR_ERRORS:         read_value = {30'd0, error_framing_q, error_header_q};
      ADDR_GROUPS_IN:      read_value = groups_in_q;
      ADDR_GROUPS_OUT:     read_value = groups_out_q;
      ADDR_HEADER_ERRORS:  read_value = header_errors_q;
      ADDR_FRAMING_ERRORS: read_value = framing_errors_q;
      ADDR_FULLNESS:       read_value = fullness;
      ADDR_BASE:           read_value = {16'd0, base};
      ADDR_RT_CMD:         read_value = {15'd0, command_write_q, 6'd0, command_engine_q, 2'd0, command_row_q};
      default: begin
        if (is_threshold) begin
          read_value = threshold_q[index];
        end else if (is_segment) begin
          read_value = segment_q[index];
        end else if (is_weight) begin
          read_value = {24'd0, weight_q[index]};
        end else if (is_rt_data) begin
          read_value = rt_data_q[index];
        end
      end
    endcase
  end

  // Response, after the RAM access for a rate-table command

  logic        response_q;
  logic        response_error_q;
  logic [31:0] response_rdata_q;
  logic        request_error;

  assign request_error = ~mapped | (request_write & read_only) | (request_write & (request_address == ADDR_RT_CMD) & command_refused);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      response_q <= 1'b0;
    end else begin
      response_q <= (request & ~do_command) | command_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request & ~do_command) begin
      response_error_q <= request_error;
      response_rdata_q <= (request_write | request_error) ? 32'd0 : read_value;
    end else if (command_done) begin
      response_error_q <= 1'b0;
      response_rdata_q <= 32'd0;
    end
  end

  assign response = response_q;
  assign response_error = response_error_q;
  assign response_rdata = response_rdata_q;

  // Control outputs

  assign stall = stall_q;
  assign admit = admit_q;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      thresholds[32*i +: 32] = threshold_q[i];
    end
    for (int i = 0; i < 8; i++) begin
      segments[32*i +: 32] = segment_q[i];
      weights[8*i +: 8] = weight_q[i];
    end
  end

endmodule
