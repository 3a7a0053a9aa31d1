module rdh_status_cdc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [111:0] counters,
  input  logic         hclk,
  input  logic         hreset,
  output logic [111:0] status
);

  logic         request;
  logic         request_synced;
  logic         acknowledge;
  logic         acknowledge_synced;
  logic         snapshot_load;
  logic         snapshot_clk;
  logic [111:0] snapshot;
  logic         capture;
  logic         status_clk;

  // core side
  rdh_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign snapshot_load = !reset && !request && !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (snapshot_load) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  rdh_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  // fabric side
  rdh_sync u_request_sync (
    .clk (hclk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  rdh_clock_gate u_status_gate (
    .clk       (hclk),
    .enable    (capture || hreset),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // the core side holds the snapshot while the request is up
  always_ff @(posedge status_clk) begin
    if (hreset) begin
      status <= '0;
    end else begin
      status <= snapshot;
    end
  end

endmodule
