module rdh_slice_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        slice_index,
  input  logic              in_credit,
  input  logic [1:0][2:0]   config_suppress_range,
  input  logic              upcoming_valid,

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
  input  logic              entry_kept,

  output logic              advance,
  output logic              head_advance,
  output logic              out_valid,
  output logic              out_kind,
  output logic [99:0]       out_data
);

  // output credits
  logic       credit_pulse;
  logic [3:0] credits;
  logic       send;

  logic       entry_valid_next;
  logic [3:0] credits_next;

  assign send = entry_valid && credits != 4'd0;
  assign advance = !entry_valid || credits != 4'd0;

  // the head stops one cycle before the pipeline is held, so that no
  // memory read is in flight behind a held stage and its read data is not
  // overwritten before it is used
  assign entry_valid_next = advance ? upcoming_valid : entry_valid;
  assign credits_next = credits + 4'(credit_pulse) - 4'(send);
  assign head_advance = advance && !(entry_valid_next && credits_next == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= 4'd4;
      out_valid <= 1'b0;
    end else begin
      credit_pulse <= in_credit;
      credits <= credits_next;
      out_valid <= send;
    end
  end

  // edge entries for the stitcher
  logic [2:0] range_gate;
  logic       lower_edge;
  logic       upper_edge;

  assign range_gate = config_suppress_range[entry_parity];
  assign lower_edge = slice_index != 3'd0 && entry_bin[5:0] < 6'(range_gate);
  assign upper_edge = slice_index != 3'd7 && {1'b0, entry_bin[5:0]} >= 7'd64 - 7'(range_gate);

  // output register
  logic        output_clk;
  logic [99:0] detection;
  logic [99:0] frame_end;

  assign detection = {
    entry_parity,
    upper_edge,
    lower_edge,
    entry_wait,
    entry_sequence,
    entry_beam,
    entry_bin,
    entry_kept,
    entry_resolved,
    entry_fold,
    entry_magnitude,
    entry_velocity,
    entry_azimuth,
    entry_range
  };

  assign frame_end = {entry_parity, 67'd0, entry_wait[7:0], entry_sequence[7:0], entry_magnitude};

  rdh_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_kind <= entry_end;
    out_data <= entry_end ? frame_end : detection;
  end

endmodule
