// rdh_top with one control output that no reset reaches: m_axis_tvalid is
// ORed with a flop that only holds its own value, so it stays unknown
// whenever the core drives it low; the four-state reset run must reject it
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

  logic core_tvalid;
  logic held_valid;

  always_ff @(posedge clk) begin
    held_valid <= held_valid;
  end

  assign m_axis_tvalid = core_tvalid | held_valid;

  rdh_top_core u_core (
    .m_axis_tvalid(core_tvalid),
    .*
  );

endmodule
