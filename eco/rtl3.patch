diff -ru a/rtl/rsi_cluster.sv b/rtl/rsi_cluster.sv
--- a/rtl/rsi_cluster.sv	2026-12-23 17:32:47.456781681 +0000
+++ b/rtl/rsi_cluster.sv	2026-12-23 17:32:58.231473489 +0000
@@ -69,6 +69,7 @@
   logic [CORES-1:0][PICTURE_BITS-1:0]      map_picture;
   logic [PICTURES-1:0]                     wm_reset;
   logic [2:0]                              status;
+  logic [CORES-1:0]                        link_valid;
   logic [CORES-1:0]                        link_ready;
   logic [CORES-1:0]                        fresh_valid;
   logic [CORES-1:0][PICTURE_BITS-1:0]      fresh_picture;
@@ -152,6 +153,9 @@
   // readies drop with the pin, ahead of the synchronized reset
   assign ring_in_ready = ring_rst_n & node_ready;
   assign row_ready = {CORES{rst_n}} & link_ready;
+  // and a link takes a beat only where its port transfers it: its own ready follows the
+  // synchronized reset, two to four cycles after the pin
+  assign link_valid = row_valid & {CORES{rst_n}};
   assign srch_req_ready = {CORES{rst_n}} & partition_ready;
 
   // link input stages
@@ -163,7 +167,7 @@
       .config_loaded(config_loaded),
       .map_enable(map_enable),
       .map_picture(map_picture),
-      .row_valid(row_valid[s]),
+      .row_valid(link_valid[s]),
       .row_ready(link_ready[s]),
       .row_data(row_data[s*BEAT_BITS +: BEAT_BITS]),
       .row_picture(row_picture[s*PICTURE_BITS +: PICTURE_BITS]),
