// Proof that a slice whose index is INDEX never loads the fetch multiplexer's
// default row ('0, selected when the fetch source is SOURCE_ZERO) into the
// peak decoder's row cache. Only slices 0 and 7 fetch from SOURCE_ZERO, at
// the frame's outer edges. The row cache is the only reader of fetched_row,
// so where the proof holds, the default row's value never reaches a register
// and a change to it (mutant 9 of the top's all draw, in slice 6) is
// equivalent in function mode. 'make proof-default-row' proves INDEX 6;
// 'make proof-default-row-bad' shows the assertion failing for INDEX 7.
//
// The ingress, the slab and the peak decoder are the RTL's own. Every other
// input of theirs is free: the proof covers any behaviour of the rest of the
// slice. The slab's SRAMs are replaced by formal_sram.sv, whose read data is
// free. Scan enable is held low (function mode). default_row_proof.v gives
// the clock, at half the solver's step rate, and holds the reset low for its
// first two rising edges.
module default_row_core #(
  parameter logic [2:0] INDEX = 3'd6
) (
  input  logic          clk,
  input  logic          reset_hold,
  input  logic          reset_n,
  input  logic          advance,
  input  logic          head_advance,
  input  logic          head_valid,
  input  logic          head_first,
  input  logic [1:0]    head_kind,
  input  logic          head_parity,
  input  logic [5:0]    head_offset,
  input  logic [3:0]    extract_beam,
  input  logic [8:0]    final_bin,
  input  logic [3:0]    final_beam,
  input  logic          in_valid,
  input  logic [2:0]    in_kind,
  input  logic          in_parity,
  input  logic [11:0]   in_tag,
  input  logic [11:0]   in_wait,
  input  logic [127:0]  in_data
);

  localparam logic [1:0] SOURCE_ZERO = 2'd3;

  logic [2:0]   slice_index;
  logic         row_write;
  logic         row_parity;
  logic [1:0]   row_target;
  logic [5:0]   row_address;
  logic [255:0] row_data;
  logic         half_write;
  logic         half_parity;
  logic [1:0]   half_target;
  logic [5:0]   half_address;
  logic         row_changed;
  logic         changed_parity;
  logic [6:0]   changed_offset;
  logic [1:0]   bank_busy;
  logic         fetch_valid;
  logic         fetch_parity;
  logic [1:0]   fetch_source;
  logic [5:0]   fetch_address;
  logic [255:0] fetched_row;

  rdh_slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (1'b0),
    .in_slice_index (INDEX),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_parity      (in_parity),
    .in_tag         (in_tag),
    .in_wait        (in_wait),
    .in_data        (in_data),
    .slice_index    (slice_index),
    .row_write      (row_write),
    .row_parity     (row_parity),
    .row_target     (row_target),
    .row_address    (row_address),
    .row_data       (row_data),
    .half_write     (half_write),
    .half_parity    (half_parity),
    .half_target    (half_target),
    .half_address   (half_address),
    .row_changed    (row_changed),
    .changed_parity (changed_parity),
    .changed_offset (changed_offset)
  );

  rdh_slab u_slab (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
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
    .scan_en        (1'b0),
    .advance        (advance),
    .head_advance   (head_advance),
    .slice_index    (slice_index),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_kind      (head_kind),
    .head_parity    (head_parity),
    .head_offset    (head_offset),
    .row_changed    (row_changed),
    .changed_parity (changed_parity),
    .changed_offset (changed_offset),
    .bank_busy      (bank_busy),
    .fetch_valid    (fetch_valid),
    .fetch_parity   (fetch_parity),
    .fetch_source   (fetch_source),
    .fetch_address  (fetch_address),
    .fetched_row    (fetched_row),
    .extract_beam   (extract_beam),
    .final_bin      (final_bin),
    .final_beam     (final_beam)
  );

  // the reset is low for the first two rising edges of clk; after that it
  // is free
  always_comb begin
    if (reset_hold) begin
      assume (!reset_n);
    end
  end

  // the cache loads fetched_row only with stage_refill[2] high, and the
  // multiplexer selects by the slab's stage_source[2]; both stages shift
  // together at each rising edge of clk with advance high. The first stage's
  // pair is asserted too, which makes the proof inductive.
  always_comb begin
    if (!reset_hold) begin
      assert (!u_decoder.stage_refill[1] || u_slab.stage_source[1] != SOURCE_ZERO);
      assert (!u_decoder.stage_refill[2] || u_slab.stage_source[2] != SOURCE_ZERO);
    end
  end

endmodule
