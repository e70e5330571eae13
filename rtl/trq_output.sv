// Group output

module trq_output #(
  parameter int ENGINES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  // engine results
  input  logic [ENGINES-1:0]   result_valid,
  input  logic [222*ENGINES-1:0] result_data,
  input  logic [8*ENGINES-1:0] result_seq,
  output logic [7:0]           sent_seq,

  // group output port
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_first,
  output logic [127:0]         out_data,

  // status and counter strobe
  output logic                 output_empty,
  output logic                 sent_strobe
);

  localparam logic [1:0] BEAT_LEVELS_LOW  = 2'd0;
  localparam logic [1:0] BEAT_SUMMARY     = 2'd2;

  function automatic logic [ENGINES-1:0] engine_select(input logic [1:0] engine);
    for (int index = 0; index < ENGINES; index++) begin
      engine_select[index] = engine == 2'(index);
    end
  endfunction

  function automatic logic [127:0] extend_levels(input logic [95:0] levels);
    for (int position = 0; position < 8; position++) begin
      extend_levels[16*position +: 16] = {{4{levels[12*position+11]}}, levels[12*position +: 12]};
    end
  endfunction

  // Result staging on the ungated clock, because a result can arrive while
  // the unit is otherwise idle.

  logic [ENGINES-1:0] stage_valid_q;
  logic [221:0]       stage_data_q [ENGINES];
  logic [7:0]         stage_seq_q  [ENGINES];
  logic [ENGINES-1:0] stage_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= (stage_valid_q & ~stage_written) | result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (result_valid[engine]) begin
        stage_data_q[engine] <= result_data[222*engine +: 222];
        stage_seq_q[engine] <= result_seq[8*engine +: 8];
      end
    end
  end

  // Coarse clock gate

  logic gate_enable_q;
  logic gated_clk;
  logic read_go;
  logic read_pending_q;
  logic out_valid_q;
  logic [127:0] written_q;

  always_ff @(posedge clk) begin
    gate_enable_q <= rst | (|stage_valid_q) | (|result_valid) | (|written_q) | read_pending_q | out_valid_q;
  end

  trq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Read in sequence order

  logic [7:0] next_seq_q;
  logic       read_bank;
  logic       result_taken;
  logic [1:0] out_beat_q;
  logic       out_transfer;

  assign read_bank = next_seq_q[0];
  assign out_transfer = out_valid_q & out_ready;

  // Read once beat 2 of the previous result is at the port. If it is still
  // there when the data arrives, the row is read again later, so out_ready
  // never reaches the read pointer or the RAM enables.
  assign read_go = ~rst & written_q[next_seq_q[6:0]] & ~read_pending_q & (~out_valid_q | (out_beat_q == BEAT_SUMMARY));
  assign result_taken = read_pending_q & ~out_valid_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      next_seq_q <= 8'd0;
    end else begin
      read_pending_q <= read_go;
      if (result_taken) begin
        next_seq_q <= next_seq_q + 8'd1;
      end
    end
  end

  // Bank writes, the read going first

  logic [1:0]         bank_write;
  logic [1:0]         bank_engine     [2];
  logic [5:0]         bank_write_row  [2];
  logic [255:0]       bank_write_data [2];
  logic [255:0]       bank_read_data  [2];
  logic [127:0]       written_set;

  always_comb begin
    stage_written = '0;
    written_set = '0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = 1'b0;
      bank_engine[bank] = 2'd0;
      bank_write_row[bank] = 6'd0;
      bank_write_data[bank] = 256'd0;
      for (int engine = ENGINES - 1; engine >= 0; engine--) begin
        if (stage_valid_q[engine] & (stage_seq_q[engine][0] == 1'(bank))) begin
          bank_write[bank] = 1'b1;
          bank_engine[bank] = 2'(engine);
          bank_write_row[bank] = stage_seq_q[engine][6:1];
          bank_write_data[bank] = {34'd0, stage_data_q[engine]};
        end
      end
      if (read_go & (read_bank == 1'(bank))) begin
        bank_write[bank] = 1'b0;
      end
      if (bank_write[bank]) begin
        stage_written = stage_written | engine_select(bank_engine[bank]);
        written_set[{bank_write_row[bank], 1'(bank)}] = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       read_this;
    logic       bank_enable;
    logic [5:0] bank_address;

    assign read_this = read_go & (read_bank == 1'(bank));
    assign bank_enable = ~rst & ~scan_mode & (read_this | bank_write[bank]);
    assign bank_address = read_this ? next_seq_q[6:1] : bank_write_row[bank];

    trq_sram_64x256 u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (bank_write[bank]),
      .address      (bank_address),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // Result occupancy by sequence number

  logic [127:0] written_clear;

  always_comb begin
    written_clear = '0;
    written_clear[next_seq_q[6:0]] = result_taken;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      written_q <= '0;
    end else begin
      written_q <= (written_q & ~written_clear) | written_set;
    end
  end

  // Beats

  // Bank rows use bits 221:0 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [125:0] hold_q;
  logic         out_first_q;
  logic [127:0] out_data_q;
  logic [7:0]   sent_seq_q;
  logic         sent_strobe_q;

  assign read_data = next_seq_q[0] ? bank_read_data[1] : bank_read_data[0];

  always_ff @(posedge gated_clk) begin
    if (result_taken) begin
      hold_q <= read_data[221:96];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_beat_q <= BEAT_LEVELS_LOW;
    end else if (result_taken) begin
      out_valid_q <= 1'b1;
      out_beat_q <= BEAT_LEVELS_LOW;
    end else if (out_transfer) begin
      out_valid_q <= out_beat_q != BEAT_SUMMARY;
      out_beat_q <= (out_beat_q == BEAT_SUMMARY) ? BEAT_LEVELS_LOW : out_beat_q + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_first_q <= 1'b0;
    end else if (result_taken) begin
      out_first_q <= 1'b1;
      out_data_q <= extend_levels(read_data[95:0]);
    end else if (out_transfer) begin
      out_first_q <= 1'b0;
      if (out_beat_q == BEAT_LEVELS_LOW) begin
        out_data_q <= extend_levels(hold_q[95:0]);
      end else begin
        out_data_q <= {79'd0, hold_q[125], 2'd0, hold_q[124:119], 5'd0, hold_q[118:116], 12'd0, hold_q[115:96]};
      end
    end
  end

  // Results sent

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sent_seq_q <= 8'd0;
      sent_strobe_q <= 1'b0;
    end else begin
      sent_strobe_q <= out_transfer & (out_beat_q == BEAT_SUMMARY);
      if (out_transfer & (out_beat_q == BEAT_SUMMARY)) begin
        sent_seq_q <= sent_seq_q + 8'd1;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_data = out_data_q;
  assign sent_seq = sent_seq_q;
  assign sent_strobe = sent_strobe_q;
  assign output_empty = ~(|written_q) & ~(|stage_valid_q) & ~read_pending_q & ~out_valid_q;

endmodule
