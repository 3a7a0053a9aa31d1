module rdh_top (clk, hclk, scan_en);
 input clk;
 input hclk;
 input scan_en;

 rdh_slice u_slice0 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice1 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice2 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice3 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice4 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice5 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice6 (.clk(clk), .scan_en(scan_en));
endmodule
