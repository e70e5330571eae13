// APB bridge

module trq_apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        bridge_rst,
  input  logic        core_rst,
  output logic        access_active,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // APB half

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_DONE,
    APB_RELEASE
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        request_level_q;
  logic        port_pwrite_q;
  logic [9:0]  port_paddr_q;
  logic [31:0] port_pwdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        acknowledge_sync;
  logic        acknowledge_level_q;
  logic        acknowledge_error_q;
  logic [31:0] acknowledge_rdata_q;

  trq_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge_level_q),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_state_q <= APB_IDLE;
      request_level_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (apb_psel & apb_penable) begin
            request_level_q <= 1'b1;
            apb_state_q <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_sync) begin
            request_level_q <= 1'b0;
            pready_q <= 1'b1;
            apb_state_q <= APB_DONE;
          end
        end
        APB_DONE: begin
          pready_q <= 1'b0;
          apb_state_q <= APB_RELEASE;
        end
        default: begin
          if (!acknowledge_sync) begin
            apb_state_q <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the transfer and hold it while the request level is up
  always_ff @(posedge apb_clk) begin
    if ((apb_state_q == APB_IDLE) & apb_psel & apb_penable) begin
      port_pwrite_q <= apb_pwrite;
      port_paddr_q <= apb_paddr[11:2];
      port_pwdata_q <= apb_pwdata;
    end
  end

  // Take the acknowledge payload, which has been stable since the level rose
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end else if ((apb_state_q == APB_REQUEST) & acknowledge_sync) begin
      prdata_q <= acknowledge_rdata_q;
      pslverr_q <= acknowledge_error_q;
    end
  end

  assign apb_pready = pready_q;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Core half

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state_q;
  logic        request_sync;
  logic        request_q;

  trq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level_q),
    .data_out (request_sync)
  );

  // Answer with an error, performing nothing, while the core is in reset.
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      core_state_q <= CORE_IDLE;
      request_q <= 1'b0;
      acknowledge_level_q <= 1'b0;
    end else begin
      request_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync & core_rst) begin
            acknowledge_level_q <= 1'b1;
            core_state_q <= CORE_ACKNOWLEDGE;
          end else if (request_sync) begin
            request_q <= 1'b1;
            core_state_q <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (response | core_rst) begin
            acknowledge_level_q <= 1'b1;
            core_state_q <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_level_q <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state_q == CORE_IDLE) & request_sync & core_rst) begin
      acknowledge_error_q <= 1'b1;
      acknowledge_rdata_q <= 32'd0;
    end else if ((core_state_q == CORE_WAIT) & response) begin
      acknowledge_error_q <= response_error;
      acknowledge_rdata_q <= response_rdata;
    end else if ((core_state_q == CORE_WAIT) & core_rst) begin
      acknowledge_error_q <= 1'b1;
      acknowledge_rdata_q <= 32'd0;
    end
  end

  assign access_active = request_sync | (core_state_q != CORE_IDLE);
  assign request = request_q;
  assign request_write = port_pwrite_q;
  assign request_address = port_paddr_q;
  assign request_wdata = port_pwdata_q;

endmodule
