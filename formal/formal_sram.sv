// the slab SRAM for the default-row proof: its read data is free, so the
// proof holds for any contents
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  (* anyseq *) logic [255:0] free_data;

  assign rd_out = free_data;

endmodule
