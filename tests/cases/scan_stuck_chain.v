// Four chains of two flops; the clock gate of chain 2 has its test enable tied low, so that chain never shifts.
module voq_partition (core_clk, core_rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire gated_clk;
 wire [3:0] middle;
 wire [3:0] last;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L first0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_L second0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(middle[0]), .QN(last[0]));
 SDFHx1_ASAP7_75t_L first1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
 SDFHx1_ASAP7_75t_L second1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(middle[1]), .QN(last[1]));
 SDFHx1_ASAP7_75t_L first2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_SL second2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(middle[2]), .QN(last[2]));
 SDFHx1_ASAP7_75t_L first3 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
 SDFHx1_ASAP7_75t_L second3 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(middle[3]), .QN(last[3]));

 BUFx2_ASAP7_75t_L out0 (.A(last[0]), .Y(scan_out[0]));
 INVx1_ASAP7_75t_L out1 (.A(last[1]), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_SL out2 (.A(last[2]), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L out3 (.A(last[3]), .Y(scan_out[3]));
endmodule
