module rdh_candidate_list #(
  parameter int MATCH_WINDOW = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_index,

  input  logic         lookup_parity,
  input  logic [5:0]   lookup_offset,
  input  logic [2:0]   lookup_gate,
  input  logic         lookup_enable,
  output logic [8:0]   lookup_low,
  output logic [8:0]   lookup_high,
  output logic [7:0]   lookup_low_address,
  output logic [7:0]   lookup_high_address,

  input  logic         write_valid,
  input  logic [1:0]   write_kind,
  input  logic         write_parity,
  input  logic [8:0]   write_bin,
  input  logic [3:0]   write_beam,
  input  logic [15:0]  write_velocity,
  output logic [7:0]   order_errors,
  output logic [7:0]   overflow_errors,

  input  logic         count_parity,
  output logic [7:0]   candidate_low_count,
  output logic [7:0]   candidate_own_count,

  input  logic         read_valid,
  input  logic         read_parity,
  input  logic [7:0]   read_address,
  output logic [28:0]  read_record
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_PEAK = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [7:0] WINDOW = 8'(MATCH_WINDOW);
  localparam logic [7:0] HIGH_BASE = 8'(256 - MATCH_WINDOW);
  localparam logic [7:0] OWN_LIMIT = 8'(256 - 2 * MATCH_WINDOW);

  // bank state
  logic [1:0][7:0]   low_count;
  logic [1:0][7:0]   own_count;
  logic [1:0][7:0]   high_count;
  logic [5:0]        last_offset;
  logic [7:0]        own_index [2][64];
  logic [63:0]       from_last;
  logic [63:0]       below_offset;

  // record write
  logic        write_start;
  logic        write_peak;
  logic        write_record;
  logic        write_end;
  logic        bank;
  logic [5:0]  offset;
  logic        own_bin;
  logic        below_slice;
  logic        above_slice;
  logic        order_error;
  logic        own_full;
  logic        low_full;
  logic        high_full;
  logic        own_write;
  logic        low_write;
  logic        high_write;
  logic        sram_write;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign write_start = write_valid && write_kind == KIND_START;
  assign write_peak = write_valid && write_kind == KIND_PEAK;
  assign write_record = write_valid && write_kind == KIND_RECORD;
  assign write_end = write_valid && write_kind == KIND_END;
  assign bank = write_parity;
  assign offset = write_bin[5:0];
  assign own_bin = write_bin[8:6] == slice_index;
  assign below_slice = write_bin[8:6] < slice_index;
  assign above_slice = write_bin[8:6] > slice_index;

  // the order check is against the last record written, so that the list
  // stays sorted for the index
  assign order_error = write_peak && own_bin && offset < last_offset;
  assign own_full = own_count[bank] == OWN_LIMIT;
  assign low_full = low_count[bank] == WINDOW;
  assign high_full = high_count[bank] == WINDOW;
  assign own_write = write_peak && own_bin && !order_error && !own_full;
  assign low_write = write_record && below_slice && !low_full;
  assign high_write = write_record && above_slice && !high_full;
  assign sram_write = own_write || low_write || high_write;

  always_comb begin
    if (low_write) begin
      write_address = low_count[bank];
    end else if (high_write) begin
      write_address = HIGH_BASE + high_count[bank];
    end else begin
      write_address = WINDOW + own_count[bank];
    end
  end

  assign write_data = {35'd0, write_velocity, write_beam, write_bin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_count <= '0;
      own_count <= '0;
      high_count <= '0;
      last_offset <= '0;
      order_errors <= '0;
      overflow_errors <= '0;
    end else begin
      if (write_start) begin
        low_count[bank] <= '0;
        own_count[bank] <= '0;
        high_count[bank] <= '0;
        last_offset <= '0;
        order_errors <= '0;
        overflow_errors <= '0;
      end
      if (own_write) begin
        own_count[bank] <= own_count[bank] + 8'd1;
        last_offset <= offset;
      end
      if (low_write) begin
        low_count[bank] <= low_count[bank] + 8'd1;
      end
      if (high_write) begin
        high_count[bank] <= high_count[bank] + 8'd1;
      end
      if (order_error && order_errors != 8'hff) begin
        order_errors <= order_errors + 8'd1;
      end
      if (((write_peak && own_bin && !order_error && own_full)
           || (write_record && below_slice && low_full)
           || (write_record && above_slice && high_full))
          && overflow_errors != 8'hff) begin
        overflow_errors <= overflow_errors + 8'd1;
      end
    end
  end

  // own index
  // entry e holds the number of own records with a bin offset of e or less;
  // each write fills the entries from the last written offset up to its own
  // offset, and the frame end fills the rest
  assign from_last = ~((64'd1 << last_offset) - 64'd1);
  assign below_offset = (64'd1 << offset) - 64'd1;

  for (genvar set = 0; set < 2; set++) begin : g_index_bank
    for (genvar entry = 0; entry < 64; entry++) begin : g_index_entry
      logic       fill;
      logic       entry_clk;
      logic [7:0] stored;

      assign fill = bank == 1'(set) && from_last[entry] && ((own_write && below_offset[entry]) || write_end);

      rdh_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (fill),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= own_count[set];
      end

      assign own_index[set][entry] = stored;
    end
  end

  // neighbourhood lookup in the candidate bank
  logic       lookup_bank;
  logic [7:0] cand_low;
  logic [7:0] cand_own;
  logic [7:0] cand_high;
  logic [5:0] low_offset;
  logic [6:0] high_sum;
  logic       low_outside;
  logic       high_outside;
  logic [7:0] low_entry;
  logic [7:0] high_entry;
  logic [7:0] own_below_low;
  logic [7:0] first_address;

  assign lookup_bank = !lookup_parity;
  assign cand_low = low_count[lookup_bank];
  assign cand_own = own_count[lookup_bank];
  assign cand_high = high_count[lookup_bank];
  assign low_outside = lookup_offset < 6'(lookup_gate);
  assign low_offset = lookup_offset - 6'(lookup_gate) - 6'd1;
  assign high_sum = {1'b0, lookup_offset} + 7'(lookup_gate);
  assign high_outside = high_sum[6];
  assign low_entry = own_index[lookup_bank][low_offset];
  assign high_entry = own_index[lookup_bank][high_sum[5:0]];
  assign own_below_low = lookup_offset == 6'(lookup_gate) ? 8'd0 : low_entry;

  always_comb begin
    if (cand_low != 8'd0) begin
      first_address = 8'd0;
    end else if (cand_own != 8'd0) begin
      first_address = WINDOW;
    end else begin
      first_address = HIGH_BASE;
    end
  end

  always_comb begin
    if (!lookup_enable) begin
      lookup_low = 9'd0;
      lookup_low_address = 8'd0;
    end else if (low_outside) begin
      lookup_low = 9'd0;
      lookup_low_address = first_address;
    end else begin
      lookup_low = 9'(cand_low) + 9'(own_below_low);
      lookup_low_address = own_below_low < cand_own ? WINDOW + own_below_low : HIGH_BASE;
    end
  end

  always_comb begin
    if (!lookup_enable) begin
      lookup_high = 9'd0;
      lookup_high_address = 8'd0;
    end else if (high_outside) begin
      lookup_high = 9'(cand_low) + 9'(cand_own) + 9'(cand_high);
      lookup_high_address = HIGH_BASE + cand_high;
    end else begin
      lookup_high = 9'(cand_low) + 9'(high_entry);
      lookup_high_address = high_entry < cand_own ? WINDOW + high_entry : HIGH_BASE;
    end
  end

  assign candidate_low_count = low_count[!count_parity];
  assign candidate_own_count = own_count[!count_parity];

  // list banks
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_read_data;
  logic [1:0]       read_issued;
  logic [1:0]       capture_clk;
  logic [28:0]      read_register [2];
  logic             read_bank;

  for (genvar set = 0; set < 2; set++) begin : g_bank
    assign bank_write[set] = sram_write && bank == 1'(set);
    assign bank_enable[set] = bank_write[set] || (read_valid && read_parity == 1'(set));
    assign bank_address[set] = bank_write[set] ? write_address : read_address;
  end

  rdh_sram_list u_list_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  rdh_sram_list u_list_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  // read registers
  // read data is captured in the cycle after the read, also when the
  // pipeline is held, and then stays until the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued[0] <= read_valid && !read_parity && !bank_write[0];
      read_issued[1] <= read_valid && read_parity && !bank_write[1];
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_capture
    logic [28:0] captured;

    rdh_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_issued[set]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[set])
    );

    always_ff @(posedge capture_clk[set]) begin
      captured <= bank_read_data[set][28:0];
    end

    assign read_register[set] = captured;
  end

  always_ff @(posedge clk) begin
    if (read_issued[0] || read_issued[1]) begin
      read_bank <= read_issued[1];
    end
  end

  assign read_record = read_register[read_bank];

endmodule
