// A bad input for the scan-path proof: the lockup latch behind scan_in also feeds the data input of a
// register of the function, so scan data is captured while scan_en is 0.
module scan_paths_bad (clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire latched;
  wire chain_end;
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(scan_in), .Q(latched));
  SDFHx1_ASAP7_75t_R u_chain (.CLK(clk), .D(d), .SE(scan_en), .SI(latched), .QN(chain_end));
  DFFHQNx1_ASAP7_75t_R u_function (.CLK(clk), .D(latched), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(chain_end), .Y(scan_out));
endmodule
