// Granville-TRQ top-level testbench

`timescale 1ns/1ps

// Samples of the clock-gate and RAM-enable probes (tb/trq_rtl_probes.sv)

package trq_probe_pkg;
  int unsigned gate_samples;
  int unsigned gates_open;
  int unsigned ram_samples;
  int unsigned rams_enabled;
  int unsigned admission_samples;
endpackage

module granville_trq_tb;

  import trq_ref_pkg::*;

  localparam int ENGINES = 2;
  localparam logic [31:0] ID_VALUE = 32'h4754_5202;
  localparam int LATENCY_LIMIT = 56;
  localparam real INTERVAL_LIMIT = 8.0;
  localparam int BANK_RESULTS = 128;

  // Coarse gates: each engine, input, output, registers and rate control.
  // RAMs: the input pair, the output banks and a rate RAM per engine.
  localparam int CLOCK_GATES = ENGINES + 4;
  localparam int RAMS = ENGINES + 4;
  localparam int IDLE_CYCLES = 16;

  // Access cycles of an APB transfer, counting the one with apb_pready. The
  // request and the acknowledge each cross through two flip-flops, so
  // apb_pready cannot come before the fifth.
  localparam int APB_ACCESS_FEWEST = 5;
  localparam int APB_ACCESS_MOST = 7;

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERRORS = 12'h00C;
  localparam logic [11:0] A_GROUPS_IN = 12'h010;
  localparam logic [11:0] A_GROUPS_OUT = 12'h014;
  localparam logic [11:0] A_HEADER_ERRORS = 12'h018;
  localparam logic [11:0] A_FRAMING_ERRORS = 12'h01C;
  localparam logic [11:0] A_FULLNESS = 12'h020;
  localparam logic [11:0] A_BASE = 12'h024;
  localparam logic [11:0] A_THRESHOLD = 12'h040;
  localparam logic [11:0] A_SEGMENT = 12'h060;
  localparam logic [11:0] A_WEIGHT = 12'h080;
  localparam logic [11:0] A_RT_DATA = 12'h100;
  localparam logic [11:0] A_RT_CMD = 12'h120;

  // Register kinds
  localparam int K_ID = 0;
  localparam int K_CTRL = 1;
  localparam int K_STATUS = 2;
  localparam int K_ERRORS = 3;
  localparam int K_GROUPS_IN = 4;
  localparam int K_GROUPS_OUT = 5;
  localparam int K_HEADER_ERRORS = 6;
  localparam int K_FRAMING_ERRORS = 7;
  localparam int K_FULLNESS = 8;
  localparam int K_BASE = 9;
  localparam int K_THRESHOLD = 10;
  localparam int K_SEGMENT = 11;
  localparam int K_WEIGHT = 12;
  localparam int K_RT_DATA = 13;
  localparam int K_RT_CMD = 14;
  localparam int K_UNMAPPED = 15;

  // Reset values
  localparam logic [31:0] CTRL_RESET = 32'h0000_0400;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0300;
  localparam logic [31:0] SEGMENT_RESET = 32'h0000_0400;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0040;
  localparam longint BASE_RESET = 1024;

  typedef struct packed {
    logic first;
    logic [127:0] data;
    int unsigned not_before;
  } beat_t;

  typedef struct packed {
    logic [383:0] beats;
    int unsigned number;
    int unsigned header_cycle;
    int engine;
  } result_t;

  typedef struct packed {
    int unsigned cycle;
    logic [31:0] value;
    logic maybe;
  } word_t;

  typedef struct packed {
    int unsigned target;
    logic [31:0] value;
  } word_request_t;

  typedef struct packed {
    int op;
    logic [11:0] address;
    logic [31:0] data;
    int unsigned ticket;
  } apb_request_t;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_RAW_WRITE = 3;
  localparam int OP_RAW_READ = 4;

  typedef struct packed {
    int unsigned start;
    int unsigned done;
    logic [7:0][31:0] thresholds;
    logic [7:0][31:0] segments;
  } table_t;

  // Ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic in_first;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_first;
  logic [127:0] out_data;
  logic fullness_valid;
  logic [31:0] fullness_data;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // Run control
  string test_name;
  int unsigned seed;
  real period_ns;
  real apb_period_ns;
  real apb_phase_ns;
  real steady_start;
  real steady_end;
  int error_count;
  longint watchdog_cycles;
  trq_stimulus stimulus;

  // Statistics
  int unsigned groups_checked;
  int unsigned beats_checked;
  int unsigned apb_transfers;
  int unsigned apb_errors_seen;
  int unsigned resets_applied;
  int max_latency;
  bit check_latency;
  int unsigned beat0_cycles [$];
  bit record_beat0;

  // Core reset tracking, in clk edges
  int unsigned cycle;
  int fall_edges;
  int rise_edges;
  bit first_reset_done;
  int unsigned last_input_cycle;
  int unsigned last_output_cycle;
  int unsigned last_header_cycle;
  int unsigned core_resets_seen;

  // Clock-gate and RAM-enable tracking
  bit probes;
  int unsigned idle_cycles_checked;
  int unsigned no_group_cycles_checked;
  int unsigned commands_checked;
  int unsigned last_word_cycle;
  int unsigned last_apb_cycle;
  int unsigned gate_samples_seen;
  int unsigned gates_open_seen;
  int unsigned ram_samples_seen;
  int unsigned rams_enabled_seen;
  bit command_pending;
  bit command_unsettled;
  int unsigned command_ram_cycles;

  // APB reset tracking, in apb_clk edges
  int apb_fall_edges;
  int apb_rise_edges;
  bit apb_checks;
  bit apb_pready_last;
  bit apb_back_to_back;
  bit apb_junk;
  real apb_done_time;
  bit apb_in_flight;
  int unsigned apb_resets_seen;
  int apb_access_fewest;
  int apb_access_most;
  apb_request_t apb_requests [$];
  int unsigned apb_tickets;
  int unsigned apb_completed;
  logic [31:0] apb_result_data [16];
  logic apb_result_error [16];

  // Source, sink and fullness drivers
  beat_t src_q [$];
  bit src_busy;
  int src_mode;
  int src_percent;
  bit idle_junk;
  bit header_junk;
  int sink_mode;
  int sink_percent;
  int sink_budget;
  word_request_t word_q [$];
  int word_mode;
  int word_percent;
  logic [31:0] word_low;
  logic [31:0] word_high;

  // Output hold check
  bit hold_armed;
  logic hold_first;
  logic [127:0] hold_data;

  // Register model
  logic [31:0] m_ctrl;
  logic [1:0] m_errors;
  int unsigned m_groups_in;
  int unsigned m_groups_out;
  int unsigned m_header_errors;
  int unsigned m_framing_errors;
  logic [7:0][31:0] m_thresholds;
  logic [7:0][31:0] m_segments;
  logic [7:0][7:0] m_weights;
  logic [7:0][31:0] m_rt_data;
  logic [7:0] m_rt_data_known;
  logic [31:0] m_rt_cmd;
  logic [1:0] m_stalled_seen;
  int ctrl_busy;
  int weight_busy;
  int table_busy;
  int unsigned table_busy_start;
  bit stall_hold;

  // Rate tables as written
  logic [255:0] rate_rows [ENGINES][64];
  bit rate_loaded [ENGINES][64];
  logic [3:0] ctx_mask;

  // Input and output model
  int in_state;
  logic [127:0] pending_header;
  logic [127:0] pending_beat1;
  int unsigned pending_cycle;
  int pending_engine;
  longint pending_lambda;
  int unsigned admitted;
  int unsigned abandoned;
  int unsigned sequence_count;
  result_t expected_q [$];
  int out_index;
  bit compare_file;
  logic [383:0] file_q [$];

  // Fullness and table history
  word_t word_log [$];
  table_t table_log [$];
  longint choices [$];

  // Replay vectors
  logic [127:0] case_words [0:24600];
  logic [255:0] case_rates0 [0:63];
  logic [255:0] case_rates1 [0:63];
  logic [31:0] case_weights [0:7];
  logic [31:0] case_base [0:0];

  // ------------------------------------------------------------------
  // Random numbers

  function automatic logic [31:0] random32();
    return stimulus.next();
  endfunction

  function automatic int random_range(input int low, input int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(input int percent);
    return stimulus.chance(percent);
  endfunction

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("BENCH FAIL: cycle %0d: %0s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("tb %0s: %0s", test_name, message);
  endfunction

  always @(posedge clk) begin
    if (error_count >= 20) begin
      $display("tb %0s: stopped after %0d failures", test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Register decode

  function automatic int reg_kind(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word <= 9) return word;
    if (word >= 16 && word <= 22) return K_THRESHOLD;
    if (word >= 24 && word <= 31) return K_SEGMENT;
    if (word >= 32 && word <= 39) return K_WEIGHT;
    if (word >= 64 && word <= 71) return K_RT_DATA;
    if (word == 72) return K_RT_CMD;
    return K_UNMAPPED;
  endfunction

  function automatic bit read_only(input int kind);
    return kind == K_ID || kind == K_STATUS || (kind >= K_GROUPS_IN && kind <= K_BASE);
  endfunction

  // ------------------------------------------------------------------
  // Base lambda model

  function automatic int table_index_at(input int unsigned when);
    int index;
    index = 0;
    for (int i = 0; i < table_log.size(); i++) begin
      if (table_log[i].done < when) index = i;
    end
    return index;
  endfunction

  function automatic bit word_certain(input word_t word);
    if (word.maybe) return 0;
    if (table_busy > 0 && table_busy_start <= word.cycle + 6) return 0;
    for (int i = 1; i < table_log.size(); i++) begin
      if (table_log[i].start <= word.cycle + 6 && table_log[i].done + 1 >= word.cycle) return 0;
    end
    return 1;
  endfunction

  function automatic longint evaluate_word(input word_t word, input int index);
    return evaluate_base(word.value, table_log[index].thresholds, table_log[index].segments);
  endfunction

  function automatic longint base_for_header(input int unsigned header_cycle);
    int found;
    found = -1;
    for (int i = word_log.size() - 1; i >= 0; i--) begin
      if (word_log[i].cycle + 5 <= header_cycle) begin
        found = i;
        break;
      end
    end
    if (found < 0) return BASE_RESET;
    if (!word_certain(word_log[found])) begin
      fail($sformatf("testbench cannot predict the base of the header at cycle %0d", header_cycle));
    end
    return evaluate_word(word_log[found], table_index_at(word_log[found].cycle));
  endfunction

  // Every evaluation that a word may have produced
  function automatic void add_evaluations(input word_t word);
    int last;
    int unsigned valid_to;
    if (word_certain(word)) begin
      choices.push_back(evaluate_word(word, table_index_at(word.cycle)));
      return;
    end
    last = table_log.size() - 1;
    for (int i = 0; i <= last; i++) begin
      valid_to = (i == last) ? 32'hFFFF_FFFF : table_log[i + 1].done;
      if (table_log[i].start <= word.cycle + 6 && valid_to + 1 >= word.cycle) begin
        choices.push_back(evaluate_word(word, i));
      end
    end
  endfunction

  function automatic void collect_base_choices(input int unsigned from_cycle, input int unsigned to_cycle);
    bit anchored;
    anchored = 0;
    choices.delete();
    for (int i = word_log.size() - 1; i >= 0; i--) begin
      if (word_log[i].cycle > to_cycle) continue;
      add_evaluations(word_log[i]);
      if (word_log[i].cycle < from_cycle && word_certain(word_log[i])) begin
        anchored = 1;
        break;
      end
    end
    if (!anchored) choices.push_back(BASE_RESET);
  endfunction

  function automatic void collect_fullness_choices(input int unsigned from_cycle, input int unsigned to_cycle);
    bit anchored;
    anchored = 0;
    choices.delete();
    for (int i = word_log.size() - 1; i >= 0; i--) begin
      if (word_log[i].cycle > to_cycle) continue;
      choices.push_back(longint'(word_log[i].value));
      if (word_log[i].cycle < from_cycle && !word_log[i].maybe) begin
        anchored = 1;
        break;
      end
    end
    if (!anchored) choices.push_back(0);
  endfunction

  function automatic bit among_choices(input logic [31:0] value);
    foreach (choices[i]) begin
      if (longint'(value) == choices[i]) return 1;
    end
    return 0;
  endfunction

  function automatic void log_word(input logic [31:0] value, input bit maybe);
    word_t word;
    word.cycle = cycle;
    word.value = value;
    word.maybe = maybe;
    word_log.push_back(word);
    if (word_log.size() > 4096) begin
      repeat (2048) void'(word_log.pop_front());
    end
  endfunction

  function automatic void push_table_snapshot(input int unsigned start, input int unsigned done);
    table_t entry;
    entry.start = start;
    entry.done = done;
    entry.thresholds = m_thresholds;
    entry.segments = m_segments;
    table_log.push_back(entry);
  endfunction

  // ------------------------------------------------------------------
  // Core reset of the model: registers, counters, framing and results

  function automatic void model_core_reset();
    in_state = 0;
    admitted = 0;
    abandoned = 0;
    expected_q.delete();
    file_q.delete();
    out_index = 0;
    hold_armed = 0;
    m_ctrl = CTRL_RESET;
    m_errors = 0;
    m_groups_in = 0;
    m_groups_out = 0;
    m_header_errors = 0;
    m_framing_errors = 0;
    m_thresholds[0] = 0;
    for (int i = 1; i < 8; i++) m_thresholds[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) m_segments[i] = SEGMENT_RESET;
    for (int i = 0; i < 8; i++) m_weights[i] = WEIGHT_RESET[7:0];
    for (int i = 0; i < 8; i++) m_rt_data[i] = 0;
    m_rt_data_known = 8'hFF;
    m_rt_cmd = 0;
    m_stalled_seen = 0;
    stall_hold = 0;
    word_log.delete();
    table_log.delete();
    push_table_snapshot(cycle, cycle);
    core_resets_seen++;
  endfunction

  // ------------------------------------------------------------------
  // Input model

  function automatic void framing_error();
    m_framing_errors++;
    m_errors[1] = 1'b1;
  endfunction

  function automatic void start_group(input logic [127:0] header);
    longint base;
    int qt;
    if (stall_hold) fail("header accepted while both engines are stalled");
    if (weight_busy > 0) fail("testbench wrote a weight while a header was accepted");
    pending_header = header;
    pending_cycle = cycle;
    pending_engine = int'(admitted % ENGINES);
    admitted++;
    base = base_for_header(cycle);
    qt = clamp_qp(int'(header[21:16]));
    pending_lambda = lambda_inverse(base, longint'(m_weights[header[2:0]]), qt);
    last_header_cycle = cycle;
    in_state = 1;
  endfunction

  function automatic void complete_group(input logic [127:0] beat2);
    logic [15:0][255:0] rows;
    result_t result;
    int ctx;
    int row;
    ctx = int'(pending_header[25:24]);
    for (int pos = 0; pos < 16; pos++) begin
      row = 16 * ctx + pos;
      if (!rate_loaded[pending_engine][row]) begin
        fail($sformatf("testbench sent a group that reads unwritten row %0d of engine %0d", row, pending_engine));
      end
      rows[pos] = rate_rows[pending_engine][row];
    end
    result.beats = requantize(pending_header, pending_beat1, beat2, pending_lambda, rows);
    result.number = sequence_count;
    result.header_cycle = pending_cycle;
    result.engine = pending_engine;
    sequence_count++;
    expected_q.push_back(result);
    m_groups_in++;
    if (pending_header[13:8] > 51 || pending_header[21:16] > 51) begin
      m_header_errors++;
      m_errors[0] = 1'b1;
    end
    in_state = 0;
  endfunction

  function automatic void input_beat(input logic first, input logic [127:0] data);
    last_input_cycle = cycle;
    case (in_state)
      0: begin
        if (first) start_group(data);
        else framing_error();
      end
      1: begin
        if (first) begin
          framing_error();
          abandoned++;
          start_group(data);
        end else begin
          pending_beat1 = data;
          in_state = 2;
        end
      end
      default: begin
        if (first) begin
          framing_error();
          abandoned++;
          start_group(data);
        end else begin
          complete_group(data);
        end
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Output model

  function automatic string level_diff(input logic [127:0] expected, input logic [127:0] actual, input int beat);
    string text;
    text = "";
    if (beat == 2) begin
      return $sformatf("bits %0d/%0d program %0d/%0d qt %0d/%0d error %0d/%0d other %0s",
                       expected[19:0], actual[19:0], expected[34:32], actual[34:32],
                       expected[45:40], actual[45:40], expected[48], actual[48],
                       ((actual & ~128'h0001_3F07_000F_FFFF) == 0) ? "zero" : "nonzero");
    end
    for (int i = 0; i < 8; i++) begin
      if (expected[16*i +: 16] !== actual[16*i +: 16]) begin
        text = {text, $sformatf(" pos %0d exp %0d got %0d;", 8 * beat + i,
                                $signed(expected[16*i +: 16]), $signed(actual[16*i +: 16]))};
      end
    end
    return text;
  endfunction

  function automatic void output_beat(input logic first, input logic [127:0] data);
    result_t head;
    logic [127:0] expected;
    int latency;
    last_output_cycle = cycle;
    if (expected_q.size() == 0) begin
      fail($sformatf("output beat with no result pending (out_first %0d, data %h)", first, data));
      return;
    end
    head = expected_q[0];
    expected = head.beats[128*out_index +: 128];
    if (first !== (out_index == 0)) begin
      fail($sformatf("group %0d beat %0d: out_first is %0d", head.number, out_index, first));
    end
    if (data !== expected) begin
      fail($sformatf("group %0d (engine %0d) beat %0d: expected %h got %h:%0s", head.number, head.engine,
                     out_index, expected, data, level_diff(expected, data, out_index)));
    end
    if (compare_file) begin
      if (file_q.size() == 0) begin
        fail("replay: output beat beyond the vectors");
      end else if (data !== file_q[0][128*out_index +: 128]) begin
        fail($sformatf("replay group %0d beat %0d: file %h got %h", head.number, out_index,
                       file_q[0][128*out_index +: 128], data));
      end
    end
    if (out_index == 0 && record_beat0) beat0_cycles.push_back(cycle);
    if (out_index == 1) begin
      latency = int'(cycle - head.header_cycle);
      if (check_latency) begin
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("group %0d: beat 1 left %0d cycles after its header (limit %0d)",
                         head.number, latency, LATENCY_LIMIT));
        end
      end
    end
    beats_checked++;
    out_index++;
    if (out_index == 3) begin
      void'(expected_q.pop_front());
      if (compare_file && file_q.size() > 0) void'(file_q.pop_front());
      out_index = 0;
      m_groups_out++;
      groups_checked++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clock gates and RAM enables

  function automatic void check_enables();
    int unsigned gate_samples;
    int unsigned gates_open;
    int unsigned ram_samples;
    int unsigned rams_enabled;
    bit settled;
    bit holds_group;
    bit ports_still;

    // Take the probes' samples from the cycle that just ended
    gate_samples = trq_probe_pkg::gate_samples - gate_samples_seen;
    gates_open = trq_probe_pkg::gates_open - gates_open_seen;
    ram_samples = trq_probe_pkg::ram_samples - ram_samples_seen;
    rams_enabled = trq_probe_pkg::rams_enabled - rams_enabled_seen;
    gate_samples_seen = trq_probe_pkg::gate_samples;
    gates_open_seen = trq_probe_pkg::gates_open;
    ram_samples_seen = trq_probe_pkg::ram_samples;
    rams_enabled_seen = trq_probe_pkg::rams_enabled;
    if (!probes || cycle < 4) return;

    // A missing probe would pass every check below, so count them
    if (gate_samples != CLOCK_GATES || ram_samples != RAMS) begin
      fail($sformatf("probes sampled %0d clock gates and %0d RAMs in one cycle, expected %0d and %0d",
                     gate_samples, ram_samples, CLOCK_GATES, RAMS));
      return;
    end
    if (!first_reset_done) return;

    // Check a core reset: every gate open, every RAM disabled
    if (!rst_n && fall_edges >= 5) begin
      if (gates_open != gate_samples) fail($sformatf("clock gates closed during a core reset: %0d of %0d",
                                                     gate_samples - gates_open, gate_samples));
      if (rams_enabled != 0) fail($sformatf("RAMs enabled during a core reset: %0d", rams_enabled));
    end

    // Check the cycles in which the block holds no group
    settled = rst_n && rise_edges > IDLE_CYCLES;
    holds_group = in_state != 0 || expected_q.size() != 0;
    ports_still = cycle - last_input_cycle > IDLE_CYCLES && cycle - last_output_cycle > IDLE_CYCLES &&
                  cycle - last_word_cycle > IDLE_CYCLES;
    if (settled && !holds_group && ports_still) begin
      if (cycle - last_apb_cycle > IDLE_CYCLES) begin
        idle_cycles_checked++;
        if (gates_open != 0) fail($sformatf("clock gates open while the block is idle: %0d", gates_open));
      end else if (gates_open > 1) begin
        fail($sformatf("clock gates open with APB transfers alone: %0d", gates_open));
      end
    end
    if (settled && !holds_group) begin
      no_group_cycles_checked++;
      if (rams_enabled != 0 && !command_pending) begin
        fail($sformatf("RAMs enabled with no group held and no rate-table command: %0d", rams_enabled));
      end
      command_ram_cycles += rams_enabled;
    end else begin
      command_unsettled = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // clk domain: monitor, scoreboard and drivers

  always @(posedge clk) begin
    bit reset_window;
    bit core_normal;
    bit input_transfer;
    bit output_transfer;
    logic [31:0] value;

    cycle = cycle + 1;
    if (!rst_n) begin
      fall_edges = fall_edges + 1;
      rise_edges = 0;
    end else begin
      fall_edges = 0;
      if (rise_edges < 1000000) rise_edges = rise_edges + 1;
    end
    reset_window = (!rst_n && fall_edges >= 4) || (rst_n && rise_edges <= 2);
    core_normal = rst_n && rise_edges >= 4;
    input_transfer = in_valid && in_ready;
    output_transfer = out_valid && out_ready;

    if (first_reset_done) begin
      // Check the ports during a core reset
      if (reset_window) begin
        if (in_ready !== 1'b0) fail("in_ready is not low during a core reset");
        if (out_valid !== 1'b0) fail("out_valid is not low during a core reset");
      end

      // Check in_ready from the fourth cycle after a core reset
      if (rst_n && rise_edges == 4 && in_ready !== 1'b1) fail("in_ready is not high in the fourth cycle after rst_n");

      // Check in_ready against the framing state and CTRL
      if (core_normal && rise_edges >= 5) begin
        if (in_state != 0 && in_ready !== 1'b1) fail("in_ready is low while the input expects beat 1 or 2");
        if (in_state == 0 && ctrl_busy == 0 && in_ready === 1'b1) begin
          if (m_ctrl[14:8] == 0) fail("in_ready is high for a header with CTRL.admit at 0");
          else if (m_ctrl[1:0] == 2'b11) fail("in_ready is high for a header with both engines stalled");
          else if (m_ctrl[admitted % ENGINES] && abandoned == 0) begin
            fail($sformatf("in_ready is high for a header for stalled engine %0d", admitted % ENGINES));
          end
        end
      end

      // Check that a stalled output beat holds
      if (hold_armed && rst_n) begin
        if (out_valid !== 1'b1) fail("out_valid fell before the beat was transferred");
        else if (out_first !== hold_first || out_data !== hold_data) fail("out_data changed before the beat was transferred");
      end
      hold_armed = core_normal && out_valid && !out_ready;
      hold_first = out_first;
      hold_data = out_data;

      // Follow the transfers
      if (input_transfer) begin
        if (reset_window) fail("beat transferred during a core reset");
        else input_beat(in_first, in_data);
      end
      if (output_transfer) begin
        if (reset_window) fail("output beat transferred during a core reset");
        else output_beat(out_first, out_data);
      end
      if (fullness_valid && !reset_window) log_word(fullness_data, !core_normal || rise_edges < 4);
    end

    // Follow the other ports and check the gates and RAMs
    if (fullness_valid) last_word_cycle = cycle;
    if (apb_psel) last_apb_cycle = cycle;
    check_enables();

    // Clear the model once the reset has taken effect
    if (!rst_n && fall_edges == 3) begin
      model_core_reset();
      first_reset_done = 1;
    end

    // Drive the source
    if (input_transfer) begin
      src_busy = 0;
      if (src_q.size() > 0) void'(src_q.pop_front());
    end
    if (!src_busy) begin
      if (src_q.size() > 0 && src_q[0].not_before <= cycle + 1 &&
          (src_mode == 0 || chance(src_percent))) begin
        in_valid <= 1'b1;
        in_first <= src_q[0].first;
        in_data <= src_q[0].data;
        src_busy = 1;
      end else begin
        in_valid <= 1'b0;
        if (idle_junk) begin
          in_first <= random32() % 2 == 0;
          in_data <= stimulus.wide();
        end
      end
    end

    // Drive the sink
    if (output_transfer && sink_budget > 0) sink_budget--;
    case (sink_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= chance(sink_percent);
      3: out_ready <= sink_budget > 0;
      default: out_ready <= 1'b0;
    endcase

    // Drive fullness words
    if (word_q.size() > 0 && word_q[0].target <= cycle + 1) begin
      fullness_valid <= 1'b1;
      fullness_data <= word_q[0].value;
      void'(word_q.pop_front());
    end else if (word_mode == 1 || (word_mode == 2 && chance(word_percent))) begin
      value = word_low + (random32() % (word_high - word_low + 1));
      fullness_valid <= 1'b1;
      fullness_data <= value;
    end else begin
      fullness_valid <= 1'b0;
      if (idle_junk) fullness_data <= random32();
    end
  end

  // ------------------------------------------------------------------
  // apb_clk domain monitor

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_fall_edges = apb_fall_edges + 1;
      apb_rise_edges = 0;
      if (apb_fall_edges == 1) apb_resets_seen++;
      if (apb_fall_edges == 4) apb_checks = 1;
    end else begin
      apb_fall_edges = 0;
      if (apb_rise_edges < 1000000) apb_rise_edges = apb_rise_edges + 1;
    end
    if (apb_checks) begin
      if (((!apb_rst_n && apb_fall_edges >= 4) || (apb_rst_n && apb_rise_edges <= 2)) && apb_pready !== 1'b0) begin
        fail("apb_pready is high during an APB reset");
      end else if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
        fail("apb_pready is high outside an access phase");
      end else if (apb_pready === 1'b1 && apb_pready_last) begin
        fail("apb_pready is high for two apb_clk cycles");
      end
    end
    apb_pready_last = apb_pready === 1'b1;
  end

  // ------------------------------------------------------------------
  // Timing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Return just after the clk edge numbered target
  task automatic wait_edge(input int unsigned target);
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
    end while (cycle < target);
  endtask

  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    resets_applied++;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int length);
    @(posedge apb_clk);
    #(apb_period_ns * 0.3);
    apb_rst_n = 1'b0;
    resets_applied++;
    repeat (length) @(posedge apb_clk);
    #(apb_period_ns * 0.3);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_core_up();
    while (!(rst_n && rise_edges >= 6)) @(posedge clk);
  endtask

  task automatic wait_apb_up();
    while (!(apb_rst_n && apb_rise_edges >= 3)) @(posedge apb_clk);
  endtask

  // ------------------------------------------------------------------
  // APB master

  // Drive the bus a tenth of a period after each apb_clk edge. Verilator runs a
  // task's nonblocking assignments as blocking ones, which would race the edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error,
                            output int unsigned start_cycle, output int unsigned end_cycle);
    int waits;
    int access_cycles;
    bit settled;
    int unsigned resets_before;
    if (!(apb_back_to_back && $realtime == apb_done_time)) begin
      @(posedge apb_clk);
      #(apb_period_ns * 0.1);
    end
    apb_in_flight = 1;
    start_cycle = cycle;
    command_pending = write && address[11:2] == A_RT_CMD[11:2];
    command_unsettled = 0;
    command_ram_cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : (apb_junk ? random32() : 32'd0);
    @(posedge apb_clk);
    #(apb_period_ns * 0.1);
    apb_penable = 1'b1;
    settled = apb_rst_n && apb_rise_edges >= 3;
    resets_before = apb_resets_seen;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB transfer to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    end_cycle = cycle;

    // Check that a rate-table command enabled one RAM in one cycle, or none if refused
    if (probes && command_pending && !command_unsettled && apb_resets_seen == resets_before && error !== 1'bx) begin
      commands_checked++;
      if (command_ram_cycles != ((error === 1'b0) ? 1 : 0)) begin
        fail($sformatf("rate-table command %h ended with pslverr %0d after %0d RAM-enabled cycles",
                       wdata, error, command_ram_cycles));
      end
    end
    command_pending = 0;

    // Time the handshake of a transfer that no APB reset touched
    access_cycles = waits + 1;
    if (settled && apb_rst_n && apb_resets_seen == resets_before && waits <= 3000) begin
      if (access_cycles < apb_access_fewest) apb_access_fewest = access_cycles;
      if (access_cycles > apb_access_most) apb_access_most = access_cycles;
      if (access_cycles < APB_ACCESS_FEWEST) begin
        fail($sformatf("APB transfer to %h ended after %0d access cycles, before its acknowledge could cross",
                       address, access_cycles));
      end else if (access_cycles > APB_ACCESS_MOST) begin
        fail($sformatf("APB transfer to %h took %0d access cycles, %0d at most expected",
                       address, access_cycles, APB_ACCESS_MOST));
      end
    end
    #(apb_period_ns * 0.1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_junk) begin
      apb_paddr = random32();
      apb_pwrite = random32() % 2 == 0;
      apb_pwdata = random32();
    end
    apb_done_time = $realtime;
    apb_in_flight = 0;
    apb_transfers++;
    if (error === 1'b1) apb_errors_seen++;
    if ((write || error === 1'b1) && rdata !== 32'd0) begin
      fail($sformatf("apb_prdata is %h after a %0s to %h", rdata, write ? "write" : "error", address));
    end
    if (error === 1'bx || (!write && !error && ^rdata === 1'bx)) fail($sformatf("unknown APB response from %h", address));
  endtask

  // Expected pslverr of a write: 1, 0, or -1 when the testbench cannot tell
  function automatic int write_refused(input logic [11:0] address, input logic [31:0] data);
    int kind;
    int engine;
    kind = reg_kind(address);
    if (kind == K_UNMAPPED || read_only(kind)) return 1;
    if (kind == K_RT_CMD) begin
      engine = int'(data[9:8]);
      if (engine >= ENGINES) return 1;
      if (ctrl_busy > 0) return -1;
      if (!m_ctrl[engine]) return 1;
      if (m_stalled_seen[engine]) return 0;
      return -1;
    end
    return 0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                      input int unsigned start, input int unsigned done);
    int word;
    int engine;
    int row;
    word = int'(address[11:2]);
    case (reg_kind(address))
      K_CTRL: begin
        m_ctrl = data & 32'h0000_7F03;
        m_stalled_seen = m_stalled_seen & data[1:0];
      end
      K_ERRORS: m_errors = m_errors & ~data[1:0];
      K_THRESHOLD: begin
        m_thresholds[word - 15] = data;
        push_table_snapshot(start, done);
      end
      K_SEGMENT: begin
        m_segments[word - 24] = data;
        push_table_snapshot(start, done);
      end
      K_WEIGHT: m_weights[word - 32] = data[7:0];
      K_RT_DATA: begin
        m_rt_data[word - 64] = data;
        m_rt_data_known[word - 64] = 1'b1;
      end
      K_RT_CMD: begin
        m_rt_cmd = data & 32'h0001_033F;
        engine = int'(data[9:8]);
        row = int'(data[5:0]);
        if (data[16]) begin
          rate_rows[engine][row] = m_rt_data;
          rate_loaded[engine][row] = (m_rt_data_known == 8'hFF);
        end else if (rate_loaded[engine][row]) begin
          m_rt_data = rate_rows[engine][row];
          m_rt_data_known = 8'hFF;
        end else begin
          m_rt_data_known = 8'h00;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] rdata;
    int unsigned start;
    int unsigned done;
    int expected;
    int kind;
    kind = reg_kind(address);
    expected = write_refused(address, data);
    if (kind == K_CTRL) ctrl_busy++;
    if (kind == K_WEIGHT) weight_busy++;
    if (kind == K_THRESHOLD || kind == K_SEGMENT) begin
      table_busy++;
      table_busy_start = cycle;
    end
    apb_access(1'b1, address, data, rdata, error, start, done);
    if (expected >= 0 && error !== expected[0]) begin
      fail($sformatf("write of %h to %h ended with pslverr %0d, expected %0d", data, address, error, expected));
    end
    if (error === 1'b0) model_write(address, data, start, done);
    if (kind == K_CTRL) ctrl_busy--;
    if (kind == K_WEIGHT) weight_busy--;
    if (kind == K_THRESHOLD || kind == K_SEGMENT) table_busy--;
  endtask


  function automatic bit block_quiet(input int unsigned since);
    return expected_q.size() == 0 && in_state == 0 && ctrl_busy == 0 &&
           cycle - last_output_cycle > 8 && cycle - last_input_cycle > 8 && since - last_input_cycle > 8;
  endfunction

  // Read a register and check it against the model
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int unsigned start;
    int unsigned done;
    int kind;
    int word;
    bit quiet_before;
    int unsigned count_before [4];
    int unsigned count_after [4];
    logic [1:0] errors_before;
    logic [31:0] expected;
    bit exact;
    kind = reg_kind(address);
    word = int'(address[11:2]);
    quiet_before = block_quiet(cycle);
    count_before[0] = m_groups_in;
    count_before[1] = m_groups_out;
    count_before[2] = m_header_errors;
    count_before[3] = m_framing_errors;
    errors_before = m_errors;
    apb_access(1'b0, address, 32'd0, data, error, start, done);
    count_after[0] = m_groups_in;
    count_after[1] = m_groups_out;
    count_after[2] = m_header_errors;
    count_after[3] = m_framing_errors;
    if (kind == K_UNMAPPED) begin
      if (error !== 1'b1) fail($sformatf("read of unmapped address %h ended without pslverr", address));
      return;
    end
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ended with pslverr", address));
      return;
    end
    exact = 1;
    expected = 0;
    case (kind)
      K_ID: expected = ID_VALUE;
      K_CTRL: expected = m_ctrl;
      K_STATUS: begin
        if (quiet_before && block_quiet(cycle)) begin
          expected = STATUS_RESET | {30'd0, m_ctrl[1:0]};
        end else begin
          exact = 0;
          if ((data & ~32'h0000_0303) != 0) fail($sformatf("STATUS reads %h, with undefined bits set", data));
          if (ctrl_busy == 0 && (data[1:0] & ~m_ctrl[1:0]) != 0) begin
            fail($sformatf("STATUS reads %h, stalled without a stall request (CTRL %h)", data, m_ctrl));
          end
        end
      end
      K_ERRORS: begin
        exact = 0;
        if ((data & ~32'h3) != 0 || (data[1:0] & ~m_errors & ~errors_before) != 0 ||
            (errors_before & m_errors & ~data[1:0]) != 0) begin
          fail($sformatf("ERRORS reads %h, expected %h", data, m_errors));
        end
      end
      K_GROUPS_IN, K_GROUPS_OUT, K_HEADER_ERRORS, K_FRAMING_ERRORS: begin
        exact = 0;
        if (data < count_before[kind - K_GROUPS_IN] || data > count_after[kind - K_GROUPS_IN]) begin
          fail($sformatf("counter at %h reads %0d, expected %0d to %0d", address, data,
                         count_before[kind - K_GROUPS_IN], count_after[kind - K_GROUPS_IN]));
        end
      end
      K_FULLNESS: begin
        exact = 0;
        collect_fullness_choices(start, done);
        if (!among_choices(data)) fail($sformatf("FULLNESS reads %h, not a word taken near the read", data));
      end
      K_BASE: begin
        exact = 0;
        collect_base_choices(start - 6, done);
        if (!among_choices(data)) begin
          fail($sformatf("BASE reads %0d, which no word and whole table near the read gives (%0d choices, first %0d)",
                         data, choices.size(), choices.size() > 0 ? choices[0] : -1));
        end
      end
      K_THRESHOLD: expected = m_thresholds[word - 15];
      K_SEGMENT: expected = m_segments[word - 24];
      K_WEIGHT: expected = {24'd0, m_weights[word - 32]};
      K_RT_DATA: begin
        expected = m_rt_data[word - 64];
        exact = m_rt_data_known[word - 64];
      end
      K_RT_CMD: expected = m_rt_cmd;
      default: exact = 0;
    endcase
    if (exact && (ctrl_busy == 0 || kind != K_CTRL) && data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // One process performs every APB transfer, so that the checks exist once
  initial begin
    apb_request_t request;
    logic [31:0] data;
    logic error;
    int unsigned start;
    int unsigned done;
    apb_tickets = 0;
    apb_completed = 0;
    apb_requests.delete();
    forever begin
      wait (apb_tickets != apb_completed);
      request = apb_requests.pop_front();
      data = 0;
      error = 0;
      case (request.op)
        OP_WRITE: serve_write(request.address, request.data, error);
        OP_READ: serve_read(request.address, data);
        OP_EXPECT: begin
          serve_read(request.address, data);
          if (data !== request.data) fail($sformatf("register %h reads %h, expected %h", request.address, data, request.data));
        end
        OP_RAW_WRITE: apb_access(1'b1, request.address, request.data, data, error, start, done);
        default: apb_access(1'b0, request.address, 32'd0, data, error, start, done);
      endcase
      apb_result_data[request.ticket % 16] = data;
      apb_result_error[request.ticket % 16] = error;
      apb_completed++;
    end
  end

  task automatic apb_call(input int op, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    apb_request_t request;
    int unsigned ticket;
    ticket = apb_tickets;
    apb_tickets++;
    request.op = op;
    request.address = address;
    request.data = wdata;
    request.ticket = ticket;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
    rdata = apb_result_data[ticket % 16];
    error = apb_result_error[ticket % 16];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_call(OP_WRITE, address, data, rdata, error);
  endtask

  task automatic reg_write_status(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] rdata;
    apb_call(OP_WRITE, address, data, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_call(OP_READ, address, 32'd0, data, error);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_call(OP_READ, address, 32'd0, data, error);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_call(OP_EXPECT, address, expected, data, error);
  endtask

  task automatic raw_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_call(OP_RAW_READ, address, 32'd0, data, error);
  endtask

  task automatic raw_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] data;
    apb_call(OP_RAW_WRITE, address, wdata, data, error);
  endtask

  // ------------------------------------------------------------------
  // Engine stall and rate tables

  task automatic stall_engines(input logic [1:0] mask);
    logic [31:0] status;
    logic error;
    int polls;
    reg_write(A_CTRL, (m_ctrl & ~32'h3) | {30'd0, mask});
    polls = 0;
    do begin
      raw_read(A_STATUS, status, error);
      polls++;
      if (error !== 1'b0) fail("STATUS read ended with pslverr");
      if ((status[1:0] & ~mask) != 0) fail($sformatf("STATUS.stalled %b with stall request %b", status[1:0], mask));
    end while (status[1:0] != mask && polls < 400);
    if (status[1:0] != mask) fail($sformatf("STATUS.stalled did not reach %b", mask));
    m_stalled_seen = mask;
  endtask

  task automatic unstall_engines();
    reg_write(A_CTRL, m_ctrl & ~32'h3);
  endtask

  function automatic logic [255:0] random_row();
    return stimulus.rate_row();
  endfunction

  function automatic logic [255:0] full_random_row();
    return stimulus.full_row();
  endfunction

  task automatic rate_row_write(input int engine, input int row, input logic [255:0] data);
    for (int j = 0; j < 8; j++) begin
      if (!m_rt_data_known[j] || m_rt_data[j] !== data[32*j +: 32]) begin
        reg_write(A_RT_DATA + 12'(4 * j), data[32*j +: 32]);
      end
    end
    reg_write(A_RT_CMD, 32'h0001_0000 | (32'(engine) << 8) | 32'(row));
  endtask

  // Read a row back through RT_DATA and compare it with the model
  task automatic rate_row_check(input int engine, input int row);
    logic [31:0] data;
    reg_write(A_RT_CMD, (32'(engine) << 8) | 32'(row));
    for (int j = 0; j < 8; j++) begin
      reg_read(A_RT_DATA + 12'(4 * j), data);
    end
  endtask

  // Each row keeps most staging words of the row before, to save APB transfers
  function automatic logic [255:0] next_row(input logic [255:0] previous, input int percent);
    logic [255:0] fresh;
    logic [255:0] row;
    fresh = random_row();
    row = previous;
    for (int j = 0; j < 8; j++) begin
      if (chance(percent)) row[32*j +: 32] = fresh[32*j +: 32];
    end
    return row;
  endfunction

  task automatic load_rate_tables(input logic [3:0] contexts, input bit identical);
    logic [255:0] row_data;
    int rows_written;
    rows_written = 0;
    row_data = random_row();
    stall_engines(2'b11);
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (!contexts[ctx]) continue;
      for (int pos = 0; pos < 16; pos++) begin
        row_data = next_row(row_data, 30);
        rate_row_write(0, 16 * ctx + pos, row_data);
        if (!identical) row_data = next_row(row_data, 20);
        rate_row_write(1, 16 * ctx + pos, row_data);
        rows_written += 2;
      end
    end
    unstall_engines();
    ctx_mask = ctx_mask | contexts;
    note($sformatf("%0d rate-table rows written%0s", rows_written, identical ? ", same in both engines" : ""));
  endtask

  // ------------------------------------------------------------------
  // Lambda table and fullness words

  task automatic push_word(input logic [31:0] value, input int unsigned target);
    word_request_t request;
    request.target = target;
    request.value = value;
    word_q.push_back(request);
  endtask

  // Send one word after the table writes and let its evaluation land
  task automatic settle_base(input logic [31:0] value);
    push_word(value, cycle + 3);
    wait_cycles(12);
  endtask

  task automatic program_lambda(input logic [7:0][31:0] thresholds, input logic [7:0][31:0] segments);
    for (int i = 1; i < 8; i++) begin
      if (thresholds[i] !== m_thresholds[i]) reg_write(A_THRESHOLD + 12'(4 * (i - 1)), thresholds[i]);
    end
    for (int i = 0; i < 8; i++) begin
      if (segments[i] !== m_segments[i]) reg_write(A_SEGMENT + 12'(4 * i), segments[i]);
    end
  endtask

  task automatic random_lambda_table(input logic [31:0] span);
    logic [7:0][31:0] thresholds;
    logic [7:0][31:0] segments;
    logic [31:0] step;
    step = span / 8;
    thresholds[0] = 0;
    for (int i = 1; i < 8; i++) begin
      thresholds[i] = step * i + (random32() % (step / 2)) - step / 4;
    end
    for (int i = 0; i < 8; i++) begin
      segments[i][15:0] = 16'(random_range(300, 3000));
      segments[i][31:16] = 16'(random_range(-8192, 8192));
    end
    program_lambda(thresholds, segments);
    word_low = 0;
    word_high = span + span / 8;
  endtask

  task automatic random_weights(input int low, input int high);
    for (int i = 0; i < 8; i++) reg_write(A_WEIGHT + 12'(4 * i), 32'(random_range(low, high)));
  endtask

  // ------------------------------------------------------------------
  // Group generation

  function automatic int random_context();
    return stimulus.context_from(ctx_mask);
  endfunction

  function automatic logic [127:0] make_header(input int program_number, input int qo, input int qt, input int ctx);
    return stimulus.header(program_number, qo, qt, ctx, header_junk);
  endfunction

  function automatic logic [127:0] random_header(input int error_percent);
    return stimulus.random_header(error_percent, header_junk, ctx_mask);
  endfunction

  function automatic logic [127:0] random_levels();
    return stimulus.levels();
  endfunction

  task automatic push_beat(input logic first, input logic [127:0] data, input int unsigned not_before);
    beat_t beat;
    beat.first = first;
    beat.data = data;
    beat.not_before = not_before;
    src_q.push_back(beat);
  endtask

  task automatic push_group(input logic [127:0] header, input logic [127:0] beat1, input logic [127:0] beat2,
                            input int unsigned not_before, input int gap);
    push_beat(1'b1, header, not_before);
    push_beat(1'b0, beat1, not_before + gap);
    push_beat(1'b0, beat2, not_before + 2 * gap);
  endtask

  task automatic push_random_group(input int unsigned not_before, input int error_percent);
    push_group(random_header(error_percent), random_levels(), random_levels(), not_before, 0);
  endtask

  // Keep the source queue topped up with random groups
  task automatic feed_groups(input int count, input int error_percent, input string label);
    for (int i = 0; i < count; i++) begin
      while (src_q.size() >= 6) @(posedge clk);
      push_random_group(0, error_percent);
      if ((i + 1) % 250 == 0) note($sformatf("%0s: %0d of %0d groups sent, %0d checked", label, i + 1, count, groups_checked));
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (src_q.size() != 0 || src_busy || expected_q.size() != 0 || in_state != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out: %0d beats queued, %0d results pending, input state %0d",
                       src_q.size(), expected_q.size(), in_state));
        break;
      end
    end
    wait_cycles(12);
  endtask

  task automatic check_counters();
    reg_expect(A_GROUPS_IN, m_groups_in);
    reg_expect(A_GROUPS_OUT, m_groups_out);
    reg_expect(A_HEADER_ERRORS, m_header_errors);
    reg_expect(A_FRAMING_ERRORS, m_framing_errors);
    reg_expect(A_ERRORS, {30'd0, m_errors});
  endtask

  task automatic check_idle_status();
    reg_expect(A_STATUS, STATUS_RESET | {30'd0, m_ctrl[1:0]});
  endtask

  // Groups whose result moves with lambda, for the rules that only lambda shows
  task automatic find_sensitive_group(input int engine, input int program_number, input int qt,
                                      input longint lambda_a, input longint lambda_b,
                                      output logic [127:0] header, output logic [127:0] beat1,
                                      output logic [127:0] beat2);
    logic [15:0][255:0] rows;
    int ctx;
    for (int attempt = 0; attempt < 400; attempt++) begin
      header = make_header(program_number, random_range(qt - 12, qt), qt, random_context());
      beat1 = random_levels();
      beat2 = random_levels();
      ctx = int'(header[25:24]);
      for (int pos = 0; pos < 16; pos++) rows[pos] = rate_rows[engine][16 * ctx + pos];
      if (requantize(header, beat1, beat2, lambda_a, rows) != requantize(header, beat1, beat2, lambda_b, rows)) return;
    end
    fail("testbench found no group that tells the two lambdas apart");
  endtask

  // ------------------------------------------------------------------
  // Start of every run

  task automatic start_block();
    repeat (6) @(posedge apb_clk);
    #(apb_period_ns * 0.3);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_up();
    wait_apb_up();
    reg_expect(A_ID, ID_VALUE);
    if (ID_VALUE[3:0] != ENGINES) fail("ID does not give two engines");
    note("out of reset");
  endtask

  task automatic check_reset_values();
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_CTRL, CTRL_RESET);
    reg_expect(A_STATUS, STATUS_RESET);
    reg_expect(A_ERRORS, 32'd0);
    reg_expect(A_GROUPS_IN, 32'd0);
    reg_expect(A_GROUPS_OUT, 32'd0);
    reg_expect(A_HEADER_ERRORS, 32'd0);
    reg_expect(A_FRAMING_ERRORS, 32'd0);
    reg_expect(A_FULLNESS, 32'd0);
    reg_expect(A_BASE, 32'(BASE_RESET));
    for (int i = 1; i < 8; i++) reg_expect(A_THRESHOLD + 12'(4 * (i - 1)), 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) reg_expect(A_SEGMENT + 12'(4 * i), SEGMENT_RESET);
    for (int i = 0; i < 8; i++) reg_expect(A_WEIGHT + 12'(4 * i), WEIGHT_RESET);
    for (int i = 0; i < 8; i++) reg_expect(A_RT_DATA + 12'(4 * i), 32'd0);
    reg_expect(A_RT_CMD, 32'd0);
  endtask

  // ------------------------------------------------------------------
  // test=workload

  task automatic test_workload();
    int total;
    int first;
    int last;
    real interval;
    bit feeding;
    total = 3500;
    void'($value$plusargs("groups=%d", total));

    // Set up tables, weights and the lambda table
    random_lambda_table(32'h0010_0000);
    random_weights(40, 160);
    load_rate_tables(4'hF, 0);
    settle_base(word_low + (word_high - word_low) / 2);
    reg_check(A_BASE);

    // Run the stream with in_valid and out_ready held high
    idle_junk = 0;
    header_junk = 1;
    src_mode = 0;
    sink_mode = 0;
    word_mode = 2;
    word_percent = 1;
    check_latency = 1;
    record_beat0 = 1;
    feeding = 1;
    note($sformatf("streaming %0d groups", total));
    steady_start = $realtime;
    fork
      begin
        feed_groups(total, 0, "workload");
        feeding = 0;
      end
      begin
        while (feeding) begin
          wait_cycles(400);
          case (random_range(0, 4))
            0: reg_check(A_STATUS);
            1: reg_check(A_GROUPS_IN);
            2: reg_check(A_GROUPS_OUT);
            3: reg_check(A_FULLNESS);
            default: reg_check(A_BASE);
          endcase
        end
      end
    join
    steady_end = $realtime;
    drain(4000);
    word_mode = 0;
    record_beat0 = 0;
    $display("FIGURE workload_start_ns %0.1f", steady_start);
    $display("FIGURE workload_end_ns %0.1f", steady_end);

    // Check the counters once the block is empty
    wait_cycles(20);
    check_counters();
    check_idle_status();

    // Measure the interval between beat-0 transfers after warm-up
    first = 40;
    last = beat0_cycles.size() - 8;
    if (last - first < 100) begin
      fail("too few results to measure the group interval");
    end else begin
      interval = real'(beat0_cycles[last] - beat0_cycles[first]) / real'(last - first);
      $display("FIGURE group_interval_cycles %0.3f", interval);
      if (interval > INTERVAL_LIMIT) fail($sformatf("group interval %0.3f cycles is over %0.1f", interval, INTERVAL_LIMIT));
    end
    note($sformatf("longest latency %0d cycles", max_latency));
  endtask

  // ------------------------------------------------------------------
  // test=latency

  task automatic test_latency();
    int sizes [6];
    int unsigned start;
    sizes = '{4, 5, 8, 16, 6, 12};
    load_rate_tables(4'hF, 0);
    random_weights(48, 96);
    check_latency = 1;
    header_junk = 1;
    idle_junk = 1;
    sink_mode = 0;
    src_mode = 0;

    // Offer groups at the sustained rate and slower
    foreach (sizes[i]) begin
      int gap;
      gap = (i == 0) ? 8 : (i == 1) ? 9 : (i == 2) ? 12 : (i == 3) ? 24 : (i == 4) ? 8 : 16;
      start = cycle + 4;
      for (int g = 0; g < 24; g++) push_random_group(start + g * gap, 0);
      drain(2000);
      note($sformatf("paced every %0d cycles: longest latency so far %0d", gap, max_latency));
    end

    // Offer back-to-back bursts at the default ADMIT
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      foreach (sizes[i]) begin
        start = cycle + 4;
        for (int g = 0; g < sizes[i]; g++) push_random_group(start, 0);
        drain(2000);
        wait_cycles(random_range(0, 7));
        note($sformatf("burst of %0d: longest latency so far %0d", sizes[i], max_latency));
      end
    end

    // Offer random gaps
    start = cycle + 4;
    for (int g = 0; g < 80; g++) begin
      start = start + random_range(0, 14);
      push_random_group(start, 0);
    end
    drain(4000);
    check_counters();
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // ------------------------------------------------------------------
  // test=backpressure

  // Hold the output until the block stops taking groups, then drain it
  task automatic fill_and_drain(input int admit);
    int unsigned groups_before;
    int unsigned accepted;
    int effective;
    int waited;
    int unsigned mark;
    logic [31:0] status;
    logic error;
    reg_write(A_CTRL, (m_ctrl & ~32'h7F00) | (32'(admit) << 8));
    reg_expect(A_CTRL, (m_ctrl & ~32'h7F00) | (32'(admit) << 8));
    effective = (admit > 64) ? 64 : admit;
    groups_before = m_groups_in;
    sink_mode = 2;
    src_mode = 0;
    waited = 0;
    mark = cycle;
    while (cycle - ((last_input_cycle > mark) ? last_input_cycle : mark) < 300 && waited < 20000) begin
      if (src_q.size() < 6) push_random_group(0, 0);
      @(posedge clk);
      waited++;
    end
    accepted = m_groups_in - groups_before;
    note($sformatf("ADMIT %0d: output held, %0d groups taken before in_ready stayed low", admit, accepted));
    if (accepted != BANK_RESULTS + effective) begin
      fail($sformatf("ADMIT %0d: %0d groups taken with the output held, expected %0d", admit, accepted,
                     BANK_RESULTS + effective));
    end
    raw_read(A_STATUS, status, error);
    if (error !== 1'b0 || status[9:8] != 2'b00) fail($sformatf("STATUS %h with both buffers holding groups", status));

    // Drain with random then full readiness
    sink_mode = 1;
    sink_percent = 40;
    wait_cycles(600);
    sink_mode = 0;
    drain(6000);
  endtask

  task automatic test_backpressure();
    load_rate_tables(4'hF, 0);
    random_weights(32, 128);
    random_lambda_table(32'h0001_0000);
    settle_base(32'h0000_8000);
    header_junk = 1;
    idle_junk = 1;
    check_latency = 0;

    // Random backpressure on both streams
    src_mode = 1;
    src_percent = 60;
    sink_mode = 1;
    sink_percent = 50;
    word_mode = 2;
    word_percent = 2;
    feed_groups(250, 0, "random backpressure");
    drain(6000);
    word_mode = 0;
    wait_cycles(10);
    check_counters();

    // Fill both output banks at several ADMIT values
    fill_and_drain(4);
    fill_and_drain(1);
    fill_and_drain(100);
    reg_write(A_CTRL, CTRL_RESET);

    // Random backpressure again at the default ADMIT
    src_mode = 1;
    src_percent = 80;
    sink_mode = 1;
    sink_percent = 30;
    feed_groups(150, 0, "random backpressure");
    sink_mode = 0;
    drain(6000);
    check_counters();
    check_idle_status();
  endtask

  // ------------------------------------------------------------------
  // test=tables

  task automatic rewrite_with_traffic(input logic [1:0] mask, input int rows);
    int unsigned row;
    stall_engines(mask);
    if (mask == 2'b11) stall_hold = 1;
    note($sformatf("engines %b stalled with traffic waiting", mask));
    for (int i = 0; i < rows; i++) begin
      row = 16 * random_context() + random_range(0, 15);
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (mask[engine]) rate_row_write(engine, int'(row), random_row());
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (mask[engine]) rate_row_check(engine, int'(row));
    end
    stall_hold = 0;
    unstall_engines();
  endtask

  task automatic boundary_case(input int lead, input logic [31:0] word_a, input logic [31:0] word_b,
                               input longint base_a, input longint base_b);
    logic [127:0] header;
    logic [127:0] beat1;
    logic [127:0] beat2;
    int unsigned word_cycle;
    int engine;
    longint lambda_a;
    longint lambda_b;
    int program_number;
    program_number = random_range(0, 7);
    engine = int'(admitted % ENGINES);
    lambda_a = lambda_inverse(base_a, longint'(m_weights[program_number]), 30);
    lambda_b = lambda_inverse(base_b, longint'(m_weights[program_number]), 30);
    find_sensitive_group(engine, program_number, 30, lambda_a, lambda_b, header, beat1, beat2);
    settle_base(word_a);
    word_cycle = cycle + 8;
    push_word(word_b, word_cycle);
    push_group(header, beat1, beat2, word_cycle + lead, 1);
    wait_edge(word_cycle + lead + 4);
    if (last_header_cycle != word_cycle + lead) begin
      fail($sformatf("header taken at cycle %0d, planned for %0d", last_header_cycle, word_cycle + lead));
    end
    if (base_for_header(word_cycle + lead) != ((lead >= 5) ? base_b : base_a)) begin
      fail("testbench base model breaks the five-cycle rule");
    end
    drain(400);
  endtask

  // Send word 5000 in cycle offset of a SEGMENT[1] write's transfer, counted
  // from apb_psel, with BASE at the value of word 10 before it, and read BASE
  // once the evaluations have settled
  task automatic word_meets_table_write(input int offset, input logic [31:0] segment, output logic [31:0] base,
                                        output int unsigned transfer_cycles);
    logic [31:0] fullness;
    logic error;
    int unsigned select_cycle;
    settle_base(32'd10);
    fork
      reg_write(A_SEGMENT + 12'd4, segment);
      begin
        wait (apb_psel === 1'b1);
        select_cycle = cycle;
        push_word(32'd5000, select_cycle + offset);
        wait (apb_pready === 1'b1);
        transfer_cycles = cycle - select_cycle;
      end
    join
    wait_cycles(12);
    raw_read(A_BASE, base, error);
    if (error !== 1'b0) fail("BASE read ended with pslverr");
    raw_read(A_FULLNESS, fullness, error);
    if (error !== 1'b0 || fullness !== 32'd5000) fail($sformatf("FULLNESS reads %h after word 5000", fullness));
  endtask

  task automatic test_tables();
    logic [7:0][31:0] thresholds;
    logic [7:0][31:0] segments;
    logic [31:0] data;
    header_junk = 1;
    idle_junk = 1;

    // Write every row with random words, then read some back
    stall_engines(2'b11);
    for (int j = 0; j < 8; j++) begin
      data = random32();
      reg_write(A_RT_DATA + 12'(4 * j), data);
      reg_check(A_RT_DATA + 12'(4 * j));
    end
    for (int row = 0; row < 64; row++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        rate_row_write(engine, row, (row < 24) ? full_random_row() : next_row(m_rt_data, 30));
      end
    end
    reg_check(A_RT_CMD);
    for (int i = 0; i < 12; i++) rate_row_check(random_range(0, 1), random_range(0, 63));
    rate_row_check(0, 63);
    rate_row_check(1, 0);
    reg_check(A_RT_CMD);
    unstall_engines();
    ctx_mask = 4'hF;
    note("rate tables written and read back with both engines stalled");

    // Run traffic that reads the new rows
    src_mode = 0;
    sink_mode = 0;
    check_latency = 1;
    feed_groups(120, 0, "new tables");
    drain(3000);
    check_counters();

    // Rewrite tables under stall while traffic keeps coming
    check_latency = 0;
    src_mode = 1;
    src_percent = 70;
    sink_mode = 1;
    sink_percent = 70;
    fork
      feed_groups(260, 0, "rewrite");
      begin
        wait_cycles(500);
        rewrite_with_traffic(2'b11, 6);
        wait_cycles(400);
        rewrite_with_traffic(2'b10, 4);
        wait_cycles(400);
        rewrite_with_traffic(2'b01, 4);
      end
    join
    sink_mode = 0;
    drain(4000);
    check_counters();
    note("rate tables rewritten under stall with traffic running");

    // Check every BASE value against table writes with a word every cycle
    random_lambda_table(32'h0001_0000);
    word_mode = 1;
    for (int i = 0; i < 14; i++) begin
      if (chance(50)) reg_write(A_THRESHOLD + 12'(4 * random_range(0, 6)), random32() % 32'h0001_2000);
      else reg_write(A_SEGMENT + 12'(4 * random_range(0, 7)), {16'(random_range(-4096, 4096)), 16'(random_range(0, 4000))});
      reg_check(A_BASE);
      reg_check(A_FULLNESS);
      reg_check(A_BASE);
    end
    word_mode = 0;
    wait_cycles(4);
    settle_base(32'h0000_9000);
    reg_expect(A_BASE, 32'(evaluate_base(32'h0000_9000, m_thresholds, m_segments)));
    reg_expect(A_FULLNESS, 32'h0000_9000);
    note("BASE values checked against table writes with a word every cycle");

    // Check the five-cycle rule at its boundary
    src_mode = 0;
    sink_mode = 0;
    thresholds[0] = 0;
    thresholds[1] = 32'd1000;
    for (int i = 2; i < 8; i++) thresholds[i] = 32'hFFFF_FFF0;
    segments[0] = 32'd400;
    segments[1] = 32'd6000;
    for (int i = 2; i < 8; i++) segments[i] = 32'd2000;
    program_lambda(thresholds, segments);
    for (int i = 0; i < 4; i++) begin
      boundary_case(4, 32'd10, 32'd5000, 400, 6000);
      boundary_case(5, 32'd10, 32'd5000, 400, 6000);
    end
    check_counters();
    note("a word at h-5 reaches the header at h, a word at h-4 does not");

    // Sweep one word across a table write. BASE must take the old table's
    // value, then keep its own while the write cancels the word, which it
    // does for words in the cycle of the write and the four before it, then
    // take the new table's value.
    begin
      logic [31:0] base;
      int unsigned transfer_cycles;
      int outcome;
      int phase;
      int cancelled;
      int offset;
      phase = 0;
      cancelled = 0;
      offset = 2;
      transfer_cycles = 1000;
      while (offset <= int'(transfer_cycles) + 2) begin
        program_lambda(thresholds, segments);
        word_meets_table_write(offset, 32'd3000, base, transfer_cycles);
        outcome = (base == 32'd6000) ? 0 : (base == 32'd400) ? 1 : (base == 32'd3000) ? 2 : -1;
        if (outcome < phase) begin
          fail($sformatf("word %0d cycles into a table write's transfer gave BASE %0d after a later outcome",
                         offset, base));
        end else begin
          phase = outcome;
        end
        if (outcome == 1) cancelled++;
        offset++;
      end
      if (phase != 2 || cancelled != 5) begin
        fail($sformatf("a table write cancelled a word in %0d of %0d cycles, expected 5, last BASE %0d",
                       cancelled, offset - 2, base));
      end
      program_lambda(thresholds, segments);
      note($sformatf("a table write cancelled a word in %0d of %0d cycles of its transfer", cancelled, offset - 2));
    end

    // Compare weights 64 and 128, and the extremes
    for (int i = 0; i < 8; i++) reg_write(A_WEIGHT + 12'(4 * i), (i % 2 == 0) ? 32'd64 : 32'd128);
    for (int i = 0; i < 8; i++) reg_check(A_WEIGHT + 12'(4 * i));
    settle_base(32'd10);
    for (int i = 0; i < 10; i++) begin
      logic [127:0] header;
      logic [127:0] beat1;
      logic [127:0] beat2;
      int engine;
      engine = int'(admitted % ENGINES);
      find_sensitive_group(engine, 1, 30, lambda_inverse(400, 64, 30), lambda_inverse(400, 128, 30), header, beat1, beat2);
      header[2:0] = 3'd0;
      push_group(header, beat1, beat2, 0, 0);
      header[2:0] = 3'd1;
      push_group(header, beat1, beat2, 0, 0);
      header[2:0] = 3'd0;
      push_group(header, beat1, beat2, 0, 0);
      drain(400);
    end
    reg_write(A_WEIGHT, 32'd255);
    reg_write(A_WEIGHT + 12'd4, 32'd0);
    // Clip BASE at 65535 and send full-scale levels in program 0 (weight 255,
    // so lambda_inv 65535) at qt 0 to 5. These are the largest path costs that
    // the ports can give, and they stay below M / 637, so no cost saturates.
    segments[0] = 32'h7FFF_FFFF;
    program_lambda(thresholds, segments);
    settle_base(32'd900);
    reg_expect(A_BASE, 32'd65535);
    for (int i = 0; i < 30; i++) push_random_group(0, 0);
    for (int i = 0; i < 8; i++) begin
      logic [127:0] full_scale;
      for (int j = 0; j < 8; j++) full_scale[16*j +: 16] = chance(50) ? 16'h7FFF : 16'h8000;
      push_group(make_header(0, 51, i % 6, random_context()), full_scale, (i % 2 == 0) ? full_scale : random_levels(), 0, 0);
    end
    drain(2000);
    segments[0] = 32'h8000_0010;
    program_lambda(thresholds, segments);
    settle_base(32'd999);
    reg_check(A_BASE);
    for (int i = 0; i < 20; i++) push_random_group(0, 0);
    drain(2000);
    check_counters();
    check_idle_status();
    note("weights 64 and 128 and the lambda extremes checked");
  endtask

  // ------------------------------------------------------------------
  // test=errors

  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] address;
    logic [11:0] unmapped [12];
    logic [11:0] read_only_addresses [8];
    int unsigned groups_before;
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h05C, 12'h0A0, 12'h0FC, 12'h124, 12'h128, 12'h200, 12'h7FC, 12'h800, 12'hFFC};
    read_only_addresses = '{A_ID, A_STATUS, A_GROUPS_IN, A_GROUPS_OUT, A_HEADER_ERRORS, A_FRAMING_ERRORS, A_FULLNESS, A_BASE};

    // Engines share one table, so that abandoned groups cannot move the engine order
    load_rate_tables(4'hF, 1);
    header_junk = 1;
    idle_junk = 1;
    src_mode = 0;
    sink_mode = 0;

    // Send groups with clamped QPs among good ones
    for (int i = 0; i < 60; i++) push_random_group(0, 40);
    drain(3000);
    check_counters();
    if (m_header_errors == 0) fail("testbench sent no header error");
    note($sformatf("%0d header errors checked", m_header_errors));
    for (int qp = 52; qp < 64; qp++) push_group(make_header(qp % 8, qp, 63 - qp + 40, random_context()),
                                                 random_levels(), random_levels(), 0, 0);
    drain(2000);
    check_counters();

    // Clear ERRORS bit by bit
    reg_write(A_ERRORS, 32'd0);
    reg_expect(A_ERRORS, 32'd1);
    reg_write(A_ERRORS, 32'hFFFF_FFFC);
    reg_expect(A_ERRORS, 32'd1);
    reg_write(A_ERRORS, 32'd1);
    reg_expect(A_ERRORS, 32'd0);

    // A partial group keeps STATUS.input_empty low
    push_beat(1'b1, random_header(0), 0);
    wait_cycles(60);
    reg_expect(A_STATUS, 32'h0000_0200);
    push_beat(1'b0, random_levels(), 0);
    wait_cycles(60);
    reg_expect(A_STATUS, 32'h0000_0200);
    push_beat(1'b0, random_levels(), 0);
    drain(1000);
    check_idle_status();

    // Framing errors of each kind
    push_beat(1'b0, random_levels(), 0);
    push_random_group(0, 0);
    push_beat(1'b1, random_header(0), 0);
    push_random_group(0, 0);
    push_beat(1'b1, random_header(0), 0);
    push_beat(1'b0, random_levels(), 0);
    push_random_group(0, 0);
    push_beat(1'b0, random_levels(), 0);
    push_beat(1'b0, random_levels(), 0);
    push_beat(1'b0, random_levels(), 0);
    push_random_group(0, 0);
    drain(2000);
    check_counters();
    if (m_framing_errors != 6) fail($sformatf("testbench counted %0d framing errors, planned 6", m_framing_errors));
    reg_write(A_ERRORS, 32'd2);
    reg_expect(A_ERRORS, 32'd0);
    note("framing errors of each kind checked");

    // Abandoned groups must free their slot at ADMIT 1
    reg_write(A_CTRL, 32'h0000_0100);
    for (int i = 0; i < 6; i++) begin
      push_beat(1'b1, random_header(0), 0);
      if (i % 2 == 1) push_beat(1'b0, random_levels(), 0);
      push_random_group(0, 0);
    end
    drain(3000);
    check_counters();

    // ADMIT 0 admits no group
    reg_write(A_CTRL, 32'h0000_0000);
    groups_before = m_groups_in;
    push_random_group(0, 0);
    wait_cycles(200);
    if (m_groups_in != groups_before || in_state != 0) fail("a header was taken with CTRL.admit at 0");
    reg_write(A_CTRL, CTRL_RESET);
    drain(1000);
    note("ADMIT 1 with abandoned groups and ADMIT 0 checked");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], random32());
    end
    for (int i = 0; i < 8; i++) begin
      address = 12'h124 + 12'(4 * random_range(0, 950));
      reg_check(address);
    end

    // Writes to read-only registers
    foreach (read_only_addresses[i]) reg_write(read_only_addresses[i], random32());
    reg_expect(A_ID, ID_VALUE);
    check_counters();
    check_idle_status();

    // Address bits 1:0 are ignored and unused bits read 0
    reg_write(A_CTRL + 12'd2, 32'hFFFF_FFFC);
    reg_expect(A_CTRL + 12'd1, 32'h0000_7F00);
    reg_expect(A_CTRL + 12'd3, 32'h0000_7F00);
    reg_write(A_CTRL, CTRL_RESET);
    reg_write(A_WEIGHT + 12'd7, 32'hFFFF_FF5A);
    reg_expect(A_WEIGHT + 12'd4, 32'h0000_005A);
    reg_write(A_ERRORS + 12'd1, 32'd0);
    for (int i = 0; i < 8; i++) begin
      data = random32();
      reg_write(A_THRESHOLD + 12'(4 * (i % 7)), data);
      reg_check(A_THRESHOLD + 12'(4 * (i % 7)));
      reg_write(A_SEGMENT + 12'(4 * i), random32());
      reg_check(A_SEGMENT + 12'(4 * i));
    end
    settle_base(random32());
    reg_check(A_BASE);
    reg_check(A_FULLNESS);

    // Rate-table commands that must be refused
    for (int j = 0; j < 8; j++) reg_write(A_RT_DATA + 12'(4 * j), random32());
    saved = m_rt_cmd;
    reg_write(A_RT_CMD, 32'h0001_0005);
    reg_write(A_RT_CMD, 32'h0000_0105);
    for (int j = 0; j < 8; j++) reg_check(A_RT_DATA + 12'(4 * j));
    reg_expect(A_RT_CMD, saved);
    stall_engines(2'b01);
    reg_write(A_RT_CMD, 32'h0001_0107);
    reg_write(A_RT_CMD, 32'h0000_0107);
    reg_write(A_RT_CMD, 32'h0000_0007);
    for (int j = 0; j < 8; j++) reg_check(A_RT_DATA + 12'(4 * j));
    stall_engines(2'b11);
    reg_write(A_RT_CMD, 32'h0001_0205);
    reg_write(A_RT_CMD, 32'h0000_0305);
    reg_write(A_RT_CMD, 32'h0001_0306);
    reg_check(A_RT_CMD);
    for (int j = 0; j < 8; j++) reg_check(A_RT_DATA + 12'(4 * j));
    rate_row_check(0, 5);
    rate_row_check(1, 6);
    rate_row_check(1, 5);
    unstall_engines();
    note("refused rate-table commands checked");

    // Refused writes left the tables alone, as traffic shows
    for (int i = 0; i < 40; i++) push_random_group(0, 5);
    drain(3000);
    check_counters();
    reg_write(A_ERRORS, 32'd3);
    reg_expect(A_ERRORS, 32'd0);
    check_idle_status();

    // Access the registers in test mode, where the reset ports bypass their
    // synchronizers and must leave the bridge out of reset
    scan_mode = 1'b1;
    repeat (4) @(posedge clk);
    reg_expect(A_ID, 32'h4754_5202);
    reg_expect(A_ERRORS, 32'd0);
    scan_mode = 1'b0;
    repeat (4) @(posedge clk);
    note("register access in test mode checked");
  endtask

  // ------------------------------------------------------------------
  // test=core_reset

  // rst_n that falls lead edges before beat b of a group, with the source not reset
  task automatic input_beat_reset(input int beat, input int lead);
    int unsigned start;
    start = cycle + 10;
    push_group(random_header(0), random_levels(), random_levels(), start, 8);
    wait_edge(start + 8 * beat - lead);
    rst_n = 1'b0;
    resets_applied++;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_up();
    push_random_group(0, 0);
    drain(1000);
    check_counters();
    if (m_groups_out == 0) fail($sformatf("no group came out after a reset in beat %0d", beat));
  endtask

  // rst_n while the output holds beat b of a result, with the sink not reset
  task automatic output_beat_reset(input int beat);
    int waited;
    sink_mode = 3;
    sink_budget = beat;
    push_random_group(0, 0);
    waited = 0;
    while (!(out_valid && out_index == beat && expected_q.size() > 0) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(random_range(1, 4));
    pulse_core_reset(8);
    sink_mode = 0;
    wait_core_up();
    push_random_group(0, 0);
    drain(1000);
    check_counters();
    if (m_groups_out != 1) fail($sformatf("%0d results after a reset in output beat %0d, expected 1", m_groups_out, beat));
  endtask

  // rst_n in apb_clk cycle k of a transfer to WEIGHT[3]
  task automatic apb_cycle_reset(input bit write, input int k, input bit long_reset);
    logic [31:0] data;
    logic error;
    logic [31:0] after;
    logic after_error;
    reg_write(A_WEIGHT + 12'd12, 32'h0000_005A);
    data = 0;
    fork
      begin
        if (write) raw_write(A_WEIGHT + 12'd12, 32'h0000_0077, error);
        else raw_read(A_WEIGHT + 12'd12, data, error);
      end
      begin
        repeat (k + 1) @(posedge apb_clk);
        #(apb_period_ns * 0.3);
        rst_n = 1'b0;
        resets_applied++;
        repeat (8) @(posedge clk);
        if (long_reset) begin
          while (apb_in_flight) @(posedge clk);
          repeat (8) @(posedge clk);
        end
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    wait_core_up();
    raw_read(A_WEIGHT + 12'd12, after, after_error);
    if (after_error !== 1'b0) fail("WEIGHT[3] read after rst_n ended with pslverr");
    if (!write) begin
      if (error === 1'b0 && !(data === 32'h5A || (!long_reset && data === WEIGHT_RESET))) begin
        fail($sformatf("read cut by rst_n in apb_clk cycle %0d ended OKAY with %h", k, data));
      end
      if (after !== WEIGHT_RESET) fail($sformatf("WEIGHT[3] is %h after rst_n", after));
    end else if (long_reset && after !== WEIGHT_RESET) begin
      fail($sformatf("WEIGHT[3] is %h after a write cut by a long rst_n in apb_clk cycle %0d", after, k));
    end else if (!long_reset && after !== WEIGHT_RESET && !(after === 32'h77 && error === 1'b0)) begin
      fail($sformatf("WEIGHT[3] is %h after a write cut by rst_n in apb_clk cycle %0d", after, k));
    end
    m_weights[3] = after[7:0];
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic error;
    load_rate_tables(4'hF, 0);
    random_weights(40, 140);
    random_lambda_table(32'h0001_0000);
    settle_base(32'h0000_4000);
    header_junk = 1;
    idle_junk = 1;

    // Minimum-length rst_n in mid-traffic
    for (int i = 0; i < 3; i++) begin
      src_mode = 1;
      src_percent = 80;
      sink_mode = 1;
      sink_percent = 70;
      word_mode = 2;
      word_percent = 3;
      fork
        feed_groups(60, 0, "mid-traffic reset");
        begin
          wait_cycles(random_range(150, 300));

          // Stop words near the edges of the reset, where taking them is optional
          word_mode = 0;
          wait_cycles(2);
          pulse_core_reset(8);
          note($sformatf("rst_n pulsed for 8 cycles at cycle %0d", cycle));
          wait_cycles(5);
          word_mode = 2;
        end
      join
      drain(3000);
      word_mode = 0;
      wait_cycles(10);
      check_counters();
    end
    sink_mode = 0;
    src_mode = 0;

    // rst_n at each beat of a group on the input side
    for (int beat = 0; beat < 3; beat++) begin
      for (int lead = 1; lead <= 6; lead++) input_beat_reset(beat, lead);
    end
    note("rst_n in each input beat checked");

    // rst_n at each beat of a result on the output side
    for (int beat = 0; beat < 3; beat++) output_beat_reset(beat);
    note("rst_n in each output beat checked");

    // rst_n in each apb_clk cycle of a read and a write
    for (int k = 0; k < 8; k++) begin
      apb_cycle_reset(0, k, 1);
      apb_cycle_reset(1, k, 1);
      apb_cycle_reset(0, k, 0);
      apb_cycle_reset(1, k, 0);
    end
    note("rst_n in each apb_clk cycle of a transfer checked");

    // Set every register away from its reset value
    for (int i = 1; i < 8; i++) reg_write(A_THRESHOLD + 12'(4 * (i - 1)), 32'(i * 5000));
    for (int i = 0; i < 8; i++) reg_write(A_SEGMENT + 12'(4 * i), {16'd100, 16'(500 + 100 * i)});
    for (int i = 0; i < 8; i++) reg_write(A_WEIGHT + 12'(4 * i), 32'(70 + i));
    push_beat(1'b0, random_levels(), 0);
    push_group(make_header(1, 55, 20, 0), random_levels(), random_levels(), 0, 0);
    push_group(make_header(2, 20, 24, 1), random_levels(), random_levels(), 0, 0);
    drain(1000);
    stall_engines(2'b10);
    reg_write(A_CTRL, 32'h0000_0702);
    reg_write(A_RT_CMD, 32'h0000_0103);
    settle_base(32'd12345);
    reg_check(A_BASE);
    reg_check(A_ERRORS);
    check_counters();

    // rst_n from an idle, gated state, with words dropped during it
    wait_cycles(300);
    word_low = 0;
    word_high = 32'hFFFF_FFFF;
    fork
      pulse_core_reset(8);
      begin
        wait (rst_n == 1'b0);
        word_mode = 1;
        wait_cycles(5);
        word_mode = 0;
      end
    join
    wait_core_up();
    wait_cycles(10);
    check_reset_values();
    note("every register back at its reset value after rst_n from idle");

    // RAM contents survive rst_n
    stall_engines(2'b11);
    for (int i = 0; i < 4; i++) begin
      rate_row_check(0, random_range(0, 63));
      rate_row_check(1, random_range(0, 63));
    end
    unstall_engines();

    // A beat, a word and an APB access in the first cycle after rst_n
    for (int round = 0; round < 2; round++) begin
      int unsigned fall_edge;
      logic [31:0] written;
      @(posedge clk);
      #(period_ns * 0.3);
      fall_edge = cycle;
      rst_n = 1'b0;
      resets_applied++;
      push_group(random_header(0), random_levels(), random_levels(), fall_edge + 5, 0);
      for (int i = 1; i <= 3; i++) push_word(32'h1111_0000 + i, fall_edge + 8 + i);
      push_word(32'h2222_0004, fall_edge + 12);
      repeat (8) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      written = (round == 0) ? 32'h99 : 32'h66;
      if (round == 0) begin
        raw_write(A_WEIGHT + 12'd20, written, error);
        if (error === 1'b0) m_weights[5] = written[7:0];
      end else begin
        raw_read(A_WEIGHT + 12'd20, data, error);
        if (error === 1'b0 && data !== WEIGHT_RESET) fail($sformatf("read in the first cycle after rst_n gave %h", data));
      end
      note($sformatf("%0s in the first cycle after rst_n ended with pslverr %0d", (round == 0) ? "write" : "read", error));
      if (last_header_cycle < fall_edge + 11 || last_header_cycle > fall_edge + 12) begin
        fail($sformatf("header waiting at the end of rst_n taken in cycle %0d after it", last_header_cycle - fall_edge - 8));
      end
      wait_cycles(10);
      reg_expect(A_FULLNESS, 32'h2222_0004);
      reg_expect(A_WEIGHT + 12'd20, {24'd0, m_weights[5]});
      drain(1000);
      check_counters();
    end
    note("beat, word and APB access after rst_n checked");
  endtask

  // ------------------------------------------------------------------
  // test=apb_reset

  // apb_rst_n in apb_clk cycle k/2 of a transfer to RT_DATA[2], which traffic does not read
  task automatic apb_cut_transfer(input int k);
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    value = random32();
    fork
      begin
        if (k % 2 == 0) raw_read(A_RT_DATA + 12'd8, data, error);
        else raw_write(A_RT_DATA + 12'd8, value, error);
      end
      begin
        repeat (k / 2 + 1) @(posedge apb_clk);
        #(apb_period_ns * 0.3);
        apb_rst_n = 1'b0;
        resets_applied++;
        repeat (4) @(posedge apb_clk);
        #(apb_period_ns * 0.3);
        apb_rst_n = 1'b1;
      end
    join
    if (error !== 1'b0) fail($sformatf("transfer cut by apb_rst_n in apb_clk cycle %0d ended with pslverr", k / 2));
    if (k % 2 == 0 && data !== m_rt_data[2]) begin
      fail($sformatf("read cut by apb_rst_n in apb_clk cycle %0d gave %h, expected %h", k / 2, data, m_rt_data[2]));
    end
    if (k % 2 == 1) m_rt_data[2] = value;
    wait_apb_up();
    reg_check(A_RT_DATA + 12'd8);
  endtask

  task automatic check_registers();
    reg_check(A_ID);
    reg_check(A_CTRL);
    for (int i = 1; i < 8; i++) reg_check(A_THRESHOLD + 12'(4 * (i - 1)));
    for (int i = 0; i < 8; i++) reg_check(A_SEGMENT + 12'(4 * i));
    for (int i = 0; i < 8; i++) reg_check(A_WEIGHT + 12'(4 * i));
    for (int i = 0; i < 8; i++) reg_check(A_RT_DATA + 12'(4 * i));
    reg_check(A_RT_CMD);
  endtask

  // Cut random traffic and APB reads by apb_rst_n (0), rst_n (1) or both (2)
  task automatic random_cut(input int kind);
    logic [31:0] data;
    logic error;
    int index;
    bit running;
    running = 1;
    src_mode = 1;
    src_percent = 70;
    sink_mode = 1;
    sink_percent = 60;
    fork
      feed_groups(random_range(20, 40), 0, "random cut");
      begin
        while (running) begin
          index = random_range(0, 7);
          raw_read(A_WEIGHT + 12'(4 * index), data, error);
          if (kind == 0 && (error !== 1'b0 || data !== {24'd0, m_weights[index]})) begin
            fail($sformatf("WEIGHT[%0d] read around apb_rst_n gave %h, pslverr %0d", index, data, error));
          end
        end
      end
      begin
        wait_cycles(random_range(40, 300));
        #(period_ns * real'(random_range(0, 99)) / 100.0);
        if (kind != 1) begin
          apb_rst_n = 1'b0;
          resets_applied++;
        end
        if (kind != 0) begin
          rst_n = 1'b0;
          resets_applied++;
        end
        repeat (8) @(posedge clk);
        if (kind != 0) begin
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
        if (kind != 1) begin
          repeat (4) @(posedge apb_clk);
          #(apb_period_ns * 0.3);
          apb_rst_n = 1'b1;
        end
        wait_core_up();
        wait_apb_up();
        running = 0;
      end
    join
    sink_mode = 0;
    drain(3000);
    check_registers();
    check_counters();
    note($sformatf("random cut by %0s checked", (kind == 0) ? "apb_rst_n" : (kind == 1) ? "rst_n" : "both resets"));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    bit feeding;
    load_rate_tables(4'h3, 0);
    random_weights(40, 140);
    header_junk = 1;
    idle_junk = 1;
    apb_junk = 1;
    apb_back_to_back = 1;

    // Minimum-length apb_rst_n in each apb_clk cycle of a transfer, with traffic running
    src_mode = 1;
    src_percent = 50;
    sink_mode = 1;
    sink_percent = 80;
    feeding = 1;
    fork
      begin
        feed_groups(120, 0, "apb_rst_n with traffic");
        feeding = 0;
      end
      begin
        for (int k = 0; k < 16; k++) apb_cut_transfer(k);
        pulse_apb_reset(4);
        wait_apb_up();
        for (int i = 0; i < 6; i++) reg_check(A_WEIGHT + 12'(4 * i));
      end
    join
    sink_mode = 0;
    drain(3000);
    check_counters();
    note("apb_rst_n in each apb_clk cycle of a transfer checked, traffic unaffected");

    // An APB access in the first cycle after apb_rst_n
    for (int round = 0; round < 4; round++) begin
      pulse_apb_reset(4);
      if (round % 2 == 0) reg_check(A_WEIGHT + 12'd4);
      else reg_write(A_WEIGHT + 12'd4, 32'(random_range(0, 255)));
      reg_check(A_WEIGHT + 12'd4);
    end

    // A transfer held on the bus through apb_rst_n
    fork
      reg_check(A_CTRL);
      begin
        @(posedge apb_clk);
        #(apb_period_ns * 0.1);
        apb_rst_n = 1'b0;
        repeat (6) @(posedge apb_clk);
        #(apb_period_ns * 0.3);
        apb_rst_n = 1'b1;
      end
    join
    note("APB accesses around apb_rst_n checked");

    // Both resets together, released in either order
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          apb_rst_n = 1'b0;
          resets_applied += 2;
          repeat ((round == 0) ? 8 : 48) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
        begin
          wait (apb_rst_n == 1'b0);
          repeat (4) @(posedge apb_clk);
          #(apb_period_ns * 0.3);
          apb_rst_n = 1'b1;
        end
      join
      wait_core_up();
      wait_apb_up();
      check_reset_values();
      for (int i = 0; i < 10; i++) push_random_group(0, 0);
      drain(1000);
      check_counters();
    end
    note("both resets together checked");

    // Resets from a random start state
    for (int round = 0; round < 6; round++) random_cut(round % 3);
  endtask

  // ------------------------------------------------------------------
  // test=quarter and test=idle

  task automatic test_quarter();
    int total;
    int unsigned start;
    total = 320;
    void'($value$plusargs("groups=%d", total));
    random_lambda_table(32'h0010_0000);
    random_weights(40, 160);
    load_rate_tables(4'hF, 0);
    settle_base(32'h0008_0000);
    header_junk = 1;
    idle_junk = 0;
    src_mode = 0;
    sink_mode = 0;
    check_latency = 1;
    note($sformatf("one group every 32 cycles, %0d groups", total));
    start = cycle + 8;
    steady_start = $realtime + 8 * period_ns;
    for (int i = 0; i < total; i++) begin
      while (src_q.size() >= 6) @(posedge clk);
      push_random_group(start + 32 * i, 0);
      if ((i + 1) % 100 == 0) note($sformatf("%0d groups sent, %0d checked", i + 1, groups_checked));
    end
    wait_edge(start + 32 * total);
    steady_end = $realtime;
    drain(2000);
    $display("FIGURE quarter_start_ns %0.1f", steady_start);
    $display("FIGURE quarter_end_ns %0.1f", steady_end);
    check_counters();
    check_idle_status();
    note($sformatf("longest latency %0d cycles", max_latency));
  endtask

  task automatic test_idle();
    int length;
    length = 12000;
    void'($value$plusargs("cycles=%d", length));
    load_rate_tables(4'h1, 0);
    header_junk = 1;
    idle_junk = 0;
    src_mode = 0;
    sink_mode = 0;
    check_latency = 1;
    for (int i = 0; i < 24; i++) push_random_group(0, 0);
    drain(2000);
    check_counters();
    check_idle_status();

    // Hold everything still and watch the ports
    note($sformatf("idle for %0d cycles", length));
    steady_start = $realtime;
    for (int part = 0; part < 4; part++) begin
      int unsigned since;
      since = cycle;
      wait_cycles(length / 4);
      if (last_input_cycle >= since || last_output_cycle >= since) fail("a transfer happened while idle");
      check_idle_status();
    end
    steady_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", steady_start);
    $display("FIGURE idle_end_ns %0.1f", steady_end);
    if (in_ready !== 1'b1) fail("in_ready is low while idle");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // test=replay

  function automatic bit file_readable(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic test_replay();
    int count;
    int model_mismatches;
    logic [7:0][31:0] segments;
    logic [7:0][31:0] thresholds;
    logic [127:0] header;
    logic [383:0] expected;
    logic [15:0][255:0] rows;
    longint lambda;
    int engine;
    string names [5];
    names = '{"tests/cases/groups.hex", "tests/cases/rate_table_e0.hex", "tests/cases/rate_table_e1.hex",
              "tests/cases/weights.hex", "tests/cases/base.hex"};
    foreach (names[i]) begin
      if (!file_readable(names[i])) begin
        fail($sformatf("replay vectors missing: %0s", names[i]));
        return;
      end
    end
    $readmemh("tests/cases/groups.hex", case_words);
    $readmemh("tests/cases/rate_table_e0.hex", case_rates0);
    $readmemh("tests/cases/rate_table_e1.hex", case_rates1);
    $readmemh("tests/cases/weights.hex", case_weights);
    $readmemh("tests/cases/base.hex", case_base);
    count = int'(case_words[0]);
    if (^case_words[0] === 1'bx || count <= 0 || 6 * count + 1 > $size(case_words)) begin
      fail($sformatf("replay: bad group count %h", case_words[0]));
      return;
    end
    note($sformatf("replaying %0d groups", count));

    // Load the tables, weights and base from the vectors
    stall_engines(2'b11);
    for (int row = 0; row < 64; row++) begin
      rate_row_write(0, row, case_rates0[row]);
      rate_row_write(1, row, case_rates1[row]);
    end
    unstall_engines();
    ctx_mask = 4'hF;
    for (int i = 0; i < 8; i++) reg_write(A_WEIGHT + 12'(4 * i), case_weights[i]);
    thresholds = m_thresholds;
    for (int i = 0; i < 8; i++) segments[i] = {16'd0, case_base[0][15:0]};
    program_lambda(thresholds, segments);
    settle_base(32'd0);
    reg_expect(A_BASE, {16'd0, case_base[0][15:0]});

    // Send every group and compare each beat with the file
    header_junk = 0;
    idle_junk = 0;
    src_mode = 0;
    sink_mode = 0;
    compare_file = 1;
    model_mismatches = 0;
    for (int g = 0; g < count; g++) begin
      header = case_words[1 + 6 * g];
      engine = g % ENGINES;
      for (int pos = 0; pos < 16; pos++) rows[pos] = rate_rows[engine][16 * int'(header[25:24]) + pos];
      lambda = lambda_inverse(longint'(case_base[0][15:0]), longint'(case_weights[header[2:0]][7:0]),
                              clamp_qp(int'(header[21:16])));
      expected = {case_words[6 + 6 * g], case_words[5 + 6 * g], case_words[4 + 6 * g]};
      if (requantize(header, case_words[2 + 6 * g], case_words[3 + 6 * g], lambda, rows) !== expected) begin
        model_mismatches++;
        if (model_mismatches <= 5) fail($sformatf("replay group %0d: the testbench model and the vectors disagree", g));
      end
      while (src_q.size() >= 6) @(posedge clk);
      file_q.push_back(expected);
      push_group(header, case_words[2 + 6 * g], case_words[3 + 6 * g], 0, 0);
      if ((g + 1) % 200 == 0) note($sformatf("%0d of %0d groups sent, %0d checked", g + 1, count, groups_checked));
    end
    drain(4000);
    compare_file = 0;
    check_counters();
    if (model_mismatches > 0) fail($sformatf("replay: %0d groups where the testbench model and the vectors disagree", model_mismatches));
  endtask

  // ------------------------------------------------------------------
  // test=mix

  task automatic test_mix();
    int total;
    bit feeding;
    logic [31:0] data;
    total = 400;
    void'($value$plusargs("groups=%d", total));
    load_rate_tables(4'hF, 1);
    random_weights(0, 255);
    random_lambda_table(32'h0004_0000);
    settle_base(32'h0002_0000);
    header_junk = 1;
    idle_junk = 1;
    apb_junk = 1;
    apb_back_to_back = 1;
    check_latency = 0;
    feeding = 1;
    fork
      begin
        for (int i = 0; i < total; i++) begin
          while (src_q.size() >= 6) @(posedge clk);
          if (chance(3)) push_beat(chance(50), random_levels(), 0);
          push_random_group(0, 10);
          if ((i + 1) % 100 == 0) note($sformatf("%0d of %0d groups sent, %0d checked", i + 1, total, groups_checked));
        end
        feeding = 0;
      end
      begin
        while (feeding) begin
          src_mode = chance(30) ? 0 : 1;
          src_percent = random_range(20, 95);
          sink_mode = chance(30) ? 0 : 1;
          sink_percent = random_range(10, 95);
          word_mode = 2;
          word_percent = random_range(0, 5);
          wait_cycles(random_range(50, 300));
        end
      end
      begin
        while (feeding) begin
          case (random_range(0, 5))
            0: reg_write(A_CTRL, (m_ctrl & ~32'h7F00) | (32'(random_range(1, 8)) << 8));
            1: reg_write(A_CTRL, (m_ctrl & ~32'h7F00) | 32'h0000_4000);
            2: begin
              stall_engines(2'b11);
              stall_hold = 1;
              wait_cycles(random_range(10, 100));
              stall_hold = 0;
              unstall_engines();
            end
            3: reg_check(A_GROUPS_OUT);
            4: reg_check(A_STATUS);
            default: reg_check(A_ERRORS);
          endcase
          wait_cycles(random_range(20, 200));
        end
      end
    join
    word_mode = 0;
    sink_mode = 0;
    src_mode = 0;
    reg_write(A_CTRL, CTRL_RESET);
    drain(6000);
    check_counters();
    check_idle_status();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    // Drive every input before the first edge
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    fullness_valid = 1'b0;
    fullness_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Clear the testbench state, which gate-level runs start at random
    error_count = 0;
    groups_checked = 0;
    beats_checked = 0;
    apb_transfers = 0;
    apb_errors_seen = 0;
    resets_applied = 0;
    max_latency = 0;
    check_latency = 0;
    record_beat0 = 0;
    beat0_cycles.delete();
    cycle = 0;
    fall_edges = 0;
    rise_edges = 0;
    first_reset_done = 0;
    last_input_cycle = 0;
    last_output_cycle = 0;
    last_header_cycle = 0;
    core_resets_seen = 0;
    idle_cycles_checked = 0;
    no_group_cycles_checked = 0;
    commands_checked = 0;
    last_word_cycle = 0;
    last_apb_cycle = 0;
    gate_samples_seen = 0;
    gates_open_seen = 0;
    ram_samples_seen = 0;
    rams_enabled_seen = 0;
    command_pending = 0;
    command_unsettled = 0;
    command_ram_cycles = 0;
    apb_fall_edges = 0;
    apb_rise_edges = 0;
    apb_resets_seen = 0;
    apb_access_fewest = 1000000;
    apb_access_most = 0;
    apb_checks = 0;
    apb_pready_last = 0;
    apb_back_to_back = 0;
    apb_junk = 0;
    apb_done_time = -1.0;
    steady_start = 0.0;
    steady_end = 0.0;
    apb_in_flight = 0;
    src_q.delete();
    src_busy = 0;
    src_mode = 0;
    src_percent = 100;
    idle_junk = 0;
    header_junk = 0;
    sink_mode = 2;
    sink_percent = 100;
    sink_budget = 0;
    word_q.delete();
    word_mode = 0;
    word_percent = 0;
    word_low = 0;
    word_high = 32'h000F_FFFF;
    hold_armed = 0;
    hold_first = 0;
    hold_data = '0;
    ctrl_busy = 0;
    weight_busy = 0;
    table_busy = 0;
    table_busy_start = 0;
    stall_hold = 0;
    ctx_mask = 4'h0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int row = 0; row < 64; row++) begin
        rate_rows[engine][row] = '0;
        rate_loaded[engine][row] = 0;
      end
    end
    in_state = 0;
    pending_header = '0;
    pending_beat1 = '0;
    pending_cycle = 0;
    pending_engine = 0;
    pending_lambda = 0;
    admitted = 0;
    sequence_count = 0;
    expected_q.delete();
    out_index = 0;
    compare_file = 0;
    file_q.delete();
    word_log.delete();
    table_log.delete();
    choices.delete();
    model_core_reset();
    core_resets_seen = 0;

    // Read the run's options
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    probes = $test$plusargs("probes");
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus = new({32'h9E37_79B9, seed} ^ 64'h5DEE_CE66_D1CE_4E5B);

    // The APB clock is 10 ns in the power runs and drifts against clk in the others
    case (test_name)
      "core_reset", "apb_reset", "mix", "errors": apb_period_ns = 9.973;
      default: apb_period_ns = 10.0;
    endcase
    apb_phase_ns = 2.93;
    case (test_name)
      "workload": watchdog_cycles = 200000;
      "backpressure", "tables", "core_reset", "apb_reset", "replay", "mix": watchdog_cycles = 400000;
      default: watchdog_cycles = 150000;
    endcase
    note($sformatf("seed %0d, clk %0.3f ns, apb_clk %0.3f ns", seed, period_ns, apb_period_ns));

    // Start the clocks
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
      end
      begin
        #(real'(watchdog_cycles) * period_ns);
        $display("tb %0s: watchdog expired after %0d clk cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Run the test
    start_block();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "quarter": test_quarter();
      "idle": test_idle();
      "replay": test_replay();
      "mix": test_mix();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase

    // Report
    wait_cycles(20);
    if (apb_access_most > 0) begin
      note($sformatf("APB handshakes took %0d to %0d access cycles", apb_access_fewest, apb_access_most));
    end
    note($sformatf("%0d groups checked, %0d beats, %0d APB transfers (%0d with pslverr), %0d resets, %0d clk cycles",
                   groups_checked, beats_checked, apb_transfers, apb_errors_seen, resets_applied, cycle));
    if (probes) begin
      note($sformatf("probes: %0d idle cycles, %0d cycles with no group held, %0d rate-table commands and %0d admission samples checked",
                     idle_cycles_checked, no_group_cycles_checked, commands_checked, trq_probe_pkg::admission_samples));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tb %0s: %0d failures", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
