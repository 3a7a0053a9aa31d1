module rdh_top (clk, hclk, scan_en);
 input clk;
 input hclk;
 input scan_en;

 wire late_clock_1;
 wire late_clock_2;
 wire late_clock_3;
 wire late_clock_4;
 wire late_clock_5;
 wire late_clock_6;
 wire late_clock_7;
 wire late_clock_8;
 wire late_clock_9;
 wire late_clock_10;
 wire late_clock_11;
 wire late_clock_12;
 wire late_clock_13;
 wire late_clock_14;
 wire late_clock_15;
 wire late_clock_16;

 BUFx4_ASAP7_75t_R late_buffer_1 (.A(clk), .Y(late_clock_1));
 BUFx4_ASAP7_75t_R late_buffer_2 (.A(late_clock_1), .Y(late_clock_2));
 BUFx4_ASAP7_75t_R late_buffer_3 (.A(late_clock_2), .Y(late_clock_3));
 BUFx4_ASAP7_75t_R late_buffer_4 (.A(late_clock_3), .Y(late_clock_4));
 BUFx4_ASAP7_75t_R late_buffer_5 (.A(late_clock_4), .Y(late_clock_5));
 BUFx4_ASAP7_75t_R late_buffer_6 (.A(late_clock_5), .Y(late_clock_6));
 BUFx4_ASAP7_75t_R late_buffer_7 (.A(late_clock_6), .Y(late_clock_7));
 BUFx4_ASAP7_75t_R late_buffer_8 (.A(late_clock_7), .Y(late_clock_8));
 BUFx4_ASAP7_75t_R late_buffer_9 (.A(late_clock_8), .Y(late_clock_9));
 BUFx4_ASAP7_75t_R late_buffer_10 (.A(late_clock_9), .Y(late_clock_10));
 BUFx4_ASAP7_75t_R late_buffer_11 (.A(late_clock_10), .Y(late_clock_11));
 BUFx4_ASAP7_75t_R late_buffer_12 (.A(late_clock_11), .Y(late_clock_12));
 BUFx4_ASAP7_75t_R late_buffer_13 (.A(late_clock_12), .Y(late_clock_13));
 BUFx4_ASAP7_75t_R late_buffer_14 (.A(late_clock_13), .Y(late_clock_14));
 BUFx4_ASAP7_75t_R late_buffer_15 (.A(late_clock_14), .Y(late_clock_15));
 BUFx4_ASAP7_75t_R late_buffer_16 (.A(late_clock_15), .Y(late_clock_16));

 rdh_slice u_slice0 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice1 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice2 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice3 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice4 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice5 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice6 (.clk(clk), .scan_en(scan_en));
 rdh_slice u_slice7 (.clk(late_clock_16), .scan_en(scan_en));
endmodule
