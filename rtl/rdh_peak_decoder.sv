module rdh_peak_decoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              head_advance,
  input  logic [2:0]        slice_index,

  input  logic              head_valid,
  input  logic              head_first,
  input  logic [1:0]        head_kind,
  input  logic              head_parity,
  input  logic [5:0]        head_offset,
  output logic              decoder_last,

  input  logic              row_changed,
  input  logic              changed_parity,
  input  logic [6:0]        changed_offset,
  input  logic [1:0]        bank_busy,

  output logic              fetch_valid,
  output logic              fetch_parity,
  output logic [1:0]        fetch_source,
  output logic [5:0]        fetch_address,
  input  logic [255:0]      fetched_row,

  input  logic [3:0]        extract_beam,
  input  logic [8:0]        final_bin,
  input  logic [3:0]        final_beam,
  output logic [12:0]       refined_range,
  output logic [7:0]        refined_beam
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_PEAK = 2'd1;

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_LOW = 2'd1;
  localparam logic [1:0] SOURCE_HIGH = 2'd2;
  localparam logic [1:0] SOURCE_ZERO = 2'd3;

  logic pipe_clk;
  logic head_clk;

  rdh_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  rdh_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // row tags
  // the three slots are refilled in turn, which keeps the last three rows
  // fetched in the frame
  logic [2:0]       tag_valid;
  logic [2:0][6:0]  tag_offset;
  logic [1:0]       replace;
  logic [2:0]       pending;
  logic             previous_fetch;
  logic [2:0]       previous_role;
  logic [1:0]       previous_slot;

  logic             peak_head;
  logic             start_head;
  logic [2:0][6:0]  role_offset;
  logic [2:0][2:0]  hit;
  logic [2:0]       held;
  logic [2:0][1:0]  hit_slot;
  logic [2:0]       pending_now;
  logic [2:0]       fetch_role;
  logic             fetch_any;
  logic             fetch_taken;
  logic [2:0]       taken_role;
  logic [6:0]       fetch_offset;
  logic [2:0]       stale;
  logic [2:0]       tag_next;

  assign peak_head = head_valid && head_kind == KIND_PEAK;
  assign start_head = head_valid && head_first && head_kind == KIND_START;

  for (genvar role = 0; role < 3; role++) begin : g_role
    assign role_offset[role] = {1'b0, head_offset} + 7'(role) - 7'd1;

    for (genvar slot = 0; slot < 3; slot++) begin : g_compare
      assign hit[role][slot] = tag_valid[slot] && tag_offset[slot] == role_offset[role];
    end

    assign held[role] = |hit[role];
    assign hit_slot[role] = hit[role][2] ? 2'd2 : (hit[role][1] ? 2'd1 : 2'd0);
  end

  assign pending_now = head_first ? ~held : pending;
  assign fetch_role = pending_now & (~pending_now + 3'd1);
  assign fetch_any = peak_head && pending_now != 3'd0;
  assign decoder_last = pending_now == 3'd0;

  always_comb begin
    case (fetch_role)
      3'b001: fetch_offset = role_offset[0];
      3'b010: fetch_offset = role_offset[1];
      default: fetch_offset = role_offset[2];
    endcase
  end

  // a fetch that meets a write or merge of its bank stays pending for a
  // later cycle, like a miss
  assign fetch_taken = fetch_any && !bank_busy[head_parity];
  assign taken_role = fetch_taken ? fetch_role : 3'd0;
  assign fetch_valid = head_advance && fetch_taken;
  assign fetch_parity = head_parity;
  assign fetch_address = fetch_offset[5:0];

  always_comb begin
    if (fetch_offset == 7'h7f) begin
      fetch_source = slice_index == 3'd0 ? SOURCE_ZERO : SOURCE_LOW;
    end else if (fetch_offset == 7'd64) begin
      fetch_source = slice_index == 3'd7 ? SOURCE_ZERO : SOURCE_HIGH;
    end else begin
      fetch_source = SOURCE_BANK;
    end
  end

  // a write of a cached row retires its tag at once, also while the head
  // waits, and a hit in the cycle of the write belongs to a peak that
  // arrived before that row beat
  for (genvar slot = 0; slot < 3; slot++) begin : g_stale
    assign stale[slot] = row_changed && changed_parity == head_parity && tag_offset[slot] == changed_offset;
  end

  always_comb begin
    tag_next = tag_valid;
    if (head_advance && fetch_taken) begin
      tag_next[replace] = 1'b1;
    end
    tag_next = tag_next & ~stale;
    if (head_advance && start_head) begin
      tag_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= tag_next;
    end
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      replace <= '0;
      pending <= '0;
      previous_fetch <= 1'b0;
    end else begin
      if (fetch_taken) begin
        replace <= replace == 2'd2 ? 2'd0 : replace + 2'd1;
      end
      pending <= peak_head ? pending_now & ~taken_role : 3'd0;
      previous_fetch <= fetch_taken;
    end
  end

  always_ff @(posedge head_clk) begin
    if (fetch_taken) begin
      tag_offset[replace] <= fetch_offset;
      previous_role <= fetch_role;
      previous_slot <= replace;
    end
  end

  // extraction and refill commands, two stages behind the head
  logic [2:1][2:0]       stage_extract;
  logic [2:1][2:0][1:0]  stage_extract_slot;
  logic [2:1]            stage_refill;
  logic [2:1][1:0]       stage_refill_slot;
  logic [2:0]            head_extract;
  logic [2:0][1:0]       head_extract_slot;

  always_comb begin
    if (head_first) begin
      head_extract = held;
      head_extract_slot = hit_slot;
    end else begin
      head_extract = previous_fetch ? previous_role : 3'd0;
      head_extract_slot = {3{previous_slot}};
    end
    if (!peak_head || !head_advance) begin
      head_extract = 3'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage_extract <= '0;
      stage_refill <= '0;
    end else begin
      stage_extract <= {stage_extract[1], head_extract};
      stage_refill <= {stage_refill[1], fetch_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_extract_slot <= {stage_extract_slot[1], head_extract_slot};
    stage_refill_slot <= {stage_refill_slot[1], replace};
  end

  // row cache
  logic [255:0] cache [3];

  for (genvar slot = 0; slot < 3; slot++) begin : g_cache
    logic cache_clk;

    rdh_clock_gate u_cache_gate (
      .clk       (clk),
      .enable    (advance && stage_refill[2] && stage_refill_slot[2] == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (cache_clk)
    );

    logic [255:0] row;

    always_ff @(posedge cache_clk) begin
      row <= fetched_row;
    end

    assign cache[slot] = row;
  end

  // magnitudes around the peak
  logic [3:0]   beam;
  logic [3:0]   beam_below;
  logic [3:0]   beam_above;
  logic [255:0] centre_row;
  logic [15:0]  below_value;
  logic [15:0]  centre_value;
  logic [15:0]  above_value;
  logic [15:0]  left_value;
  logic [15:0]  right_value;
  logic [15:0]  below_magnitude;
  logic [15:0]  centre_magnitude;
  logic [15:0]  above_magnitude;
  logic [15:0]  left_magnitude;
  logic [15:0]  right_magnitude;

  function automatic logic [15:0] beam_of(input logic [255:0] row, input logic [3:0] index);
    return row[16 * index +: 16];
  endfunction

  function automatic logic [255:0] cached(input logic [1:0] slot);
    case (slot)
      2'd0: return cache[0];
      2'd1: return cache[1];
      default: return cache[2];
    endcase
  endfunction

  assign beam = extract_beam;
  assign beam_below = beam - 4'd1;
  assign beam_above = beam + 4'd1;
  assign centre_row = cached(stage_extract_slot[2][1]);
  assign below_value = beam_of(cached(stage_extract_slot[2][0]), beam);
  assign above_value = beam_of(cached(stage_extract_slot[2][2]), beam);
  assign centre_value = beam_of(centre_row, beam);
  assign left_value = beam == 4'd0 ? 16'd0 : beam_of(centre_row, beam_below);
  assign right_value = beam == 4'd15 ? 16'd0 : beam_of(centre_row, beam_above);

  logic below_clk;
  logic centre_clk;
  logic above_clk;

  rdh_clock_gate u_below_gate (
    .clk       (clk),
    .enable    (advance && stage_extract[2][0]),
    .scan_en   (scan_en),
    .gated_clk (below_clk)
  );

  rdh_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (advance && stage_extract[2][1]),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  rdh_clock_gate u_above_gate (
    .clk       (clk),
    .enable    (advance && stage_extract[2][2]),
    .scan_en   (scan_en),
    .gated_clk (above_clk)
  );

  always_ff @(posedge below_clk) begin
    below_magnitude <= below_value;
  end

  always_ff @(posedge centre_clk) begin
    centre_magnitude <= centre_value;
    left_magnitude <= left_value;
    right_magnitude <= right_value;
  end

  always_ff @(posedge above_clk) begin
    above_magnitude <= above_value;
  end

  // parabolic offsets
  // 8 |num| is compared with every multiple of den up to 8 at once, so the
  // quotient takes one stage after the multiples
  logic [1:0][18:0] denominator;
  logic [1:0][16:0] numerator_size;
  logic [1:0]       numerator_negative;
  logic [1:0][18:0] denominator_d2;
  logic [1:0][16:0] numerator_d2;
  logic [1:0]       negative_d2;
  logic [1:0][20:0] triple_d2;
  logic [1:0][20:0] quintuple_d2;
  logic [1:0][20:0] septuple_d2;
  logic [1:0]       positive_d2;
  logic [1:0][4:0]  offset_d3;

  function automatic logic [18:0] curvature(input logic [15:0] previous, input logic [15:0] centre,
                                            input logic [15:0] next);
    return {2'b00, centre, 1'b0} - {3'b000, previous} - {3'b000, next};
  endfunction

  always_ff @(posedge pipe_clk) begin
    denominator[0] <= curvature(below_magnitude, centre_magnitude, above_magnitude);
    denominator[1] <= curvature(left_magnitude, centre_magnitude, right_magnitude);
    numerator_negative[0] <= below_magnitude > above_magnitude;
    numerator_negative[1] <= left_magnitude > right_magnitude;
    numerator_size[0] <= below_magnitude > above_magnitude
                         ? 17'(below_magnitude) - 17'(above_magnitude)
                         : 17'(above_magnitude) - 17'(below_magnitude);
    numerator_size[1] <= left_magnitude > right_magnitude
                         ? 17'(left_magnitude) - 17'(right_magnitude)
                         : 17'(right_magnitude) - 17'(left_magnitude);
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [20:0] single;
    logic [20:0] scaled;
    logic [8:1]  reached;
    logic [3:0]  size;

    assign single = 21'($signed(denominator[axis]));

    always_ff @(posedge pipe_clk) begin
      denominator_d2[axis] <= denominator[axis];
      numerator_d2[axis] <= numerator_size[axis];
      negative_d2[axis] <= numerator_negative[axis];
      positive_d2[axis] <= !denominator[axis][18] && denominator[axis] != 19'd0;
      triple_d2[axis] <= single + {single[19:0], 1'b0};
      quintuple_d2[axis] <= single + {single[18:0], 2'b00};
      septuple_d2[axis] <= {single[17:0], 3'b000} - single;
    end

    assign scaled = {1'b0, numerator_d2[axis], 3'b000};
    assign reached[1] = scaled >= 21'(denominator_d2[axis]);
    assign reached[2] = scaled >= {1'b0, denominator_d2[axis], 1'b0};
    assign reached[3] = scaled >= triple_d2[axis];
    assign reached[4] = scaled >= {denominator_d2[axis], 2'b00};
    assign reached[5] = scaled >= quintuple_d2[axis];
    assign reached[6] = scaled >= {triple_d2[axis][19:0], 1'b0};
    assign reached[7] = scaled >= septuple_d2[axis];
    assign reached[8] = {1'b0, numerator_d2[axis]} >= denominator_d2[axis][17:0];

    always_comb begin
      if (reached[8]) begin
        size = 4'd8;
      end else if (reached[7]) begin
        size = 4'd7;
      end else if (reached[6]) begin
        size = 4'd6;
      end else if (reached[5]) begin
        size = 4'd5;
      end else if (reached[4]) begin
        size = 4'd4;
      end else if (reached[3]) begin
        size = 4'd3;
      end else if (reached[2]) begin
        size = 4'd2;
      end else if (reached[1]) begin
        size = 4'd1;
      end else begin
        size = 4'd0;
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (!positive_d2[axis]) begin
        offset_d3[axis] <= 5'd0;
      end else if (negative_d2[axis]) begin
        offset_d3[axis] <= 5'd0 - {1'b0, size};
      end else begin
        offset_d3[axis] <= {1'b0, size};
      end
    end
  end

  // refined position
  logic [13:0] range_sum;
  logic [8:0]  beam_sum;

  assign range_sum = {1'b0, final_bin, 4'd0} + 14'($signed(offset_d3[0]));
  assign beam_sum = {1'b0, final_beam, 4'd0} + 9'($signed(offset_d3[1]));
  assign refined_range = range_sum[13] ? 13'd0 : range_sum[12:0];
  assign refined_beam = beam_sum[8] ? 8'd0 : beam_sum[7:0];

endmodule
