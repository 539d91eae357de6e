diff -ru a/tb/rsi_model.sv b/tb/rsi_model.sv
--- a/tb/rsi_model.sv	2026-12-23 08:39:07.899425855 +0000
+++ b/tb/rsi_model.sv	2026-12-23 08:39:07.902246447 +0000
@@ -414,15 +414,21 @@
       initial_setting.from_cycle = -1000000;
       initial_setting.until_cycle = OPEN;
       settings.push_back(initial_setting);
+      clear_table();
       core_reset();
     endfunction
 
+    // a core reset alone keeps the watermark table and the owners
     function void core_reset();
+      status = '0;
+    endfunction
+
+    // both resets low together, as at power-up
+    function void clear_table();
       foreach (entry[p]) begin
         entry[p] = 0;
         owner[p] = -1;
       end
-      status = '0;
     endfunction
 
     function setting_t latest();
diff -ru a/tb/rsi_source_pkg.sv b/tb/rsi_source_pkg.sv
--- a/tb/rsi_source_pkg.sv	2026-12-23 08:39:07.900367779 +0000
+++ b/tb/rsi_source_pkg.sv	2026-12-23 08:39:07.902323491 +0000
@@ -57,6 +57,7 @@
     int height;
     int completed;
     int period;
+    int spread;
     longint next_cycle;
     bit running;
 
@@ -69,6 +70,7 @@
       height = 256;
       completed = 0;
       period = 64;
+      spread = 0;
       next_cycle = 0;
       running = 0;
     endfunction
diff -ru a/tb/rsi_tb.sv b/tb/rsi_tb.sv
--- a/tb/rsi_tb.sv	2026-12-23 08:39:07.900123411 +0000
+++ b/tb/rsi_tb.sv	2026-12-23 08:39:07.902455939 +0000
@@ -189,6 +189,9 @@
   int logged_link;
   longint beat_cycles[$];
 
+  // edges at which both resets are low
+  int overlap_edges;
+
   // first ready cycle after a core reset
   bit watch_ready;
   longint first_row_ready;
@@ -248,6 +251,7 @@
     refill_probe_link = -1;
     refill_probe_cycle = -1;
     logged_link = -1;
+    overlap_edges = 0;
     watch_ready = 0;
     first_row_ready = -1;
     first_req_ready = -1;
@@ -543,6 +547,8 @@
       if (picture[p].running && cycle >= picture[p].next_cycle) begin
         link[picture[p].link].complete_line(picture[p]);
         picture[p].next_cycle = cycle + picture[p].period;
+        if (picture[p].spread > 0)
+          picture[p].next_cycle += link[picture[p].link].random.below(picture[p].spread + 1);
         if (picture[p].completed >= picture[p].height)
           picture[p].running = 0;
       end
@@ -610,6 +616,20 @@
     drive_requests();
   end
 
+  // four edges with both resets low span more than three cycles, which clears the watermark table;
+  // after a shorter overlap whether it is cleared is free, and the model cannot follow
+  always @(posedge clk) begin
+    if (!rst_n && !ring_rst_n) begin
+      overlap_edges++;
+      if (overlap_edges == 4)
+        top.clear_table();
+    end else begin
+      if (overlap_edges > 0 && overlap_edges < 4)
+        fail($sformatf("both resets low at only %0d edges", overlap_edges));
+      overlap_edges = 0;
+    end
+  end
+
   // the peak starts at the first edge by which every link has carried a beat and every port has taken a read
   always @(posedge clk) begin
     if (peak_watch && peak_start_ns < 0.0) begin
@@ -802,6 +822,17 @@
       fail($sformatf("engine %0d: read in cycle %0d after the command in cycle %0d", k, read_cycle[k], command_cycle[k]));
   endtask
 
+  // reads whose rows follow from a limit that the test states, 0 for empty segments
+  task automatic expect_limit(int k, int xs[$], int ys[$], int limit);
+    require_exact[k] = 1;
+    foreach (ys[j])
+      foreach (xs[i])
+        read_expect(k, xs[i], ys[j], limit == 0 ? EMPTY : minimum(ys[j], limit - 1));
+    finish_requests(k);
+    cycles(8);
+    require_exact[k] = 0;
+  endtask
+
   function automatic void every_x(ref int xs[$]);
     xs.delete();
     for (int x = 0; x <= X_MAX; x++)
@@ -1013,6 +1044,30 @@
     rst_n = 1'b1;
   endtask
 
+  // ring_rst_n for 16 ring_clk cycles, and rst_n from `overlap` cycles before ring_rst_n rises
+  // until 16 cycles after it, as at power-up
+  task automatic both_resets(int overlap);
+    realtime ring_end;
+    @(posedge ring_clk);
+    #1.3;
+    ring_rst_n = 1'b0;
+    on_ring_reset();
+    ring_end = $realtime + (RESET_CYCLES + 1) * RING_PERIOD_NS;
+    @(negedge clk);
+    while ($realtime + overlap * period_ns < ring_end)
+      @(negedge clk);
+    rst_n = 1'b0;
+    on_core_reset();
+    while ($realtime < ring_end)
+      @(negedge clk);
+    ring_rst_n = 1'b1;
+    top.confirm(cycle + RING_RESET_SETTLE_CYCLES);
+    repeat (RESET_CYCLES)
+      @(negedge clk);
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+  endtask
+
   // outputs are judged once the reset has acted, bank writes once it has ended;
   // ring_rst_n rises after 16 ring_clk cycles and rst_n after it, as power-up requires
   task automatic bring_up(bit release_tap);
@@ -2740,7 +2795,8 @@
       first_row_ready = -1;
       first_req_ready = -1;
       first_beat_accepted = -1;
-      load(CLEARED, 0, 0, 0);
+      // the watermark table is kept, so only a window that starts at the completed lines counts the skips at once
+      load(CLEARED, 0, 0, picture[0].completed);
       send_skips(4);
       wait_ready();
       @(negedge clk);
@@ -2814,6 +2870,141 @@
     clear_every_partition(0, 3);
   endtask
 
+  // picture 3, finished on link 2, is searched by core 0, and picture 4, streaming on link 3, by core 1
+  // follows the core reset run, after both resets as at power-up
+  task automatic test_table_reset();
+    int xs[$];
+    int ys[$];
+    int rows[$];
+    stop_pictures();
+    wait_quiet();
+    both_resets(100);
+    wait_ready();
+    some_x(xs);
+    edge_rows(ys);
+    for (int y = 0; y < WINDOW_ROWS; y++)
+      rows.push_back(y);
+
+    note("a finished picture searched across a core reset");
+    map_core(0, 3, 1);
+    set_range(0, 127);
+    wait_settled();
+    start_picture(3, 2, 0, 12, 150, 14, 0);
+    complete_lines(3, 150);
+    load(0, 3, 0, 10);
+    wait_quiet();
+    expect_limit(0, '{0, 33, 72}, rows, WINDOW_ROWS);
+    auto_refill[0] = 0;
+    core_reset(30);
+    watch_ready = 1;
+    first_row_ready = -1;
+    first_req_ready = -1;
+    load(0, 3, 0, 10);
+    wait_ready();
+    @(negedge clk);
+    watch_ready = 0;
+    finish_requests(0);
+    if (command_cycle[0] != first_req_ready)
+      fail("the load waiting at the end of the reset was not taken in the first cycle");
+
+    // every completed line from L0 up: lines 138 to 149 lie past the full window but below the watermark, so no skip counts
+    for (int line = 10; line < 150; line++)
+      for (int g = 0; g < WINDOW_GROUPS; g++)
+        link[2].script.push_back('{3, picture[3].generation, line, g, 0, 1});
+    wait_quiet();
+    auto_refill[0] = 1;
+    expect_limit(0, '{0}, '{127, 0}, WINDOW_ROWS);
+    expect_limit(0, '{5, 40, 72}, rows, WINDOW_ROWS);
+    sweep(0, xs, ys);
+    ring_expect(0, REG_ERRORS, 16'h0000);
+    expect_exact_errors(0);
+
+    note("the last line of picture 3 sent again, against the kept entry");
+    link[2].script.push_back('{3, picture[3].generation, 149, 11, 1, 0});
+    wait_quiet();
+    check_status();
+    if (top.status != 3'b010)
+      fail("the kept entry was not modelled");
+    expect_exact_errors(0);
+
+    note("a streaming picture searched across a core reset");
+    map_core(1, 4, 1);
+    wait_settled();
+    start_picture(4, 3, 0, 12, 400, 40, 0);
+    picture[4].spread = 20;
+    complete_lines(4, 12);
+    picture[4].running = 1;
+    load(1, 4, 1, 2);
+    engine[1].auto_read = 1;
+    cycles(800);
+    while (link[3].live.size() != 6)
+      @(negedge clk);
+    note($sformatf("core reset with line %0d half taken", picture[4].completed - 1));
+    core_reset(30);
+    load(1, 4, 1, 2);
+    wait_ready();
+    finish_requests(1);
+    cycles(1200);
+    stop_pictures();
+    engine[1].auto_read = 0;
+    wait_quiet();
+    sweep(1, xs, ys);
+    ring_expect(1, REG_ERRORS, 16'h0000);
+    expect_exact_errors(1);
+
+    note("a beat of picture 3 on link 6, against the kept owner");
+    link[6].script.push_back('{3, picture[3].generation, 149, 0, 0, 0});
+    wait_quiet();
+    check_status();
+    if (top.status != 3'b001)
+      fail("the kept owner was not modelled");
+
+    note("both resets together clear the table");
+    both_resets(100);
+    wait_ready();
+
+    // the owner is forgotten too, so the picture may move to another link
+    picture[3].link = 4;
+    map_core(0, 3, 1);
+    wait_settled();
+    load(0, 3, 0, 100);
+    wait_quiet();
+    expect_limit(0, '{0, 40, 72}, '{0, 1, 49, 50, 127}, 0);
+
+    note("two more lines of picture 3");
+    complete_lines(3, 152);
+    wait_quiet();
+    expect_limit(0, '{0, 40, 72}, '{0, 1, 50, 51, 52, 127}, 52);
+    check_status();
+    if (top.status != '0)
+      fail("STATUS modelled after both resets");
+    expect_exact_errors(0);
+
+    note("both resets low together for four cycles");
+    both_resets(4);
+    wait_ready();
+    map_core(0, 3, 1);
+    wait_settled();
+    load(0, 3, 0, 100);
+    wait_quiet();
+    expect_limit(0, '{0, 72}, '{0, 51, 127}, 0);
+    expect_exact_errors(0);
+
+    note("a core reset alone in test mode keeps the table");
+    complete_lines(3, 154);
+    wait_quiet();
+    expect_limit(0, '{0, 72}, '{0, 53, 54, 127}, 54);
+    test_mode = 1'b1;
+    core_reset(30);
+    wait_ready();
+    @(negedge clk);
+    test_mode = 1'b0;
+    load(0, 3, 0, 100);
+    wait_quiet();
+    expect_limit(0, '{0, 40, 72}, '{0, 1, 53, 54, 127}, 54);
+    expect_exact_errors(0);
+  endtask
+
   // selection and ending
 
   task automatic finish_run();
@@ -2866,6 +3057,7 @@
     #0.1;
     if (test_name == "core_reset") begin
       test_core_reset();
+      test_table_reset();
       cycles(20);
       finish_run();
     end
@@ -2952,4 +3144,5 @@
     end
   end
 
+
 endmodule
