module rdh_residue_matcher #(
  parameter int MATCH_WINDOW = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              head_advance,

  input  logic              config_written,
  input  logic              config_parity,
  input  logic [1:0][7:0]   config_scale,
  input  logic [1:0][14:0]  config_span,
  input  logic [1:0][2:0]   config_match_range,
  input  logic [1:0][3:0]   config_match_beam,
  input  logic [1:0][14:0]  config_match_velocity,
  output logic [1:0][7:0]   scale_ratio,
  output logic [1:0]        constants_ready,

  input  logic              head_valid,
  input  logic              head_first,
  input  logic [1:0]        head_kind,
  input  logic              head_parity,
  input  logic [8:0]        head_bin,
  input  logic [3:0]        head_beam,
  input  logic [15:0]       head_velocity,
  input  logic [7:0]        head_quotient,
  input  logic [8:0]        head_low,
  input  logic [8:0]        head_high,
  input  logic [7:0]        head_low_address,
  input  logic [7:0]        head_high_address,
  input  logic [7:0]        candidate_low_count,
  input  logic [7:0]        candidate_own_count,
  output logic              matcher_last,

  output logic              read_valid,
  output logic [7:0]        read_address,
  input  logic [28:0]       read_record,

  input  logic              parity_x1,
  input  logic              parity_x3,
  input  logic              slot_x5,
  input  logic              first_x5,
  input  logic              parity_x5,
  input  logic [15:0]       velocity_x5,
  input  logic              parity_x6,
  input  logic [15:0]       velocity_x6,

  output logic              result_resolved,
  output logic [2:0]        result_fold,
  output logic [17:0]       result_velocity
);

  localparam int WINDOW = MATCH_WINDOW;
  localparam int STORE = 2 * MATCH_WINDOW;
  localparam int SLOT_W = $clog2(STORE);
  localparam int GROUPS = (MATCH_WINDOW + 3) / 4;
  localparam int HYPOTHESES = 5;
  localparam int KEY_W = 16;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_PEAK = 2'd1;

  localparam logic [8:0] STORE_SIZE = 9'(STORE);
  localparam logic [7:0] OWN_BASE = 8'(MATCH_WINDOW);
  localparam logic [7:0] HIGH_BASE = 8'(256 - MATCH_WINDOW);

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

  // frame constants
  // per set: So with the bounds of its centred range, mu = floor(128 s / So),
  // w1 = cmod(S, So) and w2 = cmod(2 S, So)
  logic [1:0][14:0]  other_span;
  logic [1:0][14:0]  other_upper;
  logic [1:0][13:0]  other_lower;
  logic [1:0][7:0]   ratio;
  logic [1:0][14:0]  fold_one;
  logic [1:0][14:0]  fold_two;
  logic [1:0]        ready;

  logic [14:0] previous_span;

  assign previous_span = config_span[!config_parity];

  for (genvar set = 0; set < 2; set++) begin : g_other
    logic        other_clk;
    logic [14:0] span;
    logic [14:0] upper;

    rdh_clock_gate u_other_gate (
      .clk       (clk),
      .enable    (config_written && config_parity == 1'(set)),
      .scan_en   (scan_en),
      .gated_clk (other_clk)
    );

    always_ff @(posedge other_clk) begin
      span <= previous_span;
      upper <= previous_span - {1'b0, previous_span[14:1]};
    end

    assign other_span[set] = span;
    assign other_upper[set] = upper;
    assign other_lower[set] = span[14:1];
  end

  // divider
  // restoring division by So, one quotient bit a cycle, of 128 s for mu and
  // of S for its remainder; the steps after the eighth centre the remainder
  // and take one more bit for 2 S. A shifted remainder stays below 2 So, so
  // its difference with So fits 16 bits with the sign on top
  localparam logic [3:0] STEP_CENTRE = 4'd9;
  localparam logic [3:0] STEP_WRITE = 4'd10;

  logic [3:0]  divide_step;
  logic        divide_pending;
  logic        divide_parity;
  logic [14:0] scale_remainder;
  logic [7:0]  scale_bits;
  logic [14:0] span_remainder;
  logic [7:0]  span_bits;

  logic        divide_clk;
  logic        finishing;
  logic        busy;
  logic        request_start;
  logic        pending_start;
  logic        start_parity;
  logic [7:0]  start_scale;
  logic [14:0] start_span;
  logic [14:0] divisor;
  logic [14:0] divisor_upper;
  logic [15:0] scale_shifted;
  logic [15:0] scale_less;
  logic [14:0] scale_next;
  logic [15:0] span_shifted;
  logic [15:0] span_less;
  logic [14:0] span_next;
  logic [14:0] centred;

  assign finishing = divide_step == STEP_WRITE;
  assign busy = divide_step != 4'd0 && !finishing;
  assign request_start = config_written && (!busy || config_parity == divide_parity);
  assign pending_start = finishing && divide_pending && !request_start;
  assign start_parity = request_start ? config_parity : !divide_parity;
  assign start_scale = config_scale[start_parity];
  assign start_span = config_span[start_parity];

  // So is captured with the request, one cycle before the first step needs it
  assign divisor = other_span[divide_parity];
  assign divisor_upper = other_upper[divide_parity];

  assign scale_shifted = {scale_remainder, scale_bits[7]};
  assign scale_less = scale_shifted - {1'b0, divisor};
  assign scale_next = scale_less[15] ? scale_shifted[14:0] : scale_less[14:0];
  assign span_shifted = {span_remainder, span_bits[7]};
  assign span_less = span_shifted - {1'b0, divisor};
  assign span_next = span_less[15] ? span_shifted[14:0] : span_less[14:0];
  assign centred = span_remainder >= divisor_upper ? span_remainder - divisor : span_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_step <= 4'd0;
      divide_pending <= 1'b0;
      ready <= 2'b00;
    end else begin
      if (request_start || pending_start) begin
        divide_step <= 4'd1;
      end else if (finishing) begin
        divide_step <= 4'd0;
      end else if (busy) begin
        divide_step <= divide_step + 4'd1;
      end
      if (request_start) begin
        divide_pending <= divide_pending && config_parity == divide_parity;
      end else if (pending_start) begin
        divide_pending <= 1'b0;
      end else if (config_written) begin
        divide_pending <= 1'b1;
      end
      for (int set = 0; set < 2; set++) begin
        if (config_written && config_parity == 1'(set)) begin
          ready[set] <= 1'b0;
        end else if (finishing && divide_parity == 1'(set)) begin
          ready[set] <= 1'b1;
        end
      end
    end
  end

  rdh_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (request_start || pending_start || busy),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (request_start || pending_start) begin
      divide_parity <= start_parity;
      scale_remainder <= {8'd0, start_scale[7:1]};
      scale_bits <= {start_scale[0], 7'd0};
      span_remainder <= {8'd0, start_span[14:8]};
      span_bits <= start_span[7:0];
    end else begin
      if (divide_step == STEP_CENTRE) begin
        scale_remainder <= centred;
      end else begin
        scale_remainder <= scale_next;
        scale_bits <= {scale_bits[6:0], !scale_less[15]};
      end
      span_remainder <= span_next;
      span_bits <= {span_bits[6:0], 1'b0};
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_constants
    logic        constants_clk;
    logic [7:0]  quotient;
    logic [14:0] one;
    logic [14:0] two;

    rdh_clock_gate u_constants_gate (
      .clk       (clk),
      .enable    (finishing && divide_parity == 1'(set)),
      .scan_en   (scan_en),
      .gated_clk (constants_clk)
    );

    always_ff @(posedge constants_clk) begin
      quotient <= scale_bits;
      one <= scale_remainder;
      two <= centred;
    end

    assign ratio[set] = quotient;
    assign fold_one[set] = one;
    assign fold_two[set] = two;
  end

  // a request clears its set's flag one cycle late, so it is masked here
  for (genvar set = 0; set < 2; set++) begin : g_ready
    assign constants_ready[set] = ready[set] && !(config_written && config_parity == 1'(set));
  end

  assign scale_ratio = ratio;

  // candidate store state
  logic              peak_head;
  logic              start_head;
  logic [8:0]        store_low;
  logic [8:0]        store_high;
  logic [8:0]        store_high_next;
  logic [7:0]        store_address;
  logic [SLOT_W-1:0] store_slot;

  logic [8:0]        fresh_left;
  logic [8:0]        held_left;
  logic [7:0]        next_address;
  logic [8:0]        next_position;
  logic [SLOT_W-1:0] held_slot;

  assign peak_head = head_valid && head_kind == KIND_PEAK;
  assign start_head = head_valid && head_first && head_kind == KIND_START;

  // head decision in the peak's first cycle
  logic        hit;
  logic        beyond;
  logic [8:0]  count;
  logic [8:0]  first_fresh;
  logic [8:0]  first_held;
  logic [8:0]  high_after;
  logic [9:0]  high_after_less;
  logic [9:0]  head_high_less;
  logic [8:0]  low_after;
  logic [SLOT_W:0] held_distance;
  logic [SLOT_W:0] first_slot_raw;
  logic [SLOT_W-1:0] first_slot;
  logic        first_last;

  assign hit = store_low <= head_low && head_low <= store_high;
  assign beyond = head_high > store_high;
  assign count = head_high - head_low;
  assign first_fresh = hit ? (beyond ? head_high - store_high : 9'd0) : count;
  assign first_held = hit ? (beyond ? store_high : head_high) - head_low : 9'd0;
  assign high_after = hit && !beyond ? store_high : head_high;
  assign high_after_less = {1'b0, high_after} - {1'b0, STORE_SIZE};
  assign head_high_less = {1'b0, head_high} - {1'b0, STORE_SIZE};

  always_comb begin
    if (hit) begin
      low_after = !high_after_less[9] && high_after_less[8:0] > store_low ? high_after_less[8:0] : store_low;
    end else begin
      low_after = !head_high_less[9] && head_high_less[8:0] > head_low ? head_high_less[8:0] : head_low;
    end
  end

  assign held_distance = (SLOT_W + 1)'(store_high - head_low);
  assign first_slot_raw = {1'b0, store_slot} - held_distance;
  assign first_slot = first_slot_raw[SLOT_W] ? SLOT_W'(first_slot_raw + (SLOT_W + 1)'(STORE)) : first_slot_raw[SLOT_W-1:0];
  assign first_last = count <= 9'(WINDOW) && (hit ? head_high <= store_high_next : count <= 9'd1);

  // per-cycle schedule
  logic [8:0]        fresh_now;
  logic [8:0]        held_now;
  logic [7:0]        address_now;
  logic [8:0]        position_now;
  logic [SLOT_W-1:0] held_slot_now;
  logic              fresh;
  logic [8:0]        lanes;
  logic [8:0]        held_take;
  logic [SLOT_W:0]   held_slot_sum;
  logic [8:0]        low_last;
  logic [8:0]        own_last;

  assign fresh_now = head_first ? first_fresh : fresh_left;
  assign held_now = head_first ? first_held : held_left;
  assign address_now = head_first ? (hit ? store_address : head_low_address) : next_address;
  assign position_now = head_first ? (hit ? store_high : head_low) : next_position;
  assign held_slot_now = head_first ? first_slot : held_slot;
  assign fresh = fresh_now != 9'd0;
  assign lanes = fresh ? 9'(WINDOW - 1) : 9'(WINDOW);
  assign held_take = held_now < lanes ? held_now : lanes;
  assign held_slot_sum = {1'b0, held_slot_now} + (SLOT_W + 1)'(held_take);
  assign matcher_last = head_first ? first_last : fresh_now <= 9'd1 && held_now <= lanes;

  assign read_valid = head_advance && peak_head && fresh;
  assign read_address = address_now;

  // list positions map to the lower records, the own records and the upper
  // records, which sit in three separate address ranges of the bank
  assign low_last = 9'(candidate_low_count) - 9'd1;
  assign own_last = 9'(candidate_low_count) + 9'(candidate_own_count) - 9'd1;

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      store_low <= '0;
      store_high <= '0;
      store_high_next <= 9'd1;
      store_slot <= '0;
      fresh_left <= '0;
      held_left <= '0;
    end else begin
      if (start_head) begin
        store_low <= '0;
        store_high <= '0;
        store_high_next <= 9'd1;
      end else if (peak_head && head_first) begin
        store_low <= low_after;
        store_high <= high_after;
        store_high_next <= high_after + 9'd1;
      end
      if (peak_head) begin
        fresh_left <= fresh_now - 9'(fresh);
        held_left <= held_now - held_take;
        if (fresh) begin
          store_slot <= store_slot == SLOT_W'(STORE - 1) ? '0 : store_slot + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (start_head) begin
      if (candidate_low_count != 8'd0) begin
        store_address <= 8'd0;
      end else if (candidate_own_count != 8'd0) begin
        store_address <= OWN_BASE;
      end else begin
        store_address <= HIGH_BASE;
      end
    end else if (peak_head && head_first && (!hit || beyond)) begin
      store_address <= head_high_address;
    end
    if (peak_head) begin
      next_position <= position_now + 9'd1;
      if (candidate_low_count != 8'd0 && position_now == low_last) begin
        next_address <= candidate_own_count != 8'd0 ? OWN_BASE : HIGH_BASE;
      end else if (candidate_own_count != 8'd0 && position_now == own_last) begin
        next_address <= HIGH_BASE;
      end else begin
        next_address <= address_now + 8'd1;
      end
      held_slot <= held_slot_sum >= (SLOT_W + 1)'(STORE) ? SLOT_W'(held_slot_sum - (SLOT_W + 1)'(STORE)) : held_slot_sum[SLOT_W-1:0];
    end
  end

  // per-peak values, first stage
  // x = v - q So + w for the five folds, modulo 2^17; q So comes within So of
  // v, so x needs at most one fold back into the centred range at x1
  logic [14:0]                 head_span;
  logic [16:0]                 head_fold_one;
  logic [16:0]                 head_fold_two;
  logic [8:0][16:0]            product_row;
  logic [16:0]                 shared_sum;
  logic [16:0]                 shared_carry;
  logic [HYPOTHESES-1:0][16:0] head_sum;

  assign head_span = other_span[head_parity];
  assign head_fold_one = 17'($signed(fold_one[head_parity]));
  assign head_fold_two = 17'($signed(fold_two[head_parity]));

  function automatic logic [1:0][16:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [15:0] majority;
    majority = (a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]);
    return {majority[15:0], 1'b0, a ^ b ^ c};
  endfunction

  // -q So as seven inverted rows and one positive row for the sign bit, with
  // the seven increments in the free low bits of the sign row
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_product_row
    assign product_row[bit_index] = ~(17'(head_quotient[bit_index] ? head_span : 15'd0) << bit_index);
  end

  assign product_row[7] = (17'(head_quotient[7] ? head_span : 15'd0) << 7) | 17'd7;
  assign product_row[8] = 17'($signed(head_velocity));

  // carry-save tree
  logic [1:0][16:0] level_one [3];
  logic [1:0][16:0] level_two [2];
  logic [1:0][16:0] level_three;
  logic [1:0][16:0] level_four;

  assign level_one[0] = compress(product_row[0], product_row[1], product_row[2]);
  assign level_one[1] = compress(product_row[3], product_row[4], product_row[5]);
  assign level_one[2] = compress(product_row[6], product_row[7], product_row[8]);
  assign level_two[0] = compress(level_one[0][0], level_one[0][1], level_one[1][0]);
  assign level_two[1] = compress(level_one[1][1], level_one[2][0], level_one[2][1]);
  assign level_three = compress(level_two[0][0], level_two[0][1], level_two[1][0]);
  assign level_four = compress(level_three[0], level_three[1], level_two[1][1]);
  assign shared_sum = level_four[0];
  assign shared_carry = level_four[1];

  // final adder per fold; -w is ~w with its increment in the carry's free bit
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_head_sum
    if (h == 2) begin : g_zero
      assign head_sum[h] = shared_sum + shared_carry;
    end else begin : g_fold
      logic [16:0]      fold;
      logic [1:0][16:0] merged;

      if (h == 0) begin : g_minus_two
        assign fold = ~head_fold_two;
      end else if (h == 1) begin : g_minus_one
        assign fold = ~head_fold_one;
      end else if (h == 3) begin : g_plus_one
        assign fold = head_fold_one;
      end else begin : g_plus_two
        assign fold = head_fold_two;
      end

      assign merged = compress(shared_sum, shared_carry, fold);
      assign head_sum[h] = merged[0] + (merged[1] | 17'(h < 2));
    end
  end

  // slot commands and per-peak values through the stages
  logic [2:1]                    stage_fresh;
  logic [2:1][SLOT_W-1:0]        stage_fresh_slot;
  logic [2:1][SLOT_W-1:0]        stage_held_slot;
  logic [2:1][4:0]               stage_held_count;
  logic [2:1][10:0]              stage_bin_low;
  logic [2:1][10:0]              stage_bin_high;
  logic [2:1][5:0]               stage_beam_low;
  logic [2:1][5:0]               stage_beam_high;
  logic [HYPOTHESES-1:0][16:0]   sum_x1;
  logic [HYPOTHESES-1:0][15:0]   target_x2;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage_fresh <= '0;
    end else begin
      stage_fresh <= {stage_fresh[1], read_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_fresh_slot <= {stage_fresh_slot[1], store_slot};
    stage_held_slot <= {stage_held_slot[1], held_slot_now};
    stage_held_count <= {stage_held_count[1], peak_head && head_advance ? 5'(held_take) : 5'd0};
    stage_bin_low <= {stage_bin_low[1], {2'b00, head_bin} - 11'(config_match_range[head_parity])};
    stage_bin_high <= {stage_bin_high[1], {2'b00, head_bin} + 11'(config_match_range[head_parity])};
    stage_beam_low <= {stage_beam_low[1], {2'b00, head_beam} - 6'(config_match_beam[head_parity])};
    stage_beam_high <= {stage_beam_high[1], {2'b00, head_beam} + 6'(config_match_beam[head_parity])};
    sum_x1 <= head_sum;
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_target
    logic [16:0] span;
    logic        above;
    logic        below;

    assign span = {2'b00, other_span[parity_x1]};
    assign above = $signed(sum_x1[h]) >= $signed({2'b00, other_upper[parity_x1]});
    assign below = $signed(sum_x1[h]) < -$signed({3'b000, other_lower[parity_x1]});

    always_ff @(posedge pipe_clk) begin
      if (above) begin
        target_x2[h] <= 16'(sum_x1[h] - span);
      end else if (below) begin
        target_x2[h] <= 16'(sum_x1[h] + span);
      end else begin
        target_x2[h] <= sum_x1[h][15:0];
      end
    end
  end

  // candidate store
  logic [28:0] store [STORE];

  for (genvar slot = 0; slot < STORE; slot++) begin : g_store
    logic store_clk;

    rdh_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (advance && stage_fresh[2] && stage_fresh_slot[2] == SLOT_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    logic [28:0] stored;

    always_ff @(posedge store_clk) begin
      stored <= read_record;
    end

    assign store[slot] = stored;
  end

  // held records through a rotator, so that lane i sees the store slot at
  // the window base plus i
  localparam int SPREAD = STORE + WINDOW - 1;

  logic [28:0] rotate [SPREAD];

  // each level reads an entry above the one it writes, so the shift can
  // run in place
  always_comb begin
    for (int index = 0; index < SPREAD; index++) begin
      rotate[index] = store[index % STORE];
    end
    for (int level = SLOT_W - 1; level >= 0; level--) begin
      for (int index = 0; index + (1 << level) < SPREAD; index++) begin
        if (stage_held_slot[2][level]) begin
          rotate[index] = rotate[index + (1 << level)];
        end
      end
    end
  end

  // first compare stage: lanes, gates and differences
  logic [WINDOW-1:0]                          lane_valid_x3;
  logic [HYPOTHESES-1:0][WINDOW-1:0][16:0]    difference_x3;

  for (genvar lane = 0; lane < WINDOW; lane++) begin : g_lane
    logic [28:0] record;
    logic        active;
    logic [10:0] bin;
    logic [5:0]  beam;
    logic        gated;

    if (lane == WINDOW - 1) begin : g_fresh_lane
      assign record = stage_fresh[2] ? read_record : rotate[lane];
      assign active = stage_fresh[2] || stage_held_count[2] > 5'(lane);
    end else begin : g_held_lane
      assign record = rotate[lane];
      assign active = stage_held_count[2] > 5'(lane);
    end

    assign bin = {2'b00, record[8:0]};
    assign beam = {2'b00, record[12:9]};
    assign gated = $signed(bin) >= $signed(stage_bin_low[2]) && $signed(bin) <= $signed(stage_bin_high[2])
                   && $signed(beam) >= $signed(stage_beam_low[2]) && $signed(beam) <= $signed(stage_beam_high[2]);

    always_ff @(posedge pipe_clk) begin
      lane_valid_x3[lane] <= active && gated;
    end

    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_difference
      always_ff @(posedge pipe_clk) begin
        difference_x3[h][lane] <= 17'($signed(target_x2[h])) - 17'($signed(record[28:13]));
      end
    end
  end

  // second compare stage: residue |cmod(difference, So)|
  logic [HYPOTHESES-1:0][WINDOW-1:0][KEY_W-1:0] key_x4;
  logic [16:0] residue_span;
  logic [16:0] residue_upper;
  logic [16:0] residue_lower;

  assign residue_span = {2'b00, other_span[parity_x3]};
  assign residue_upper = {2'b00, other_upper[parity_x3]};
  assign residue_lower = -{3'b000, other_lower[parity_x3]};

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_residue_h
    for (genvar lane = 0; lane < WINDOW; lane++) begin : g_residue_lane
      logic [16:0] difference;
      logic        above;
      logic        below;
      logic        invert;
      logic [14:0] residue;

      assign difference = difference_x3[h][lane];
      assign above = $signed(difference) >= $signed(residue_upper);
      assign below = $signed(difference) < $signed(residue_lower);
      assign invert = above || (difference[16] && !below);
      assign residue = 15'((invert ? ~difference : difference) + (above || below ? residue_span : 17'd0) + 17'(invert));

      always_ff @(posedge pipe_clk) begin
        key_x4[h][lane] <= lane_valid_x3[lane] ? {1'b0, residue} : {KEY_W{1'b1}};
      end
    end
  end

  // minimum per fold over the lanes, in groups of four and then over groups
  function automatic logic [KEY_W-1:0] smaller(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return b < a ? b : a;
  endfunction

  logic [HYPOTHESES-1:0][GROUPS-1:0][KEY_W-1:0] group_x5;

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_group_h
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [KEY_W-1:0] member [4];

      for (genvar index = 0; index < 4; index++) begin : g_member
        if (4 * group + index < WINDOW) begin : g_lane
          assign member[index] = key_x4[h][4 * group + index];
        end else begin : g_pad
          assign member[index] = {KEY_W{1'b1}};
        end
      end

      always_ff @(posedge pipe_clk) begin
        group_x5[h][group] <= smaller(smaller(member[0], member[1]), smaller(member[2], member[3]));
      end
    end
  end

  logic [HYPOTHESES-1:0][KEY_W-1:0] running;
  logic [HYPOTHESES-1:0][KEY_W-1:0] best_x6;
  logic [HYPOTHESES-1:0][17:0]      unfolded_x6;

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_best
    logic [KEY_W-1:0] group_minimum;
    logic [KEY_W-1:0] combined;
    logic [17:0]      shift;

    always_comb begin
      group_minimum = group_x5[h][0];
      for (int group = 1; group < GROUPS; group++) begin
        group_minimum = smaller(group_minimum, group_x5[h][group]);
      end
    end

    assign combined = first_x5 ? group_minimum : smaller(running[h], group_minimum);

    if (h == 0) begin : g_minus_two
      assign shift = -{2'b00, config_span[parity_x5], 1'b0};
    end else if (h == 1) begin : g_minus_one
      assign shift = -{3'b000, config_span[parity_x5]};
    end else if (h == 2) begin : g_zero
      assign shift = 18'd0;
    end else if (h == 3) begin : g_plus_one
      assign shift = {3'b000, config_span[parity_x5]};
    end else begin : g_plus_two
      assign shift = {2'b00, config_span[parity_x5], 1'b0};
    end

    always_ff @(posedge pipe_clk) begin
      if (slot_x5) begin
        running[h] <= combined;
      end
      best_x6[h] <= combined;
      unfolded_x6[h] <= 18'($signed(velocity_x5)) + shift;
    end
  end

  // fold choice
  // the order 0, -1, +1, -2, +2 breaks ties between equal residues
  localparam int RANK [HYPOTHESES] = '{3, 1, 0, 2, 4};

  logic [HYPOTHESES-1:0] wins;
  logic [HYPOTHESES-1:0] in_gate;
  logic [14:0]           gate;

  assign gate = config_match_velocity[parity_x6];

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_pick
    logic [HYPOTHESES-1:0] beats;

    for (genvar other = 0; other < HYPOTHESES; other++) begin : g_pair
      if (other == h) begin : g_self
        assign beats[other] = 1'b1;
      end else if (RANK[h] < RANK[other]) begin : g_before
        assign beats[other] = best_x6[h] <= best_x6[other];
      end else begin : g_after
        assign beats[other] = best_x6[h] < best_x6[other];
      end
    end

    assign wins[h] = &beats;
    assign in_gate[h] = !best_x6[h][KEY_W-1] && best_x6[h][14:0] <= gate;
  end

  always_comb begin
    result_resolved = 1'b0;
    result_fold = 3'd0;
    result_velocity = 18'($signed(velocity_x6));
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (wins[h] && in_gate[h]) begin
        result_resolved = 1'b1;
        result_fold = 3'(h - 2);
        result_velocity = unfolded_x6[h];
      end
    end
  end

endmodule
