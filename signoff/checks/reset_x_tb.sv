`timescale 1ns / 1ps

module reset_x_tb;

  import rsi_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // a registered output may stay unknown until its reset has passed the synchronizer
  localparam real SETTLE = 8 * RING_PERIOD;

  // scan_out is scan data, not a control output: in function it shows the last flop of its chain, which
  // (like any data register) has no reset. It is judged at the end instead, once a shift longer than the
  // longest chain (1,247 flops and latches in the layout) has filled every chain from scan_in.
  localparam int SHIFT_CYCLES = 1400;
  localparam int SHIFT_SAMPLES = 32;
  bit                                shift_judged = 1'b0;
  bit                                functional = 1'b1;

  logic                              clk = 1'b0;
  logic                              ring_free = 1'b0;
  logic                              tck_free = 1'b0;
  logic                              ring_clk;
  logic                              tck;
  logic                              rst_n = 1'b0;
  logic                              ring_rst_n = 1'b0;
  logic                              trst_n = 1'b0;

  logic [CORES-1:0]                  row_valid = '0;
  logic [CORES-1:0]                  row_ready;
  logic [CORES*BEAT_BITS-1:0]        row_data = 'x;
  logic [CORES*PICTURE_BITS-1:0]     row_picture = 'x;
  logic [CORES*LINE_BITS-1:0]        row_line = 'x;
  logic [CORES*GROUP_BITS-1:0]       row_group = 'x;
  logic [CORES-1:0]                  row_last = 'x;

  logic [CORES-1:0]                  srch_req_valid = '0;
  logic [CORES-1:0]                  srch_req_ready;
  logic [CORES*2-1:0]                srch_req_cmd = 'x;
  logic [CORES*X_BITS-1:0]           srch_req_x = 'x;
  logic [CORES*Y_BITS-1:0]           srch_req_y = 'x;
  logic [CORES*PICTURE_BITS-1:0]     srch_req_picture = 'x;
  logic [CORES*GROUP_BITS-1:0]       srch_req_group = 'x;
  logic [CORES*LINE_BITS-1:0]        srch_req_line = 'x;
  logic [CORES-1:0]                  srch_seg_valid;
  logic [CORES*SEGMENT_BITS-1:0]     srch_seg_data;
  logic [CORES*Y_BITS-1:0]           srch_seg_row;
  logic [CORES-1:0]                  srch_seg_clamped;
  logic [CORES-1:0]                  srch_seg_empty;

  logic [RING_BITS-1:0]              ring_in_data = 'x;
  logic                              ring_in_valid = 1'b0;
  logic                              ring_in_ready;
  logic [RING_BITS-1:0]              ring_out_data;
  logic                              ring_out_valid;
  logic                              ring_out_ready = 1'b1;

  logic                              tms = 1'b1;
  logic                              tdi = 1'b0;
  logic                              tdo;

  logic                              scan_en = 1'b0;
  logic                              test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]             scan_in = 'x;
  logic [TOP_CHAINS-1:0]             scan_out;

  string                             check_name;
  bit                                tck_fell = 1'b0;
  int                                samples = 0;
  int                                unknown_samples = 0;
  int                                ring_flits = 0;
  int                                segments = 0;
  int                                unknown_by_output [string];
  string                             first_unknown = "";

  rsi_cluster dut (.*);

  // free-running clocks with unrelated phases
  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(RING_PERIOD / 2) ring_free = ~ring_free;
  end

  initial begin
    #4.1;
    forever #(TCK_PERIOD / 2) tck_free = ~tck_free;
  end

  // a shift pulses every domain with the core clock, as a tester does
  assign ring_clk = functional ? ring_free : clk;
  assign tck = functional ? tck_free : clk;

  always @(negedge tck_free) begin
    tck_fell <= 1'b1;
  end

  // unknown control outputs
  task automatic inspect(string name, logic [TOP_CHAINS-1:0] value, bit due);
    if (due && $isunknown(value)) begin
      unknown_samples++;
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
        $display("UNKNOWN at %0.1f ns: %s = %0b", $realtime, name, value);
        if (first_unknown == "")
          first_unknown = name;
      end
      unknown_by_output[name]++;
    end
  endtask

  always @(negedge clk) begin
    bit settled;
    settled = $realtime >= SETTLE;
    samples++;
    // control outputs in function; a shift moves unreset data through them
    inspect("row_ready", row_ready, functional);
    inspect("srch_req_ready", srch_req_ready, functional);
    inspect("ring_in_ready", ring_in_ready, functional);
    inspect("srch_seg_valid", srch_seg_valid, functional && settled);
    inspect("srch_seg_clamped", srch_seg_clamped, functional && settled);
    inspect("srch_seg_empty", srch_seg_empty, functional && settled);
    inspect("ring_out_valid", ring_out_valid, functional && settled);
    inspect("scan_out", scan_out, shift_judged);
    inspect("tdo", tdo, functional && tck_fell);
  end

  always @(posedge clk) begin
    if (!$isunknown(srch_seg_valid))
      segments <= segments + $countones(srch_seg_valid);
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready)
      ring_flits <= ring_flits + 1;
  end

  // one read on every engine and one dropped beat on every link, sent as soon as the core domain is out of reset
  task automatic core_traffic();
    logic [CORES-1:0] reads_left;
    logic [CORES-1:0] beats_left;
    reads_left = '1;
    beats_left = '1;
    @(posedge clk);
    srch_req_valid <= '1;
    srch_req_cmd <= '0;
    srch_req_x <= '0;
    srch_req_y <= '0;
    row_valid <= '1;
    for (int k = 0; k < CORES; k++) begin
      row_picture[k*PICTURE_BITS +: PICTURE_BITS] <= PICTURE_BITS'(k);
      row_line[k*LINE_BITS +: LINE_BITS] <= '0;
      row_group[k*GROUP_BITS +: GROUP_BITS] <= '0;
      row_last[k] <= 1'b0;
    end
    for (int cycle = 0; cycle < 400 && (reads_left != '0 || beats_left != '0); cycle++) begin
      @(posedge clk);
      reads_left = reads_left & ~(srch_req_valid & srch_req_ready);
      beats_left = beats_left & ~(row_valid & row_ready);
      srch_req_valid <= reads_left;
      row_valid <= beats_left;
    end
    srch_req_valid <= '0;
    row_valid <= '0;
    if (reads_left != '0 || beats_left != '0)
      $display("NOTE reads %b and beats %b were never accepted", reads_left, beats_left);
  endtask

  // a read of the top's ID register
  task automatic ring_traffic();
    logic [RING_BITS-1:0] flits [2];
    flits[0] = {1'b1, 1'b0, 2'b00, TOP_NODE, REG_TOP_ID};
    flits[1] = '0;
    foreach (flits[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= flits[i];
      do
        @(posedge ring_clk);
      while (!ring_in_ready);
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
    end
  endtask

  // IDCODE out through the TAP
  task automatic tap_traffic();
    bit [5:0] path = 6'b001000;
    @(negedge tck);
    foreach (path[i]) begin
      tms <= path[i];
      @(negedge tck);
    end
    tms <= 1'b0;
    repeat (31) @(negedge tck);
    tms <= 1'b1;
    repeat (2) @(negedge tck);
    tms <= 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("check=%s", check_name))
      check_name = "reset_x";

    // every reset from time 0, released apart and off the clock edges
    #83.3 trst_n = 1'b1;
    #8.4 rst_n = 1'b1;
    #5.4 ring_rst_n = 1'b1;
    fork
      core_traffic();
      ring_traffic();
      tap_traffic();
    join
    #500;

    // core reset alone, in the middle of a read
    fork
      core_traffic();
      begin
        #3.2 rst_n = 1'b0;
        #40.6 rst_n = 1'b1;
      end
    join
    core_traffic();
    #300;

    // ring reset alone, with a packet on the ring
    fork
      ring_traffic();
      begin
        #12.2 ring_rst_n = 1'b0;
        #61.3 ring_rst_n = 1'b1;
      end
    join
    ring_traffic();
    core_traffic();
    #300;

    // TAP reset alone, while shifting
    fork
      tap_traffic();
      begin
        #250.5 trst_n = 1'b0;
        #37.9 trst_n = 1'b1;
      end
    join
    tap_traffic();
    #500;

    // a shift from known scan_in through every chain, then scan_out judged while the shift goes on
    @(negedge clk);
    functional = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (SHIFT_CYCLES) @(negedge clk);
    shift_judged = 1'b1;
    scan_in = '1;
    repeat (SHIFT_SAMPLES) @(negedge clk);
    #0.1 shift_judged = 1'b0;
    for (int chain = 0; chain < TOP_CHAINS; chain++)
      if ($isunknown(scan_out[chain]))
        $display("UNKNOWN scan_out[%0d] after a shift of %0d cycles", chain, SHIFT_CYCLES + SHIFT_SAMPLES);
    scan_en = 1'b0;
    test_mode = 1'b0;

    $display("RESET_X %0d samples, %0d segments, %0d ring flits", samples, segments, ring_flits);
    foreach (unknown_by_output[name])
      $display("UNKNOWN %s in %0d samples", name, unknown_by_output[name]);
    if (segments == 0 || ring_flits == 0)
      $display("NOTE the traffic after reset left no trace on the outputs");
    if (unknown_samples == 0) begin
      $display("CHECK %s PASS 0 unknown control outputs in %0d samples", check_name, samples);
    end else begin
      $display("CHECK %s FAIL %0d unknown control outputs in %0d samples, first %s", check_name, unknown_samples,
               samples, first_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("CHECK %s FAIL the bench did not finish", check_name);
    $error("time-out");
    $finish;
  end

endmodule
