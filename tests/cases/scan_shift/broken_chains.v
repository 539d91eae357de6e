// deliberate test bug: chain 0 skips f1, and scan_out[1] is driven from that skipped flop instead of f3
module broken_chains (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire lockup0_q;
 wire f1_qn;
 wire f2_qn;
 wire lockup1_q;
 wire f3_qn;
 DLLx1_ASAP7_75t_R lockup0 (.CLK(clk), .D(scan_in[0]), .Q(lockup0_q));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(lockup0_q), .QN(f1_qn));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(lockup0_q), .QN(f2_qn));
 BUFx2_ASAP7_75t_R out0 (.A(f2_qn), .Y(scan_out[0]));
 DLLx1_ASAP7_75t_R lockup1 (.CLK(ring_clk), .D(scan_in[1]), .Q(lockup1_q));
 SDFHx1_ASAP7_75t_SL f3 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(lockup1_q), .QN(f3_qn));
 BUFx2_ASAP7_75t_R out1 (.A(f1_qn), .Y(scan_out[1]));
endmodule
