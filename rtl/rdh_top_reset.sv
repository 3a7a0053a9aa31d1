module rdh_top_reset (
  input  logic clk,
  input  logic pin_n,
  output logic synced_n,
  output logic reset
);

  logic [3:0] hold_count;

  rdh_sync u_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (synced_n)
  );

  // stretch to 16 cycles past the synchroniser so that credits in flight drain
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      hold_count <= 4'd0;
      reset <= 1'b1;
    end else if (hold_count != 4'd15) begin
      hold_count <= hold_count + 4'd1;
      reset <= 1'b1;
    end else begin
      reset <= 1'b0;
    end
  end

endmodule
