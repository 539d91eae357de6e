diff -ru a/rtl/rsi_cluster.sv b/rtl/rsi_cluster.sv
--- a/rtl/rsi_cluster.sv	2026-12-23 22:38:00.173502136 +0000
+++ b/rtl/rsi_cluster.sv	2026-12-23 22:38:41.499636600 +0000
@@ -69,6 +69,7 @@
   logic [CORES-1:0][PICTURE_BITS-1:0]      map_picture;
   logic [PICTURES-1:0]                     wm_reset;
   logic [2:0]                              status;
+  logic                                    node_valid;
   logic [CORES-1:0]                        link_valid;
   logic [CORES-1:0]                        link_ready;
   logic [CORES-1:0]                        fresh_valid;
@@ -136,7 +137,7 @@
     .ring_clk(ring_clk),
     .ring_rst_n(ring_reset_n[CORES]),
     .ring_in_data(ring_in_data),
-    .ring_in_valid(ring_in_valid),
+    .ring_in_valid(node_valid),
     .ring_in_ready(node_ready),
     .ring_out_data(ring_data[0]),
     .ring_out_valid(ring_valid[0]),
@@ -156,6 +157,8 @@
   // and a link takes a beat only where its port transfers it: its own ready follows the
   // synchronized reset, two to four cycles after the pin
   assign link_valid = row_valid & {CORES{rst_n}};
+  // node 8 likewise takes a flit only where the ring port transfers it
+  assign node_valid = ring_in_valid & ring_rst_n;
   assign srch_req_ready = {CORES{rst_n}} & partition_ready;
 
   // link input stages
