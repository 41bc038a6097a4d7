diff -ru a/flow/fex_top.func.sdc b/flow/fex_top.func.sdc
--- a/flow/fex_top.func.sdc
+++ b/flow/fex_top.func.sdc
@@ -93,15 +93,32 @@
 set_output_delay {*}$core_ref -max 4.15 [get_ports scan_out*]
 set_output_delay {*}$core_ref -min 0.0 [get_ports scan_out*]
 
+# first stages of the synchronizers on each side, and the scan data inputs
+set link_sync_first [get_pins {u_ofifo.u_wr_peer_ptr.stage1*_reg/D u_ofifo.u_wr_seen.stage1*_reg/D}]
+set core_sync_first [get_pins {u_ofifo.u_rd_peer_ptr.stage1*_reg/D u_ofifo.u_rd_seen.stage1*_reg/D \
+  u_clkrst.u_fifo_link_rst.stage*_reg/RESET_B u_clkrst.u_link_rst.stage*_reg/RESET_B}]
+set core_scan_data [get_pins -of_objects [all_registers -cells -clock {core_clk ctl_clk}] -filter "name == SCD"]
+set link_scan_data [get_pins -of_objects [all_registers -cells -clock link_clk] -filter "name == SCD"]
+
 # Gray pointers and flush handshakes of the output FIFO cross from link_clk to the core side through
 # two-flop synchronizers. The bound keeps the pointer bits within one core period of each other.
-set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks {core_clk ctl_clk}]
-# the same crossing from the core side to link_clk
-set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to [get_clocks link_clk]
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $link_sync_first
+# the same crossing from the core side to link_clk, and the joint FIFO reset into the link side's reset synchronizers
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to $core_sync_first
 # no hold across the asynchronous boundary, where the synchronizers take the risk
-set_false_path -hold -from [get_clocks link_clk] -to [get_clocks {core_clk ctl_clk}]
+set_false_path -hold -from [get_clocks link_clk] -to $link_sync_first
 # no hold across the asynchronous boundary, the other way
-set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to [get_clocks link_clk]
+set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to $core_sync_first
+
+# Scan chains hop between link_clk and core_clk registers at scan data inputs, which this mode leaves
+# unused with scan_en held low. The hops are bounded like the synchronizers.
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $core_scan_data
+# the scan hops from the core side to link_clk
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to $link_scan_data
+# no hold on the scan hops, which this mode never shifts
+set_false_path -hold -from [get_clocks link_clk] -to $core_scan_data
+# no hold on the scan hops the other way
+set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to $link_scan_data
 
 set reset_ports [get_ports {core_rst_n ctl_rst_n link_rst_n}]
 set_input_delay -clock core_clk 0.0 $reset_ports
