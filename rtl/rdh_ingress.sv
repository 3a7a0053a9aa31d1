module rdh_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_synced_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         config_valid,
  input  logic [7:0]   scale_a,
  input  logic [14:0]  span_a,
  input  logic [7:0]   scale_b,
  input  logic [14:0]  span_b,
  input  logic [2:0]   match_range,
  input  logic [3:0]   match_beam,
  input  logic [14:0]  match_velocity,
  input  logic [2:0]   suppress_range,
  input  logic [3:0]   suppress_beam,
  input  logic [14:0]  suppress_velocity,
  input  logic         trailer_sent,
  input  logic [7:0]   credit_return,
  output logic [7:0]   spine_valid,
  output logic [7:0]   spine_kind_low,
  output logic [1:0]   spine_kind_high,
  output logic         spine_parity,
  output logic [11:0]  spine_tag,
  output logic [11:0]  spine_wait,
  output logic [127:0] spine_data,
  output logic [15:0]  peak_count,
  output logic [15:0]  format_errors
);

  // in_kind bits 2 and 1, while bit 0 travels with each slice's valid
  localparam logic [1:0] KIND_START = 2'b00;
  localparam logic [1:0] KIND_ROW   = 2'b00;
  localparam logic [1:0] KIND_PEAK  = 2'b01;
  localparam logic [1:0] KIND_END   = 2'b10;

  logic         ready;
  logic         take;
  logic         head_valid;
  logic         head_peak;
  logic [127:0] head_data;
  logic         skid_valid;
  logic         skid_peak;
  logic [127:0] skid_data;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;

  logic         in_frame;
  logic         end_pending;
  logic         first_frame;
  logic         last_chirp;
  logic [15:0]  frame_number;
  logic [15:0]  started_number;
  logic [2:0]   frame_match_range;
  logic [2:0]   frame_suppress_range;
  logic [10:0]  row_index;
  logic [11:0]  peak_sequence;
  logic [11:0]  own_count [8];
  logic [1:0]   frames_in_flight;
  logic [1:0]   frames_in_flight_next;
  logic [4:0]   credit [8];
  logic [4:0]   credit_next [8];
  logic [7:0]   credit_ready;
  logic [7:0]   credit_ready_next;
  logic [7:0]   credit_returned;
  logic         trailer_returned;

  logic         start_send;
  logic         end_send;
  logic         head_send;
  logic         any_send;
  logic [7:0]   consume;
  logic         chirp;
  logic         no_candidates;
  logic [127:0] start_fields;

  logic [8:0]   bin;
  logic [2:0]   owner;
  logic [5:0]   offset;
  logic [7:0]   owner_mask;
  logic [7:0]   lower_mask;
  logic [7:0]   upper_mask;
  logic [7:0]   row_mask;
  logic [7:0]   record_mask;
  logic [7:0]   peak_mask;
  logic         record_lower;
  logic         record_upper;
  logic         wait_lower;
  logic         wait_upper;
  logic [11:0]  wait_count;

  logic [1:0]   occupancy_next;
  logic         in_frame_next;
  logic         end_pending_next;
  logic         start_ready_next;
  logic         spine_clk;

  // the synchronised pin pulls ready low in the cycle it asserts, one cycle before the stretched reset
  assign s_axis_tready = ready && reset_synced_n && !reset;
  assign take = s_axis_tvalid && s_axis_tready;

  // returns from the slices and the merger
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 8'd0;
      trailer_returned <= 1'b0;
    end else begin
      credit_returned <= credit_return;
      trailer_returned <= trailer_sent;
    end
  end

  // routing of the head beat
  assign bin = head_peak ? head_data[8:0] : row_index[9:1];
  assign owner = bin[8:6];
  assign offset = bin[5:0];
  assign owner_mask = 8'd1 << owner;
  assign lower_mask = owner_mask >> 1;
  assign upper_mask = owner_mask << 1;

  assign row_mask = row_index[10] ? 8'd0 :
                    owner_mask | (offset == 6'd0 ? lower_mask : 8'd0) | (offset == 6'd63 ? upper_mask : 8'd0);

  assign record_lower = offset < {3'd0, frame_match_range};
  assign record_upper = {1'b0, offset} + {4'd0, frame_match_range} > 7'd63;
  assign record_mask = (record_lower ? lower_mask : 8'd0) | (record_upper ? upper_mask : 8'd0);
  assign peak_mask = owner_mask | record_mask;

  assign wait_lower = offset < {3'd0, frame_suppress_range} && owner != 3'd0;
  assign wait_upper = {1'b0, offset} + {4'd0, frame_suppress_range} > 7'd63 && owner != 3'd7;
  assign wait_count = wait_lower ? own_count[owner - 3'd1] :
                      wait_upper ? own_count[owner + 3'd1] : 12'd0;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_ready[k] = credit[k] != 5'd0;
    end
  end

  // spine sends, which never coincide
  assign start_send = take && !in_frame;
  assign head_send = head_valid && (!head_peak || (peak_mask & ~credit_ready) == 8'd0);
  assign end_send = end_pending && !head_valid && !skid_valid && &credit_ready;
  assign any_send = start_send || end_send || head_send;

  // frame start fields
  assign chirp = s_axis_tuser[1];
  assign no_candidates = first_frame || chirp == last_chirp;
  assign started_number = first_frame ? 16'd0 : frame_number + 16'd1;

  always_comb begin
    start_fields = 128'd0;
    start_fields[0] = chirp;
    start_fields[15:8] = chirp ? scale_b : scale_a;
    start_fields[30:16] = chirp ? span_b : span_a;
    start_fields[34:32] = match_range;
    start_fields[39:36] = match_beam;
    start_fields[62:48] = match_velocity;
    start_fields[66:64] = suppress_range;
    start_fields[71:68] = suppress_beam;
    start_fields[94:80] = suppress_velocity;
    start_fields[111:96] = started_number;
    start_fields[112] = no_candidates;
  end

  // sixteen credits per slice, one per beat that is not a row
  always_comb begin
    consume = 8'd0;
    if (start_send || end_send) begin
      consume = 8'hFF;
    end else if (head_send && head_peak) begin
      consume = peak_mask;
    end
    for (int k = 0; k < 8; k++) begin
      credit_next[k] = credit[k] - {4'd0, consume[k]} + {4'd0, credit_returned[k]};
      credit_ready_next[k] = credit_next[k] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (reset) begin
        credit[k] <= 5'd16;
      end else begin
        credit[k] <= credit_next[k];
      end
    end
  end

  // at most two frames in the slices
  assign frames_in_flight_next = frames_in_flight + {1'b0, start_send} - {1'b0, trailer_returned};

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_in_flight <= 2'd0;
    end else begin
      frames_in_flight <= frames_in_flight_next;
    end
  end

  // frame state
  assign in_frame_next = (in_frame || start_send) && !(take && s_axis_tlast);
  assign end_pending_next = (end_pending && !end_send) || (take && s_axis_tlast);
  assign start_ready_next = config_valid && frames_in_flight_next != 2'd2 && &credit_ready_next;
  assign occupancy_next = {1'b0, head_valid} + {1'b0, skid_valid} - {1'b0, head_send} + {1'b0, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_frame <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      end_pending <= end_pending_next;
      if (in_frame_next) begin
        ready <= occupancy_next < 2'd2;
      end else begin
        ready <= !end_pending_next && start_ready_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_frame <= 1'b1;
      last_chirp <= 1'b0;
      frame_number <= 16'd0;
      frame_match_range <= 3'd0;
      frame_suppress_range <= 3'd0;
    end else if (start_send) begin
      first_frame <= 1'b0;
      last_chirp <= chirp;
      frame_number <= started_number;
      frame_match_range <= match_range;
      frame_suppress_range <= suppress_range;
    end
  end

  // input pair, where the skid takes the beat that arrives while ready falls
  assign head_load = head_send && (skid_valid || take) || !head_valid && take;
  assign skid_load = take && (head_send ? skid_valid : head_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid && !head_send || skid_valid || take;
      skid_valid <= head_send ? skid_valid && take : skid_valid || take && head_valid;
    end
  end

  rdh_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rdh_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_peak <= skid_peak;
    end else begin
      head_data <= s_axis_tdata;
      head_peak <= s_axis_tuser[0];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_peak <= s_axis_tuser[0];
  end

  // frame counters, with one incrementer shared by the eight own counts
  logic [11:0] owner_count_next;

  assign owner_count_next = own_count[owner] + 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_index <= 11'd0;
      peak_sequence <= 12'd0;
      for (int k = 0; k < 8; k++) begin
        own_count[k] <= 12'd0;
      end
    end else if (start_send) begin
      row_index <= 11'd0;
      peak_sequence <= 12'd0;
      for (int k = 0; k < 8; k++) begin
        own_count[k] <= 12'd0;
      end
    end else if (head_send) begin
      if (head_peak) begin
        peak_sequence <= peak_sequence + 12'd1;
        own_count[owner] <= owner_count_next;
      end else if (!row_index[10]) begin
        row_index <= row_index + 11'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      peak_count <= 16'd0;
      format_errors <= 16'd0;
    end else begin
      if (head_send && head_peak) begin
        peak_count <= peak_count + 16'd1;
      end
      if ((head_send && !head_peak && row_index[10] || end_send && !row_index[10]) && format_errors != 16'hffff) begin
        format_errors <= format_errors + 16'd1;
      end
    end
  end

  // spine register
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid <= 8'd0;
    end else if (start_send || end_send) begin
      spine_valid <= 8'hFF;
    end else if (head_send) begin
      spine_valid <= head_peak ? peak_mask : row_mask;
    end else begin
      spine_valid <= 8'd0;
    end
  end

  rdh_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (any_send),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (start_send) begin
      spine_kind_high <= KIND_START;
      spine_kind_low <= 8'd0;
      spine_parity <= started_number[0];
      spine_tag <= 12'd0;
      spine_wait <= 12'd0;
      spine_data <= start_fields;
    end else if (end_send) begin
      spine_kind_high <= KIND_END;
      spine_kind_low <= 8'd0;
      spine_parity <= frame_number[0];
      spine_tag <= 12'd0;
      spine_wait <= 12'd0;
      spine_data <= {112'd0, frame_number};
    end else if (head_peak) begin
      spine_kind_high <= KIND_PEAK;
      spine_kind_low <= record_mask;
      spine_parity <= frame_number[0];
      spine_tag <= peak_sequence;
      spine_wait <= wait_count;
      spine_data <= head_data;
    end else begin
      spine_kind_high <= KIND_ROW;
      spine_kind_low <= 8'hFF;
      spine_parity <= frame_number[0];
      spine_tag <= {2'd0, row_index[9:0]};
      spine_wait <= 12'd0;
      spine_data <= head_data;
    end
  end

endmodule
