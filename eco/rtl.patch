diff --git a/rtl/granville_trq.sv b/rtl/granville_trq.sv
index a0931db..4a89fa1 100644
--- a/rtl/granville_trq.sv
+++ b/rtl/granville_trq.sv
@@ -86,6 +86,7 @@ module granville_trq #(
   logic [255:0]             segments;
   logic [63:0]              weights;
   logic                     table_write;
+  logic                     evaluate;
   logic [31:0]              fullness;
   logic [15:0]              base;
 
@@ -162,6 +163,7 @@ module granville_trq #(
     .segments             (segments),
     .weights              (weights),
     .table_write          (table_write),
+    .evaluate             (evaluate),
     .engine_idle          (engine_idle),
     .engine_pending       (engine_pending),
     .input_empty          (input_empty),
@@ -191,6 +193,7 @@ module granville_trq #(
     .thresholds     (thresholds),
     .segments       (segments),
     .table_write    (table_write),
+    .evaluate       (evaluate),
     .fullness       (fullness),
     .base           (base)
   );
diff --git a/rtl/trq_rate_control.sv b/rtl/trq_rate_control.sv
index 5849acf..cf4e274 100644
--- a/rtl/trq_rate_control.sv
+++ b/rtl/trq_rate_control.sv
@@ -13,6 +13,7 @@ module trq_rate_control (
   input  logic [223:0] thresholds,
   input  logic [255:0] segments,
   input  logic         table_write,
+  input  logic         evaluate,
 
   output logic [31:0]  fullness,
   output logic [15:0]  base
@@ -35,16 +36,24 @@ module trq_rate_control (
   // Compare against the thresholds
   // The highest threshold passed picks the segment, and the pick is kept
   // one-hot so that the offset stage starts with a plain AND-OR select.
+  // An evaluate command compares the word register instead of the port
+  // register, and a word in the port register in the same cycle wins,
+  // because it is the newer word.
 
   logic [7:1]  above;
   logic [7:0]  select;
   logic [7:0]  select_q;
   logic [31:0] word_q;
   logic        compare_valid_q;
+  logic        compare_load;
+  logic [31:0] compare_word;
+
+  assign compare_load = port_fullness_valid_q | evaluate;
+  assign compare_word = port_fullness_valid_q ? port_fullness_data_q : word_q;
 
   always_comb begin
     for (int segment = 1; segment < 8; segment++) begin
-      above[segment] = port_fullness_data_q >= thresholds[32*(segment-1) +: 32];
+      above[segment] = compare_word >= thresholds[32*(segment-1) +: 32];
     end
     select[0] = ~|above;
     for (int segment = 1; segment < 8; segment++) begin
@@ -62,9 +71,11 @@ module trq_rate_control (
       word_q <= 32'd0;
       compare_valid_q <= 1'b0;
     end else begin
-      compare_valid_q <= port_fullness_valid_q & ~cancel_q & ~table_write;
+      compare_valid_q <= compare_load & ~cancel_q & ~table_write;
       if (port_fullness_valid_q) begin
         word_q <= port_fullness_data_q;
+      end
+      if (compare_load) begin
         select_q <= select;
       end
     end
@@ -79,7 +90,7 @@ module trq_rate_control (
   logic product_valid_q;
 
   always_ff @(posedge clk) begin
-    gate_enable_q <= rst | port_fullness_valid_q | compare_valid_q | offset_valid_q | partial_valid_q | product_valid_q;
+    gate_enable_q <= rst | compare_load | compare_valid_q | offset_valid_q | partial_valid_q | product_valid_q;
   end
 
   trq_clock_gate u_gate (
diff --git a/rtl/trq_regs.sv b/rtl/trq_regs.sv
index 7817d76..faff1ea 100644
--- a/rtl/trq_regs.sv
+++ b/rtl/trq_regs.sv
@@ -1,7 +1,8 @@
 // Register bank
 
 module trq_regs #(
-  parameter int ENGINES = 2
+  parameter int ENGINES = 2,
+  parameter int REVISION = 1
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -24,6 +25,7 @@ module trq_regs #(
   output logic [255:0]           segments,
   output logic [63:0]            weights,
   output logic                   table_write,
+  output logic                   evaluate,
 
   // status and counters
   input  logic [ENGINES-1:0]     engine_idle,
@@ -46,7 +48,7 @@ module trq_regs #(
   input  logic [256*ENGINES-1:0] rt_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4754_5200 | 32'(ENGINES);
+  localparam logic [31:0] ID_VALUE = {24'h47_5452, 4'(REVISION), 4'(ENGINES)};
   localparam logic [6:0]  ADMIT_RESET = 7'(2 * ENGINES);
 
   function automatic logic [ENGINES-1:0] engine_select(input logic [1:0] engine);
@@ -180,6 +182,16 @@ module trq_regs #(
   assign errors_clear_framing = do_write & (request_address == ADDR_ERRORS) & request_wdata[1];
   assign table_write = do_write & (is_threshold | is_segment);
 
+  // Keep the evaluate strobe on the ungated clock so that it falls after one
+  // cycle even when the gate closes behind the access.
+  logic evaluate_q;
+
+  always_ff @(posedge clk) begin
+    evaluate_q <= do_write & (request_address == ADDR_CTRL) & request_wdata[16];
+  end
+
+  assign evaluate = evaluate_q;
+
   // Writable registers
 
   logic [6:0]   admit_q;
@@ -332,17 +344,23 @@ module trq_regs #(
     end
   end
 
+  // Load a command's answer, no error and no data, when it is issued
   always_ff @(posedge gated_clk) begin
-    if (request & ~do_command) begin
+    if (request) begin
       response_error_q <= request_error;
       response_rdata_q <= (request_write | request_error) ? 32'd0 : read_value;
-    end else if (command_done) begin
-      response_error_q <= 1'b0;
-      response_rdata_q <= 32'd0;
     end
   end
 
-  assign response = response_q;
+  // A reset that takes effect in the cycle of command_done clears the
+  // response register after the write command's RAM write was performed, so
+  // that command answers in this cycle instead. A read command is left to
+  // end with an error, because the reset clears the staging words that it
+  // would have loaded.
+  logic command_cut;
+
+  assign command_cut = rst & command_done & command_write_q;
+  assign response = response_q | command_cut;
   assign response_error = response_error_q;
   assign response_rdata = response_rdata_q;
 
