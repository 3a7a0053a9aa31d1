module rdh_regfile (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic [7:0]  commit_scale_a,
  output logic [14:0] commit_span_a,
  output logic [7:0]  commit_scale_b,
  output logic [14:0] commit_span_b,
  output logic [2:0]  commit_match_range,
  output logic [3:0]  commit_match_beam,
  output logic [14:0] commit_match_velocity,
  output logic [2:0]  commit_suppress_range,
  output logic [3:0]  commit_suppress_beam,
  output logic [14:0] commit_suppress_velocity,
  output logic        transfer_start,
  input  logic        transfer_idle,
  input  logic        core_pull,
  input  logic        core_ready,
  input  logic [15:0] status_frames,
  input  logic [15:0] status_peaks,
  input  logic [15:0] status_detections,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_order_errors,
  input  logic [15:0] status_overflow_errors,
  input  logic [15:0] status_format_errors
);

  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL         = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h002;
  localparam logic [9:0] ADDRESS_SCALE_A      = 10'h004;
  localparam logic [9:0] ADDRESS_SPAN_A       = 10'h005;
  localparam logic [9:0] ADDRESS_SCALE_B      = 10'h006;
  localparam logic [9:0] ADDRESS_SPAN_B       = 10'h007;
  localparam logic [9:0] ADDRESS_MATCH_GATE   = 10'h008;
  localparam logic [9:0] ADDRESS_SUPP_GATE    = 10'h009;
  localparam logic [9:0] ADDRESS_FRAMES       = 10'h00C;
  localparam logic [9:0] ADDRESS_PEAKS        = 10'h00D;
  localparam logic [9:0] ADDRESS_DETECTIONS   = 10'h00E;
  localparam logic [9:0] ADDRESS_DROPPED      = 10'h00F;
  localparam logic [9:0] ADDRESS_ERR_ORDER    = 10'h010;
  localparam logic [9:0] ADDRESS_ERR_OVERFLOW = 10'h011;
  localparam logic [9:0] ADDRESS_ERR_FORMAT   = 10'h012;

  localparam logic [7:0]  DEFAULT_SCALE_A  = 8'd16;
  localparam logic [14:0] DEFAULT_SPAN_A   = 15'd2048;
  localparam logic [7:0]  DEFAULT_SCALE_B  = 8'd18;
  localparam logic [14:0] DEFAULT_SPAN_B   = 15'd2304;
  localparam logic [2:0]  DEFAULT_RANGE    = 3'd2;
  localparam logic [3:0]  DEFAULT_BEAM     = 4'd1;
  localparam logic [14:0] DEFAULT_VELOCITY = 15'd64;

  logic        pending;
  logic        pending_write;
  logic [9:0]  pending_address;
  logic        perform;
  logic        write_enable;
  logic        commit_request;
  logic        auto_commit;
  logic        busy;
  logic        start_commit;
  logic        committed_clk;
  logic        unused_inputs;

  logic [7:0]  scale_a;
  logic [14:0] span_a;
  logic [7:0]  scale_b;
  logic [14:0] span_b;
  logic [2:0]  match_range;
  logic [3:0]  match_beam;
  logic [14:0] match_velocity;
  logic [2:0]  suppress_range;
  logic [3:0]  suppress_beam;
  logic [14:0] suppress_velocity;

  assign unused_inputs = &{1'b0, ahb_hsize, ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31], ahb_hwdata[15]};

  // address phase, captured even in reset so that an access right after the pin rises is held
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      pending <= ahb_hsel && ahb_htrans[1];
      pending_write <= ahb_hwrite;
      pending_address <= ahb_haddr[11:2];
    end
  end

  // the pin term keeps hreadyout high while hresetn is low, before the synchroniser sees it
  assign ahb_hreadyout = !hresetn || !(pending && reset);
  assign ahb_hresp = 1'b0;

  assign perform = pending && ahb_hready && !reset;
  assign write_enable = perform && pending_write;

  // configuration registers
  always_ff @(posedge hclk) begin
    if (reset) begin
      scale_a <= DEFAULT_SCALE_A;
      span_a <= DEFAULT_SPAN_A;
      scale_b <= DEFAULT_SCALE_B;
      span_b <= DEFAULT_SPAN_B;
      match_range <= DEFAULT_RANGE;
      match_beam <= DEFAULT_BEAM;
      match_velocity <= DEFAULT_VELOCITY;
      suppress_range <= DEFAULT_RANGE;
      suppress_beam <= DEFAULT_BEAM;
      suppress_velocity <= DEFAULT_VELOCITY;
    end else if (write_enable) begin
      case (pending_address)
        ADDRESS_SCALE_A: scale_a <= ahb_hwdata[7:0];
        ADDRESS_SPAN_A: span_a <= ahb_hwdata[14:0];
        ADDRESS_SCALE_B: scale_b <= ahb_hwdata[7:0];
        ADDRESS_SPAN_B: span_b <= ahb_hwdata[14:0];
        ADDRESS_MATCH_GATE: begin
          match_range <= ahb_hwdata[2:0];
          match_beam <= ahb_hwdata[7:4];
          match_velocity <= ahb_hwdata[30:16];
        end
        ADDRESS_SUPP_GATE: begin
          suppress_range <= ahb_hwdata[2:0];
          suppress_beam <= ahb_hwdata[7:4];
          suppress_velocity <= ahb_hwdata[30:16];
        end
        default: begin
        end
      endcase
    end
  end

  // commit
  assign busy = !transfer_idle || auto_commit;
  assign commit_request = write_enable && pending_address == ADDRESS_CTRL && ahb_hwdata[0] && !busy;
  assign start_commit = !reset && auto_commit && transfer_idle;
  assign transfer_start = start_commit || commit_request || (!reset && !busy && core_pull);

  // after a fabric reset the defaults are committed once the crossing is idle
  always_ff @(posedge hclk) begin
    if (reset) begin
      auto_commit <= 1'b1;
    end else if (start_commit) begin
      auto_commit <= 1'b0;
    end
  end

  rdh_clock_gate u_committed_gate (
    .clk       (hclk),
    .enable    (start_commit || commit_request),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  // held stable while a transfer is under way
  always_ff @(posedge committed_clk) begin
    if (auto_commit) begin
      commit_scale_a <= DEFAULT_SCALE_A;
      commit_span_a <= DEFAULT_SPAN_A;
      commit_scale_b <= DEFAULT_SCALE_B;
      commit_span_b <= DEFAULT_SPAN_B;
      commit_match_range <= DEFAULT_RANGE;
      commit_match_beam <= DEFAULT_BEAM;
      commit_match_velocity <= DEFAULT_VELOCITY;
      commit_suppress_range <= DEFAULT_RANGE;
      commit_suppress_beam <= DEFAULT_BEAM;
      commit_suppress_velocity <= DEFAULT_VELOCITY;
    end else begin
      commit_scale_a <= scale_a;
      commit_span_a <= span_a;
      commit_scale_b <= scale_b;
      commit_span_b <= span_b;
      commit_match_range <= match_range;
      commit_match_beam <= match_beam;
      commit_match_velocity <= match_velocity;
      commit_suppress_range <= suppress_range;
      commit_suppress_beam <= suppress_beam;
      commit_suppress_velocity <= suppress_velocity;
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (pending && !pending_write) begin
      case (pending_address)
        ADDRESS_ID: ahb_hrdata = 32'h5244_4801;
        ADDRESS_STATUS: ahb_hrdata = {30'd0, core_ready, busy};
        ADDRESS_SCALE_A: ahb_hrdata = {24'd0, scale_a};
        ADDRESS_SPAN_A: ahb_hrdata = {17'd0, span_a};
        ADDRESS_SCALE_B: ahb_hrdata = {24'd0, scale_b};
        ADDRESS_SPAN_B: ahb_hrdata = {17'd0, span_b};
        ADDRESS_MATCH_GATE: ahb_hrdata = {1'b0, match_velocity, 8'd0, match_beam, 1'b0, match_range};
        ADDRESS_SUPP_GATE: ahb_hrdata = {1'b0, suppress_velocity, 8'd0, suppress_beam, 1'b0, suppress_range};
        ADDRESS_FRAMES: ahb_hrdata = {16'd0, status_frames};
        ADDRESS_PEAKS: ahb_hrdata = {16'd0, status_peaks};
        ADDRESS_DETECTIONS: ahb_hrdata = {16'd0, status_detections};
        ADDRESS_DROPPED: ahb_hrdata = {16'd0, status_dropped};
        ADDRESS_ERR_ORDER: ahb_hrdata = {16'd0, status_order_errors};
        ADDRESS_ERR_OVERFLOW: ahb_hrdata = {16'd0, status_overflow_errors};
        ADDRESS_ERR_FORMAT: ahb_hrdata = {16'd0, status_format_errors};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
