`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  // shift mode as the constraints hold it: scan_en high, resets inactive,
  // both clocks at the shift period
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  rdh_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .s_axis_tdata('0),
    .s_axis_tuser('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rdh_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_slice_index('0),
    .in_valid(1'b0),
    .in_kind('0),
    .in_parity(1'b0),
    .in_tag('0),
    .in_wait('0),
    .in_data('0),
    .in_credit(1'b0),
    .out_credit(),
    .out_valid(),
    .out_kind(),
    .out_data()
  );
`endif

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT ERROR: +cycles and +pattern are needed");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // a sample at the falling edge after rising edge t shows the chain state
    // after edge t, and the next bit is applied at the same falling edge
    scan_in = pattern[0];
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", t, scan_out);
      if (t + 1 < cycles) scan_in = pattern[t + 1];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
