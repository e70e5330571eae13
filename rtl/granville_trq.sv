// Granville-TRQ top

module granville_trq #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [127:0] out_data,

  input  logic         fullness_valid,
  input  logic [31:0]  fullness_data,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets

  logic rst;
  logic apb_rst;
  logic bridge_rst;

  trq_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (rst)
  );

  trq_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (apb_rst)
  );

  trq_reset_sync u_bridge_reset (
    .clk        (clk),
    .reset_n_in (apb_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (bridge_rst)
  );

  // Scan chains are stitched in the netlist, so the RTL ties them off.
  assign scan_out = 16'd0;

  // Interconnect

  logic                     access_active;
  logic                     request;
  logic                     request_write;
  logic [9:0]               request_address;
  logic [31:0]              request_wdata;
  logic                     response;
  logic                     response_error;
  logic [31:0]              response_rdata;

  logic [ENGINES-1:0]       stall;
  logic [6:0]               admit;
  logic [223:0]             thresholds;
  logic [255:0]             segments;
  logic [63:0]              weights;
  logic                     table_write;
  logic [31:0]              fullness;
  logic [15:0]              base;

  logic                     input_empty;
  logic                     output_empty;
  logic [ENGINES-1:0]       engine_pending;
  logic                     group_in_strobe;
  logic                     group_out_strobe;
  logic                     header_error_strobe;
  logic                     framing_error_strobe;

  logic [ENGINES-1:0]       fetch_ready;
  logic [ENGINES-1:0]       group_load;
  logic [255:0]             group_levels;
  logic [33:0]              group_header;
  logic [7:0]               group_seq;
  logic [7:0]               sent_seq;
  logic [ENGINES-1:0]       slot_release;
  logic [ENGINES-1:0]       result_valid;
  logic [222*ENGINES-1:0]   result_data;
  logic [8*ENGINES-1:0]     result_seq;
  logic [ENGINES-1:0]       engine_idle;

  logic [ENGINES-1:0]       rt_valid;
  logic                     rt_write;
  logic [5:0]               rt_row;
  logic [255:0]             rt_wdata;
  logic [ENGINES-1:0]       rt_done;
  logic [256*ENGINES-1:0]   rt_rdata;

  // APB bridge and registers

  trq_apb_bridge u_bridge (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .bridge_rst      (bridge_rst),
    .core_rst        (rst),
    .access_active   (access_active),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  trq_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .access_active        (access_active),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .response             (response),
    .response_error       (response_error),
    .response_rdata       (response_rdata),
    .stall                (stall),
    .admit                (admit),
    .thresholds           (thresholds),
    .segments             (segments),
    .weights              (weights),
    .table_write          (table_write),
    .engine_idle          (engine_idle),
    .engine_pending       (engine_pending),
    .input_empty          (input_empty),
    .output_empty         (output_empty),
    .group_in_strobe      (group_in_strobe),
    .group_out_strobe     (group_out_strobe),
    .header_error_strobe  (header_error_strobe),
    .framing_error_strobe (framing_error_strobe),
    .fullness             (fullness),
    .base                 (base),
    .rt_valid             (rt_valid),
    .rt_write             (rt_write),
    .rt_row               (rt_row),
    .rt_wdata             (rt_wdata),
    .rt_done              (rt_done),
    .rt_rdata             (rt_rdata)
  );

  // Rate control

  trq_rate_control u_rate_control (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fullness_valid (fullness_valid),
    .fullness_data  (fullness_data),
    .thresholds     (thresholds),
    .segments       (segments),
    .table_write    (table_write),
    .fullness       (fullness),
    .base           (base)
  );

  // Input

  trq_input #(
    .ENGINES (ENGINES)
  ) u_input (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_first             (in_first),
    .in_data              (in_data),
    .stall                (stall),
    .admit                (admit),
    .weights              (weights),
    .base                 (base),
    .fetch_ready          (fetch_ready),
    .group_load           (group_load),
    .group_levels         (group_levels),
    .group_header         (group_header),
    .group_seq            (group_seq),
    .slot_release         (slot_release),
    .input_empty          (input_empty),
    .engine_pending       (engine_pending),
    .group_strobe         (group_in_strobe),
    .header_error_strobe  (header_error_strobe),
    .framing_error_strobe (framing_error_strobe)
  );

  // Engines

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    trq_engine #(
      .ENGINE_ID (engine)
    ) u_engine (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .fetch_ready  (fetch_ready[engine]),
      .group_load   (group_load[engine]),
      .group_levels (group_levels),
      .group_header (group_header),
      .group_seq    (group_seq),
      .sent_seq     (sent_seq),
      .slot_release (slot_release[engine]),
      .result_valid (result_valid[engine]),
      .result_data  (result_data[222*engine +: 222]),
      .result_seq   (result_seq[8*engine +: 8]),
      .rt_valid     (rt_valid[engine]),
      .rt_write     (rt_write),
      .rt_row       (rt_row),
      .rt_wdata     (rt_wdata),
      .rt_done      (rt_done[engine]),
      .rt_rdata     (rt_rdata[256*engine +: 256]),
      .idle         (engine_idle[engine])
    );
  end

  // Output

  trq_output #(
    .ENGINES (ENGINES)
  ) u_output (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_seq   (result_seq),
    .sent_seq     (sent_seq),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_first    (out_first),
    .out_data     (out_data),
    .output_empty (output_empty),
    .sent_strobe  (group_out_strobe)
  );

endmodule
