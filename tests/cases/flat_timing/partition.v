module rsi_partition (clk, d, q);
 input clk;
 input d;
 output q;
 wire stage;
 wire first_qn;
 wire second_qn;
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_qn));
 BUFx2_ASAP7_75t_R drive (.A(first_qn), .Y(stage));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(second_qn));
 BUFx2_ASAP7_75t_R port (.A(second_qn), .Y(q));
endmodule
