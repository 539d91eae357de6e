diff -ru a/rtl/rsi_cluster.sv b/rtl/rsi_cluster.sv
--- a/rtl/rsi_cluster.sv	2026-12-23 04:27:54.498909615 +0000
+++ b/rtl/rsi_cluster.sv	2026-12-23 04:27:59.193146510 +0000
@@ -63,6 +63,7 @@
 
   logic [CORES:0]                          core_reset_n;
   logic [CORES:0]                          ring_reset_n;
+  logic                                    table_ring_reset_n;
   logic                                    config_loaded;
   logic [CORES-1:0]                        map_enable;
   logic [CORES-1:0][PICTURE_BITS-1:0]      map_picture;
@@ -118,6 +119,17 @@
     .rst_n(ring_reset_n)
   );
 
+  // the ring reset in the core domain, for the watermark table alone
+  rsi_reset_sync #(
+    .STAGES(1),
+    .OUTPUTS(1)
+  ) u_table_reset (
+    .clk(clk),
+    .test_mode(test_mode),
+    .pin_rst_n(ring_rst_n),
+    .rst_n(table_ring_reset_n)
+  );
+
   // ring node 8 and the top registers
   rsi_cluster_config u_config (
     .ring_clk(ring_clk),
@@ -173,6 +185,7 @@
   rsi_watermark u_watermark (
     .clk(clk),
     .rst_n(core_reset_n[CORES]),
+    .ring_rst_n(table_ring_reset_n),
     .wm_reset(wm_reset),
     .map_enable(map_enable),
     .map_picture(map_picture),
diff -ru a/rtl/rsi_watermark.sv b/rtl/rsi_watermark.sv
--- a/rtl/rsi_watermark.sv	2026-12-23 04:27:54.500094294 +0000
+++ b/rtl/rsi_watermark.sv	2026-12-23 04:27:59.192833103 +0000
@@ -3,6 +3,8 @@
 (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  // the ring reset, synchronized to clk: the table is cleared only while both resets are in force
+  input  logic                                  ring_rst_n,
   input  logic [PICTURES-1:0]                   wm_reset,
   input  logic [CORES-1:0]                      map_enable,
   input  logic [CORES-1:0][PICTURE_BITS-1:0]    map_picture,
@@ -58,8 +60,9 @@
       end
     end
 
+    // a core reset alone keeps the entry; both resets together (power-up) clear it
     always_ff @(posedge clk) begin
-      if (!rst_n || wm_reset[p]) begin
+      if ((!rst_n && !ring_rst_n) || wm_reset[p]) begin
         entry[p] <= '0;
       end else if (updates != '0) begin
         entry[p] <= update_line;
@@ -70,8 +73,9 @@
     assign carrier = (owner[p] != '0) ? owner[p] : first_hit;
     assign two_links[p] = (hits & ~carrier) != '0;
 
+    // the owning link is kept and cleared as the entry is
     always_ff @(posedge clk) begin
-      if (!rst_n || wm_reset[p]) begin
+      if ((!rst_n && !ring_rst_n) || wm_reset[p]) begin
         owner[p] <= '0;
       end else begin
         owner[p] <= carrier;
