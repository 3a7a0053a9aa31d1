module rdh_slice #(
  parameter int MATCH_WINDOW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    scan_out,
  input  logic [2:0]    in_slice_index,
  input  logic          in_valid,
  input  logic [2:0]    in_kind,
  input  logic          in_parity,
  input  logic [11:0]   in_tag,
  input  logic [11:0]   in_wait,
  input  logic [127:0]  in_data,
  output logic          out_credit,
  output logic          out_valid,
  output logic          out_kind,
  output logic [99:0]   out_data,
  input  logic          in_credit
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // port register of the reset, so that rst_n loads one flop like every other port
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic                advance;
  logic                head_advance;
  logic                upcoming_valid;
  logic [2:0]          slice_index;

  logic                row_write;
  logic                row_parity;
  logic [1:0]          row_target;
  logic [5:0]          row_address;
  logic [255:0]        row_data;
  logic                half_write;
  logic                half_parity;
  logic [1:0]          half_target;
  logic [5:0]          half_address;
  logic                row_changed;
  logic                changed_parity;
  logic [6:0]          changed_offset;
  logic [1:0]          bank_busy;

  logic                config_written;
  logic                config_parity;
  logic [1:0][7:0]     config_scale;
  logic [1:0][14:0]    config_span;
  logic [1:0][2:0]     config_match_range;
  logic [1:0][3:0]     config_match_beam;
  logic [1:0][14:0]    config_match_velocity;
  logic [1:0][2:0]     config_suppress_range;
  logic [1:0][3:0]     config_suppress_beam;
  logic [1:0][14:0]    config_suppress_velocity;
  logic [1:0]          config_no_candidates;

  logic                entry_valid;
  logic [1:0]          entry_kind;
  logic                entry_parity;
  logic [8:0]          entry_bin;
  logic [3:0]          entry_beam;
  logic [6:0]          entry_doppler;
  logic [15:0]         entry_magnitude;
  logic [11:0]         entry_sequence;
  logic [11:0]         entry_wait;
  logic                pop;

  logic [8:0]          lookup_low;
  logic [8:0]          lookup_high;
  logic [7:0]          lookup_low_address;
  logic [7:0]          lookup_high_address;

  logic                decoder_last;
  logic                matcher_last;
  logic [7:0]          order_errors;
  logic [7:0]          overflow_errors;

  logic                head_valid;
  logic                head_first;
  logic [1:0]          head_kind;
  logic                head_parity;
  logic [8:0]          head_bin;
  logic [3:0]          head_beam;
  logic [15:0]         head_velocity;
  logic [7:0]          head_quotient;
  logic [8:0]          head_low;
  logic [8:0]          head_high;
  logic [7:0]          head_low_address;
  logic [7:0]          head_high_address;

  logic                parity_x1;
  logic [3:0]          beam_x2;
  logic                parity_x3;
  logic                slot_x5;
  logic                first_x5;
  logic                parity_x5;
  logic [15:0]         velocity_x5;
  logic                valid_x6;
  logic                end_x6;
  logic                parity_x6;
  logic [8:0]          bin_x6;
  logic [3:0]          beam_x6;
  logic [15:0]         velocity_x6;
  logic [15:0]         magnitude_x6;
  logic [11:0]         sequence_x6;
  logic [11:0]         wait_x6;

  logic [1:0][7:0]     scale_ratio;
  logic [1:0]          constants_ready;

  logic [7:0]          candidate_low_count;
  logic [7:0]          candidate_own_count;

  logic                read_valid;
  logic [7:0]          read_address;
  logic [28:0]         read_record;

  logic                fetch_valid;
  logic                fetch_parity;
  logic [1:0]          fetch_source;
  logic [5:0]          fetch_address;
  logic [255:0]        fetched_row;

  logic [12:0]         refined_range;
  logic [7:0]          refined_beam;
  logic                result_resolved;
  logic [2:0]          result_fold;
  logic [17:0]         result_velocity;

  logic                suppressed_valid;
  logic                suppressed_end;
  logic                suppressed_parity;
  logic [8:0]          suppressed_bin;
  logic [3:0]          suppressed_beam;
  logic [15:0]         suppressed_magnitude;
  logic [11:0]         suppressed_sequence;
  logic [11:0]         suppressed_wait;
  logic [12:0]         suppressed_range;
  logic [7:0]          suppressed_azimuth;
  logic [17:0]         suppressed_velocity;
  logic [2:0]          suppressed_fold;
  logic                suppressed_resolved;
  logic                suppressed_kept;

  rdh_slice_ingress u_ingress (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .in_slice_index           (in_slice_index),
    .in_valid                 (in_valid),
    .in_kind                  (in_kind),
    .in_parity                (in_parity),
    .in_tag                   (in_tag),
    .in_wait                  (in_wait),
    .in_data                  (in_data),
    .out_credit               (out_credit),
    .slice_index              (slice_index),
    .row_write                (row_write),
    .row_parity               (row_parity),
    .row_target               (row_target),
    .row_address              (row_address),
    .row_data                 (row_data),
    .half_write               (half_write),
    .half_parity              (half_parity),
    .half_target              (half_target),
    .half_address             (half_address),
    .row_changed              (row_changed),
    .changed_parity           (changed_parity),
    .changed_offset           (changed_offset),
    .config_written           (config_written),
    .config_parity            (config_parity),
    .config_scale             (config_scale),
    .config_span              (config_span),
    .config_match_range       (config_match_range),
    .config_match_beam        (config_match_beam),
    .config_match_velocity    (config_match_velocity),
    .config_suppress_range    (config_suppress_range),
    .config_suppress_beam     (config_suppress_beam),
    .config_suppress_velocity (config_suppress_velocity),
    .config_no_candidates     (config_no_candidates),
    .entry_valid              (entry_valid),
    .entry_kind               (entry_kind),
    .entry_parity             (entry_parity),
    .entry_bin                (entry_bin),
    .entry_beam               (entry_beam),
    .entry_doppler            (entry_doppler),
    .entry_magnitude          (entry_magnitude),
    .entry_sequence           (entry_sequence),
    .entry_wait               (entry_wait),
    .pop                      (pop)
  );

  rdh_slice_head u_head (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .head_advance        (head_advance),
    .entry_valid         (entry_valid),
    .entry_kind          (entry_kind),
    .entry_parity        (entry_parity),
    .entry_bin           (entry_bin),
    .entry_beam          (entry_beam),
    .entry_doppler       (entry_doppler),
    .entry_magnitude     (entry_magnitude),
    .entry_sequence      (entry_sequence),
    .entry_wait          (entry_wait),
    .pop                 (pop),
    .config_scale        (config_scale),
    .config_no_candidates (config_no_candidates),
    .scale_ratio         (scale_ratio),
    .constants_ready     (constants_ready),
    .lookup_low          (lookup_low),
    .lookup_high         (lookup_high),
    .lookup_low_address  (lookup_low_address),
    .lookup_high_address (lookup_high_address),
    .decoder_last        (decoder_last),
    .matcher_last        (matcher_last),
    .order_errors        (order_errors),
    .overflow_errors     (overflow_errors),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_kind           (head_kind),
    .head_parity         (head_parity),
    .head_bin            (head_bin),
    .head_beam           (head_beam),
    .head_velocity       (head_velocity),
    .head_quotient       (head_quotient),
    .head_low            (head_low),
    .head_high           (head_high),
    .head_low_address    (head_low_address),
    .head_high_address   (head_high_address),
    .parity_x1           (parity_x1),
    .beam_x2             (beam_x2),
    .parity_x3           (parity_x3),
    .slot_x5             (slot_x5),
    .first_x5            (first_x5),
    .parity_x5           (parity_x5),
    .velocity_x5         (velocity_x5),
    .valid_x6            (valid_x6),
    .end_x6              (end_x6),
    .parity_x6           (parity_x6),
    .bin_x6              (bin_x6),
    .beam_x6             (beam_x6),
    .velocity_x6         (velocity_x6),
    .magnitude_x6        (magnitude_x6),
    .sequence_x6         (sequence_x6),
    .wait_x6             (wait_x6)
  );

  rdh_candidate_list #(
    .MATCH_WINDOW (MATCH_WINDOW)
  ) u_list (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .slice_index          (slice_index),
    .lookup_parity        (entry_parity),
    .lookup_offset        (entry_bin[5:0]),
    .lookup_gate          (config_match_range[entry_parity]),
    .lookup_enable        (!config_no_candidates[entry_parity]),
    .lookup_low           (lookup_low),
    .lookup_high          (lookup_high),
    .lookup_low_address   (lookup_low_address),
    .lookup_high_address  (lookup_high_address),
    .write_valid          (head_advance && head_valid && head_first),
    .write_kind           (head_kind),
    .write_parity         (head_parity),
    .write_bin            (head_bin),
    .write_beam           (head_beam),
    .write_velocity       (head_velocity),
    .order_errors         (order_errors),
    .overflow_errors      (overflow_errors),
    .count_parity         (head_parity),
    .candidate_low_count  (candidate_low_count),
    .candidate_own_count  (candidate_own_count),
    .read_valid           (read_valid),
    .read_parity          (!head_parity),
    .read_address         (read_address),
    .read_record          (read_record)
  );

  rdh_slab u_slab (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .row_write     (row_write),
    .row_parity    (row_parity),
    .row_target    (row_target),
    .row_address   (row_address),
    .row_data      (row_data),
    .half_write    (half_write),
    .half_parity   (half_parity),
    .half_target   (half_target),
    .half_address  (half_address),
    .bank_busy     (bank_busy),
    .fetch_valid   (fetch_valid),
    .fetch_parity  (fetch_parity),
    .fetch_source  (fetch_source),
    .fetch_address (fetch_address),
    .fetched_row   (fetched_row)
  );

  rdh_peak_decoder u_decoder (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .head_advance   (head_advance),
    .slice_index    (slice_index),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_kind      (head_kind),
    .head_parity    (head_parity),
    .head_offset    (head_bin[5:0]),
    .decoder_last   (decoder_last),
    .row_changed    (row_changed),
    .changed_parity (changed_parity),
    .changed_offset (changed_offset),
    .bank_busy      (bank_busy),
    .fetch_valid    (fetch_valid),
    .fetch_parity   (fetch_parity),
    .fetch_source   (fetch_source),
    .fetch_address  (fetch_address),
    .fetched_row    (fetched_row),
    .extract_beam   (beam_x2),
    .final_bin      (bin_x6),
    .final_beam     (beam_x6),
    .refined_range  (refined_range),
    .refined_beam   (refined_beam)
  );

  rdh_residue_matcher #(
    .MATCH_WINDOW (MATCH_WINDOW)
  ) u_matcher (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .head_advance          (head_advance),
    .config_written        (config_written),
    .config_parity         (config_parity),
    .config_scale          (config_scale),
    .config_span           (config_span),
    .config_match_range    (config_match_range),
    .config_match_beam     (config_match_beam),
    .config_match_velocity (config_match_velocity),
    .scale_ratio           (scale_ratio),
    .constants_ready       (constants_ready),
    .head_valid            (head_valid),
    .head_first            (head_first),
    .head_kind             (head_kind),
    .head_parity           (head_parity),
    .head_bin              (head_bin),
    .head_beam             (head_beam),
    .head_velocity         (head_velocity),
    .head_quotient         (head_quotient),
    .head_low              (head_low),
    .head_high             (head_high),
    .head_low_address      (head_low_address),
    .head_high_address     (head_high_address),
    .candidate_low_count   (candidate_low_count),
    .candidate_own_count   (candidate_own_count),
    .matcher_last          (matcher_last),
    .read_valid            (read_valid),
    .read_address          (read_address),
    .read_record           (read_record),
    .parity_x1             (parity_x1),
    .parity_x3             (parity_x3),
    .slot_x5               (slot_x5),
    .first_x5              (first_x5),
    .parity_x5             (parity_x5),
    .velocity_x5           (velocity_x5),
    .parity_x6             (parity_x6),
    .velocity_x6           (velocity_x6),
    .result_resolved       (result_resolved),
    .result_fold           (result_fold),
    .result_velocity       (result_velocity)
  );

  rdh_cluster_suppressor u_suppressor (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .advance                  (advance),
    .config_suppress_range    (config_suppress_range),
    .config_suppress_beam     (config_suppress_beam),
    .config_suppress_velocity (config_suppress_velocity),
    .entry_valid              (valid_x6),
    .entry_end                (end_x6),
    .entry_parity             (parity_x6),
    .entry_bin                (bin_x6),
    .entry_beam               (beam_x6),
    .entry_magnitude          (magnitude_x6),
    .entry_sequence           (sequence_x6),
    .entry_wait               (wait_x6),
    .entry_range              (refined_range),
    .entry_azimuth            (refined_beam),
    .entry_velocity           (result_velocity),
    .entry_fold               (result_fold),
    .entry_resolved           (result_resolved),
    .upcoming_valid           (upcoming_valid),
    .result_valid             (suppressed_valid),
    .result_end               (suppressed_end),
    .result_parity            (suppressed_parity),
    .result_bin               (suppressed_bin),
    .result_beam              (suppressed_beam),
    .result_magnitude         (suppressed_magnitude),
    .result_sequence          (suppressed_sequence),
    .result_wait              (suppressed_wait),
    .result_range             (suppressed_range),
    .result_azimuth           (suppressed_azimuth),
    .result_velocity          (suppressed_velocity),
    .result_fold              (suppressed_fold),
    .result_resolved          (suppressed_resolved),
    .result_kept              (suppressed_kept)
  );

  rdh_slice_egress u_egress (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .slice_index           (slice_index),
    .in_credit             (in_credit),
    .config_suppress_range (config_suppress_range),
    .upcoming_valid        (upcoming_valid),
    .entry_valid           (suppressed_valid),
    .entry_end             (suppressed_end),
    .entry_parity          (suppressed_parity),
    .entry_bin             (suppressed_bin),
    .entry_beam            (suppressed_beam),
    .entry_magnitude       (suppressed_magnitude),
    .entry_sequence        (suppressed_sequence),
    .entry_wait            (suppressed_wait),
    .entry_range           (suppressed_range),
    .entry_azimuth         (suppressed_azimuth),
    .entry_velocity        (suppressed_velocity),
    .entry_fold            (suppressed_fold),
    .entry_resolved        (suppressed_resolved),
    .entry_kept            (suppressed_kept),
    .advance               (advance),
    .head_advance          (head_advance),
    .out_valid             (out_valid),
    .out_kind              (out_kind),
    .out_data              (out_data)
  );

endmodule
