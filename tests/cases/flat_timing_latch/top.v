module rsi_cluster (clk, in, out);
 input clk;
 input in;
 output out;
 wire launch_qn;
 wire between;
 wire returned;
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in), .QN(launch_qn));
 rsi_partition u_part0 (.clk(clk), .d(launch_qn), .q(between));
 rsi_partition u_part1 (.clk(clk), .d(between), .q(returned));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(returned), .QN(out));
endmodule
