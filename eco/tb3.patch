diff -ru a/tb/rsi_source_pkg.sv b/tb/rsi_source_pkg.sv
--- a/tb/rsi_source_pkg.sv	2026-12-23 18:10:57.407227343 +0000
+++ b/tb/rsi_source_pkg.sv	2026-12-23 18:10:57.423490514 +0000
@@ -95,6 +95,7 @@
     source_beat_t live[$];
     rsi_refill_job jobs[$];
     bit paused;
+    bit hold_last;
     bit presenting;
     source_beat_t current;
     logic [BEAT_BITS-1:0] current_data;
@@ -104,6 +105,7 @@
     function new(int index, longint seed);
       this.index = index;
       paused = 0;
+      hold_last = 0;
       presenting = 0;
       accepted = 0;
       random = new(seed * 31 + index);
@@ -133,6 +135,19 @@
       jobs.push_back(job);
     endfunction
 
+    function bit last_is_next();
+      if (script.size() > 0)
+        return script[0].last;
+      return live.size() > 0 && live[0].last;
+    endfunction
+
+    // valid dropped before the transfer; a live beat goes out again first, a refill beat is given up
+    function void withdraw();
+      if (presenting && !current.refill)
+        script.push_front(current);
+      presenting = 0;
+    endfunction
+
     function void present(source_beat_t beat);
       current = beat;
       current_data = beat_data(beat.picture, beat.generation, beat.line, beat.group);
@@ -143,7 +158,7 @@
     function void pick(rsi_picture pictures[PICTURES]);
       rsi_refill_job job;
       int limit;
-      if (presenting || paused)
+      if (presenting || paused || (hold_last && last_is_next()))
         return;
       if (script.size() > 0) begin
         present(script.pop_front());
diff -ru a/tb/rsi_tb.sv b/tb/rsi_tb.sv
--- a/tb/rsi_tb.sv	2026-12-23 18:10:57.407373517 +0000
+++ b/tb/rsi_tb.sv	2026-12-23 18:10:57.594028545 +0000
@@ -189,6 +189,9 @@
   int logged_link;
   longint beat_cycles[$];
 
+  // last transfer of each link
+  longint accept_cycle[CORES];
+
   // edges at which both resets are low
   int overlap_edges;
 
@@ -285,6 +288,7 @@
       low_run[k] = 0;
       command_cycle[k] = -1;
       read_cycle[k] = -1;
+      accept_cycle[k] = -1;
     end
     for (int p = 0; p < PICTURES; p++)
       picture[p] = new(p);
@@ -310,6 +314,7 @@
         refill_probe_cycle = cycle;
       link[s].presenting = 0;
       link[s].accepted++;
+      accept_cycle[s] = cycle;
       last_beat_cycle = cycle;
       if (s == logged_link)
         beat_cycles.push_back(cycle);
@@ -3005,6 +3010,299 @@
     expect_exact_errors(0);
   endtask
 
+  // last beat held through reset
+  task automatic held_last_beat(int line, int hold, real phase, int drop = -1);
+    realtime fell;
+    int taken;
+    int elapsed;
+
+    note($sformatf("line %0d of picture 5, its last beat held through a core reset of %0d cycles", line, hold));
+    taken = link[2].accepted;
+    for (int g = 0; g < 3; g++)
+      link[2].script.push_back('{5, picture[5].generation, line, g, 0, 0});
+    while (link[2].accepted < taken + 3)
+      @(negedge clk);
+    cycles(4);
+
+    // rst_n falls before the transfer
+    link[2].script.push_back('{5, picture[5].generation, line, 3, 1, 0});
+    @(posedge clk);
+    #(period_ns * phase);
+    if (row_valid[2] !== 1'b1 || row_last[2] !== 1'b1 || row_ready[2] !== 1'b1)
+      fail("link 2 does not present its last beat with row_ready high");
+    fell = $realtime;
+    rst_n = 1'b0;
+    on_core_reset();
+
+    // valid held or dropped
+    elapsed = 0;
+    while ($realtime < fell + hold * period_ns) begin
+      @(negedge clk);
+      if (elapsed == drop)
+        drop_valid(2, hold + 100);
+      else if ((drop < 0 || elapsed < drop) &&
+               (row_valid[2] !== 1'b1 || row_last[2] !== 1'b1 || row_line[2*LINE_BITS +: LINE_BITS] !== LINE_BITS'(line)))
+        fail("link 2 no longer presents its last beat during the reset");
+      elapsed++;
+    end
+    if (link[2].accepted != taken + 3)
+      fail($sformatf("link 2: the last beat of line %0d taken while rst_n was low", line));
+
+    // release and first transfer
+    watch_ready = 1;
+    first_row_ready = -1;
+    first_req_ready = -1;
+    first_beat_accepted = -1;
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+    wait_ready();
+    @(negedge clk);
+    watch_ready = 0;
+    if (drop >= 0) begin
+      if (link[2].accepted != taken + 3 || row_valid[2] !== 1'b0)
+        fail("link 2: the dropped beat taken before it was presented again");
+      while (!link[2].idle())
+        @(negedge clk);
+      cycles(4);
+    end
+    if (link[2].accepted != taken + 4)
+      fail($sformatf("link 2: the last beat of line %0d taken %0d times after the reset", line, link[2].accepted - taken - 3));
+    else if (drop < 0 && accept_cycle[2] != first_row_ready)
+      fail($sformatf("link 2: the held beat taken in cycle %0d, row_ready high from cycle %0d", accept_cycle[2], first_row_ready));
+    picture[5].completed = line + 1;
+
+    cycles(200);
+    if (top.status != '0)
+      fail("the model sets STATUS for lines sent in order");
+    check_status();
+  endtask
+
+  task automatic test_reset_beat();
+    int rows[$];
+    bring_up(0);
+
+    note("picture 5 on link 2, lines 0 to 2 in order");
+    start_picture(5, 2, 0, 4, 16, 12, 0);
+    complete_lines(5, 3);
+    wait_quiet();
+    if (top.status != '0)
+      fail("the model sets STATUS for lines sent in order");
+    check_status();
+
+    held_last_beat(3, 16, 0.6);
+    held_last_beat(4, 27, 0.1);
+    held_last_beat(5, 38, 0.9);
+    held_last_beat(6, 20, 0.3, 5);
+
+    note("lines 0 to 6 searched, each held beat counted once");
+    map_core(2, 5, 1);
+    wait_settled();
+    load(2, 5, 0, 0);
+    wait_quiet();
+    for (int y = 0; y < 8; y++)
+      rows.push_back(y);
+    rows.push_back(127);
+    expect_limit(2, '{0, 8}, rows, 7);
+    complete_lines(5, 8);
+    wait_quiet();
+    expect_limit(2, '{0, 8}, rows, 8);
+    check_status();
+    expect_exact_errors(2);
+  endtask
+
+  // valid dropped during a reset
+  task automatic drop_valid(int s, int delay);
+    if (rst_n)
+      fail($sformatf("link %0d: valid dropped outside the reset", s));
+    link[s].withdraw();
+    link[s].paused = 1;
+    fork
+      automatic int index = s;
+      automatic int wait_cycles = delay;
+      begin
+        cycles(wait_cycles);
+        link[index].paused = 0;
+      end
+    join_none
+  endtask
+
+  function automatic bit gathered(bit chosen[CORES]);
+    for (int s = 0; s < CORES; s++)
+      if (chosen[s] && (link[s].presenting || !link[s].last_is_next()))
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic bit last_waiting();
+    for (int s = 0; s < CORES; s++)
+      if (link[s].presenting && link[s].current.last)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic load_streams(int tags[6], int lines_back);
+    int tag;
+    for (int k = 0; k < CORES; k++) begin
+      tag = tags[k % 6];
+      load(k, tag, picture[tag].first_group + k / 6, maximum(picture[tag].completed - lines_back, 0));
+    end
+  endtask
+
+  // six links through twelve resets
+  task automatic test_reset_traffic();
+    logic [4:0] maps[CORES];
+    int tags[6];
+    bit chosen[CORES];
+    bit held[CORES];
+    logic [CORES-1:0] waiting;
+    int xs[$];
+    int ys[$];
+    rsi_random random;
+    realtime fell;
+    int hold;
+    int mode;
+    int drop_cycle;
+    int waited;
+    int elapsed;
+    int lasts_held;
+    int lasts_dropped;
+    int dropped;
+
+    note("six links streaming, rst_n falling as last beats wait");
+    random = new(seed * 7 + 3);
+    lasts_held = 0;
+    lasts_dropped = 0;
+    dropped = 0;
+    for (int s = 0; s < 6; s++) begin
+      tags[s] = 6 + s;
+      start_picture(tags[s], s, 40 * s, 6 + s % 3, 4000, 14 + 3 * s, 0);
+      picture[tags[s]].spread = 6;
+    end
+    for (int k = 0; k < CORES; k++)
+      maps[k] = {1'b1, 4'(tags[k % 6])};
+    configure_maps(maps);
+    cycles(600);
+    load_streams(tags, 20);
+    for (int k = 0; k < CORES; k++)
+      engine[k].auto_read = 1;
+
+    for (int i = 0; i < 12; i++) begin
+      cycles(300 + random.below(300));
+      mode = random.below(3);
+      foreach (chosen[s])
+        chosen[s] = 0;
+
+      // where the reset falls
+      if (mode == 2) begin
+        for (int s = 0; s < 6; s++)
+          chosen[s] = random.below(2);
+        chosen[random.below(6)] = 1;
+        for (int s = 0; s < CORES; s++)
+          link[s].hold_last = chosen[s];
+        waited = 0;
+        while (!gathered(chosen) && waited < 2000) begin
+          @(negedge clk);
+          waited++;
+        end
+        if (!gathered(chosen))
+          fail("chosen links did not stop at their last beats");
+        for (int s = 0; s < CORES; s++)
+          link[s].hold_last = 0;
+        @(posedge clk);
+        #(period_ns * 0.05);
+      end else if (mode == 1) begin
+        waited = 0;
+        do begin
+          @(posedge clk);
+          #(period_ns * 0.05);
+          waited++;
+        end while (!last_waiting() && waited < 2000);
+      end else begin
+        @(posedge clk);
+        #(period_ns * 0.05);
+      end
+      #(period_ns * 0.009 * random.below(100));
+
+      fell = $realtime;
+      rst_n = 1'b0;
+      on_core_reset();
+      waiting = '0;
+      for (int s = 0; s < CORES; s++) begin
+        if (chosen[s] && !(link[s].presenting && link[s].current.last && row_valid[s]))
+          fail($sformatf("link %0d: no last beat waiting as rst_n falls", s));
+        if (link[s].presenting && link[s].current.last) begin
+          waiting[s] = 1'b1;
+          lasts_held++;
+        end
+
+        // give up a refill beat, whose command the reset loses
+        if (link[s].presenting && link[s].current.refill)
+          link[s].withdraw();
+      end
+
+      // drops during the hold
+      hold = 16 + random.below(23);
+      drop_cycle = mode == 2 && random.below(2) == 0 ? random.below(hold) : -1;
+      elapsed = 0;
+      while ($realtime < fell + hold * period_ns) begin
+        @(negedge clk);
+        for (int s = 0; s < CORES; s++) begin
+          if (!link[s].presenting)
+            continue;
+          if ((chosen[s] && elapsed == drop_cycle) || random.below(6 * hold) == 0) begin
+            dropped++;
+            if (link[s].current.last)
+              lasts_dropped++;
+            drop_valid(s, random.below(hold + 40));
+          end
+        end
+        elapsed++;
+      end
+      note($sformatf("core reset of %0d cycles, last beats waiting on links %b", hold, waiting));
+
+      // release and first transfers
+      for (int s = 0; s < CORES; s++)
+        held[s] = link[s].presenting;
+      watch_ready = 1;
+      first_row_ready = -1;
+      first_req_ready = -1;
+      first_beat_accepted = -1;
+      #(period_ns * 0.2);
+      rst_n = 1'b1;
+      wait_ready();
+      @(negedge clk);
+      watch_ready = 0;
+      for (int s = 0; s < CORES; s++)
+        if (held[s] && accept_cycle[s] != first_row_ready)
+          fail($sformatf("link %0d: the beat held through the reset taken in cycle %0d, row_ready high from cycle %0d",
+                         s, accept_cycle[s], first_row_ready));
+
+      // reload and STATUS
+      load_streams(tags, 20);
+      cycles(200);
+      if (top.status != '0)
+        fail("the model sets STATUS for traffic within the source contract");
+      check_status();
+    end
+
+    note($sformatf("%0d last beats waiting as rst_n fell, %0d beats dropped during a reset, %0d of them last",
+                   lasts_held, dropped, lasts_dropped));
+    if (lasts_held < 8 || lasts_dropped < 3)
+      fail("too few last beats held or dropped through the resets");
+
+    note("streams stopped, windows read at rest");
+    stop_pictures();
+    for (int k = 0; k < CORES; k++)
+      engine[k].auto_read = 0;
+    wait_quiet();
+    some_x(xs);
+    edge_rows(ys);
+    sweep_all(xs, ys);
+    for (int k = 0; k < CORES; k++)
+      check_errors(k);
+    check_status();
+  endtask
+
   // selection and ending
 
   task automatic finish_run();
@@ -3026,7 +3324,7 @@
     #0.2;
     case (test_name)
       "bist": limit = 200_000;
-      "config", "window", "tap_reset", "tap", "errors": limit = 100_000;
+      "config", "window", "tap_reset", "tap", "errors", "core_reset": limit = 100_000;
       default: limit = 50_000;
     endcase
     repeat (limit)
@@ -3058,6 +3356,8 @@
     if (test_name == "core_reset") begin
       test_core_reset();
       test_table_reset();
+      test_reset_beat();
+      test_reset_traffic();
       cycles(20);
       finish_run();
     end
@@ -3145,4 +3445,5 @@
   end
 
 
+
 endmodule
