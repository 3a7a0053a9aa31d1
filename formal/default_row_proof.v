// Top of the default-row proof: the clock and the reset's hold, in plain
// Verilog, since they need the solver's own step (gclk). The core's other
// inputs are left open and become free in every step.
module default_row_proof;

  (* gclk *) reg formal_step;

  reg clk = 1'b0;
  reg [1:0] rising_edges = 2'd0;

  always @(posedge formal_step) begin
    clk <= !clk;
    if (!clk && rising_edges != 2'd2) begin
      rising_edges <= rising_edges + 2'd1;
    end
  end

  default_row_core u_core (
    .clk        (clk),
    .reset_hold (rising_edges != 2'd2)
  );

endmodule
