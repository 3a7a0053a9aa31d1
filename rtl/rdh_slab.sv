module rdh_slab (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          row_write,
  input  logic          row_parity,
  input  logic [1:0]    row_target,
  input  logic [5:0]    row_address,
  input  logic [255:0]  row_data,

  input  logic          fetch_valid,
  input  logic          fetch_parity,
  input  logic [1:0]    fetch_source,
  input  logic [5:0]    fetch_address,
  output logic [255:0]  fetched_row
);

  localparam logic [1:0] TARGET_OWN = 2'd0;
  localparam logic [1:0] TARGET_LOW = 2'd1;
  localparam logic [1:0] TARGET_HIGH = 2'd2;

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_LOW = 2'd1;
  localparam logic [1:0] SOURCE_HIGH = 2'd2;

  // slab banks
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0]        bank_enable;
  logic [1:0][5:0]   bank_address;
  logic [1:0][255:0] bank_read_data;

  for (genvar set = 0; set < 2; set++) begin : g_bank
    assign bank_write[set] = row_write && row_target == TARGET_OWN && row_parity == 1'(set);
    assign bank_read[set] = fetch_valid && fetch_source == SOURCE_BANK && fetch_parity == 1'(set);
    assign bank_enable[set] = bank_write[set] || bank_read[set];
    assign bank_address[set] = bank_write[set] ? row_address : fetch_address;
  end

  rdh_sram_slab u_slab_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (row_data),
    .read_data  (bank_read_data[0])
  );

  rdh_sram_slab u_slab_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (row_data),
    .read_data  (bank_read_data[1])
  );

  // halo rows
  // rows outside the image are never read from here, so the halo rows need
  // no reset
  logic [255:0] halo_low [2];
  logic [255:0] halo_high [2];

  for (genvar set = 0; set < 2; set++) begin : g_halo
    logic low_clk;
    logic high_clk;

    rdh_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (row_write && row_target == TARGET_LOW && row_parity == 1'(set)),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    rdh_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (row_write && row_target == TARGET_HIGH && row_parity == 1'(set)),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    logic [255:0] low_row;
    logic [255:0] high_row;

    always_ff @(posedge low_clk) begin
      low_row <= row_data;
    end

    always_ff @(posedge high_clk) begin
      high_row <= row_data;
    end

    assign halo_low[set] = low_row;
    assign halo_high[set] = high_row;
  end

  // read registers
  logic [1:0]   read_issued;
  logic [255:0] read_register [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= bank_read & ~bank_write;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_capture
    logic         capture_clk;
    logic [255:0] captured;

    rdh_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_issued[set]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_read_data[set];
    end

    assign read_register[set] = captured;
  end

  // fetch source, two stages behind the request
  logic       pipe_clk;
  logic [2:1] stage_parity;
  logic [2:1][1:0] stage_source;

  rdh_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage_parity <= {stage_parity[1], fetch_parity};
    stage_source <= {stage_source[1], fetch_source};
  end

  always_comb begin
    case (stage_source[2])
      SOURCE_BANK: fetched_row = read_register[stage_parity[2]];
      SOURCE_LOW: fetched_row = halo_low[stage_parity[2]];
      SOURCE_HIGH: fetched_row = halo_high[stage_parity[2]];
      default: fetched_row = '0;
    endcase
  end

endmodule
