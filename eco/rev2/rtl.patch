diff -ru a/rtl/top/reg_if.sv b/rtl/top/reg_if.sv
--- a/rtl/top/reg_if.sv
+++ b/rtl/top/reg_if.sv
@@ -20,6 +20,7 @@
   input  logic [15:0] sts_grid_span [4],
   input  logic [11:0] sts_max_cycles [4],
   input  logic        solver_busy,
+  input  logic        link_waiting,
   input  logic [1:0]  solver_serving,
   input  logic [3:0]  taps_valid,
   input  logic [22:0] packet_info [4],
@@ -40,7 +41,7 @@
   input  logic [47:0] tap_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4951_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4951_4502;
   localparam logic [31:0] CAPABILITY_VALUE = {
     8'd0,
     8'(iqe_pkg::TAPS),
@@ -222,7 +223,7 @@
           12'h004: plain_data = {
             20'd0,
             solver_serving & {2{solver_busy}},
-            1'b0,
+            link_waiting,
             solver_busy,
             taps_valid,
             sts_done
diff -ru a/rtl/top/sorgue_iqe.sv b/rtl/top/sorgue_iqe.sv
--- a/rtl/top/sorgue_iqe.sv
+++ b/rtl/top/sorgue_iqe.sv
@@ -71,6 +71,7 @@
   logic [3:0]  restart;
 
   logic        solver_busy;
+  logic        link_waiting;
   logic [1:0]  solver_serving;
   logic [3:0]  taps_valid;
   logic [22:0] packet_info [4];
@@ -450,6 +451,7 @@
     .sts_grid_span    (grid_span),
     .sts_max_cycles   (max_cycles),
     .solver_busy      (solver_busy),
+    .link_waiting     (link_waiting),
     .solver_serving   (solver_serving),
     .taps_valid       (taps_valid),
     .packet_info      (packet_info),
@@ -604,7 +606,8 @@
     .tap_valid   (tap_valid),
     .tap_first   (tap_first),
     .tap_last    (tap_last),
-    .tap_data    (tap_data)
+    .tap_data    (tap_data),
+    .link_waiting (link_waiting)
   );
 
 endmodule
diff -ru a/rtl/top/tap_tx.sv b/rtl/top/tap_tx.sv
--- a/rtl/top/tap_tx.sv
+++ b/rtl/top/tap_tx.sv
@@ -12,7 +12,8 @@
   output logic        tap_valid,
   output logic        tap_first,
   output logic        tap_last,
-  output logic [31:0] tap_data
+  output logic [31:0] tap_data,
+  output logic        link_waiting
 );
 
   logic        skid_valid;
@@ -35,6 +36,9 @@
   assign port_load = port_free & (skid_valid | word_taken);
   assign skid_load = word_taken & ~port_free;
 
+  // Flag a word that waits on the link, for STATUS
+  assign link_waiting = ~port_free;
+
   // Track the port and skid words
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
