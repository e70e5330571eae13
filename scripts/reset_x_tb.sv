// Four-state reset check

`timescale 1ns/1ps

module trq_reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_first;
  logic [127:0] out_data;
  logic         fullness_valid = 1'b0;
  logic [31:0]  fullness_data = '0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  granville_trq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_data       (out_data),
    .fullness_valid (fullness_valid),
    .fullness_data  (fullness_data),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #2.93;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  typedef enum int {IN_READY, OUT_VALID, OUT_FIRST, OUT_DATA, APB_PREADY, APB_PSLVERR, APB_PRDATA, PORTS} port_t;
  string port_names [PORTS] = '{"in_ready", "out_valid", "out_first", "out_data", "apb_pready", "apb_pslverr",
                                "apb_prdata"};
  int unknowns_by_port [PORTS];
  int core_samples = 0;
  int apb_samples = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  // Print the first unknown sample of each port and count the rest
  task automatic check_known(input port_t port, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknowns_by_port[port] == 0) $display("reset_x: %0s is %0h at %0.3f ns", port_names[port], value, $realtime);
      unknowns_by_port[port]++;
    end
  endtask

  // Count the unknown samples of every port
  function automatic int total_unknowns();
    total_unknowns = 0;
    for (int port = 0; port < PORTS; port++) total_unknowns += unknowns_by_port[port];
  endfunction

  // Sample the core outputs away from the clock edge
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      check_known(IN_READY, in_ready);
      check_known(OUT_VALID, out_valid);
      check_known(OUT_FIRST, out_first);
      if (out_valid === 1'b1) check_known(OUT_DATA, out_data);
    end
  end

  // Sample the APB outputs away from the clock edge
  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_samples++;
      check_known(APB_PREADY, apb_pready);
      check_known(APB_PSLVERR, apb_pslverr);
      if (apb_pready === 1'b1) check_known(APB_PRDATA, apb_prdata);
    end
  end

  // Release the APB reset after its minimum length
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_checking = 1'b1;
    $display("reset_x: apb_rst_n released at %0.3f ns after %0d apb_clk cycles", $realtime, APB_RESET_CYCLES);
  end

  // Release the core reset after its minimum length, then stay idle
  initial begin
    $display("reset_x: all state unknown, both resets asserted");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("reset_x: rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);

    for (int block = 1; block <= 4; block++) begin
      repeat (IDLE_CYCLES / 4) @(posedge clk);
      $display("reset_x: %0d idle clk cycles, %0d unknown samples so far", block * IDLE_CYCLES / 4, total_unknowns());
    end
    @(negedge clk);

    for (int port = 0; port < PORTS; port++) begin
      if (unknowns_by_port[port] > 0) $display("reset_x: %0s unknown in %0d samples", port_names[port], unknowns_by_port[port]);
    end
    if (apb_samples == 0) begin
      $display("FAIL reset_x: no APB output was sampled");
    end else if (total_unknowns() == 0) begin
      $display("PASS reset_x: 0 unknown outputs in %0d clk and %0d apb_clk samples", core_samples, apb_samples);
    end else begin
      $display("FAIL reset_x: %0d unknown outputs in %0d clk and %0d apb_clk samples", total_unknowns(), core_samples,
               apb_samples);
    end
    $finish;
  end

endmodule
