module rdh_config_cdc (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        transfer_start,
  input  logic [89:0] transfer_data,
  output logic        transfer_idle,
  output logic        core_pull,
  output logic        core_ready,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic [89:0] config_set,
  output logic        config_valid
);

  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic need;
  logic pull;
  logic capture;
  logic capture_clk;

  // fabric side
  always_ff @(posedge hclk) begin
    if (hreset) begin
      request <= 1'b0;
    end else if (transfer_start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  assign transfer_idle = !request && !acknowledge_synced;

  rdh_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  rdh_sync u_pull_sync (
    .clk (hclk),
    .d   (pull),
    .q   (core_pull)
  );

  rdh_sync u_ready_sync (
    .clk (hclk),
    .d   (config_valid),
    .q   (core_ready)
  );

  // core side
  rdh_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = !reset && request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      config_valid <= 1'b0;
      need <= 1'b1;
      pull <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      config_valid <= 1'b1;
      need <= 1'b0;
      pull <= 1'b0;
    end else begin
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      pull <= need;
    end
  end

  // the fabric side holds transfer_data while the request is up
  rdh_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    config_set <= transfer_data;
  end

endmodule
