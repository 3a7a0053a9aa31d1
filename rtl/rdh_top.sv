module rdh_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // resets
  logic core_reset;
  logic core_synced_n;
  logic fabric_reset;
  logic fabric_synced_n;
  logic east_reset;
  logic [7:0] slice_rst_n;

  rdh_top_reset u_core_reset (
    .clk      (clk),
    .pin_n    (rst_n),
    .synced_n (core_synced_n),
    .reset    (core_reset)
  );

  rdh_top_reset u_fabric_reset (
    .clk      (hclk),
    .pin_n    (hresetn),
    .synced_n (fabric_synced_n),
    .reset    (fabric_reset)
  );

  // register file and crossings
  logic [7:0]   commit_scale_a;
  logic [14:0]  commit_span_a;
  logic [7:0]   commit_scale_b;
  logic [14:0]  commit_span_b;
  logic [2:0]   commit_match_range;
  logic [3:0]   commit_match_beam;
  logic [14:0]  commit_match_velocity;
  logic [2:0]   commit_suppress_range;
  logic [3:0]   commit_suppress_beam;
  logic [14:0]  commit_suppress_velocity;
  logic         transfer_start;
  logic         transfer_idle;
  logic         core_pull;
  logic         core_ready;
  logic [89:0]  config_set;
  logic         config_valid;
  logic [111:0] counters;
  logic [111:0] status;
  logic [15:0]  peak_count;
  logic [15:0]  format_errors;
  logic [79:0]  merger_counts_east;
  logic [79:0]  merger_counts_west;
  logic         unused_fabric_synced;

  assign unused_fabric_synced = &{1'b0, fabric_synced_n};

  rdh_regfile u_regfile (
    .hclk                     (hclk),
    .hresetn                  (hresetn),
    .reset                    (fabric_reset),
    .scan_en                  (scan_en),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hresp                (ahb_hresp),
    .commit_scale_a           (commit_scale_a),
    .commit_span_a            (commit_span_a),
    .commit_scale_b           (commit_scale_b),
    .commit_span_b            (commit_span_b),
    .commit_match_range       (commit_match_range),
    .commit_match_beam        (commit_match_beam),
    .commit_match_velocity    (commit_match_velocity),
    .commit_suppress_range    (commit_suppress_range),
    .commit_suppress_beam     (commit_suppress_beam),
    .commit_suppress_velocity (commit_suppress_velocity),
    .transfer_start           (transfer_start),
    .transfer_idle            (transfer_idle),
    .core_pull                (core_pull),
    .core_ready               (core_ready),
    .status_frames            (status[15:0]),
    .status_peaks             (status[31:16]),
    .status_detections        (status[47:32]),
    .status_dropped           (status[63:48]),
    .status_order_errors      (status[79:64]),
    .status_overflow_errors   (status[95:80]),
    .status_format_errors     (status[111:96])
  );

  rdh_config_cdc u_config_cdc (
    .hclk           (hclk),
    .hreset         (fabric_reset),
    .transfer_start (transfer_start),
    .transfer_data  ({commit_suppress_velocity, commit_suppress_beam, commit_suppress_range,
                      commit_match_velocity, commit_match_beam, commit_match_range,
                      commit_span_b, commit_scale_b, commit_span_a, commit_scale_a}),
    .transfer_idle  (transfer_idle),
    .core_pull      (core_pull),
    .core_ready     (core_ready),
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .config_set     (config_set),
    .config_valid   (config_valid)
  );

  // status counters in register order
  assign counters = {format_errors, merger_counts_west[79:48], merger_counts_west[47:32], merger_counts_west[31:16],
                     peak_count, merger_counts_west[15:0]};

  rdh_status_cdc u_status_cdc (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .counters (counters),
    .hclk     (hclk),
    .hreset   (fabric_reset),
    .status   (status)
  );

  // slice outputs, and the entry bits that the merger reads: detection bits 63:0 and 98:69 and
  // the kind, without the range bin's high bits and the parity, which the merger tracks itself
  logic [7:0]       out_valid;
  logic [7:0]       out_kind;
  logic [7:0][99:0] out_data;
  logic [7:0]       out_credit;
  logic [7:0][94:0] out_entry;
  logic             unused_out;

  for (genvar k = 0; k < 8; k++) begin : gen_entry
    assign out_entry[k] = {out_kind[k], out_data[k][98:69], out_data[k][63:0]};
  end

  assign unused_out = &{1'b0, out_data[0][99], out_data[0][68:64], out_data[1][99], out_data[1][68:64],
                        out_data[2][99], out_data[2][68:64], out_data[3][99], out_data[3][68:64],
                        out_data[4][99], out_data[4][68:64], out_data[5][99], out_data[5][68:64],
                        out_data[6][99], out_data[6][68:64], out_data[7][99], out_data[7][68:64]};

  // distributor
  logic [7:0]   spine_valid;
  logic [7:0]   spine_kind_low;
  logic [1:0]   spine_kind_high;
  logic         spine_parity;
  logic [11:0]  spine_tag;
  logic [11:0]  spine_wait;
  logic [127:0] spine_data;
  logic [3:0]   queue_credit_west;
  logic         trailer_east;
  logic         trailer_west;

  rdh_ingress u_ingress (
    .clk               (clk),
    .reset             (core_reset),
    .reset_synced_n    (core_synced_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .config_valid      (config_valid),
    .scale_a           (config_set[7:0]),
    .span_a            (config_set[22:8]),
    .scale_b           (config_set[30:23]),
    .span_b            (config_set[45:31]),
    .match_range       (config_set[48:46]),
    .match_beam        (config_set[52:49]),
    .match_velocity    (config_set[67:53]),
    .suppress_range    (config_set[70:68]),
    .suppress_beam     (config_set[74:71]),
    .suppress_velocity (config_set[89:75]),
    .trailer_sent      (trailer_west),
    .credit_return     ({queue_credit_west[3:2], out_credit[5:4], queue_credit_west[1:0], out_credit[1:0]}),
    .spine_valid       (spine_valid),
    .spine_kind_low    (spine_kind_low),
    .spine_kind_high   (spine_kind_high),
    .spine_parity      (spine_parity),
    .spine_tag         (spine_tag),
    .spine_wait        (spine_wait),
    .spine_data        (spine_data),
    .peak_count        (peak_count),
    .format_errors     (format_errors)
  );

  // spine midpoint, which serves slices 2, 3, 6 and 7 in columns 2 and 3 on the way in and slices 0, 1, 4 and 5 on the way out
  logic [3:0]       east_valid;
  logic [3:0]       east_kind_low;
  logic [1:0]       east_kind_high;
  logic             east_parity;
  logic [11:0]      east_tag;
  logic [11:0]      east_wait;
  logic [127:0]     east_data;
  logic [3:0]       entry_valid_east;
  logic [3:0][94:0] entry_data_east;
  logic [7:0]       entry_credit;
  logic [3:0]       output_credit_west;
  logic [7:0]       in_credit;

  rdh_spine_stage u_spine (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .reset_east         (east_reset),
    .slice_rst_n        (slice_rst_n),
    .bus_valid          ({spine_valid[7:6], spine_valid[3:2]}),
    .bus_kind_low       ({spine_kind_low[7:6], spine_kind_low[3:2]}),
    .bus_kind_high      (spine_kind_high),
    .bus_parity         (spine_parity),
    .bus_tag            (spine_tag),
    .bus_wait           (spine_wait),
    .bus_data           (spine_data),
    .east_valid         (east_valid),
    .east_kind_low      (east_kind_low),
    .east_kind_high     (east_kind_high),
    .east_parity        (east_parity),
    .east_tag           (east_tag),
    .east_wait          (east_wait),
    .east_data          (east_data),
    .queue_credit_east  ({out_credit[7:6], out_credit[3:2]}),
    .queue_credit_west  (queue_credit_west),
    .entry_valid_west   ({out_valid[5:4], out_valid[1:0]}),
    .entry_data_west    ({out_entry[5], out_entry[4], out_entry[1], out_entry[0]}),
    .entry_valid_east   (entry_valid_east),
    .entry_data_east    (entry_data_east),
    .dequeue_east       ({entry_credit[5:4], entry_credit[1:0]}),
    .output_credit_west (output_credit_west),
    .status_east        (merger_counts_east),
    .status_west        (merger_counts_west),
    .trailer_east       (trailer_east),
    .trailer_west       (trailer_west)
  );

  assign in_credit = {entry_credit[7:6], output_credit_west[3:2], entry_credit[3:2], output_credit_west[1:0]};

  // stitchers, one per slice boundary
  localparam int WINDOW_DEPTH = 8;

  logic [6:0]                        window_write;
  logic                              window_clear;
  logic [42:0]                       window_entry;
  logic [6:0][WINDOW_DEPTH-1:0]       window_valid;
  logic [6:0][WINDOW_DEPTH-1:0][42:0] window_entries;

  for (genvar b = 0; b < 7; b++) begin : gen_stitch
    rdh_stitcher #(
      .DEPTH (WINDOW_DEPTH)
    ) u_stitch (
      .clk          (clk),
      .reset        (east_reset),
      .scan_en      (scan_en),
      .clear        (window_clear),
      .write        (window_write[b]),
      .write_entry  (window_entry),
      .window_valid (window_valid[b]),
      .window_entry (window_entries[b])
    );
  end

  // merger, which sees each frame start after the midpoint
  logic merger_start;
  logic unused_east;

  assign merger_start = east_valid[0] && east_kind_high == 2'b00 && !east_kind_low[0];
  assign unused_east = &{1'b0, east_tag, east_wait, east_data[127:113], east_data[111:95], east_data[79:72],
                         east_data[67], east_data[63:1]};

  rdh_merger #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_merger (
    .clk                 (clk),
    .reset               (east_reset),
    .scan_en             (scan_en),
    .entry_valid         ({out_valid[7:6], entry_valid_east[3:2], out_valid[3:2], entry_valid_east[1:0]}),
    .entry_data          ({out_entry[7], out_entry[6], entry_data_east[3], entry_data_east[2],
                           out_entry[3], out_entry[2], entry_data_east[1], entry_data_east[0]}),
    .entry_credit        (entry_credit),
    .start_valid         (merger_start),
    .start_parity        (east_parity),
    .start_chirp         (east_data[0]),
    .start_range         (east_data[66:64]),
    .start_beam          (east_data[71:68]),
    .start_velocity      (east_data[94:80]),
    .start_no_candidates (east_data[112]),
    .window_write        (window_write),
    .window_clear        (window_clear),
    .window_entry        (window_entry),
    .window_valid        (window_valid),
    .window_entries      (window_entries),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .frames              (merger_counts_east[15:0]),
    .detections          (merger_counts_east[31:16]),
    .dropped             (merger_counts_east[47:32]),
    .order_errors        (merger_counts_east[63:48]),
    .overflow_errors     (merger_counts_east[79:64]),
    .trailer_sent        (trailer_east)
  );

  // slices
  logic [7:0][3:0] slice_scan_out;

  rdh_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[0]),
    .in_slice_index (3'd0),
    .in_valid       (spine_valid[0]),
    .in_kind        ({spine_kind_high, spine_kind_low[0]}),
    .in_parity      (spine_parity),
    .in_tag         (spine_tag),
    .in_wait        (spine_wait),
    .in_data        (spine_data),
    .out_credit     (out_credit[0]),
    .out_valid      (out_valid[0]),
    .out_kind       (out_kind[0]),
    .out_data       (out_data[0]),
    .in_credit      (in_credit[0])
  );

  rdh_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[1]),
    .in_slice_index (3'd1),
    .in_valid       (spine_valid[1]),
    .in_kind        ({spine_kind_high, spine_kind_low[1]}),
    .in_parity      (spine_parity),
    .in_tag         (spine_tag),
    .in_wait        (spine_wait),
    .in_data        (spine_data),
    .out_credit     (out_credit[1]),
    .out_valid      (out_valid[1]),
    .out_kind       (out_kind[1]),
    .out_data       (out_data[1]),
    .in_credit      (in_credit[1])
  );

  rdh_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[2]),
    .in_slice_index (3'd2),
    .in_valid       (east_valid[0]),
    .in_kind        ({east_kind_high, east_kind_low[0]}),
    .in_parity      (east_parity),
    .in_tag         (east_tag),
    .in_wait        (east_wait),
    .in_data        (east_data),
    .out_credit     (out_credit[2]),
    .out_valid      (out_valid[2]),
    .out_kind       (out_kind[2]),
    .out_data       (out_data[2]),
    .in_credit      (in_credit[2])
  );

  rdh_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[3]),
    .in_slice_index (3'd3),
    .in_valid       (east_valid[1]),
    .in_kind        ({east_kind_high, east_kind_low[1]}),
    .in_parity      (east_parity),
    .in_tag         (east_tag),
    .in_wait        (east_wait),
    .in_data        (east_data),
    .out_credit     (out_credit[3]),
    .out_valid      (out_valid[3]),
    .out_kind       (out_kind[3]),
    .out_data       (out_data[3]),
    .in_credit      (in_credit[3])
  );

  rdh_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (slice_scan_out[4]),
    .in_slice_index (3'd4),
    .in_valid       (spine_valid[4]),
    .in_kind        ({spine_kind_high, spine_kind_low[4]}),
    .in_parity      (spine_parity),
    .in_tag         (spine_tag),
    .in_wait        (spine_wait),
    .in_data        (spine_data),
    .out_credit     (out_credit[4]),
    .out_valid      (out_valid[4]),
    .out_kind       (out_kind[4]),
    .out_data       (out_data[4]),
    .in_credit      (in_credit[4])
  );

  rdh_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (slice_scan_out[5]),
    .in_slice_index (3'd5),
    .in_valid       (spine_valid[5]),
    .in_kind        ({spine_kind_high, spine_kind_low[5]}),
    .in_parity      (spine_parity),
    .in_tag         (spine_tag),
    .in_wait        (spine_wait),
    .in_data        (spine_data),
    .out_credit     (out_credit[5]),
    .out_valid      (out_valid[5]),
    .out_kind       (out_kind[5]),
    .out_data       (out_data[5]),
    .in_credit      (in_credit[5])
  );

  rdh_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (slice_scan_out[6]),
    .in_slice_index (3'd6),
    .in_valid       (east_valid[2]),
    .in_kind        ({east_kind_high, east_kind_low[2]}),
    .in_parity      (east_parity),
    .in_tag         (east_tag),
    .in_wait        (east_wait),
    .in_data        (east_data),
    .out_credit     (out_credit[6]),
    .out_valid      (out_valid[6]),
    .out_kind       (out_kind[6]),
    .out_data       (out_data[6]),
    .in_credit      (in_credit[6])
  );

  rdh_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (slice_scan_out[7]),
    .in_slice_index (3'd7),
    .in_valid       (east_valid[3]),
    .in_kind        ({east_kind_high, east_kind_low[3]}),
    .in_parity      (east_parity),
    .in_tag         (east_tag),
    .in_wait        (east_wait),
    .in_data        (east_data),
    .out_credit     (out_credit[7]),
    .out_valid      (out_valid[7]),
    .out_kind       (out_kind[7]),
    .out_data       (out_data[7]),
    .in_credit      (in_credit[7])
  );

  // top chains 32 to 34 are stitched after placement
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_in[34:32]};
  assign scan_out = {3'd0, slice_scan_out};

endmodule
