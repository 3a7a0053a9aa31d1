module rdh_spine_stage (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              reset_east,
  output logic [7:0]        slice_rst_n,
  input  logic [3:0]        bus_valid,
  input  logic [3:0]        bus_kind_low,
  input  logic [1:0]        bus_kind_high,
  input  logic              bus_parity,
  input  logic [11:0]       bus_tag,
  input  logic [11:0]       bus_wait,
  input  logic [127:0]      bus_data,
  output logic [3:0]        east_valid,
  output logic [3:0]        east_kind_low,
  output logic [1:0]        east_kind_high,
  output logic              east_parity,
  output logic [11:0]       east_tag,
  output logic [11:0]       east_wait,
  output logic [127:0]      east_data,
  input  logic [3:0]        queue_credit_east,
  output logic [3:0]        queue_credit_west,
  input  logic [3:0]        entry_valid_west,
  input  logic [3:0][94:0]  entry_data_west,
  output logic [3:0]        entry_valid_east,
  output logic [3:0][94:0]  entry_data_east,
  input  logic [3:0]        dequeue_east,
  output logic [3:0]        output_credit_west,
  input  logic [79:0]       status_east,
  output logic [79:0]       status_west,
  input  logic              trailer_east,
  output logic              trailer_west
);

  logic       bus_clk;
  logic [3:0] entry_clk;

  // slice resets, one cycle later for columns 2 and 3
  always_ff @(posedge clk) begin
    reset_east <= reset;
    slice_rst_n[0] <= !reset;
    slice_rst_n[1] <= !reset;
    slice_rst_n[4] <= !reset;
    slice_rst_n[5] <= !reset;
    slice_rst_n[2] <= !reset_east;
    slice_rst_n[3] <= !reset_east;
    slice_rst_n[6] <= !reset_east;
    slice_rst_n[7] <= !reset_east;
  end

  // eastbound beats for columns 2 and 3
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 4'd0;
    end else begin
      east_valid <= bus_valid;
    end
  end

  rdh_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (|bus_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    east_kind_low <= bus_kind_low;
    east_kind_high <= bus_kind_high;
    east_parity <= bus_parity;
    east_tag <= bus_tag;
    east_wait <= bus_wait;
    east_data <= bus_data;
  end

  // eastbound entries of columns 0 and 1
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_east <= 4'd0;
    end else begin
      entry_valid_east <= entry_valid_west;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    rdh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_valid_west[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [94:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= entry_data_west[i];
    end

    assign entry_data_east[i] = data;
  end

  // output credits of columns 0 and 1 go back from here, two spine hops earlier than from the east end
  for (genvar i = 0; i < 4; i++) begin : gen_credit
    rdh_merger_credit #(
      .EARLY (3)
    ) u_credit (
      .clk     (clk),
      .reset   (reset),
      .arrival (entry_valid_west[i]),
      .dequeue (dequeue_east[i]),
      .credit  (output_credit_west[i])
    );
  end

  // westbound pulses and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_credit_west <= 4'd0;
      trailer_west <= 1'b0;
      status_west <= 80'd0;
    end else begin
      queue_credit_west <= queue_credit_east;
      trailer_west <= trailer_east;
      status_west <= status_east;
    end
  end

endmodule
