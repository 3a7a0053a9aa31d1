module rdh_stitcher (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              write,
  input  logic [42:0]       write_entry,
  output logic [15:0]       window_valid,
  output logic [15:0][42:0] window_entry
);

  logic window_clk;

  // every edge entry enters, dropped or kept; the window empties at each trailer
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      window_valid <= 16'd0;
    end else if (write) begin
      window_valid <= {window_valid[14:0], 1'b1};
    end
  end

  rdh_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_entry <= {window_entry[14:0], write_entry};
  end

endmodule
