diff -ruN a/rtl/mtc_core_reset_fanout.sv b/rtl/mtc_core_reset_fanout.sv
--- a/rtl/mtc_core_reset_fanout.sv
+++ b/rtl/mtc_core_reset_fanout.sv
@@ -35,8 +35,25 @@
   );
 
   // scan shift must never reset a band, so the port drives the band resets in scan mode
-  assign rst_fifo_n = scan_mode ? rst_port_n : release_fifo;
-  assign rst_engine_n = scan_mode ? rst_port_n : release_engine;
-  assign rst_count_n = scan_mode ? rst_port_n : release_count;
+  mtc_reset_select u_fifo_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(release_fifo),
+    .scan_rst_n(rst_port_n),
+    .rst_n     (rst_fifo_n)
+  );
+
+  mtc_reset_select u_engine_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(release_engine),
+    .scan_rst_n(rst_port_n),
+    .rst_n     (rst_engine_n)
+  );
+
+  mtc_reset_select u_count_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(release_count),
+    .scan_rst_n(rst_port_n),
+    .rst_n     (rst_count_n)
+  );
 
 endmodule
diff -ruN a/rtl/mtc_domain_clock.sv b/rtl/mtc_domain_clock.sv
--- a/rtl/mtc_domain_clock.sv
+++ b/rtl/mtc_domain_clock.sv
@@ -20,7 +20,12 @@
     .rst_out_n(rst_sync_n)
   );
 
-  assign rst_n = scan_mode ? rst_port_n : rst_sync_n;
+  mtc_reset_select u_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(rst_sync_n),
+    .scan_rst_n(rst_port_n),
+    .rst_n     (rst_n)
+  );
 
   // run flop, set by the synchronized reset at a clock edge and never asynchronously, so the
   // gate enable only changes just after a rising edge
diff -ruN a/rtl/mtc_link_sender.sv b/rtl/mtc_link_sender.sv
--- a/rtl/mtc_link_sender.sv
+++ b/rtl/mtc_link_sender.sv
@@ -22,6 +22,7 @@
 
   state_t state;
   logic   acknowledge_seen;
+  logic   target_reset_in_n;
   logic   target_reset_local_n;
   logic   request_hold_n;
   logic   request_clear_n;
@@ -29,16 +30,30 @@
   logic   reject;
   logic   finish;
 
+  // in scan mode every reset flop here takes the fabric reset, as the other fabric flops do, so
+  // its recovery and removal are timed against the fabric shift clock
+  mtc_reset_select u_target_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(target_rst_n),
+    .scan_rst_n(rst_n),
+    .rst_n     (target_reset_in_n)
+  );
+
   // target reset brought onto our clock, asserted at once and at least two edges long
   mtc_reset_sync u_target_reset_sync (
     .clk      (clk),
-    .rst_in_n (target_rst_n),
+    .rst_in_n (target_reset_in_n),
     .rst_out_n(target_reset_local_n)
   );
 
   // a second stage pair holds the request low until the state machine has seen the reset end;
-  // in scan mode it takes the port reset, so shifting the first pair never resets it
-  assign request_hold_n = scan_mode ? target_rst_n : target_reset_local_n;
+  // in scan mode it takes the fabric reset, so shifting the first pair never resets it
+  mtc_reset_select u_request_hold_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(target_reset_local_n),
+    .scan_rst_n(rst_n),
+    .rst_n     (request_hold_n)
+  );
 
   mtc_reset_sync u_request_reset_sync (
     .clk      (clk),
@@ -114,7 +129,12 @@
   // the request is cleared by the target reset but survives a fabric reset, which leaves it to
   // be finished from IDLE; after a target reset it stays low until target_in_reset has fallen,
   // so a request raised before the reset was seen can never reach the receiver as a pulse
-  assign request_rst_n = scan_mode ? target_rst_n : request_clear_n;
+  mtc_reset_select u_request_reset_select (
+    .scan_mode (scan_mode),
+    .func_rst_n(request_clear_n),
+    .scan_rst_n(rst_n),
+    .rst_n     (request_rst_n)
+  );
 
   always_ff @(posedge clk or negedge request_rst_n) begin
     if (!request_rst_n) begin
diff -ruN a/rtl/mtc_reset_select.sv b/rtl/mtc_reset_select.sv
--- a/rtl/mtc_reset_select.sv
+++ b/rtl/mtc_reset_select.sv
@@ -0,0 +1,10 @@
+module mtc_reset_select (
+  input  logic scan_mode,
+  input  logic func_rst_n,
+  input  logic scan_rst_n,
+  output logic rst_n
+);
+
+  assign rst_n = scan_mode ? scan_rst_n : func_rst_n;
+
+endmodule
