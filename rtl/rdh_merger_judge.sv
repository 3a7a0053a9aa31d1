module rdh_merger_judge #(
  parameter int DEPTH = 8
) (
  input  logic [6:0][DEPTH-1:0]       window_valid,
  input  logic [6:0][DEPTH-1:0][42:0] window_entries,
  input  logic [6:0]                  boundary,
  input  logic                        side,
  input  logic [3:0]                  bin,
  input  logic [3:0]                  beam,
  input  logic [17:0]                 velocity,
  input  logic [15:0]                 magnitude,
  input  logic [2:0]                  gate_range,
  input  logic [3:0]                  gate_beam,
  input  logic [14:0]                 gate_velocity,
  output logic [DEPTH-1:0]            hit
);

  logic [DEPTH-1:0]       other_valid;
  logic [DEPTH-1:0][42:0] other_entry;
  logic [DEPTH-1:0]       entry_hit;

  // one boundary is judged a cycle, so its window is selected before the compares
  always_comb begin
    other_valid = '0;
    other_entry = '0;
    for (int b = 0; b < 7; b++) begin
      if (boundary[b]) begin
        other_valid = other_valid | window_valid[b];
        other_entry = other_entry | window_entries[b];
      end
    end
  end

  // gate bounds of the judged entry, shared by all compares
  logic signed [4:0]  range_low;
  logic signed [4:0]  range_high;
  logic signed [5:0]  beam_low;
  logic signed [5:0]  beam_high;
  logic signed [18:0] velocity_low;
  logic signed [18:0] velocity_high;

  assign range_low = $signed({bin[3], bin}) - $signed({2'd0, gate_range});
  assign range_high = $signed({bin[3], bin}) + $signed({2'd0, gate_range});
  assign beam_low = $signed({2'd0, beam}) - $signed({2'd0, gate_beam});
  assign beam_high = $signed({2'd0, beam}) + $signed({2'd0, gate_beam});
  assign velocity_low = $signed({velocity[17], velocity}) - $signed({4'd0, gate_velocity});
  assign velocity_high = $signed({velocity[17], velocity}) + $signed({4'd0, gate_velocity});

  for (genvar i = 0; i < DEPTH; i++) begin : gen_compare
    logic signed [4:0]  entry_range;
    logic signed [5:0]  entry_beam;
    logic signed [18:0] entry_velocity;

    assign entry_range = $signed({other_entry[i][41], other_entry[i][41:38]});
    assign entry_beam = $signed({2'd0, other_entry[i][37:34]});
    assign entry_velocity = $signed({other_entry[i][33], other_entry[i][33:16]});

    assign entry_hit[i] = other_valid[i] && other_entry[i][42] != side
                          && entry_range >= range_low && entry_range <= range_high
                          && entry_beam >= beam_low && entry_beam <= beam_high
                          && entry_velocity >= velocity_low && entry_velocity <= velocity_high
                          && other_entry[i][15:0] >= magnitude;
  end

  assign hit = entry_hit;

endmodule
