--- a/rtl/fec_decoder.sv
+++ b/rtl/fec_decoder.sv
@@ -46,6 +46,7 @@
   logic                   retire_rejected;
   logic [1:0][15:0]       global_count;
   logic [LANES-1:0][15:0] shared_count;
+  logic [LANES-1:0][1:0]  threshold;
   logic [LANES-1:0][63:0] ingress_data;
   logic [LANES:0][511:0]  tx_data;
   logic [LANES:0]         tx_valid;
@@ -119,9 +120,12 @@
     .count  (global_count)
   );
 
+  // global counters, then the configuration for read-back
   assign shared_count[0] = global_count[0];
   assign shared_count[1] = global_count[1];
-  assign shared_count[LANES-1:2] = '0;
+  assign shared_count[2] = frame_length;
+  assign shared_count[3] = threshold;
+  assign shared_count[LANES-1:4] = '0;
 
   // Pass-through ingress register. Every transmit register of the top would otherwise sit inside a tile,
   // behind the tile's own clock tree, and tx_in would need that whole insertion delay as hold delay.
@@ -167,6 +171,8 @@
       .cfg_threshold   (cfg_threshold)
     );
 
+    assign threshold[lane] = cfg_threshold;
+
     fec_tile u_tile (
       .clk              (clk),
       .rst_n            (rst_n),
