diff -ru a/tb/rsi_ring_host.sv b/tb/rsi_ring_host.sv
--- a/tb/rsi_ring_host.sv	2026-12-23 22:38:00.176092886 +0000
+++ b/tb/rsi_ring_host.sv	2026-12-23 22:38:04.082074959 +0000
@@ -25,6 +25,10 @@
   bit in_reset;
   int since_reset;
   int stall_share;
+  // edges after the first one in reset at which the flit offered as the reset fell is still offered
+  int keep_in_reset;
+  int keep_left;
+  logic [15:0] kept_flit;
   longint seed;
   rsi_random random;
 
@@ -39,6 +43,9 @@
     in_reset = 0;
     since_reset = 1000;
     stall_share = 0;
+    keep_in_reset = 0;
+    keep_left = 0;
+    kept_flit = '0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random = new(seed * 7 + 3);
@@ -82,6 +89,8 @@
       if (!in_reset) begin
         in_reset = 1;
         since_reset = 0;
+        keep_left = ring_in_valid ? keep_in_reset : 0;
+        kept_flit = ring_in_data;
         flush();
       end
     end else begin
@@ -99,8 +108,14 @@
     if (ring_out_valid && ring_out_ready && since_reset > 6)
       receive(ring_out_data);
 
-    ring_in_valid <= outgoing.size() > 0;
-    ring_in_data <= outgoing.size() > 0 ? outgoing[0] : 16'(random.word());
+    if (in_reset && keep_left > 0) begin
+      keep_left--;
+      ring_in_valid <= 1'b1;
+      ring_in_data <= kept_flit;
+    end else begin
+      ring_in_valid <= outgoing.size() > 0;
+      ring_in_data <= outgoing.size() > 0 ? outgoing[0] : 16'(random.word());
+    end
     ring_out_ready <= random.below(100) >= stall_share;
   end
 
diff -ru a/tb/rsi_tb.sv b/tb/rsi_tb.sv
--- a/tb/rsi_tb.sv	2026-12-23 22:38:00.176141016 +0000
+++ b/tb/rsi_tb.sv	2026-12-23 22:38:50.816475729 +0000
@@ -1521,6 +1521,117 @@
       check_errors(k);
   endtask
 
+  // a WM_RESET write whose header is transferred at ring_clk edge 0 after two writes of MAP7 at edges
+  // -(gap + 4) to -(gap + 1); ring_rst_n falls `fall_ns` after edge 0 (after edge -1 when the header is
+  // the flit held), and the held flit is offered at `hold` edges in all before valid drops
+  task automatic lost_wm_reset(int gap, real fall_ns, int hold, int length, bit header_held = 0);
+    int tickets[3];
+    int failed_before;
+    bit taken;
+    logic [15:0] map_header;
+    logic [15:0] wm_header;
+    logic [15:0] expected_data;
+    int rows[$];
+
+    note($sformatf("WM_RESET packet cut by ring_rst_n: %0d idle edges after the MAP7 writes, fall %.1f ns after edge %0d, %s offered at %0d edges, reset of %0d cycles",
+                   gap, fall_ns, header_held ? -1 : 0, header_held ? "header" : "data flit", hold, length));
+    map_header = {1'b1, 1'b1, 2'b00, TOP_NODE, REG_MAP0 + 8'd7};
+    wm_header = {1'b1, 1'b1, 2'b00, TOP_NODE, REG_WM_RESET};
+    ring.stall_share = 0;
+    @(posedge ring_clk);
+    #1.0;
+    if (ring.outgoing.size() != 0 || ring_in_valid)
+      fail("the ring host is not idle before the MAP7 writes");
+    for (int i = 0; i < 2; i++) begin
+      model_write(TOP_NODE, REG_MAP0 + 7, 16'h0000);
+      ring.post(1, TOP_NODE, REG_MAP0 + 7, 16'h0000, tickets[i]);
+    end
+
+    for (int e = -(gap + 5); e <= hold + 2; e++) begin
+      @(posedge ring_clk);
+      // the values that this edge takes, ahead of the host's and the node's updates
+      taken = ring_in_valid === 1'b1 && ring_in_ready === 1'b1;
+      if (e >= -(gap + 4) && e <= -(gap + 1)) begin
+        expected_data = (e - -(gap + 4)) % 2 == 0 ? map_header : 16'h0000;
+        if (!taken || ring_in_data !== expected_data)
+          fail($sformatf("edge %0d: MAP7 flit %h not transferred (valid %b, ready %b, data %h)", e, expected_data,
+                         ring_in_valid, ring_in_ready, ring_in_data));
+      end else if (e > -(gap + 1) && e < 0) begin
+        if (ring_in_valid !== 1'b0)
+          fail($sformatf("edge %0d: ring_in_valid high between the writes", e));
+      end else if (e == 0) begin
+        if (ring_in_valid !== 1'b1 || ring_in_data !== wm_header || ring_in_ready !== !header_held)
+          fail($sformatf("edge 0: WM_RESET header not offered as planned (valid %b, ready %b, data %h)",
+                         ring_in_valid, ring_in_ready, ring_in_data));
+      end else if (e > 0) begin
+        expected_data = header_held ? wm_header : 16'h0010;
+        if (e <= hold - header_held) begin
+          if (ring_in_valid !== 1'b1 || ring_in_ready !== 1'b0 || ring_in_data !== expected_data)
+            fail($sformatf("edge %0d: flit %h not held with ring_in_ready low (valid %b, ready %b, data %h)", e,
+                           expected_data, ring_in_valid, ring_in_ready, ring_in_data));
+        end else if (ring_in_valid !== 1'b0 || ring_in_ready !== 1'b0) begin
+          fail($sformatf("edge %0d: valid %b, ready %b after the held flit was dropped", e, ring_in_valid, ring_in_ready));
+        end
+      end
+      if (e == -2) begin
+        #1.0;
+        ring.post(1, TOP_NODE, REG_WM_RESET, 16'h0010, tickets[2]);
+      end
+      if (e == (header_held ? -1 : 0)) begin
+        #(fall_ns);
+        ring.keep_in_reset = hold - 1;
+        ring_rst_n = 1'b0;
+        on_ring_reset();
+      end
+    end
+
+    repeat (length - hold - 2 - header_held)
+      @(posedge ring_clk);
+    #(fall_ns);
+    ring_rst_n = 1'b1;
+    ring.keep_in_reset = 0;
+    top.confirm(cycle + RING_RESET_SETTLE_CYCLES);
+
+    note("picture 4 enabled for core 0 and refilled: entry 4 must still be 10");
+    map_core(0, 4, 1);
+    wait_settled();
+    load(0, 4, 0, 0);
+    wait_quiet();
+    failed_before = failures;
+    rows = '{5, 0, 9, 10, 127};
+    expect_limit(0, '{0}, rows, 10);
+    if (failures != failed_before)
+      fail("entry 4 changed by a WM_RESET packet whose data flit was never transferred");
+    if (top.status != '0)
+      fail("the model sets STATUS in the WM_RESET case");
+    check_status();
+    map_core(0, 4, 0);
+    wait_settled();
+  endtask
+
+  task automatic test_ring_packet();
+    note("picture 4 on link 0, lines 0 to 9 in order; no map entry names it");
+    map_core(7, 0, 0);
+    wait_settled();
+    start_picture(4, 0, 0, 4, 400, 12, 0);
+    complete_lines(4, 10);
+    wait_quiet();
+    if (top.entry[4] != 10)
+      fail($sformatf("the model holds entry 4 at %0d", top.entry[4]));
+
+    lost_wm_reset(3, 0.3, 1, 16);
+    lost_wm_reset(3, 2.0, 4, 24);
+    lost_wm_reset(3, 1.1, 2, 20);
+    lost_wm_reset(0, 0.6, 3, 18);
+    lost_wm_reset(1, 0.5, 1, 16);
+    lost_wm_reset(2, 0.7, 3, 17);
+    lost_wm_reset(4, 1.5, 2, 22);
+    lost_wm_reset(5, 1.9, 4, 19);
+    lost_wm_reset(6, 0.4, 2, 21);
+    lost_wm_reset(3, 0.9, 2, 20, 1);
+    check_errors(0);
+  endtask
+
   task automatic test_tap_reset();
     logic [4:0] maps[CORES];
     int xs[$];
@@ -3367,6 +3478,7 @@
     #0.1;
     if (test_name == "ring_reset") begin
       test_ring_reset();
+      test_ring_packet();
       cycles(20);
       finish_run();
     end
