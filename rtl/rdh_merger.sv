module rdh_merger (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [7:0]             entry_valid,
  input  logic [7:0]             entry_kind,
  input  logic [7:0][99:0]       entry_data,
  output logic [7:0]             entry_credit,
  input  logic                   start_valid,
  input  logic                   start_parity,
  input  logic                   start_chirp,
  input  logic [2:0]             start_range,
  input  logic [3:0]             start_beam,
  input  logic [14:0]            start_velocity,
  input  logic [15:0]            start_frame,
  input  logic                   start_no_candidates,
  output logic [6:0]             window_write,
  output logic                   window_clear,
  output logic [42:0]            window_entry,
  input  logic [6:0][15:0]       window_valid,
  input  logic [6:0][15:0][42:0] window_entries,
  output logic [127:0]           m_axis_tdata,
  output logic [1:0]             m_axis_tuser,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [15:0]            frames,
  output logic [15:0]            detections,
  output logic [15:0]            dropped,
  output logic [15:0]            order_errors,
  output logic [15:0]            overflow_errors,
  output logic                   trailer_sent
);

  // head queues
  logic [7:0]       head_valid;
  logic [7:0]       head_kind;
  logic [7:0][99:0] head_data;
  logic [7:0]       dequeue;

  // output credits go back before the entries leave, so a queue holds more than the slice's four.
  // Slices in columns 0 and 1 get theirs from the midpoint, which learns of dequeues later.
  for (genvar k = 0; k < 8; k++) begin : gen_queue
    rdh_merger_queue #(
      .DEPTH (k % 4 < 2 ? 8 : 6)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .write      (entry_valid[k]),
      .write_kind (entry_kind[k]),
      .write_data (entry_data[k]),
      .read       (dequeue[k]),
      .head_valid (head_valid[k]),
      .head_kind  (head_kind[k]),
      .head_data  (head_data[k])
    );
  end

  // frame sets, selected by frame parity
  logic [1:0]        set_clk;
  logic [1:0]        set_chirp;
  logic [1:0][2:0]   set_range;
  logic [1:0][3:0]   set_beam;
  logic [1:0][14:0]  set_velocity;
  logic [1:0][15:0]  set_frame;
  logic [1:0]        set_no_candidates;

  for (genvar p = 0; p < 2; p++) begin : gen_set
    rdh_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (start_valid && start_parity == p),
      .scan_en   (scan_en),
      .gated_clk (set_clk[p])
    );

    logic        chirp;
    logic [2:0]  range_gate;
    logic [3:0]  beam_gate;
    logic [14:0] velocity_gate;
    logic [15:0] frame;
    logic        no_candidates;

    always_ff @(posedge set_clk[p]) begin
      chirp <= start_chirp;
      range_gate <= start_range;
      beam_gate <= start_beam;
      velocity_gate <= start_velocity;
      frame <= start_frame;
      no_candidates <= start_no_candidates;
    end

    assign set_chirp[p] = chirp;
    assign set_range[p] = range_gate;
    assign set_beam[p] = beam_gate;
    assign set_velocity[p] = velocity_gate;
    assign set_frame[p] = frame;
    assign set_no_candidates[p] = no_candidates;
  end

  // head state
  logic [7:0]        is_detection;
  logic [7:0]        done;
  logic [7:0]        kept;
  logic [7:0]        lower_edge;
  logic [7:0]        upper_edge;
  logic [7:0]        discard;
  logic [7:0]        wait_met;
  logic [7:0]        want;
  logic [11:0]       processed [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      is_detection[k] = head_valid[k] && !head_kind[k];
      done[k] = head_valid[k] && head_kind[k];
      kept[k] = head_data[k][59];
      lower_edge[k] = k != 0 && head_data[k][97];
      upper_edge[k] = k != 7 && head_data[k][98];
      discard[k] = is_detection[k] && !kept[k] && !lower_edge[k] && !upper_edge[k];
    end
    // an edge entry waits until the neighbour has passed every peak that entered before it
    wait_met[0] = !upper_edge[0] || done[1] || processed[1] >= head_data[0][96:85];
    for (int k = 1; k < 7; k++) begin
      wait_met[k] = lower_edge[k] ? done[k - 1] || processed[k - 1] >= head_data[k][96:85] :
                    upper_edge[k] ? done[k + 1] || processed[k + 1] >= head_data[k][96:85] : 1'b1;
    end
    wait_met[7] = !lower_edge[7] || done[6] || processed[6] >= head_data[7][96:85];
    want = is_detection & ~discard & wait_met;
  end

  // round-robin pick of one entry a cycle, or the trailer once every slice is done
  logic        room;
  logic        trailer_go;
  logic [7:0]  priority_mask;
  logic [7:0]  want_high;
  logic [7:0]  pick_source;
  logic [7:0]  grant;
  logic        select_valid;
  logic [1:0]  output_count;

  assign room = {1'b0, output_count} + {2'd0, select_valid} <= 3'd2;
  assign trailer_go = room && &done;
  assign want_high = want & priority_mask;
  assign pick_source = want_high != 8'd0 ? want_high : want;
  assign grant = room ? pick_source & (~pick_source + 8'd1) : 8'd0;
  assign dequeue = discard | grant | {8{trailer_go}};

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 8'd0;
    end else if (grant != 8'd0) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (reset || trailer_go) begin
        processed[k] <= 12'd0;
      end else if (discard[k] || grant[k]) begin
        processed[k] <= processed[k] + 12'd1;
      end
    end
  end

  // output credits of columns 2 and 3, and dequeues for the midpoint
  for (genvar k = 0; k < 8; k++) begin : gen_credit
    if (k % 4 < 2) begin : gen_west
      always_ff @(posedge clk) begin
        if (reset) begin
          entry_credit[k] <= 1'b0;
        end else begin
          entry_credit[k] <= dequeue[k];
        end
      end
    end else begin : gen_east
      rdh_merger_credit #(
        .EARLY (2)
      ) u_credit (
        .clk     (clk),
        .reset   (reset),
        .arrival (entry_valid[k]),
        .dequeue (dequeue[k]),
        .credit  (entry_credit[k])
      );
    end
  end

  // selected entry
  logic [99:0] granted;
  logic [6:0]  granted_window;
  logic        granted_side;
  logic [10:0] order_sum;
  logic [10:0] overflow_sum;

  always_comb begin
    granted = 100'd0;
    granted_window = 7'd0;
    granted_side = 1'b0;
    order_sum = 11'd0;
    overflow_sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        granted = granted | head_data[k];
        granted_side = lower_edge[k];
      end
      order_sum = order_sum + {3'd0, head_data[k][23:16]};
      overflow_sum = overflow_sum + {3'd0, head_data[k][31:24]};
    end
    // boundary k lies between slices k and k + 1
    for (int k = 0; k < 7; k++) begin
      granted_window[k] = grant[k] && upper_edge[k] || grant[k + 1] && lower_edge[k + 1];
    end
  end

  logic        select_trailer;
  logic        select_clk;
  logic [12:0] select_range;
  logic [7:0]  select_azimuth;
  logic [17:0] select_velocity;
  logic [15:0] select_magnitude;
  logic [2:0]  select_fold;
  logic        select_resolved;
  logic        select_kept;
  logic [3:0]  select_bin;
  logic [3:0]  select_beam;
  logic [11:0] select_sequence;
  logic        select_parity;
  logic [6:0]  select_window;
  logic        select_side;
  logic [10:0] select_order;
  logic [10:0] select_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_trailer <= 1'b0;
    end else begin
      select_valid <= grant != 8'd0 || trailer_go;
      select_trailer <= trailer_go;
    end
  end

  rdh_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (grant != 8'd0 || trailer_go),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_range <= granted[12:0];
    select_azimuth <= granted[20:13];
    select_velocity <= granted[38:21];
    select_magnitude <= granted[54:39];
    select_fold <= granted[57:55];
    select_resolved <= granted[58];
    select_kept <= granted[59];
    select_bin <= granted[63:60];
    select_beam <= granted[72:69];
    select_sequence <= granted[84:73];
    select_parity <= trailer_go ? head_data[0][99] : granted[99];
    select_window <= granted_window;
    select_side <= granted_side;
    select_order <= order_sum;
    select_overflow <= overflow_sum;
  end

  // judge against the boundary window; only entries of the other slice count
  logic select_edge;
  logic stitch_hit;
  logic stitch_drop;

  assign select_edge = select_window != 7'd0;

  rdh_merger_judge u_judge (
    .window_valid   (window_valid),
    .window_entries (window_entries),
    .boundary       (select_window),
    .side           (select_side),
    .bin            (select_bin),
    .beam           (select_beam),
    .velocity       (select_velocity),
    .magnitude      (select_magnitude),
    .gate_range     (set_range[select_parity]),
    .gate_beam      (set_beam[select_parity]),
    .gate_velocity  (set_velocity[select_parity]),
    .hit            (stitch_hit)
  );

  assign stitch_drop = select_edge && select_kept && stitch_hit;
  assign window_write = select_valid && !select_trailer ? select_window : 7'd0;
  assign window_clear = select_valid && select_trailer;
  assign window_entry = {select_side, select_bin, select_beam, select_velocity, select_magnitude};

  // frame counts
  logic        push_detection;
  logic        push_trailer;
  logic        frames_lost;
  logic [15:0] frame_peaks;
  logic [15:0] frame_detections;
  logic [3:0]  retired;

  assign push_detection = select_valid && !select_trailer && select_kept && !stitch_drop;
  assign push_trailer = select_valid && select_trailer;

  always_comb begin
    retired = 4'd0;
    for (int k = 0; k < 8; k++) begin
      retired = retired + {3'd0, discard[k] || grant[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_peaks <= 16'd0;
      frame_detections <= 16'd0;
      frames_lost <= 1'b1;
    end else begin
      frame_peaks <= (push_trailer ? 16'd0 : frame_peaks) + {12'd0, retired};
      if (push_trailer) begin
        frame_detections <= 16'd0;
        frames_lost <= 1'b0;
      end else if (push_detection) begin
        frame_detections <= frame_detections + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frames <= 16'd0;
      detections <= 16'd0;
      dropped <= 16'd0;
      order_errors <= 16'd0;
      overflow_errors <= 16'd0;
    end else begin
      if (push_detection) begin
        detections <= detections + 16'd1;
      end
      if (push_trailer) begin
        frames <= frames + 16'd1;
        dropped <= dropped + frame_peaks - frame_detections;
        order_errors <= order_errors + {5'd0, select_order};
        overflow_errors <= overflow_errors + {5'd0, select_overflow};
      end
    end
  end

  // bits 95:84 and 111:108 of a beat are always zero and are not stored
  logic [83:0] beat_low;
  logic [11:0] beat_sequence;
  logic [15:0] beat_frame;
  logic        beat_chirp;

  always_comb begin
    beat_low = 84'd0;
    beat_sequence = 12'd0;
    beat_frame = 16'd0;
    beat_chirp = set_chirp[select_parity];
    if (select_trailer) begin
      beat_low[15:0] = set_frame[select_parity];
      beat_low[31:16] = frame_peaks;
      beat_low[47:32] = frame_detections;
      beat_low[63:48] = frame_peaks - frame_detections;
      beat_low[64] = frames_lost;
      beat_low[65] = set_chirp[select_parity];
      beat_low[66] = set_no_candidates[select_parity];
    end else begin
      beat_low[12:0] = select_range;
      beat_low[23:16] = select_azimuth;
      beat_low[55:32] = {{6{select_velocity[17]}}, select_velocity};
      beat_low[79:64] = select_magnitude;
      beat_low[82:80] = select_fold;
      beat_low[83] = select_resolved;
      beat_sequence = select_sequence;
      beat_frame = set_frame[select_parity];
    end
  end

  // output slots, where slot 0 drives the port so that m_axis_tready only shifts them
  logic [2:0]       slot_valid;
  logic [2:0]       slot_last;
  logic [2:0]       slot_chirp;
  logic [2:0][83:0] slot_low;
  logic [2:0][11:0] slot_sequence;
  logic [2:0][15:0] slot_frame;
  logic [2:0]       slot_clk;
  logic [2:0]       slot_load;
  logic [2:0]       slot_take;
  logic [2:0]       shifted_valid;
  logic             pop;
  logic             push;

  assign pop = slot_valid[0] && m_axis_tready;
  assign push = push_detection || push_trailer;
  assign shifted_valid = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
  assign output_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_take[i] = push && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1]);
      slot_load[i] = slot_take[i] || pop && i < 2 && slot_valid[i + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 3'd0;
    end else begin
      slot_valid <= shifted_valid | slot_take;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : gen_slot
    logic        last;
    logic        chirp;
    logic [83:0] low;
    logic [11:0] sequence_number;
    logic [15:0] frame;
    logic        shift_in;

    // slot 2 only ever takes a new beat
    assign shift_in = i < 2 && !slot_take[i];

    rdh_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      if (shift_in) begin
        last <= slot_last[(i + 1) % 3];
        chirp <= slot_chirp[(i + 1) % 3];
        low <= slot_low[(i + 1) % 3];
        sequence_number <= slot_sequence[(i + 1) % 3];
        frame <= slot_frame[(i + 1) % 3];
      end else begin
        last <= select_trailer;
        chirp <= beat_chirp;
        low <= beat_low;
        sequence_number <= beat_sequence;
        frame <= beat_frame;
      end
    end

    assign slot_last[i] = last;
    assign slot_chirp[i] = chirp;
    assign slot_low[i] = low;
    assign slot_sequence[i] = sequence_number;
    assign slot_frame[i] = frame;
  end

  assign m_axis_tvalid = slot_valid[0];
  assign m_axis_tlast = slot_last[0];
  assign m_axis_tuser = {slot_chirp[0], slot_last[0]};
  assign m_axis_tdata = {slot_frame[0], 4'd0, slot_sequence[0], 12'd0, slot_low[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      trailer_sent <= 1'b0;
    end else begin
      trailer_sent <= pop && slot_last[0];
    end
  end

endmodule
