// deliberate test bug: each partition's latch borrows from its input path and passes too little time on, so the
// path from its output to the next flop misses while every path into a flop from a flop meets
module rsi_partition (clk, d, q);
 input clk;
 input d;
 output q;
 wire first_qn;
 wire lockup_q;
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_qn));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(first_qn), .Q(lockup_q));
 BUFx2_ASAP7_75t_R port (.A(lockup_q), .Y(q));
endmodule
