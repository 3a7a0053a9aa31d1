module rdh_cluster_suppressor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  input  logic [1:0][2:0]   config_suppress_range,
  input  logic [1:0][3:0]   config_suppress_beam,
  input  logic [1:0][14:0]  config_suppress_velocity,

  input  logic              entry_valid,
  input  logic              entry_end,
  input  logic              entry_parity,
  input  logic [8:0]        entry_bin,
  input  logic [3:0]        entry_beam,
  input  logic [15:0]       entry_magnitude,
  input  logic [11:0]       entry_sequence,
  input  logic [11:0]       entry_wait,
  input  logic [12:0]       entry_range,
  input  logic [7:0]        entry_azimuth,
  input  logic [17:0]       entry_velocity,
  input  logic [2:0]        entry_fold,
  input  logic              entry_resolved,

  output logic              upcoming_valid,
  output logic              result_valid,
  output logic              result_end,
  output logic              result_parity,
  output logic [8:0]        result_bin,
  output logic [3:0]        result_beam,
  output logic [15:0]       result_magnitude,
  output logic [11:0]       result_sequence,
  output logic [11:0]       result_wait,
  output logic [12:0]       result_range,
  output logic [7:0]        result_azimuth,
  output logic [17:0]       result_velocity,
  output logic [2:0]        result_fold,
  output logic              result_resolved,
  output logic              result_kept
);

  localparam int DEPTH = 16;

  logic pipe_clk;

  rdh_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // first stage
  logic        first_valid;
  logic        first_end;
  logic        first_parity;
  logic [8:0]  first_bin;
  logic [3:0]  first_beam;
  logic [15:0] first_magnitude;
  logic [11:0] first_sequence;
  logic [11:0] first_wait;
  logic [12:0] first_range;
  logic [7:0]  first_azimuth;
  logic [17:0] first_velocity;
  logic [2:0]  first_fold;
  logic        first_resolved;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= entry_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    first_end <= entry_end;
    first_parity <= entry_parity;
    first_bin <= entry_bin;
    first_beam <= entry_beam;
    first_magnitude <= entry_magnitude;
    first_sequence <= entry_sequence;
    first_wait <= entry_wait;
    first_range <= entry_range;
    first_azimuth <= entry_azimuth;
    first_velocity <= entry_velocity;
    first_fold <= entry_fold;
    first_resolved <= entry_resolved;
  end

  // gate bounds
  // each detection carries its values less the gates, so a later detection
  // D is within the gates of E when D - (E - H) lies in 0 to 2 H
  logic [2:0]  range_gate;
  logic [3:0]  beam_gate;
  logic [14:0] velocity_gate;
  logic [9:0]  first_bin_bound;
  logic [5:0]  first_beam_bound;
  logic [18:0] first_velocity_bound;

  assign range_gate = config_suppress_range[first_parity];
  assign beam_gate = config_suppress_beam[first_parity];
  assign velocity_gate = config_suppress_velocity[first_parity];
  assign first_bin_bound = {1'b0, first_bin} - 10'(range_gate);
  assign first_beam_bound = {2'b00, first_beam} - 6'(beam_gate);
  assign first_velocity_bound = 19'($signed(first_velocity)) - 19'(velocity_gate);

  function automatic logic in_gates(input logic [9:0] bin, input logic [9:0] bin_bound,
                                  input logic [5:0] beam, input logic [5:0] beam_bound,
                                  input logic [18:0] velocity, input logic [18:0] velocity_bound,
                                  input logic [2:0] range_limit, input logic [3:0] beam_limit,
                                  input logic [14:0] velocity_limit);
    logic [9:0]  bin_offset;
    logic [5:0]  beam_offset;
    logic [18:0] velocity_offset;
    bin_offset = bin - bin_bound;
    beam_offset = beam - beam_bound;
    velocity_offset = velocity - velocity_bound;
    return !bin_offset[9] && bin_offset <= {6'd0, range_limit, 1'b0}
           && !beam_offset[5] && beam_offset <= {1'b0, beam_limit, 1'b0}
           && !velocity_offset[18] && velocity_offset <= {3'd0, velocity_limit, 1'b0};
  endfunction

  // window
  logic [DEPTH-1:0]  window_valid;
  logic [9:0]        window_bin [DEPTH];
  logic [5:0]        window_beam [DEPTH];
  logic [18:0]       window_velocity [DEPTH];
  logic [15:0]       window_magnitude [DEPTH];

  // second stage
  logic        second_end;
  logic        second_parity;
  logic [8:0]  second_bin;
  logic [3:0]  second_beam;
  logic [15:0] second_magnitude;
  logic [11:0] second_sequence;
  logic [11:0] second_wait;
  logic [12:0] second_range;
  logic [7:0]  second_azimuth;
  logic [17:0] second_velocity;
  logic [2:0]  second_fold;
  logic        second_resolved;
  logic [9:0]  second_bin_bound;
  logic [5:0]  second_beam_bound;
  logic [18:0] second_velocity_bound;
  logic [DEPTH:0] second_hits;

  logic        ahead_detection;
  logic        ahead_end;
  logic [DEPTH:0] hits;

  assign ahead_detection = result_valid && !second_end;
  assign ahead_end = result_valid && second_end;

  // the detection one stage ahead is compared directly, and then takes the
  // place of the oldest window entry, which is one too many
  for (genvar index = 0; index < DEPTH; index++) begin : g_compare
    assign hits[index] = window_valid[index]
                         && !ahead_end
                         && !(ahead_detection && index == DEPTH - 1)
                         && window_magnitude[index] >= first_magnitude
                         && in_gates({1'b0, first_bin}, window_bin[index],
                                   {2'b00, first_beam}, window_beam[index],
                                   19'($signed(first_velocity)), window_velocity[index],
                                   range_gate, beam_gate, velocity_gate);
  end

  assign hits[DEPTH] = ahead_detection
                       && second_magnitude >= first_magnitude
                       && in_gates({1'b0, first_bin}, second_bin_bound,
                                 {2'b00, first_beam}, second_beam_bound,
                                 19'($signed(first_velocity)), second_velocity_bound,
                                 range_gate, beam_gate, velocity_gate);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= first_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    second_end <= first_end;
    second_parity <= first_parity;
    second_bin <= first_bin;
    second_beam <= first_beam;
    second_magnitude <= first_magnitude;
    second_sequence <= first_sequence;
    second_wait <= first_wait;
    second_range <= first_range;
    second_azimuth <= first_azimuth;
    second_velocity <= first_velocity;
    second_fold <= first_fold;
    second_resolved <= first_resolved;
    second_bin_bound <= first_bin_bound;
    second_beam_bound <= first_beam_bound;
    second_velocity_bound <= first_velocity_bound;
    second_hits <= hits;
  end

  // window write, every detection dropped or kept
  logic shift_clk;

  rdh_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (advance && ahead_detection),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (ahead_end) begin
      window_valid <= '0;
    end else if (ahead_detection) begin
      window_valid <= {window_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge shift_clk) begin
    window_bin[0] <= second_bin_bound;
    window_beam[0] <= second_beam_bound;
    window_velocity[0] <= second_velocity_bound;
    window_magnitude[0] <= second_magnitude;
    for (int index = 1; index < DEPTH; index++) begin
      window_bin[index] <= window_bin[index - 1];
      window_beam[index] <= window_beam[index - 1];
      window_velocity[index] <= window_velocity[index - 1];
      window_magnitude[index] <= window_magnitude[index - 1];
    end
  end

  assign upcoming_valid = first_valid;
  assign result_end = second_end;
  assign result_parity = second_parity;
  assign result_bin = second_bin;
  assign result_beam = second_beam;
  assign result_magnitude = second_magnitude;
  assign result_sequence = second_sequence;
  assign result_wait = second_wait;
  assign result_range = second_range;
  assign result_azimuth = second_azimuth;
  assign result_velocity = second_velocity;
  assign result_fold = second_fold;
  assign result_resolved = second_resolved;
  assign result_kept = second_hits == '0;

endmodule
