Release 1.2 functional ECO: the top's BIST start through the partitions' two-flop
synchronizer (kapiti_sync), so that the top's controller and the four partitions'
controllers start in the same cycle from one edge of mbist_en. Applied by make to
a copy of the sources (eco/eco.mk); rtl/ keeps release 1.1's frozen RTL.

--- a/rtl/top/kapiti_rde.sv
+++ b/rtl/top/kapiti_rde.sv
@@ -163,6 +163,7 @@
   logic             bist_we;
   logic [7:0]       bist_addr;
   logic [63:0]      bist_wdata;
+  logic             mbist_start;
   logic             top_mbist_done;
   logic             top_mbist_fail;
   logic [3:0]       port_mbist_done;
@@ -881,13 +882,21 @@
     .cfg_rdata         (cfg_rdata)
   );
 
+  // The BIST start passes the same two-flop synchronizer as in each
+  // partition, so that all five controllers start from one edge of mbist_en.
+  kapiti_sync u_mbist_sync (
+    .clk (core_clk),
+    .d   (mbist_en),
+    .q   (mbist_start)
+  );
+
   // memory BIST of the eight table SRAMs
   kapiti_mbist #(
     .RAMS (8)
   ) u_mbist (
     .clk        (core_clk),
     .rst        (!core_rst_n),
-    .start      (mbist_en),
+    .start      (mbist_start),
     .bist_sel   (bist_sel),
     .bist_ce    (bist_ce),
     .bist_we    (bist_we),
