// Trellis engine

module trq_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  output logic         fetch_ready,
  input  logic         group_load,
  input  logic [255:0] group_levels,
  input  logic [33:0]  group_header,
  input  logic [7:0]   group_seq,

  input  logic [7:0]   sent_seq,

  output logic         slot_release,

  output logic         result_valid,
  output logic [221:0] result_data,
  output logic [7:0]   result_seq,

  input  logic         rt_valid,
  input  logic         rt_write,
  input  logic [5:0]   rt_row,
  input  logic [255:0] rt_wdata,
  output logic         rt_done,
  output logic [255:0] rt_rdata,

  output logic         idle
);

  logic gated_clk;
  logic gate_enable_q;

  // Group register sets
  logic [1:0]   set_valid_q;
  logic [1:0]   set_valid_next;
  logic [255:0] set_levels_q [2];
  logic [33:0]  set_header_q [2];
  logic [7:0]   set_seq_q [2];
  logic         load_pointer_q;
  logic         issue_pointer_q;

  always_ff @(posedge clk) begin
    if (group_load) begin
      set_levels_q[load_pointer_q] <= group_levels;
      set_header_q[load_pointer_q] <= group_header;
      set_seq_q[load_pointer_q]    <= group_seq;
    end
  end

  // Issue one coefficient a cycle, position 15 down to 0
  logic             issuing_q;
  logic [3:0]       next_position_q;
  logic [7:0]       seq_distance;
  logic             group_start;
  logic             issue_fire;
  logic             group_end;
  logic             issue_pointer_next;
  logic [3:0]       next_position_next;

  assign seq_distance = set_seq_q[issue_pointer_q] - sent_seq;
  assign group_start  = !issuing_q && set_valid_q[issue_pointer_q] && (seq_distance < 8'd128);
  assign issue_fire   = issuing_q || group_start;
  assign group_end    = issue_fire && (next_position_q == 4'd0);

  assign issue_pointer_next = issue_pointer_q ^ group_end;
  assign next_position_next = issue_fire ? next_position_q - 4'd1 : next_position_q;

  always_comb begin
    set_valid_next = set_valid_q;
    if (group_end) begin
      set_valid_next[issue_pointer_q] = 1'b0;
    end
    if (group_load) begin
      set_valid_next[load_pointer_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid_q     <= 2'b00;
      load_pointer_q  <= 1'b0;
      issue_pointer_q <= 1'b0;
      issuing_q       <= 1'b0;
      next_position_q <= 4'd15;
    end else begin
      set_valid_q     <= set_valid_next;
      load_pointer_q  <= load_pointer_q ^ group_load;
      issue_pointer_q <= issue_pointer_next;
      next_position_q <= next_position_next;
      if (issue_fire) begin
        issuing_q <= !group_end;
      end
    end
  end

  // Select the next level and header a cycle ahead
  // A set loaded in this cycle is not in its registers yet, so its level and
  // header are taken straight from the load. The level for a fire and the
  // level for a hold are both selected ahead, and issue_fire, which arrives
  // late, only picks between them.
  logic        fire_pointer;
  logic [3:0]  fire_position;
  logic [15:0] fire_level;
  logic [15:0] hold_level;
  logic [15:0] issue_level_q;
  logic [33:0] issue_header_q;

  assign fire_pointer  = issue_pointer_q ^ (next_position_q == 4'd0);
  assign fire_position = next_position_q - 4'd1;

  assign fire_level = (group_load && (load_pointer_q == fire_pointer))
                    ? group_levels[16 * fire_position +: 16]
                    : set_levels_q[fire_pointer][16 * fire_position +: 16];
  assign hold_level = (group_load && (load_pointer_q == issue_pointer_q))
                    ? group_levels[16 * next_position_q +: 16]
                    : set_levels_q[issue_pointer_q][16 * next_position_q +: 16];

  always_ff @(posedge clk) begin
    issue_level_q <= issue_fire ? fire_level : hold_level;
  end

  always_ff @(posedge clk) begin
    if (group_load && (load_pointer_q == issue_pointer_next)) begin
      issue_header_q <= group_header;
    end else if (group_end) begin
      issue_header_q <= set_header_q[issue_pointer_next];
    end
  end

  // Front end
  logic [10:0] candidate_down;
  logic        candidate_negative;
  logic [27:0] distortion_zero;
  logic [27:0] distortion_even;
  logic [27:0] distortion_odd;

  trq_quantizer u_quantizer (
    .clk                (gated_clk),
    .rst                (rst),
    .issue_valid        (issue_fire),
    .issue_level        (issue_level_q),
    .issue_qo           (issue_header_q[8:3]),
    .issue_qt           (issue_header_q[14:9]),
    .issue_lambda_inv   (issue_header_q[33:18]),
    .candidate_down     (candidate_down),
    .candidate_negative (candidate_negative),
    .distortion_zero    (distortion_zero),
    .distortion_even    (distortion_even),
    .distortion_odd     (distortion_odd)
  );

  // Rate lookup
  logic             row_read;
  logic [5:0]       row_address;
  logic [255:0]     ram_read_data;
  logic             branch_valid;
  logic             branch_first;
  logic             branch_last;
  logic             branch_release;
  logic [3:0]       branch_position;
  logic [7:0][27:0] branch_metric;
  logic [7:0][12:0] branch_rate;
  logic [3:0]       branch_pick;
  logic [10:0]      branch_down;
  logic             branch_negative;
  logic             lookup_busy;

  trq_rate_lookup u_rate_lookup (
    .clk                (gated_clk),
    .rst                (rst),
    .issue_valid        (issue_fire),
    .issue_context      (issue_header_q[16:15]),
    .issue_position     (next_position_q),
    .candidate_down     (candidate_down),
    .candidate_negative (candidate_negative),
    .distortion_zero    (distortion_zero),
    .distortion_even    (distortion_even),
    .distortion_odd     (distortion_odd),
    .row_read           (row_read),
    .row_address        (row_address),
    .row_data           (ram_read_data[239:0]),
    .branch_valid       (branch_valid),
    .branch_first       (branch_first),
    .branch_last        (branch_last),
    .branch_release     (branch_release),
    .branch_position    (branch_position),
    .branch_metric      (branch_metric),
    .branch_rate        (branch_rate),
    .branch_pick        (branch_pick),
    .branch_down        (branch_down),
    .branch_negative    (branch_negative),
    .busy               (lookup_busy)
  );

  // Rate RAM, shared with the rate-table port while idle
  logic ram_enable;

  assign ram_enable = (rt_valid || row_read) && !rst && !scan_mode;

  trq_sram_64x256 u_rate_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (rt_valid && rt_write),
    .address      (rt_valid ? rt_row : row_address),
    .write_data   (rt_wdata),
    .read_data    (ram_read_data)
  );

  assign rt_rdata = ram_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_done <= 1'b0;
    end else begin
      rt_done <= rt_valid;
    end
  end

  // Trellis
  logic [3:0][27:0] path_cost;
  logic [3:0][19:0] rate_sum;
  logic             group_done;
  logic             survivor_bank;
  logic [639:0]     survivor;

  trq_trellis u_trellis (
    .clk             (gated_clk),
    .rst             (rst),
    .branch_valid    (branch_valid),
    .branch_first    (branch_first),
    .branch_last     (branch_last),
    .branch_position (branch_position),
    .branch_metric   (branch_metric),
    .branch_rate     (branch_rate),
    .branch_pick     (branch_pick),
    .branch_down     (branch_down),
    .branch_negative (branch_negative),
    .path_cost       (path_cost),
    .rate_sum        (rate_sum),
    .group_done      (group_done),
    .survivor_bank   (survivor_bank),
    .survivor        (survivor)
  );

  // Traceback
  logic [191:0] result_levels;
  logic [19:0]  result_bits;
  logic         traceback_busy;

  trq_traceback u_traceback (
    .clk           (gated_clk),
    .rst           (rst),
    .group_done    (group_done),
    .path_cost     (path_cost),
    .rate_sum      (rate_sum),
    .survivor_bank (survivor_bank),
    .survivor      (survivor),
    .result_valid  (result_valid),
    .result_levels (result_levels),
    .result_bits   (result_bits),
    .busy          (traceback_busy)
  );

  // Group fields for the result
  // The register set of a group is still held at its first ACS, which runs
  // twelve cycles after its first issue, because the set is freed only after
  // sixteen.
  logic [17:0] trellis_group_q;
  logic [17:0] result_group_q;

  always_ff @(posedge gated_clk) begin
    if (branch_first) begin
      trellis_group_q <= {issue_header_q[17], issue_header_q[14:9], issue_header_q[2:0], set_seq_q[issue_pointer_q]};
    end
    if (branch_last) begin
      result_group_q <= trellis_group_q;
    end
  end

  assign result_data  = {result_group_q[17:8], result_bits, result_levels};
  assign result_seq   = result_group_q[7:0];
  assign slot_release = branch_release;

  // Status and the coarse clock gate
  logic pipeline_busy;

  assign pipeline_busy = issue_fire || lookup_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ready <= 1'b0;
      idle        <= 1'b1;
    end else begin
      fetch_ready <= !(&set_valid_next);
      idle        <= !(|set_valid_next) && !pipeline_busy && !rt_valid;
    end
  end

  // Open the gate one cycle ahead of any work, and for the whole reset.
  always_ff @(posedge clk) begin
    gate_enable_q <= rst || group_load || (|set_valid_q) || pipeline_busy || traceback_busy;
  end

  trq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Check the feed and rate-table protocols
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(group_load && set_valid_q[load_pointer_q]))
        else $error("engine %0d: group loaded with both register sets full", ENGINE_ID);
      assert (!(rt_valid && !idle))
        else $error("engine %0d: rate-table access while busy", ENGINE_ID);
    end
  end

endmodule
