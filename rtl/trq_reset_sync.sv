// Reset synchronizer

module trq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic reset_stage1;
  logic reset_stage2;

  // Sample the raw reset in both directions so that neither edge reaches a
  // synchronous D cone asynchronously.
  always_ff @(posedge clk) begin
    reset_stage1 <= ~reset_n_in;
    reset_stage2 <= reset_stage1;
  end

  // Bypass in scan mode
  assign reset_out = scan_mode ? ~reset_n_in : reset_stage2;

endmodule
