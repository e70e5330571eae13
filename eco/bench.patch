diff --git a/tb/granville_trq_tb.sv b/tb/granville_trq_tb.sv
index 067a45b..4fd0b76 100644
--- a/tb/granville_trq_tb.sv
+++ b/tb/granville_trq_tb.sv
@@ -10,6 +10,7 @@ package trq_probe_pkg;
   int unsigned ram_samples;
   int unsigned rams_enabled;
   int unsigned admission_samples;
+  int unsigned access_spacing = 1000;
 endpackage
 
 module granville_trq_tb;
@@ -17,7 +18,8 @@ module granville_trq_tb;
   import trq_ref_pkg::*;
 
   localparam int ENGINES = 2;
-  localparam logic [31:0] ID_VALUE = 32'h4754_5202;
+  localparam logic [31:0] ID_VALUE = 32'h4754_5212;
+  localparam int REVISION = 1;
   localparam int LATENCY_LIMIT = 56;
   localparam real INTERVAL_LIMIT = 8.0;
   localparam int BANK_RESULTS = 128;
@@ -71,6 +73,7 @@ module granville_trq_tb;
 
   // Reset values
   localparam logic [31:0] CTRL_RESET = 32'h0000_0400;
+  localparam logic [31:0] CTRL_EVALUATE = 32'h0001_0000;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0300;
   localparam logic [31:0] SEGMENT_RESET = 32'h0000_0400;
   localparam logic [31:0] WEIGHT_RESET = 32'h0000_0040;
@@ -89,10 +92,14 @@ module granville_trq_tb;
     int engine;
   } result_t;
 
+  // An evaluate command is logged as a word with the value of FULLNESS. Its
+  // cycle is the end of its transfer, and earliest is the start.
   typedef struct packed {
     int unsigned cycle;
+    int unsigned earliest;
     logic [31:0] value;
     logic maybe;
+    logic command;
   } word_t;
 
   typedef struct packed {
@@ -222,6 +229,8 @@ module granville_trq_tb;
   int unsigned ram_samples_seen;
   int unsigned rams_enabled_seen;
   bit command_pending;
+  bit evaluate_pending;
+  int unsigned last_evaluate_cycle;
   bit command_unsettled;
   int unsigned command_ram_cycles;
 
@@ -315,6 +324,8 @@ module granville_trq_tb;
   logic [255:0] case_rates1 [0:63];
   logic [31:0] case_weights [0:7];
   logic [31:0] case_base [0:0];
+  logic [31:0] evaluate_words [0:1023];
+  logic [127:0] evaluate_beats [0:511];
 
   // ------------------------------------------------------------------
   // Random numbers
@@ -384,6 +395,10 @@ module granville_trq_tb;
 
   function automatic bit word_certain(input word_t word);
     if (word.maybe) return 0;
+
+    // A table write's transfer never overlaps the command's, and no two
+    // performed accesses come within its cancel window
+    if (word.command) return 1;
     if (table_busy > 0 && table_busy_start <= word.cycle + 6) return 0;
     for (int i = 1; i < table_log.size(); i++) begin
       if (table_log[i].start <= word.cycle + 6 && table_log[i].done + 1 >= word.cycle) return 0;
@@ -399,6 +414,9 @@ module granville_trq_tb;
     int found;
     found = -1;
     for (int i = word_log.size() - 1; i >= 0; i--) begin
+      if (word_log[i].command && word_log[i].earliest + 5 <= header_cycle && word_log[i].cycle + 5 > header_cycle) begin
+        fail($sformatf("testbench cannot tell whether the evaluate command reaches the header at cycle %0d", header_cycle));
+      end
       if (word_log[i].cycle + 5 <= header_cycle) begin
         found = i;
         break;
@@ -468,14 +486,36 @@ module granville_trq_tb;
   function automatic void log_word(input logic [31:0] value, input bit maybe);
     word_t word;
     word.cycle = cycle;
+    word.earliest = cycle;
     word.value = value;
     word.maybe = maybe;
+    word.command = 0;
     word_log.push_back(word);
     if (word_log.size() > 4096) begin
       repeat (2048) void'(word_log.pop_front());
     end
   endfunction
 
+  // Log an evaluate command performed between start and done. It evaluates
+  // the last word before it, which a word taken during the transfer makes
+  // uncertain.
+  function automatic void log_command(input int unsigned start, input int unsigned done);
+    word_t entry;
+    int place;
+    entry.cycle = done;
+    entry.earliest = start;
+    entry.value = 0;
+    entry.maybe = 0;
+    entry.command = 1;
+    place = word_log.size();
+    while (place > 0 && word_log[place - 1].cycle > done) place--;
+    if (place > 0) begin
+      entry.value = word_log[place - 1].value;
+      entry.maybe = word_log[place - 1].maybe || word_log[place - 1].cycle + 1 >= start;
+    end
+    word_log.insert(place, entry);
+  endfunction
+
   function automatic void push_table_snapshot(input int unsigned start, input int unsigned done);
     table_t entry;
     entry.start = start;
@@ -713,7 +753,7 @@ module granville_trq_tb;
       if (cycle - last_apb_cycle > IDLE_CYCLES) begin
         idle_cycles_checked++;
         if (gates_open != 0) fail($sformatf("clock gates open while the block is idle: %0d", gates_open));
-      end else if (gates_open > 1) begin
+      end else if (gates_open > ((evaluate_pending || cycle - last_evaluate_cycle <= IDLE_CYCLES) ? 2 : 1)) begin
         fail($sformatf("clock gates open with APB transfers alone: %0d", gates_open));
       end
     end
@@ -937,6 +977,9 @@ module granville_trq_tb;
     apb_in_flight = 1;
     start_cycle = cycle;
     command_pending = write && address[11:2] == A_RT_CMD[11:2];
+
+    // An evaluate write also opens rate control's gate for its evaluation
+    evaluate_pending = write && address[11:2] == A_CTRL[11:2] && wdata[16];
     command_unsettled = 0;
     command_ram_cycles = 0;
     apb_psel = 1'b1;
@@ -972,6 +1015,8 @@ module granville_trq_tb;
       end
     end
     command_pending = 0;
+    if (evaluate_pending) last_evaluate_cycle = cycle;
+    evaluate_pending = 0;
 
     // Time the handshake of a transfer that no APB reset touched
     access_cycles = waits + 1;
@@ -1031,6 +1076,7 @@ module granville_trq_tb;
       K_CTRL: begin
         m_ctrl = data & 32'h0000_7F03;
         m_stalled_seen = m_stalled_seen & data[1:0];
+        if (data[16]) log_command(start, done);
       end
       K_ERRORS: m_errors = m_errors & ~data[1:0];
       K_THRESHOLD: begin
@@ -1805,6 +1851,86 @@ module granville_trq_tb;
     if (error !== 1'b0 || fullness !== 32'd5000) fail($sformatf("FULLNESS reads %h after word 5000", fullness));
   endtask
 
+  // Send word_b in cycle offset of an evaluate write's transfer, counted from
+  // apb_psel, with FULLNESS at word_a before it. Whatever cycle the word
+  // meets, the last evaluation is of word_b against the same table.
+  task automatic command_meets_word(input int offset, input logic [31:0] word_a, input logic [31:0] word_b,
+                                    output int unsigned transfer_cycles);
+    logic [31:0] control;
+    int unsigned select_cycle;
+    settle_base(word_a);
+    control = (CTRL_RESET & ~32'h7F00) | (32'(1 + offset % 8) << 8) | CTRL_EVALUATE;
+    fork
+      reg_write(A_CTRL, control);
+      begin
+        wait (apb_psel === 1'b1);
+        select_cycle = cycle;
+        push_word(word_b, select_cycle + offset);
+        wait (apb_pready === 1'b1);
+        transfer_cycles = cycle - select_cycle;
+      end
+    join
+    wait_cycles(12);
+    reg_expect(A_CTRL, control & 32'h0000_7F03);
+    reg_expect(A_FULLNESS, word_b);
+    reg_expect(A_BASE, 32'(evaluate_base(word_b, m_thresholds, m_segments)));
+  endtask
+
+  task automatic test_evaluate_command();
+    logic [7:0][31:0] thresholds;
+    logic [7:0][31:0] segments;
+    int unsigned transfer_cycles;
+    int offset;
+    src_mode = 0;
+    sink_mode = 0;
+    thresholds[0] = 0;
+    thresholds[1] = 32'd1000;
+    for (int i = 2; i < 8; i++) thresholds[i] = 32'hFFFF_FFF0;
+    segments[0] = 32'd400;
+    segments[1] = 32'd6000;
+    for (int i = 2; i < 8; i++) segments[i] = 32'd2000;
+    program_lambda(thresholds, segments);
+
+    // Sweep a word across the whole transfer of an evaluate write
+    offset = 2;
+    transfer_cycles = 1000;
+    while (offset <= int'(transfer_cycles) + 2) begin
+      command_meets_word(offset, 32'd10, 32'd5000, transfer_cycles);
+      command_meets_word(offset, 32'd5000, 32'd10, transfer_cycles);
+      offset++;
+    end
+    reg_write(A_CTRL, CTRL_RESET);
+    note($sformatf("evaluate write met a word in each of %0d cycles of its transfer", offset - 2));
+
+    // Rewrite the table, then evaluate with a table write right behind it
+    settle_base(32'd5000);
+    reg_expect(A_BASE, 32'd6000);
+    reg_write(A_SEGMENT + 12'd4, 32'd3000);
+    reg_expect(A_BASE, 32'd6000);
+    apb_back_to_back = 1;
+    reg_write(A_CTRL, CTRL_RESET | CTRL_EVALUATE);
+    reg_write(A_SEGMENT + 12'd4, 32'd4500);
+    apb_back_to_back = 0;
+    wait_cycles(8);
+    reg_expect(A_BASE, 32'd3000);
+    reg_expect(A_FULLNESS, 32'd5000);
+
+    // Take the new base in the next header
+    reg_write(A_CTRL, CTRL_RESET | CTRL_EVALUATE);
+    reg_expect(A_BASE, 32'd4500);
+    for (int i = 0; i < 6; i++) begin
+      logic [127:0] header;
+      logic [127:0] beat1;
+      logic [127:0] beat2;
+      find_sensitive_group(int'(admitted % ENGINES), i + 2, 30, lambda_inverse(3000, longint'(m_weights[i + 2]), 30),
+                           lambda_inverse(4500, longint'(m_weights[i + 2]), 30), header, beat1, beat2);
+      push_group(header, beat1, beat2, 0, 0);
+      drain(400);
+    end
+    check_counters();
+    note("evaluate command checked against words, table writes and the next headers");
+  endtask
+
   task automatic test_tables();
     logic [7:0][31:0] thresholds;
     logic [7:0][31:0] segments;
@@ -1977,6 +2103,9 @@ module granville_trq_tb;
     check_counters();
     check_idle_status();
     note("weights 64 and 128 and the lambda extremes checked");
+
+    test_evaluate_command();
+    check_idle_status();
   endtask
 
   // ------------------------------------------------------------------
@@ -2081,6 +2210,13 @@ module granville_trq_tb;
     // Writes to read-only registers
     foreach (read_only_addresses[i]) reg_write(read_only_addresses[i], random32());
     reg_expect(A_ID, ID_VALUE);
+
+    // Read the revision, which tells software that CTRL.evaluate exists
+    reg_read(A_ID, data);
+    if (data[31:8] != 24'h47_5452 || data[7:4] != 4'(REVISION) || data[3:0] != 4'(ENGINES)) begin
+      fail($sformatf("ID %h gives revision %0d and %0d engines, expected revision %0d", data, data[7:4], data[3:0], REVISION));
+    end
+    note($sformatf("ID %h: revision %0d, %0d engines", data, data[7:4], data[3:0]));
     check_counters();
     check_idle_status();
 
@@ -2139,7 +2275,7 @@ module granville_trq_tb;
     // synchronizers and must leave the bridge out of reset
     scan_mode = 1'b1;
     repeat (4) @(posedge clk);
-    reg_expect(A_ID, 32'h4754_5202);
+    reg_expect(A_ID, ID_VALUE);
     reg_expect(A_ERRORS, 32'd0);
     scan_mode = 1'b0;
     repeat (4) @(posedge clk);
@@ -2231,6 +2367,161 @@ module granville_trq_tb;
     m_weights[3] = after[7:0];
   endtask
 
+  // rst_n in apb_clk cycle k of an evaluate write, with the table rewritten
+  // since the last word, so that a command that survived the reset would move
+  // BASE away from its reset value
+  task automatic command_cut_by_reset(input int k, input bit long_reset);
+    logic [7:0][31:0] thresholds;
+    logic [7:0][31:0] segments;
+    logic error;
+    thresholds[0] = 0;
+    thresholds[1] = 32'd1000;
+    for (int i = 2; i < 8; i++) thresholds[i] = 32'hFFFF_FFFF;
+    segments[0] = 32'd400;
+    segments[1] = 32'd6000;
+    for (int i = 2; i < 8; i++) segments[i] = SEGMENT_RESET;
+    program_lambda(thresholds, segments);
+    settle_base(32'd5000);
+    reg_write(A_SEGMENT + 12'd4, 32'd3000);
+    reg_expect(A_BASE, 32'd6000);
+    fork
+      raw_write(A_CTRL, CTRL_RESET | CTRL_EVALUATE, error);
+      begin
+        repeat (k + 1) @(posedge apb_clk);
+        #(apb_period_ns * 0.3);
+        rst_n = 1'b0;
+        resets_applied++;
+        repeat (8) @(posedge clk);
+        if (long_reset) begin
+          while (apb_in_flight) @(posedge clk);
+          repeat (8) @(posedge clk);
+        end
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+      end
+    join
+    wait_core_up();
+
+    // The request reaches the clk side inside the reset when rst_n falls
+    // before apb_penable rises
+    if (long_reset && k <= 1 && error !== 1'b1) begin
+      fail($sformatf("evaluate write in a core reset from apb_clk cycle %0d ended without pslverr", k));
+    end
+    wait_cycles(10);
+    reg_expect(A_BASE, 32'(BASE_RESET));
+    reg_expect(A_FULLNESS, 32'd0);
+    reg_expect(A_CTRL, CTRL_RESET);
+  endtask
+
+  // rst_n that falls offset clk edges after the bridge takes a write command
+  // to row 5 of engine 0, with the old row in the RAM and the new row staged
+  task automatic row_write_cut_by_reset(input int offset, input logic [255:0] old_row, input logic [255:0] new_row,
+                                        output logic error, output logic [255:0] row, output int pready_offset);
+    logic [31:0] word;
+    real apb_edge;
+    real measured_period;
+    real take_time;
+    int unsigned take_edge;
+
+    // Put the old row into the RAM and stage the new one
+    if (!(m_ctrl[0] && m_stalled_seen[0])) stall_engines(2'b01);
+    rate_row_write(0, 5, old_row);
+    for (int j = 0; j < 8; j++) begin
+      if (m_rt_data[j] !== new_row[32*j +: 32]) reg_write(A_RT_DATA + 12'(4 * j), new_row[32*j +: 32]);
+    end
+
+    // Predict the take edge. The transfer starts at the next apb_clk edge and
+    // is taken two edges later. The period is measured because apb_clk edges
+    // fall on whole picoseconds.
+    @(posedge apb_clk);
+    apb_edge = $realtime;
+    @(posedge apb_clk);
+    measured_period = $realtime - apb_edge;
+    take_time = $realtime + 3.0 * measured_period;
+    @(posedge clk);
+    #(period_ns * 0.3);
+    take_edge = cycle + int'($floor((take_time - ($realtime - period_ns * 0.3)) / period_ns));
+
+    // Cut the command
+    fork
+      begin
+        raw_write(A_RT_CMD, 32'h0001_0005, error);
+        pready_offset = int'(cycle) - int'(take_edge);
+      end
+      begin
+        wait_edge(take_edge + offset);
+        rst_n = 1'b0;
+        resets_applied++;
+        repeat (8) @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+      end
+    join
+    wait_core_up();
+
+    // Read the row back
+    stall_engines(2'b01);
+    rate_loaded[0][5] = 0;
+    reg_write(A_RT_CMD, 32'h0000_0005);
+    for (int j = 0; j < 8; j++) begin
+      reg_read(A_RT_DATA + 12'(4 * j), word);
+      row[32*j +: 32] = word;
+    end
+    rate_rows[0][5] = row;
+    rate_loaded[0][5] = 1;
+    m_rt_data = row;
+    m_rt_data_known = 8'hFF;
+  endtask
+
+  // Sweep rst_n from before apb_psel rises to after apb_pready. Rows A and B
+  // differ in their first and last words, and each trial writes the one that
+  // the RAM does not hold.
+  task automatic sweep_row_write_cuts(input int first_offset, input int last_offset);
+    logic [255:0] kept;
+    logic [255:0] row_a;
+    logic [255:0] row_b;
+    logic [255:0] old_row;
+    logic [255:0] new_row;
+    logic [255:0] row;
+    logic error;
+    int unchanged;
+    int written;
+    int pready_offset;
+    int pready_latest;
+    kept = rate_rows[0][5];
+    row_a = full_random_row();
+    row_b = row_a;
+    row_b[31:0] = ~row_a[31:0];
+    row_b[255:224] = ~row_a[255:224];
+    row = kept;
+    unchanged = 0;
+    written = 0;
+    pready_latest = -1000;
+
+    // Cut one write command at each offset
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      old_row = (row === row_b) ? row_b : row_a;
+      new_row = (row === row_b) ? row_a : row_b;
+      row_write_cut_by_reset(offset, old_row, new_row, error, row, pready_offset);
+      if (pready_offset > pready_latest) pready_latest = pready_offset;
+      if (error === 1'b1 && row === old_row) begin
+        unchanged++;
+      end else if (error === 1'b0 && row === new_row) begin
+        written++;
+      end else begin
+        fail($sformatf("rate-table write cut by rst_n %0d clk edges after its take ended with pslverr %b and the row %0s",
+                       offset, error, (row === old_row) ? "unchanged" : (row === new_row) ? "written" :
+                       "neither unchanged nor written"));
+      end
+    end
+
+    // Restore the row that the tables were loaded with
+    rate_row_write(0, 5, kept);
+    unstall_engines();
+    note($sformatf("rate-table write cut by rst_n at %0d clk offsets (%0d to %0d, apb_pready by %0d): %0d unchanged with pslverr, %0d written without",
+                   last_offset - first_offset + 1, first_offset, last_offset, pready_latest, unchanged, written));
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
     logic error;
@@ -2290,6 +2581,16 @@ module granville_trq_tb;
     end
     note("rst_n in each apb_clk cycle of a transfer checked");
 
+    // rst_n in each apb_clk cycle of an evaluate write
+    for (int k = 0; k < 8; k++) begin
+      command_cut_by_reset(k, 1);
+      command_cut_by_reset(k, 0);
+    end
+    note("rst_n in each apb_clk cycle of an evaluate write checked: nothing evaluated");
+
+    // rst_n in each clk cycle of a rate-table write command
+    sweep_row_write_cuts(-20, 43);
+
     // Set every register away from its reset value
     for (int i = 1; i < 8; i++) reg_write(A_THRESHOLD + 12'(4 * (i - 1)), 32'(i * 5000));
     for (int i = 0; i < 8; i++) reg_write(A_SEGMENT + 12'(4 * i), {16'd100, 16'(500 + 100 * i)});
@@ -2706,6 +3007,99 @@ module granville_trq_tb;
     compare_file = 0;
     check_counters();
     if (model_mismatches > 0) fail($sformatf("replay: %0d groups where the testbench model and the vectors disagree", model_mismatches));
+    replay_evaluate();
+  endtask
+
+  // Replay the evaluate cases: a word under one table, a table rewrite, the
+  // command, and a group whose levels tell the two bases apart
+  task automatic replay_evaluate();
+    int count;
+    int word;
+    logic [7:0][31:0] thresholds_a;
+    logic [7:0][31:0] segments_a;
+    logic [7:0][31:0] thresholds_b;
+    logic [7:0][31:0] segments_b;
+    logic [31:0] fullness;
+    logic [31:0] base_a;
+    logic [31:0] base_b;
+    logic [31:0] lambda_b;
+    logic [127:0] header;
+    logic [383:0] expected;
+    logic [15:0][255:0] rows;
+    int engine;
+    if (!file_readable("tests/cases/evaluate/commands.hex") || !file_readable("tests/cases/evaluate/groups.hex")) begin
+      fail("evaluate vectors missing: tests/cases/evaluate/commands.hex and groups.hex");
+      return;
+    end
+    $readmemh("tests/cases/evaluate/commands.hex", evaluate_words);
+    $readmemh("tests/cases/evaluate/groups.hex", evaluate_beats);
+    count = int'(evaluate_words[0]);
+    if (^evaluate_words[0] === 1'bx || count <= 0 || 35 * count + 1 > $size(evaluate_words) ||
+        evaluate_beats[0] !== 128'(count) || 6 * count + 1 > $size(evaluate_beats)) begin
+      fail($sformatf("evaluate vectors: bad case count %h", evaluate_words[0]));
+      return;
+    end
+    note($sformatf("replaying %0d evaluate cases", count));
+
+    // Start the cases on engine 0, as the vectors were made
+    if (admitted % ENGINES != 0) begin
+      push_random_group(0, 0);
+      drain(400);
+    end
+    for (int k = 0; k < count; k++) begin
+      word = 1 + 35 * k;
+      thresholds_a[0] = 0;
+      thresholds_b[0] = 0;
+      for (int i = 1; i < 8; i++) begin
+        thresholds_a[i] = evaluate_words[word + i - 1];
+        thresholds_b[i] = evaluate_words[word + 14 + i];
+      end
+      for (int i = 0; i < 8; i++) begin
+        segments_a[i] = evaluate_words[word + 7 + i];
+        segments_b[i] = evaluate_words[word + 22 + i];
+      end
+      fullness = evaluate_words[word + 30];
+      base_a = evaluate_words[word + 31];
+      base_b = evaluate_words[word + 32];
+      lambda_b = evaluate_words[word + 34];
+      if (evaluate_base(fullness, thresholds_b, segments_b) != longint'(base_b)) begin
+        fail($sformatf("evaluate case %0d: the testbench model gives BASE %0d, the vectors %0d", k,
+                       evaluate_base(fullness, thresholds_b, segments_b), base_b));
+      end
+
+      // Evaluate the word under table a, then rewrite the table
+      program_lambda(thresholds_a, segments_a);
+      settle_base(fullness);
+      reg_expect(A_BASE, base_a);
+      program_lambda(thresholds_b, segments_b);
+      reg_expect(A_BASE, base_a);
+
+      // Evaluate FULLNESS against table b
+      reg_write(A_CTRL, m_ctrl | CTRL_EVALUATE);
+      reg_expect(A_BASE, base_b);
+      reg_expect(A_FULLNESS, fullness);
+
+      // Send the group and compare its beats with the file
+      header = evaluate_beats[1 + 6 * k];
+      engine = int'(admitted % ENGINES);
+      if (engine != k % ENGINES) fail($sformatf("evaluate case %0d reaches engine %0d", k, engine));
+      for (int pos = 0; pos < 16; pos++) rows[pos] = rate_rows[engine][16 * int'(header[25:24]) + pos];
+      if (lambda_inverse(longint'(base_b), longint'(m_weights[header[2:0]]), clamp_qp(int'(header[21:16]))) !=
+          longint'(lambda_b)) begin
+        fail($sformatf("evaluate case %0d: the testbench model and the vectors disagree on lambda_inv", k));
+      end
+      expected = {evaluate_beats[6 + 6 * k], evaluate_beats[5 + 6 * k], evaluate_beats[4 + 6 * k]};
+      if (requantize(header, evaluate_beats[2 + 6 * k], evaluate_beats[3 + 6 * k], longint'(lambda_b), rows) !== expected) begin
+        fail($sformatf("evaluate case %0d: the testbench model and the vectors disagree on the group", k));
+      end
+      compare_file = 1;
+      file_q.push_back(expected);
+      push_group(header, evaluate_beats[2 + 6 * k], evaluate_beats[3 + 6 * k], 0, 0);
+      drain(400);
+      compare_file = 0;
+    end
+    check_counters();
+    note($sformatf("%0d table rewrites evaluated by the command and taken by the next header", count));
   endtask
 
   // ------------------------------------------------------------------
@@ -2830,6 +3224,8 @@ module granville_trq_tb;
     ram_samples_seen = 0;
     rams_enabled_seen = 0;
     command_pending = 0;
+    evaluate_pending = 0;
+    last_evaluate_cycle = 0;
     command_unsettled = 0;
     command_ram_cycles = 0;
     apb_fall_edges = 0;
@@ -2957,6 +3353,9 @@ module granville_trq_tb;
     if (probes) begin
       note($sformatf("probes: %0d idle cycles, %0d cycles with no group held, %0d rate-table commands and %0d admission samples checked",
                      idle_cycles_checked, no_group_cycles_checked, commands_checked, trq_probe_pkg::admission_samples));
+      if (trq_probe_pkg::access_spacing < 1000) begin
+        note($sformatf("probes: performed APB accesses at least %0d clk cycles apart", trq_probe_pkg::access_spacing));
+      end
     end
     if (error_count == 0) begin
       $display("BENCH PASS");
diff --git a/tb/trq_rtl_probes.sv b/tb/trq_rtl_probes.sv
index e98fa49..7b48497 100644
--- a/tb/trq_rtl_probes.sv
+++ b/tb/trq_rtl_probes.sv
@@ -74,7 +74,42 @@ module trq_result_gap_check #(
   end
 endmodule
 
+// No THRESHOLD or SEGMENT write is performed in the four cycles after an
+// evaluate command, where it would cancel the command's evaluation. Two
+// performed accesses are a whole APB handshake apart, so the bench cannot
+// reach that case at the ports; the closest pair is recorded for the log.
+module trq_evaluate_check (
+  input logic clk,
+  input logic rst,
+  input logic request,
+  input logic evaluate,
+  input logic table_write
+);
+  bit reset_seen = 0;
+  int unsigned since_evaluate = 1000;
+  int unsigned since_request = 1000;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1;
+      since_evaluate = 1000;
+    end else if (reset_seen) begin
+      trq_probe_pkg::admission_samples++;
+      if (since_evaluate < 1000) since_evaluate++;
+      if (evaluate) since_evaluate = 0;
+      assert (!(table_write && since_evaluate <= 3))
+        else $error("table write performed %0d cycles after an evaluate command", since_evaluate + 1);
+    end
+    if (since_request < 1000) since_request++;
+    if (request) begin
+      if (reset_seen && since_request < trq_probe_pkg::access_spacing) trq_probe_pkg::access_spacing = since_request;
+      since_request = 0;
+    end
+  end
+endmodule
+
 // These checks need the RTL's own names, so they run on the RTL only.
 bind trq_input trq_slot_check slot_check (.*);
 bind trq_output trq_bank_check #(.ENGINES(ENGINES)) bank_check (.*);
 bind trq_output trq_result_gap_check #(.ENGINES(ENGINES)) result_gap_check (.*);
+bind trq_regs trq_evaluate_check evaluate_check (.*);
