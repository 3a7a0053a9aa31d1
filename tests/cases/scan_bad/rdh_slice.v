// four chains of three kit scan flops with the slice's ports; chain 0 is
// sound and chain 3 has an inverter in it, both of which must pass; in
// chain 1 the middle flop's scan enable is tied low, so it takes D while the
// netlist trace still finds a whole chain; in chain 2 the last flop takes
// its scan input from the first flop, so the middle flop is cut out
module rdh_slice (clk,
    in_credit,
    in_parity,
    in_valid,
    out_credit,
    out_kind,
    out_valid,
    rst_n,
    scan_en,
    in_data,
    in_kind,
    in_slice_index,
    in_tag,
    in_wait,
    out_data,
    scan_in,
    scan_out);
 input clk;
 input in_credit;
 input in_parity;
 input in_valid;
 output out_credit;
 output out_kind;
 output out_valid;
 input rst_n;
 input scan_en;
 input [127:0] in_data;
 input [2:0] in_kind;
 input [2:0] in_slice_index;
 input [11:0] in_tag;
 input [11:0] in_wait;
 output [99:0] out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire c0_a;
 wire c0_b;
 wire c0_c;
 wire c1_a;
 wire c1_b;
 wire c1_c;
 wire c2_a;
 wire c2_b;
 wire c2_c;
 wire c3_a;
 wire c3_b;
 wire c3_i;
 wire c3_c;

 SDFHx1_ASAP7_75t_R c0_first (.CLK(clk),
    .D(rst_n),
    .QN(c0_a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R c0_middle (.CLK(clk),
    .D(c0_a),
    .QN(c0_b),
    .SE(scan_en),
    .SI(c0_a));
 SDFHx2_ASAP7_75t_L c0_last (.CLK(clk),
    .D(c0_b),
    .QN(c0_c),
    .SE(scan_en),
    .SI(c0_b));
 BUFx2_ASAP7_75t_R c0_out (.A(c0_c),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R c1_first (.CLK(clk),
    .D(rst_n),
    .QN(c1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R c1_middle (.CLK(clk),
    .D(rst_n),
    .QN(c1_b),
    .SE(1'b0),
    .SI(c1_a));
 SDFHx1_ASAP7_75t_R c1_last (.CLK(clk),
    .D(c1_b),
    .QN(c1_c),
    .SE(scan_en),
    .SI(c1_b));
 BUFx2_ASAP7_75t_R c1_out (.A(c1_c),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R c2_first (.CLK(clk),
    .D(rst_n),
    .QN(c2_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R c2_middle (.CLK(clk),
    .D(c2_a),
    .QN(c2_b),
    .SE(scan_en),
    .SI(c2_a));
 SDFHx1_ASAP7_75t_R c2_last (.CLK(clk),
    .D(c2_b),
    .QN(c2_c),
    .SE(scan_en),
    .SI(c2_a));
 BUFx2_ASAP7_75t_R c2_out (.A(c2_c),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R c3_first (.CLK(clk),
    .D(rst_n),
    .QN(c3_a),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R c3_middle (.CLK(clk),
    .D(c3_a),
    .QN(c3_b),
    .SE(scan_en),
    .SI(c3_a));
 INVx1_ASAP7_75t_R c3_invert (.A(c3_b),
    .Y(c3_i));
 SDFHx1_ASAP7_75t_R c3_last (.CLK(clk),
    .D(c3_i),
    .QN(c3_c),
    .SE(scan_en),
    .SI(c3_i));
 BUFx2_ASAP7_75t_R c3_out (.A(c3_c),
    .Y(scan_out[3]));

 TIELOx1_ASAP7_75t_R tie_credit (.L(out_credit));
endmodule
