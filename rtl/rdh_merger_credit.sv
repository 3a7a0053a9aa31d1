module rdh_merger_credit #(
  parameter int EARLY = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic arrival,
  input  logic dequeue,
  output logic credit
);

  // an output credit goes back as soon as its entry arrives, while no more than EARLY
  // returned credits wait for their entries to leave, so the head queue needs 4 + EARLY entries.
  // A dequeue in the same cycle already frees its place, so that the loop runs at one entry a cycle.
  logic [2:0]        owed;
  logic [2:0]        owed_arrived;
  logic signed [3:0] balance;
  logic              give;

  assign owed_arrived = owed + {2'd0, arrival};
  assign give = owed_arrived != 3'd0 && balance < 4'(EARLY) + $signed({3'd0, dequeue});

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 3'd0;
      balance <= 4'sd0;
      credit <= 1'b0;
    end else begin
      owed <= owed_arrived - {2'd0, give};
      balance <= balance + $signed({3'd0, give}) - $signed({3'd0, dequeue});
      credit <= give;
    end
  end

endmodule
