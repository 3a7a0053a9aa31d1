module rdh_stitcher #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   write,
  input  logic [42:0]            write_entry,
  output logic [DEPTH-1:0]       window_valid,
  output logic [DEPTH-1:0][42:0] window_entry
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         entry_clk;

  // every edge entry enters, dropped or kept, over the oldest; the window empties at each trailer
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      window_valid <= '0;
      write_pointer <= '0;
    end else if (write) begin
      window_valid <= {window_valid[DEPTH-2:0], 1'b1};
      write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
    end
  end

  // entries in place, so that each flop loads the shared write bus
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [42:0] entry;

    rdh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write && write_pointer == POINTER_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_entry;
    end

    assign window_entry[i] = entry;
  end

endmodule
