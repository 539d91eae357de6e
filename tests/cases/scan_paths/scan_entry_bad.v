// A bad input for the scan-path proof at a partition's scan entry: inside the partition the entry latch also
// feeds the data input of a register of the function, so scan data from the top is captured while scan_en is 0.
module scan_entry_partition (clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire latched;
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk), .D(scan_in), .Q(latched));
  SDFHx1_ASAP7_75t_R u_chain (.CLK(clk), .D(d), .SE(scan_en), .SI(latched), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_R u_function (.CLK(clk), .D(latched), .QN(q));
endmodule

module scan_entry_bad (clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire segment_end;
  wire partition_out;
  SDFHx1_ASAP7_75t_R u_segment (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(segment_end));
  scan_entry_partition u_part0 (.clk(clk), .scan_en(scan_en), .scan_in(segment_end), .d(d), .q(q),
    .scan_out(partition_out));
  INVx1_ASAP7_75t_R u_out (.A(partition_out), .Y(scan_out));
endmodule
