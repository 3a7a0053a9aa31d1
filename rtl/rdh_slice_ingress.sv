module rdh_slice_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [2:0]        in_slice_index,
  input  logic              in_valid,
  input  logic [2:0]        in_kind,
  input  logic              in_parity,
  input  logic [11:0]       in_tag,
  input  logic [11:0]       in_wait,
  input  logic [127:0]      in_data,
  output logic              out_credit,

  output logic [2:0]        slice_index,

  output logic              row_write,
  output logic              row_parity,
  output logic [1:0]        row_target,
  output logic [5:0]        row_address,
  output logic [255:0]      row_data,

  output logic              half_write,
  output logic              half_parity,
  output logic [1:0]        half_target,
  output logic [5:0]        half_address,

  output logic              row_changed,
  output logic              changed_parity,
  output logic [6:0]        changed_offset,

  output logic              config_written,
  output logic              config_parity,
  output logic [1:0][7:0]   config_scale,
  output logic [1:0][14:0]  config_span,
  output logic [1:0][2:0]   config_match_range,
  output logic [1:0][3:0]   config_match_beam,
  output logic [1:0][14:0]  config_match_velocity,
  output logic [1:0][2:0]   config_suppress_range,
  output logic [1:0][3:0]   config_suppress_beam,
  output logic [1:0][14:0]  config_suppress_velocity,
  output logic [1:0]        config_no_candidates,

  output logic              entry_valid,
  output logic [1:0]        entry_kind,
  output logic              entry_parity,
  output logic [8:0]        entry_bin,
  output logic [3:0]        entry_beam,
  output logic [6:0]        entry_doppler,
  output logic [15:0]       entry_magnitude,
  output logic [11:0]       entry_sequence,
  output logic [11:0]       entry_wait,
  input  logic              pop
);

  localparam logic [2:0] IN_START = 3'd0;
  localparam logic [2:0] IN_ROW = 3'd1;
  localparam logic [2:0] IN_PEAK = 3'd2;
  localparam logic [2:0] IN_RECORD = 3'd3;
  localparam logic [2:0] IN_END = 3'd4;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_PEAK = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [1:0] TARGET_OWN = 2'd0;
  localparam logic [1:0] TARGET_LOW = 2'd1;
  localparam logic [1:0] TARGET_HIGH = 2'd2;

  localparam int DEPTH = 16;
  localparam int ENTRY_W = 63;

  // port registers
  logic         valid_q;
  logic [2:0]   kind_q;
  logic         parity_q;
  logic [11:0]  tag_q;
  logic [11:0]  wait_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= in_kind;
    parity_q <= in_parity;
    tag_q <= in_tag;
    wait_q <= in_wait;
    data_q <= in_data;
    slice_index <= in_slice_index;
  end

  // row staging
  logic         row_beat;
  logic [8:0]   beat_bin;
  logic         stage_enable;
  logic         stage_clk;
  logic [127:0] row_low_half;

  assign row_beat = valid_q && kind_q == IN_ROW && tag_q[11:10] == 2'b00;
  assign beat_bin = tag_q[9:1];
  assign stage_enable = row_beat && !tag_q[0];

  rdh_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // row target
  logic       own_row;
  logic       low_halo_row;
  logic       high_halo_row;
  logic       stored_row;
  logic [1:0] beat_target;

  assign own_row = beat_bin[8:6] == slice_index;
  assign low_halo_row = slice_index != 3'd0 && beat_bin[8:6] == slice_index - 3'd1 && beat_bin[5:0] == 6'd63;
  assign high_halo_row = slice_index != 3'd7 && beat_bin[8:6] == slice_index + 3'd1 && beat_bin[5:0] == 6'd0;
  assign stored_row = own_row || low_halo_row || high_halo_row;

  always_comb begin
    if (low_halo_row) begin
      beat_target = TARGET_LOW;
    end else if (high_halo_row) begin
      beat_target = TARGET_HIGH;
    end else begin
      beat_target = TARGET_OWN;
    end
  end

  // staged first half
  logic       staged;
  logic       staged_parity;
  logic [1:0] staged_target;
  logic [5:0] staged_address;

  always_ff @(posedge stage_clk) begin
    row_low_half <= data_q;
    staged_parity <= parity_q;
    staged_target <= beat_target;
    staged_address <= beat_bin[5:0];
  end

  // a frame that ends after the first beat of a bin leaves that half staged,
  // so the next beat that is not a row places it before a later peak can
  // read the slab
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (stage_enable) begin
      staged <= stored_row;
    end else if (row_write || half_write) begin
      staged <= 1'b0;
    end
  end

  // whole and half rows
  logic arrival;

  assign row_write = row_beat && tag_q[0] && stored_row;
  assign row_parity = parity_q;
  assign row_target = beat_target;
  assign row_address = beat_bin[5:0];
  assign row_data = {data_q, row_low_half};

  assign half_write = staged && arrival;
  assign half_parity = staged_parity;
  assign half_target = staged_target;
  assign half_address = staged_address;

  // the decoder's tags name the halo rows by their offset from the slice
  logic [1:0] changed_target;
  logic [5:0] changed_address;

  assign row_changed = row_write || half_write;
  assign changed_parity = half_write ? staged_parity : parity_q;
  assign changed_target = half_write ? staged_target : beat_target;
  assign changed_address = half_write ? staged_address : beat_bin[5:0];

  always_comb begin
    case (changed_target)
      TARGET_LOW: changed_offset = 7'h7f;
      TARGET_HIGH: changed_offset = 7'd64;
      default: changed_offset = {1'b0, changed_address};
    endcase
  end

  // configuration sets
  logic       frame_start;
  logic [1:0] config_clk;

  assign frame_start = valid_q && kind_q == IN_START;

  for (genvar set = 0; set < 2; set++) begin : g_config
    rdh_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (frame_start && parity_q == 1'(set)),
      .scan_en   (scan_en),
      .gated_clk (config_clk[set])
    );

    logic [7:0]  scale;
    logic [14:0] span;
    logic [2:0]  match_range;
    logic [3:0]  match_beam;
    logic [14:0] match_velocity;
    logic [2:0]  suppress_range;
    logic [3:0]  suppress_beam;
    logic [14:0] suppress_velocity;
    logic        no_candidates;

    always_ff @(posedge config_clk[set]) begin
      scale <= data_q[15:8];
      span <= data_q[30:16];
      match_range <= data_q[34:32];
      match_beam <= data_q[39:36];
      match_velocity <= data_q[62:48];
      suppress_range <= data_q[66:64];
      suppress_beam <= data_q[71:68];
      suppress_velocity <= data_q[94:80];
      no_candidates <= data_q[112];
    end

    assign config_scale[set] = scale;
    assign config_span[set] = span;
    assign config_match_range[set] = match_range;
    assign config_match_beam[set] = match_beam;
    assign config_match_velocity[set] = match_velocity;
    assign config_suppress_range[set] = suppress_range;
    assign config_suppress_beam[set] = suppress_beam;
    assign config_suppress_velocity[set] = suppress_velocity;
    assign config_no_candidates[set] = no_candidates;
  end

  // the matcher derives its per-frame constants in the cycles after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else begin
      config_written <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    config_parity <= parity_q;
  end

  // entry from the port registers
  logic [1:0]         arrival_kind;
  logic [ENTRY_W-1:0] arrival_entry;

  always_comb begin
    arrival = valid_q;
    arrival_kind = KIND_PEAK;
    case (kind_q)
      IN_START: arrival_kind = KIND_START;
      IN_PEAK: arrival_kind = KIND_PEAK;
      IN_RECORD: arrival_kind = KIND_RECORD;
      IN_END: arrival_kind = KIND_END;
      default: arrival = 1'b0;
    endcase
  end

  assign arrival_entry = {
    arrival_kind,
    parity_q,
    data_q[8:0],
    data_q[15:12],
    data_q[22:16],
    kind_q == IN_END ? data_q[15:0] : data_q[47:32],
    tag_q,
    wait_q
  };

  // entry queue
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         occupancy;
  logic               empty;
  logic               after_start;
  logic               bypass;
  logic [DEPTH-1:0]   slot_clk;
  logic [ENTRY_W-1:0] slots [DEPTH];
  logic [ENTRY_W-1:0] head_entry;

  assign empty = occupancy == 5'd0;

  // an entry that arrives right after a frame start waits one cycle in the
  // queue, so that the matcher's constants for the new frame are ready
  // before its first peak reaches the head
  assign bypass = empty && !after_start;

  // every entry is written, also one that passes the empty queue in the same
  // cycle, so that the slot write does not wait for the head's decision

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    rdh_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (arrival && write_pointer == 4'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge slot_clk[slot]) begin
      stored <= arrival_entry;
    end

    assign slots[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      after_start <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      occupancy <= occupancy + 5'(arrival) - 5'(pop);
      after_start <= frame_start;
      out_credit <= pop;
    end
  end

  assign head_entry = empty ? arrival_entry : slots[read_pointer];
  assign entry_valid = !empty || (arrival && bypass);

  assign entry_kind = head_entry[62:61];
  assign entry_parity = head_entry[60];
  assign entry_bin = head_entry[59:51];
  assign entry_beam = head_entry[50:47];
  assign entry_doppler = head_entry[46:40];
  assign entry_magnitude = head_entry[39:24];
  assign entry_sequence = head_entry[23:12];
  assign entry_wait = head_entry[11:0];

endmodule
