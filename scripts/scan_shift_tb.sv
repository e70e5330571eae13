// Scan shift through every chain

`timescale 1ns/1ps

module trq_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b0001_1101;
  localparam int CHECKED_BITS = 64;
  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic         out_first;
  logic [127:0] out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Hold the block in scan shift with both resets released
  granville_trq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_first       (1'b0),
    .in_data        (128'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_first      (out_first),
    .out_data       (out_data),
    .fullness_valid (1'b0),
    .fullness_data  (32'd0),
    .apb_clk        (apb_clk),
    .apb_rst_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int lengths [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [MAX_CYCLES-1:0] seen_known [CHAINS];
  int cycles;
  int failures;

  // Give the bit that enters a chain in one cycle: a marker, then 0011 repeated
  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle < MARKER_BITS) return MARKER[cycle];
    return ((cycle + chain) % 4) >= 2;
  endfunction

  initial begin
    int longest;
    longest = 0;

    // Read the listed chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length)) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + MARKER_BITS + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flip-flops are longer than the bench allows", longest);
      $finish;
    end
    $display("scan_shift: 16 chains, longest %0d flip-flops, shifting %0d cycles", longest, cycles);

    // Shift: drive each bit after a falling edge, and sample the outputs
    // before the rising edge that shifts it in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = stream_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
        seen[chain][cycle] = scan_out[chain];
        seen_known[chain][cycle] = !$isunknown(scan_out[chain]);
      end
      if (cycle % 256 == 255) $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Check each chain: the first known bit must be the head of the stream,
    // exactly its length behind, and every later bit must follow
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency;
      int mismatches;
      logic inverted;
      latency = -1;
      for (int cycle = 0; cycle < cycles && latency < 0; cycle++) begin
        if (seen_known[chain][cycle]) latency = cycle;
      end
      mismatches = 0;
      inverted = 1'b0;
      if (latency >= 0) begin
        inverted = seen[chain][latency] != sent[chain][0];
        for (int cycle = latency; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - latency] ^ inverted)) mismatches++;
        end
      end
      if (latency == lengths[chain] && mismatches == 0) begin
        $display("scan_shift: chain %2d, %4d flip-flops, %0d bits out after %0d cycles, %0s", chain, lengths[chain],
                 cycles - latency, latency, inverted ? "inverted" : "not inverted");
        if (inverted != lengths[chain][0]) begin
          $display("scan_shift: note: chain %0d has an inverting cell between its flip-flops", chain);
        end
      end else begin
        $display("scan_shift: chain %2d MISS, %4d flip-flops listed, first known bit after %0d cycles, %0d wrong bits",
                 chain, lengths[chain], latency, mismatches);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift: 16 of 16 chains shift with the listed lengths");
    end else begin
      $display("FAIL scan_shift: %0d of 16 chains miss", failures);
    end
    $finish;
  end

  // Run both clocks at the shift rate
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

endmodule
