`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int unsigned CHAINS = `SCAN_CHAINS;
  localparam int unsigned CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [19:0]       sequence_state = 20'h5a5a5;
  int                trace;

  // every clock shifts in phase, as the tester drives them
  `SCAN_TOP dut (
    .clk(clk),
    .ring_clk(clk),
`ifdef SCAN_TCK
    .tck(clk),
`endif
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // maximal-length sequence, one bit for each chain in turn, so that no chain's input repeats another's at any shift
  function automatic logic next_bit();
    logic bit_out;
    bit_out = sequence_state[19] ^ sequence_state[16];
    sequence_state = {sequence_state[18:0], bit_out};
    return bit_out;
  endfunction

  // inputs change with the falling edge, so that a lockup latch passes them, and each line holds the
  // inputs and outputs just before a rising edge
  initial begin
    trace = $fopen("scan_trace.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = next_bit();
      #(PERIOD / 2);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
    $fclose(trace);
    $display("SCAN_SHIFT %0d cycles through %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
