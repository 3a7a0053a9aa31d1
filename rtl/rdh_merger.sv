module rdh_merger #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [7:0]                        entry_valid,
  input  logic [7:0][94:0]                  entry_data,
  output logic [7:0]                        entry_credit,
  input  logic                              start_valid,
  input  logic                              start_parity,
  input  logic                              start_chirp,
  input  logic [2:0]                        start_range,
  input  logic [3:0]                        start_beam,
  input  logic [14:0]                       start_velocity,
  input  logic                              start_no_candidates,
  output logic [6:0]                        window_write,
  output logic                              window_clear,
  output logic [42:0]                       window_entry,
  input  logic [6:0][WINDOW_DEPTH-1:0]       window_valid,
  input  logic [6:0][WINDOW_DEPTH-1:0][42:0] window_entries,
  output logic [127:0]                      m_axis_tdata,
  output logic [1:0]                        m_axis_tuser,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [15:0]                       frames,
  output logic [15:0]                       detections,
  output logic [15:0]                       dropped,
  output logic [15:0]                       order_errors,
  output logic [15:0]                       overflow_errors,
  output logic                              trailer_sent
);

  // an entry holds detection bits 63:0, then beam, sequence number, wait count, lower edge,
  // upper edge and the frame end flag; frame ends carry their error counts in bits 31:16
  logic [7:0]       head_valid;
  logic [7:0][94:0] head_data;
  logic [7:0]       head_load;
  logic [7:0][94:0] load_data;
  logic [7:0]       dequeue;

  // output credits go back before the entries leave, so a queue holds more than the slice's four.
  // Slices in columns 0 and 1 get theirs from the midpoint, which learns of dequeues later.
  for (genvar k = 0; k < 8; k++) begin : gen_queue
    rdh_merger_queue #(
      .DEPTH (k % 4 < 2 ? 7 : 5),
      .WIDTH (95)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .write      (entry_valid[k]),
      .write_data (entry_data[k]),
      .read       (dequeue[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .head_load  (head_load[k]),
      .load_data  (load_data[k])
    );
  end

  // frame sets, selected by frame parity
  logic [1:0]        set_clk;
  logic [1:0]        set_chirp;
  logic [1:0][2:0]   set_range;
  logic [1:0][3:0]   set_beam;
  logic [1:0][14:0]  set_velocity;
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
    logic        no_candidates;

    always_ff @(posedge set_clk[p]) begin
      chirp <= start_chirp;
      range_gate <= start_range;
      beam_gate <= start_beam;
      velocity_gate <= start_velocity;
      no_candidates <= start_no_candidates;
    end

    assign set_chirp[p] = chirp;
    assign set_range[p] = range_gate;
    assign set_beam[p] = beam_gate;
    assign set_velocity[p] = velocity_gate;
    assign set_no_candidates[p] = no_candidates;
  end

  // frames leave one after the other, so the parity of the heads toggles with each trailer
  logic merge_parity;
  logic trailer_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_parity <= 1'b0;
    end else if (trailer_go) begin
      merge_parity <= !merge_parity;
    end
  end

  // head state
  logic [7:0]        is_detection;
  logic [7:0]        done;
  logic [7:0]        kept;
  logic [7:0]        lower_edge;
  logic [7:0]        upper_edge;
  logic [7:0]        discard;
  logic [7:0]        neighbour_done;
  logic [7:0]        wait_ok;
  logic [7:0]        want;
  logic [7:0][11:0]  processed;
  logic [7:0][11:0]  processed_now;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      is_detection[k] = head_valid[k] && !head_data[k][94];
      done[k] = head_valid[k] && head_data[k][94];
      kept[k] = head_data[k][59];
      lower_edge[k] = k != 0 && head_data[k][92];
      upper_edge[k] = k != 7 && head_data[k][93];
      discard[k] = is_detection[k] && !kept[k] && !lower_edge[k] && !upper_edge[k];
      processed_now[k] = trailer_go ? 12'd0 : processed[k];
    end
  end

  // an edge entry waits until the neighbour has passed every peak that entered before it.
  // The count compare is registered one cycle late, which is safe because the count only grows
  // within a frame; a head loaded at the trailer compares against the cleared count.
  for (genvar k = 0; k < 8; k++) begin : gen_wait
    localparam int LOWER = k == 0 ? 0 : k - 1;
    localparam int UPPER = k == 7 ? 7 : k + 1;

    logic load_lower;
    logic load_upper;
    logic wait_load;
    logic wait_hold;

    assign load_lower = k != 0 && load_data[k][92];
    assign load_upper = k != 7 && load_data[k][93];
    assign wait_load = load_lower ? processed_now[LOWER] >= load_data[k][91:80] :
                       load_upper ? processed_now[UPPER] >= load_data[k][91:80] : 1'b1;
    assign wait_hold = lower_edge[k] ? processed[LOWER] >= head_data[k][91:80] :
                       upper_edge[k] ? processed[UPPER] >= head_data[k][91:80] : 1'b1;
    assign neighbour_done[k] = lower_edge[k] ? done[LOWER] : upper_edge[k] ? done[UPPER] : 1'b1;

    always_ff @(posedge clk) begin
      wait_ok[k] <= head_load[k] ? wait_load : wait_hold;
    end
  end

  assign want = is_detection & ~discard & (wait_ok | neighbour_done);

  // round-robin pick of one entry a cycle, or the trailer once every slice is done
  logic        room;
  logic [7:0]  priority_mask;
  logic [7:0]  want_high;
  logic [7:0]  pick_source;
  logic [7:0]  grant;
  logic        select_valid;
  logic        judge_valid;
  logic [2:0]  output_count;

  // a grant needs a slot for itself and for each beat still in the two stages behind it
  assign room = {1'b0, output_count} + {3'd0, select_valid} + {3'd0, judge_valid} <= 4'd3;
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
        .EARLY (1)
      ) u_credit (
        .clk     (clk),
        .reset   (reset),
        .arrival (entry_valid[k]),
        .dequeue (dequeue[k]),
        .credit  (entry_credit[k])
      );
    end
  end

  // frame counts of the picked entries
  logic [15:0] frame_peaks;
  logic [3:0]  retired;
  logic [10:0] order_sum;
  logic [10:0] overflow_sum;

  always_comb begin
    retired = {3'd0, grant != 8'd0};
    order_sum = 11'd0;
    overflow_sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      retired = retired + {3'd0, discard[k]};
      order_sum = order_sum + {3'd0, head_data[k][23:16]};
      overflow_sum = overflow_sum + {3'd0, head_data[k][31:24]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || trailer_go) begin
      frame_peaks <= 16'd0;
    end else begin
      frame_peaks <= frame_peaks + {12'd0, retired};
    end
  end

  // selected entry; a trailer carries the frame's peak count in the magnitude field and its
  // order and overflow error sums in the range and velocity fields
  logic [79:0] granted;
  logic [79:0] trailer_fields;
  logic [6:0]  granted_window;
  logic        granted_side;

  always_comb begin
    granted = 80'd0;
    granted_side = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        granted = granted | head_data[k][79:0];
        granted_side = lower_edge[k];
      end
    end
    // boundary k lies between slices k and k + 1
    for (int k = 0; k < 7; k++) begin
      granted_window[k] = grant[k] && upper_edge[k] || grant[k + 1] && lower_edge[k + 1];
    end
    trailer_fields = 80'd0;
    if (trailer_go) begin
      trailer_fields[10:0] = order_sum;
      trailer_fields[31:21] = overflow_sum;
      trailer_fields[54:39] = frame_peaks;
    end
  end

  logic        select_trailer;
  logic        select_clk;
  logic [79:0] select_data;
  logic        select_parity;
  logic [6:0]  select_window;
  logic        select_side;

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
    select_data <= granted | trailer_fields;
    select_parity <= merge_parity;
    select_window <= granted_window;
    select_side <= granted_side;
  end

  // judge against the boundary window; only entries of the other slice count
  logic [3:0]              select_bin;
  logic [3:0]              select_beam;
  logic [17:0]             select_velocity;
  logic [15:0]             select_magnitude;
  logic [WINDOW_DEPTH-1:0] stitch_hit;

  assign select_bin = select_data[63:60];
  assign select_beam = select_data[67:64];
  assign select_velocity = select_data[38:21];
  assign select_magnitude = select_data[54:39];

  rdh_merger_judge #(
    .DEPTH (WINDOW_DEPTH)
  ) u_judge (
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

  // the window takes every edge entry in the cycle it is judged, so the next entry of the
  // boundary sees it; the compare results only steer the output and are reduced a stage later
  assign window_write = select_valid && !select_trailer ? select_window : 7'd0;
  assign window_clear = select_valid && select_trailer;
  assign window_entry = {select_side, select_bin, select_beam, select_velocity, select_magnitude};

  // judged entry
  logic                    judge_trailer;
  logic                    judge_clk;
  logic                    judge_edge;
  logic [WINDOW_DEPTH-1:0] judge_hit;
  logic                    judge_drop;
  logic [71:0]             judge_data;
  logic                    judge_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      judge_valid <= 1'b0;
      judge_trailer <= 1'b0;
    end else begin
      judge_valid <= select_valid;
      judge_trailer <= select_trailer;
    end
  end

  rdh_clock_gate u_judge_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    judge_edge <= select_window != 7'd0;
    judge_hit <= stitch_hit;
    judge_data <= {select_data[79:68], select_data[59:0]};
    judge_parity <= select_parity;
  end

  // frame counts
  logic        judge_kept;
  logic [15:0] judge_peaks;
  logic        push_detection;
  logic        push_trailer;
  logic        frames_lost;
  logic [15:0] frame_detections;

  assign judge_drop = judge_edge && judge_hit != '0;
  assign judge_kept = judge_data[59];
  assign judge_peaks = judge_data[54:39];
  assign push_detection = judge_valid && !judge_trailer && judge_kept && !judge_drop;
  assign push_trailer = judge_valid && judge_trailer;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_detections <= 16'd0;
      frames_lost <= 1'b1;
    end else if (push_trailer) begin
      frame_detections <= 16'd0;
      frames_lost <= 1'b0;
    end else if (push_detection) begin
      frame_detections <= frame_detections + 16'd1;
    end
  end

  // error counts saturate
  logic [16:0] order_total;
  logic [16:0] overflow_total;

  assign order_total = {1'b0, order_errors} + {6'd0, judge_data[10:0]};
  assign overflow_total = {1'b0, overflow_errors} + {6'd0, judge_data[31:21]};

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
        dropped <= dropped + judge_peaks - frame_detections;
        order_errors <= order_total[16] ? 16'hffff : order_total[15:0];
        overflow_errors <= overflow_total[16] ? 16'hffff : overflow_total[15:0];
      end
    end
  end

  // bits 95:84 and 111:108 of a beat are always zero and are not stored, and the frame number
  // of a detection comes from the count of trailers sent
  logic [83:0] beat_low;
  logic [11:0] beat_sequence;
  logic        beat_chirp;

  always_comb begin
    beat_low = 84'd0;
    beat_sequence = 12'd0;
    beat_chirp = set_chirp[judge_parity];
    if (judge_trailer) begin
      beat_low[15:0] = frames;
      beat_low[31:16] = judge_peaks;
      beat_low[47:32] = frame_detections;
      beat_low[63:48] = judge_peaks - frame_detections;
      beat_low[64] = frames_lost;
      beat_low[65] = set_chirp[judge_parity];
      beat_low[66] = set_no_candidates[judge_parity];
    end else begin
      beat_low[12:0] = judge_data[12:0];
      beat_low[23:16] = judge_data[20:13];
      beat_low[55:32] = {{6{judge_data[38]}}, judge_data[38:21]};
      beat_low[79:64] = judge_data[54:39];
      beat_low[82:80] = judge_data[57:55];
      beat_low[83] = judge_data[58];
      beat_sequence = judge_data[71:60];
    end
  end

  // output beats are {last, chirp, sequence number, low bits}
  logic        push;
  logic [97:0] beat;

  assign push = push_detection || push_trailer;
  assign beat = {judge_trailer, beat_chirp, beat_sequence, beat_low};

  // output queue, for beats that the skid slot cannot take yet
  logic             queue_write;
  logic             queue_read;
  logic             queue_empty;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       queue_count;
  logic [1:0]       queue_clk;
  logic [1:0][97:0] queue_entry;

  assign queue_empty = queue_count == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= !write_pointer;
      end
      if (queue_read) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_queue_entry
    logic [97:0] data;

    rdh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_write && write_pointer == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      data <= beat;
    end

    assign queue_entry[i] = data;
  end

  // skid stage: the port register and a skid slot behind it. The stage takes a beat whenever the
  // skid slot is empty, so the queue and every clock-gate enable depend on flops alone, and
  // m_axis_tready only reaches the port register's input mux and the valid flops.
  logic         offer_valid;
  logic [97:0]  offer_beat;
  logic [15:0]  offer_frame;
  logic         take;
  logic [15:0]  frame_number;
  logic         skid_valid;
  logic         skid_clk;
  logic [97:0]  skid_beat;
  logic [15:0]  skid_frame;
  logic         port_valid;
  logic         port_clk;
  logic [97:0]  port_beat;
  logic [15:0]  port_frame;
  logic [97:0]  fill_beat;
  logic [15:0]  fill_frame;
  logic [97:0]  held_beat;
  logic [15:0]  held_frame;

  assign offer_valid = push || !queue_empty;
  assign offer_beat = queue_empty ? beat : queue_entry[read_pointer];
  assign take = offer_valid && !skid_valid;
  assign queue_read = !queue_empty && !skid_valid;
  assign queue_write = push && !(queue_empty && !skid_valid);
  assign output_count = {1'b0, queue_count} + {2'd0, port_valid} + {2'd0, skid_valid};

  // the frame number of a detection counts the trailers that entered the stage before it
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_number <= 16'd0;
    end else if (take && offer_beat[97]) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  assign offer_frame = offer_beat[97] ? 16'd0 : frame_number;

  rdh_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take && port_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= offer_beat;
    skid_frame <= offer_frame;
  end

  assign fill_beat = skid_valid ? skid_beat : offer_beat;
  assign fill_frame = skid_valid ? skid_frame : offer_frame;
  assign held_beat = port_valid ? port_beat : fill_beat;
  assign held_frame = port_valid ? port_frame : fill_frame;

  rdh_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (skid_valid || take),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // m_axis_tready arrives late, so it selects the last mux in front of each flop
  always_ff @(posedge port_clk) begin
    port_beat <= m_axis_tready ? fill_beat : held_beat;
    port_frame <= m_axis_tready ? fill_frame : held_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      trailer_sent <= 1'b0;
    end else begin
      port_valid <= m_axis_tready ? skid_valid || take : port_valid || take;
      skid_valid <= m_axis_tready ? 1'b0 : skid_valid || take && port_valid;
      trailer_sent <= m_axis_tready && port_valid && port_beat[97];
    end
  end

  assign m_axis_tvalid = port_valid;
  assign m_axis_tlast = port_beat[97];
  assign m_axis_tuser = {port_beat[96], port_beat[97]};
  assign m_axis_tdata = {port_frame, 4'd0, port_beat[95:84], 12'd0, port_beat[83:0]};

endmodule
