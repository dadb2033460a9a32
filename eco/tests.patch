diff -ruN a/tests/formal/link_sender_reset/link_sender_reset.sby b/tests/formal/link_sender_reset/link_sender_reset.sby
--- a/tests/formal/link_sender_reset/link_sender_reset.sby
+++ b/tests/formal/link_sender_reset/link_sender_reset.sby
@@ -1,25 +1,33 @@
 # the link sender and its copy with an unreset first synchronizer stage give equal outputs, from all-zero
-# and all-one start states
+# and all-one start states, with scan_mode static and with scan_mode free under the scan protocol
 [tasks]
-zero
-one
+zero static prove start_zero
+one static prove start_one
+scan_zero scan prove start_zero
+scan_one scan prove start_one
+scan_cover scan cover start_zero
 
 [options]
-mode prove
+prove: mode prove
+cover: mode cover
+cover: depth 40
 multiclock on
 
 [engines]
-abc pdr
+prove: abc pdr
+cover: smtbmc
 
 [script]
-read_verilog -sv -formal mtc_link_sender.sv sender_stage_1_unreset.sv mtc_reset_sync.sv mtc_sync.sv miter.sv
+static: read_verilog -sv -formal mtc_reset_select.sv mtc_link_sender.sv sender_stage_1_unreset.sv mtc_reset_sync.sv mtc_sync.sv miter.sv
+scan: read_verilog -sv -formal -D SCAN_PROTOCOL mtc_reset_select.sv mtc_link_sender.sv sender_stage_1_unreset.sv mtc_reset_sync.sv mtc_sync.sv miter.sv
 prep -top miter
-zero: setundef -init -zero
-one: setundef -init -one
+start_zero: setundef -init -zero
+start_one: setundef -init -one
 flatten
 
 [files]
 ../../../rtl/mtc_link_sender.sv
+../../../rtl/mtc_reset_select.sv
 ../../../rtl/mtc_reset_sync.sv
 ../../../rtl/mtc_sync.sv
 sender_stage_1_unreset.sv
diff -ruN a/tests/formal/link_sender_reset/miter.sv b/tests/formal/link_sender_reset/miter.sv
--- a/tests/formal/link_sender_reset/miter.sv
+++ b/tests/formal/link_sender_reset/miter.sv
@@ -1,5 +1,6 @@
 // the core link sender against a copy whose request reset synchronizer has a first stage without reset
-// (a surviving mutant of sign-off): equal outputs from a reset of both domains, scan_mode static
+// (a surviving mutant of sign-off): equal outputs from a reset of both domains, with scan_mode static or,
+// with SCAN_PROTOCOL, free
 module miter (
   input logic clk, input logic rst_n, input logic scan_mode, input logic start,
   input logic acknowledge, input logic error, input logic target_rst_n
@@ -14,10 +15,29 @@
   logic started = 1'b0;
   always @($global_clock) started <= 1'b1;
   always @* if (!started) assume (!rst_n && !target_rst_n);
-  // scan_mode is static
+  logic checked;
+`ifdef SCAN_PROTOCOL
+  // scan_mode may change at any step. After it falls, the outputs are compared again from a step with
+  // both resets asserted outside scan_mode, since functional use after scan starts with the power-up reset.
+  logic scan_mode_last = 1'b0;
+  logic scan_seen = 1'b0;
+  logic reset_seen = 1'b1;
+  logic scan_exit;
+  assign scan_exit = scan_mode_last && !scan_mode;
+  assign checked = (!rst_n && !target_rst_n && !scan_mode) || (reset_seen && !scan_exit);
+  always @($global_clock) begin
+    scan_mode_last <= scan_mode;
+    scan_seen <= scan_seen || scan_mode;
+    reset_seen <= checked;
+  end
+  // a request after a scan episode, so the comparison after leaving scan is not vacuous
+  always @* cover (started && scan_seen && !scan_mode && checked && request_a && request_b);
+`else
   (* anyconst *) logic scan_fixed;
   always @* assume (scan_mode == scan_fixed);
-  always @* if (started) begin
+  assign checked = 1'b1;
+`endif
+  always @* if (started && checked) begin
     assert (ready_a == ready_b);
     assert (done_a == done_b);
     assert (in_reset_a == in_reset_b);
diff -ruN a/tests/formal/link_sender_reset/sender_stage_1_unreset.sv b/tests/formal/link_sender_reset/sender_stage_1_unreset.sv
--- a/tests/formal/link_sender_reset/sender_stage_1_unreset.sv
+++ b/tests/formal/link_sender_reset/sender_stage_1_unreset.sv
@@ -41,6 +41,7 @@
 
   state_t state;
   logic   acknowledge_seen;
+  logic   target_reset_in_n;
   logic   target_reset_local_n;
   logic   request_hold_n;
   logic   request_clear_n;
@@ -48,16 +49,30 @@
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
 
   mtc_reset_sync_stage_1_unreset u_request_reset_sync (
     .clk      (clk),
@@ -133,7 +148,12 @@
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
diff -ruN a/tests/scan/mtc_scan_reset_tb.sv b/tests/scan/mtc_scan_reset_tb.sv
--- a/tests/scan/mtc_scan_reset_tb.sv
+++ b/tests/scan/mtc_scan_reset_tb.sv
@@ -0,0 +1,220 @@
+`timescale 1ns/1ps
+
+module mtc_scan_reset_tb;
+
+  localparam int CHAINS = 8;
+  localparam int WATCH_LIMIT = 16;
+
+  logic              clk_core = 1'b0;
+  logic              clk_tdc = 1'b0;
+  logic              clk_fab = 1'b0;
+  logic              rst_core_n = 1'b1;
+  logic              rst_tdc_n = 1'b1;
+  logic              rst_fab_n = 1'b1;
+  logic              scan_en = 1'b1;
+  logic [CHAINS-1:0] scan_in = '1;
+  wire  [CHAINS-1:0] scan_out;
+  wire  [31:0]       ahb_hrdata;
+  wire               ahb_hreadyout;
+  wire               ahb_hresp;
+  wire               stat_busy;
+  wire               stat_half;
+  wire               stat_overflow;
+  wire               stat_saturated;
+
+  // shift clocks, all 40 ns and in phase
+  always #20.0 clk_core = ~clk_core;
+  always #20.0 clk_tdc = ~clk_tdc;
+  always #20.0 clk_fab = ~clk_fab;
+
+  badile_mtc dut (
+    .clk_core       (clk_core),
+    .clk_tdc        (clk_tdc),
+    .clk_fab        (clk_fab),
+    .rst_core_n     (rst_core_n),
+    .rst_tdc_n      (rst_tdc_n),
+    .rst_fab_n      (rst_fab_n),
+    .tag_valid      (1'b0),
+    .tag_channel    (1'b0),
+    .tag_time       (40'd0),
+    .tag_micro      (12'd0),
+    .ahb_hsel       (1'b0),
+    .ahb_haddr      (16'd0),
+    .ahb_htrans     (2'd0),
+    .ahb_hwrite     (1'b0),
+    .ahb_hsize      (3'd2),
+    .ahb_hburst     (3'd0),
+    .ahb_hprot      (4'd0),
+    .ahb_hmastlock  (1'b0),
+    .ahb_hready     (1'b1),
+    .ahb_hwdata     (32'd0),
+    .ahb_hrdata     (ahb_hrdata),
+    .ahb_hreadyout  (ahb_hreadyout),
+    .ahb_hresp      (ahb_hresp),
+    .stat_busy      (stat_busy),
+    .stat_half      (stat_half),
+    .stat_overflow  (stat_overflow),
+    .stat_saturated (stat_saturated),
+    .scan_mode      (1'b1),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out)
+  );
+
+  int    length [CHAINS];
+  int    longest;
+  int    deepest;
+  int    watch_count;
+  string watch_role [WATCH_LIMIT];
+  int    watch_chain [WATCH_LIMIT];
+  int    watch_depth [WATCH_LIMIT];
+  int    watch_out_inversion [WATCH_LIMIT];
+  int    watch_in_inversion [WATCH_LIMIT];
+  logic  seen [WATCH_LIMIT];
+  int    checks;
+  int    failures;
+
+  // In scan_mode every reset flop of the link senders takes the fabric reset, and each domain's reset
+  // synchronizer takes its own port.
+  function automatic string reset_port_of(string role);
+    if (role == "core_reset_sync") begin
+      return "rst_core_n";
+    end
+    if (role == "tdc_reset_sync") begin
+      return "rst_tdc_n";
+    end
+    return "rst_fab_n";
+  endfunction
+
+  // a capture edge loads the request flops with functional data, so after one only the synchronizers'
+  // second stages are read, and they show what their first stages held
+  function automatic bit read_after_capture(string role);
+    return role != "core_request" && role != "tdc_request";
+  endfunction
+
+  task automatic set_reset(string port, logic value);
+    case (port)
+      "rst_core_n": rst_core_n = value;
+      "rst_tdc_n": rst_tdc_n = value;
+      "rst_fab_n": rst_fab_n = value;
+      default: $fatal(1, "no reset port %s", port);
+    endcase
+  endtask
+
+  // Shifts for the longest chain, so that every watched flop holds 1 and sits at its traced depth. The bit
+  // applied before shift edge e of n reaches the flop that is n - e flops after the scan input.
+  task automatic load();
+    for (int shift_edge = 1; shift_edge <= longest; shift_edge++) begin
+      @(negedge clk_fab);
+      scan_in = '1;
+      for (int watch = 0; watch < watch_count; watch++) begin
+        int position;
+        position = length[watch_chain[watch]] - 1 - watch_depth[watch];
+        if (shift_edge == longest - position) begin
+          scan_in[watch_chain[watch]] = !watch_in_inversion[watch];
+        end
+      end
+    end
+  endtask
+
+  // reads every watched flop as it reaches its chain output
+  task automatic unload();
+    for (int depth = 0; depth <= deepest; depth++) begin
+      if (depth > 0) begin
+        @(negedge clk_fab);
+      end
+      for (int watch = 0; watch < watch_count; watch++) begin
+        if (watch_depth[watch] == depth) begin
+          seen[watch] = scan_out[watch_chain[watch]] ^ watch_out_inversion[watch];
+        end
+      end
+    end
+  endtask
+
+  // One reset port pulsed within the shift window (2 ns to 8 ns after a rising edge), then either an
+  // unload or a capture edge and an unload.
+  task automatic run_case(string port, bit capture);
+    load();
+    @(posedge clk_fab);
+    #2.0;
+    set_reset(port, 1'b0);
+    #6.0;
+    set_reset(port, 1'b1);
+    @(negedge clk_fab);
+    if (capture) begin
+      scan_en = 1'b0;
+      @(negedge clk_fab);
+      scan_en = 1'b1;
+    end
+    unload();
+
+    for (int watch = 0; watch < watch_count; watch++) begin
+      logic expected;
+      bit   pass;
+      if (capture && !read_after_capture(watch_role[watch])) begin
+        continue;
+      end
+      expected = reset_port_of(watch_role[watch]) == port ? 1'b0 : 1'b1;
+      pass = seen[watch] === expected;
+      checks++;
+      if (!pass) begin
+        failures++;
+      end
+      $display("%10s  %7s  %17s  %5d  %5d  %8s  %4s  %s", port, capture ? "capture" : "shift", watch_role[watch],
+               watch_chain[watch], watch_depth[watch], expected ? "held" : "reset", $sformatf("%b", seen[watch]), pass ? "pass" : "FAIL");
+    end
+  endtask
+
+  initial begin
+    // chain lengths and watched flops from the netlist trace
+    longest = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
+        $fatal(1, "no length given for chain %0d (+chain_length_%0d)", chain, chain);
+      end
+      if (length[chain] > longest) begin
+        longest = length[chain];
+      end
+    end
+    if (!$value$plusargs("watch_count=%d", watch_count) || watch_count < 1 || watch_count > WATCH_LIMIT) begin
+      $fatal(1, "no usable +watch_count");
+    end
+    deepest = 0;
+    for (int watch = 0; watch < watch_count; watch++) begin
+      if (!$value$plusargs($sformatf("watch_role_%0d=%%s", watch), watch_role[watch])
+          || !$value$plusargs($sformatf("watch_chain_%0d=%%d", watch), watch_chain[watch])
+          || !$value$plusargs($sformatf("watch_depth_%0d=%%d", watch), watch_depth[watch])
+          || !$value$plusargs($sformatf("watch_out_inversion_%0d=%%d", watch), watch_out_inversion[watch])
+          || !$value$plusargs($sformatf("watch_in_inversion_%0d=%%d", watch), watch_in_inversion[watch])) begin
+        $fatal(1, "watched flop %0d is not fully given", watch);
+      end
+      if (watch_chain[watch] < 0 || watch_chain[watch] >= CHAINS
+          || watch_depth[watch] < 0 || watch_depth[watch] >= length[watch_chain[watch]]) begin
+        $fatal(1, "watched flop %0d: depth %0d in chain %0d is outside it", watch, watch_depth[watch],
+               watch_chain[watch]);
+      end
+      if (watch_depth[watch] > deepest) begin
+        deepest = watch_depth[watch];
+      end
+    end
+
+    checks = 0;
+    failures = 0;
+    $display("      port     mode               flop  chain  depth  expected  seen  result");
+    run_case("rst_core_n", 1'b0);
+    run_case("rst_tdc_n", 1'b0);
+    run_case("rst_fab_n", 1'b0);
+    run_case("rst_core_n", 1'b1);
+    run_case("rst_tdc_n", 1'b1);
+    run_case("rst_fab_n", 1'b1);
+
+    if (failures == 0) begin
+      $display("scan reset: %0d checks pass", checks);
+    end
+    else begin
+      $error("scan reset: %0d of %0d checks fail", failures, checks);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/scan/reset_flops.tcl b/tests/scan/reset_flops.tcl
--- a/tests/scan/reset_flops.tcl
+++ b/tests/scan/reset_flops.tcl
@@ -0,0 +1,100 @@
+source [file join [file dirname [info script]] netlist.tcl]
+
+lassign $argv netlist_path output_dir
+if {$output_dir eq ""} {
+  puts stderr "usage: reset_flops.tcl NETLIST OUTPUT_DIR"
+  exit 2
+}
+
+set chains 8
+set roles {
+  core_request       u_ahb_slave.u_core_sender.request
+  core_request_sync  u_ahb_slave.u_core_sender.u_request_reset_sync.rst_out_n
+  core_target_sync   u_ahb_slave.u_core_sender.u_target_reset_sync.rst_out_n
+  tdc_request        u_ahb_slave.u_tdc_sender.request
+  tdc_request_sync   u_ahb_slave.u_tdc_sender.u_request_reset_sync.rst_out_n
+  tdc_target_sync    u_ahb_slave.u_tdc_sender.u_target_reset_sync.rst_out_n
+  core_reset_sync    u_clock_core.u_reset_sync.rst_out_n
+  tdc_reset_sync     u_clock_tdc.u_reset_sync.rst_out_n
+  fabric_reset_sync  u_clock_fab.u_reset_sync.rst_out_n
+}
+
+# Walks back from scan_out[chain] like netlist::chain, keeping for every flop its distance from the output
+# and the inversions between its output and scan_out.
+proc trace_chain {chain} {
+  set net "scan_out\[$chain\]"
+  set depth 0
+  set inversions 0
+  set found {}
+  for {set step 0} {$step < 1000000} {incr step} {
+    set origin [netlist::origin $net]
+    if {[lindex $origin 0] eq "port"} {
+      if {[lindex $origin 1] ne "scan_in\[$chain\]"} {
+        error "chain $chain: scan_out\[$chain\] is reached from [lindex $origin 1]"
+      }
+      return [list $found $inversions]
+    }
+    lassign $origin kind inst pin
+    set master [netlist::master $inst]
+    if {[netlist::is_scan_flop $master] && $pin eq "Q"} {
+      lappend found $inst $depth $inversions
+      incr depth
+      set net [netlist::pin $inst SCD]
+    } elseif {[netlist::is_buffer $master]} {
+      set net [netlist::pin $inst A]
+    } elseif {[netlist::is_inverter $master]} {
+      incr inversions
+      set net [netlist::pin $inst A]
+    } else {
+      error "chain $chain: scan path passes through $master $inst $pin"
+    }
+  }
+  error "chain $chain: no scan input found"
+}
+
+set start [clock milliseconds]
+set instances [netlist::parse $netlist_path]
+puts "netlist $netlist_path: $instances instances, read in [expr {[clock milliseconds] - $start}] ms"
+
+# every flop of every chain, by the name it was synthesized from
+set place [dict create]
+set lengths {}
+for {set chain 0} {$chain < $chains} {incr chain} {
+  lassign [trace_chain $chain] found total
+  set length [expr {[llength $found] / 3}]
+  lappend lengths $chain $length
+  foreach {inst depth inversions} $found {
+    set name [regsub {\$.*$} [string trimleft $inst \\] ""]
+    dict lappend place $name [list $inst $chain $depth $inversions [expr {($total - $inversions) % 2}]]
+  }
+}
+
+set lines {}
+set arguments {}
+foreach {chain length} $lengths {
+  lappend arguments "+chain_length_$chain=$length"
+}
+lappend lines [format "%-18s  %5s  %5s  %-12s  %-11s  %s" role chain depth "inverted out" "inverted in" instance]
+set index 0
+foreach {role name} $roles {
+  if {![dict exists $place $name] || [llength [dict get $place $name]] != 1} {
+    puts "FAIL: $role: [expr {[dict exists $place $name] ? [llength [dict get $place $name]] : 0}] scan flops named $name"
+    exit 1
+  }
+  lassign [lindex [dict get $place $name] 0] inst chain depth out_inversions in_inversion
+  set out_inversion [expr {$out_inversions % 2}]
+  lappend arguments "+watch_role_$index=$role" "+watch_chain_$index=$chain" "+watch_depth_$index=$depth" \
+    "+watch_out_inversion_$index=$out_inversion" "+watch_in_inversion_$index=$in_inversion"
+  lappend lines [format "%-18s  %5d  %5d  %-12d  %-11d  %s" $role $chain $depth $out_inversion $in_inversion $inst]
+  incr index
+}
+lappend arguments "+watch_count=$index"
+
+set channel [open [file join $output_dir reset_flops.f] w]
+puts $channel [join $arguments "\n"]
+close $channel
+set channel [open [file join $output_dir reset_flops.rpt] w]
+puts $channel [join $lines "\n"]
+close $channel
+puts [join $lines "\n"]
+puts "reset_flops: $index flops found"
