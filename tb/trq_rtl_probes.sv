// Admission and bank-order checks bound into the RTL

`timescale 1ns/1ps

// A partial group past its beat 1 still holds its admission slot
module trq_slot_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] expect_q,
  input logic [6:0] slots_q
);
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1;
    if (reset_seen && !rst) begin
      trq_probe_pkg::admission_samples++;
      assert (!(expect_q == 2'd2 && slots_q == 7'd0))
        else $error("input expects beat 2 with no admission slot held");
    end
  end
endmodule

// With two engines, engine e only ever stages results for output bank e
module trq_bank_check #(
  parameter int ENGINES = 2
) (
  input logic               clk,
  input logic               rst,
  input logic [ENGINES-1:0] stage_valid_q,
  input logic [7:0]         stage_seq_q [ENGINES]
);
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1;
    if (reset_seen && !rst && ENGINES == 2) begin
      trq_probe_pkg::admission_samples++;
      for (int engine = 0; engine < ENGINES; engine++) begin
        assert (!(stage_valid_q[engine] && stage_seq_q[engine][0] != 1'(engine)))
          else $error("engine %0d staged result %0d for output bank %0d", engine, stage_seq_q[engine],
                      stage_seq_q[engine][0]);
      end
    end
  end
endmodule

// Results reach the output at least two cycles apart, because the input
// never dispatches groups in consecutive cycles. A staged result is then
// written to its bank before the other engine stages its next one.
module trq_result_gap_check #(
  parameter int ENGINES = 2
) (
  input logic               clk,
  input logic               rst,
  input logic [ENGINES-1:0] result_valid
);
  bit reset_seen = 0;
  int unsigned since_result = 1000;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1;
      since_result = 1000;
    end else if (reset_seen) begin
      trq_probe_pkg::admission_samples++;
      if (since_result < 1000) since_result++;
      if (|result_valid) begin
        assert ($countones(result_valid) == 1 && since_result >= 2)
          else $error("results %b staged %0d cycles after the last one", result_valid, since_result);
        since_result = 0;
      end
    end
  end
endmodule

// These checks need the RTL's own names, so they run on the RTL only.
bind trq_input trq_slot_check slot_check (.*);
bind trq_output trq_bank_check #(.ENGINES(ENGINES)) bank_check (.*);
bind trq_output trq_result_gap_check #(.ENGINES(ENGINES)) result_gap_check (.*);
