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

  input  logic          half_write,
  input  logic          half_parity,
  input  logic [1:0]    half_target,
  input  logic [5:0]    half_address,

  output logic [1:0]    bank_busy,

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

  // half-row merge
  // the macro has no write mask, so a half row for a bank is read and, in
  // the next cycle, written back with the other half of the read data
  logic              merge_start;
  logic              merge_stage;
  logic [1:0]        merge_read;
  logic [1:0]        merge_write;
  logic [1:0]        bank_write;
  logic [1:0][255:0] bank_read_data;
  logic [127:0]      merge_high;

  assign merge_start = half_write && half_target == TARGET_OWN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_stage <= 1'b0;
    end else begin
      merge_stage <= merge_start;
    end
  end

  // the staged address and parity still hold in the write cycle, because
  // the beat that started the merge was not a row
  assign merge_high = half_parity ? bank_read_data[1][255:128] : bank_read_data[0][255:128];

  // slab banks
  logic [1:0]        bank_read;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_store;
  logic [1:0][5:0]   bank_address;
  logic [255:0]      write_data;

  for (genvar set = 0; set < 2; set++) begin : g_bank
    assign bank_write[set] = row_write && row_target == TARGET_OWN && row_parity == 1'(set);
    assign merge_read[set] = merge_start && half_parity == 1'(set);
    // the only whole row that can meet a merge is the second half of the
    // staged row, which holds the staged half already, so the merge is dropped
    assign merge_write[set] = merge_stage && half_parity == 1'(set) && !bank_write[set];
    assign bank_read[set] = fetch_valid && fetch_source == SOURCE_BANK && fetch_parity == 1'(set);
    assign bank_store[set] = bank_write[set] || merge_write[set];
    assign bank_enable[set] = bank_store[set] || merge_read[set] || bank_read[set];

    always_comb begin
      if (bank_write[set]) begin
        bank_address[set] = row_address;
      end else if (merge_write[set] || merge_read[set]) begin
        bank_address[set] = half_address;
      end else begin
        bank_address[set] = fetch_address;
      end
    end

    // a fetch waits while its bank is written or merged, so that it reads the
    // row as it stands
    assign bank_busy[set] = (row_write && row_parity == 1'(set)) ||
                            ((half_write || merge_stage) && half_parity == 1'(set));
  end

  assign write_data = {merge_write != 2'b00 ? merge_high : row_data[255:128], row_data[127:0]};

  rdh_sram_slab u_slab_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_store[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  rdh_sram_slab u_slab_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_store[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  // halo rows
  // rows outside the image are never read from here, so the halo rows need
  // no reset
  logic [255:0] halo_low [2];
  logic [255:0] halo_high [2];

  for (genvar set = 0; set < 2; set++) begin : g_halo
    logic low_write;
    logic high_write;
    logic low_half;
    logic high_half;
    logic low_lower_clk;
    logic low_upper_clk;
    logic high_lower_clk;
    logic high_upper_clk;

    assign low_write = row_write && row_target == TARGET_LOW && row_parity == 1'(set);
    assign high_write = row_write && row_target == TARGET_HIGH && row_parity == 1'(set);
    assign low_half = half_write && half_target == TARGET_LOW && half_parity == 1'(set);
    assign high_half = half_write && half_target == TARGET_HIGH && half_parity == 1'(set);

    rdh_clock_gate u_low_lower_gate (
      .clk       (clk),
      .enable    (low_write || low_half),
      .scan_en   (scan_en),
      .gated_clk (low_lower_clk)
    );

    rdh_clock_gate u_low_upper_gate (
      .clk       (clk),
      .enable    (low_write),
      .scan_en   (scan_en),
      .gated_clk (low_upper_clk)
    );

    rdh_clock_gate u_high_lower_gate (
      .clk       (clk),
      .enable    (high_write || high_half),
      .scan_en   (scan_en),
      .gated_clk (high_lower_clk)
    );

    rdh_clock_gate u_high_upper_gate (
      .clk       (clk),
      .enable    (high_write),
      .scan_en   (scan_en),
      .gated_clk (high_upper_clk)
    );

    logic [127:0] low_lower;
    logic [127:0] low_upper;
    logic [127:0] high_lower;
    logic [127:0] high_upper;

    always_ff @(posedge low_lower_clk) begin
      low_lower <= row_data[127:0];
    end

    always_ff @(posedge low_upper_clk) begin
      low_upper <= row_data[255:128];
    end

    always_ff @(posedge high_lower_clk) begin
      high_lower <= row_data[127:0];
    end

    always_ff @(posedge high_upper_clk) begin
      high_upper <= row_data[255:128];
    end

    assign halo_low[set] = {low_upper, low_lower};
    assign halo_high[set] = {high_upper, high_lower};
  end

  // read register
  // a fetch is never taken in a cycle that writes or merges its bank, so a
  // read issued here returns the fetched row
  // one register serves both banks, because a fetch is taken only when the
  // pipeline moves in the next cycle, so each row is used no later than the
  // edge that captures the next read
  logic [1:0]   read_issued;
  logic         capture_clk;
  logic [255:0] read_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= bank_read;
    end
  end

  rdh_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_register <= read_issued[1] ? bank_read_data[1] : bank_read_data[0];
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
      SOURCE_BANK: fetched_row = read_register;
      SOURCE_LOW: fetched_row = halo_low[stage_parity[2]];
      SOURCE_HIGH: fetched_row = halo_high[stage_parity[2]];
      default: fetched_row = '0;
    endcase
  end

endmodule
