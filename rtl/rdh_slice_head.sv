module rdh_slice_head (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                head_advance,

  input  logic                entry_valid,
  input  logic [1:0]          entry_kind,
  input  logic                entry_parity,
  input  logic [8:0]          entry_bin,
  input  logic [3:0]          entry_beam,
  input  logic [6:0]          entry_doppler,
  input  logic [15:0]         entry_magnitude,
  input  logic [11:0]         entry_sequence,
  input  logic [11:0]         entry_wait,
  output logic                pop,

  input  logic [1:0][7:0]     config_scale,
  input  logic [1:0]          config_no_candidates,
  input  logic [1:0][7:0]     scale_ratio,
  input  logic [1:0]          constants_ready,

  input  logic [8:0]          lookup_low,
  input  logic [8:0]          lookup_high,
  input  logic [7:0]          lookup_low_address,
  input  logic [7:0]          lookup_high_address,

  input  logic                decoder_last,
  input  logic                matcher_last,
  input  logic [7:0]          order_errors,
  input  logic [7:0]          overflow_errors,

  output logic                head_valid,
  output logic                head_first,
  output logic [1:0]          head_kind,
  output logic                head_parity,
  output logic [8:0]          head_bin,
  output logic [3:0]          head_beam,
  output logic [15:0]         head_velocity,
  output logic [7:0]          head_quotient,
  output logic [8:0]          head_low,
  output logic [8:0]          head_high,
  output logic [7:0]          head_low_address,
  output logic [7:0]          head_high_address,

  output logic                parity_x1,
  output logic [3:0]          beam_x2,
  output logic                parity_x3,
  output logic                slot_x5,
  output logic                first_x5,
  output logic                parity_x5,
  output logic [15:0]         velocity_x5,
  output logic                valid_x6,
  output logic                end_x6,
  output logic                parity_x6,
  output logic [8:0]          bin_x6,
  output logic [3:0]          beam_x6,
  output logic [15:0]         velocity_x6,
  output logic [15:0]         magnitude_x6,
  output logic [11:0]         sequence_x6,
  output logic [11:0]         wait_x6
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_PEAK = 2'd1;
  localparam logic [1:0] KIND_END = 2'd3;

  logic pipe_clk;
  logic head_clk;
  logic entry_clk;

  rdh_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  rdh_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rdh_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // head entry
  // a frame start with candidates stays at the head until the matcher's
  // constants for its set are written
  logic        start_wait;
  logic        head_last;
  logic [15:0] entry_velocity;
  logic [14:0] entry_rounded;
  logic [7:0]  entry_quotient;
  logic [15:0] head_magnitude;
  logic [11:0] head_sequence;
  logic [11:0] head_wait;

  assign start_wait = head_kind == KIND_START && !constants_ready[head_parity] && !config_no_candidates[head_parity];
  assign head_last = head_valid && !start_wait && (head_kind != KIND_PEAK || (decoder_last && matcher_last));
  assign pop = head_advance && entry_valid && (!head_valid || head_last);
  assign entry_velocity = 16'($signed(entry_doppler) * $signed({1'b0, config_scale[entry_parity]}));

  // q = round(d mu / 128), within one of v / So
  assign entry_rounded = 15'($signed(entry_doppler) * $signed({1'b0, scale_ratio[entry_parity]}) + 15'sd64);
  assign entry_quotient = 8'(entry_rounded >> 7);

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
    end else begin
      head_valid <= pop || (head_valid && !head_last);
      head_first <= pop;
    end
  end

  always_ff @(posedge entry_clk) begin
    head_kind <= entry_kind;
    head_parity <= entry_parity;
    head_bin <= entry_bin;
    head_beam <= entry_beam;
    head_velocity <= entry_velocity;
    head_quotient <= entry_quotient;
    head_magnitude <= entry_magnitude;
    head_sequence <= entry_sequence;
    head_wait <= entry_wait;
    head_low <= lookup_low;
    head_high <= lookup_high;
    head_low_address <= lookup_low_address;
    head_high_address <= lookup_high_address;
  end

  // slot pipeline
  // every cycle of a peak at the head sends one slot down the pipeline; a
  // frame end sends one slot that carries the frame's error counts
  logic              head_slot;
  logic [6:1]        stage_valid;
  logic [5:1]        stage_first;
  logic [6:1]        stage_last;
  logic [6:1]        stage_end;
  logic [6:1]        stage_parity;
  logic [6:1][8:0]   stage_bin;
  logic [6:1][3:0]   stage_beam;
  logic [6:1][15:0]  stage_velocity;
  logic [6:1][15:0]  stage_magnitude;
  logic [6:1][11:0]  stage_sequence;
  logic [6:1][11:0]  stage_wait;

  assign head_slot = head_valid && (head_kind == KIND_PEAK || head_kind == KIND_END);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], head_slot && head_advance};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_first <= {stage_first[4:1], head_first};
    stage_last <= {stage_last[5:1], head_last};
    stage_end <= {stage_end[5:1], head_kind == KIND_END};
    stage_parity <= {stage_parity[5:1], head_parity};
    stage_bin <= {stage_bin[5:1], head_bin};
    stage_beam <= {stage_beam[5:1], head_beam};
    stage_velocity <= {stage_velocity[5:1], head_velocity};
    stage_magnitude <= {stage_magnitude[5:1], head_magnitude};
    if (head_kind == KIND_END) begin
      stage_sequence <= {stage_sequence[5:1], 4'd0, order_errors};
      stage_wait <= {stage_wait[5:1], 4'd0, overflow_errors};
    end else begin
      stage_sequence <= {stage_sequence[5:1], head_sequence};
      stage_wait <= {stage_wait[5:1], head_wait};
    end
  end

  assign parity_x1 = stage_parity[1];
  assign beam_x2 = stage_beam[2];
  assign parity_x3 = stage_parity[3];
  assign slot_x5 = stage_valid[5] && !stage_end[5];
  assign first_x5 = stage_first[5];
  assign parity_x5 = stage_parity[5];
  assign velocity_x5 = stage_velocity[5];
  assign valid_x6 = stage_valid[6] && (stage_last[6] || stage_end[6]);
  assign end_x6 = stage_end[6];
  assign parity_x6 = stage_parity[6];
  assign bin_x6 = stage_bin[6];
  assign beam_x6 = stage_beam[6];
  assign velocity_x6 = stage_velocity[6];
  assign magnitude_x6 = stage_magnitude[6];
  assign sequence_x6 = stage_sequence[6];
  assign wait_x6 = stage_wait[6];

endmodule
