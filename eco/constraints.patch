diff -ruN a/constraints/badile_mtc_shift.sdc b/constraints/badile_mtc_shift.sdc
--- a/constraints/badile_mtc_shift.sdc
+++ b/constraints/badile_mtc_shift.sdc
@@ -56,8 +56,8 @@
 
 # resets
 # The tester changes a reset port only within the first 10 ns after the rising edge of its own shift clock,
-# as it does the scan inputs. In shift each port drives its domain's reset pins past the release flops and
-# synchronizers, so recovery and removal are timed there against that window.
+# as it does the scan inputs. In shift each port drives every reset pin of its own domain past the release
+# flops and synchronizers and no other, so recovery and removal are timed there against that window.
 set_input_delay {*}$core_outside -max 10.0 [get_ports rst_core_n]
 set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
 set_input_delay {*}$tdc_outside -max 10.0 [get_ports rst_tdc_n]
@@ -67,8 +67,7 @@
 
 # clock domain crossings
 # The shift clocks come from three pins and stay asynchronous. Chains never leave their domain, so only the
-# functional crossings into the synchronizers' first stages remain, bounded by one shift period. The core and
-# TDC reset ports also reach the reset flops of their fabric link senders here, which are bounded the same way.
+# functional crossings into the synchronizers' first stages remain, bounded by one shift period.
 set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
 set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
 set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
