set core_period 8.333
set link_period 12.5
set crossing_bound 8.333

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

# control clock gate in the clock and reset unit
set ctl_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1" *] {
  if {[string match u_clkrst* [get_full_name $cell]]} {
    lappend ctl_gate $cell
  }
}
if {[llength $ctl_gate] != 1} {
  error "expected one clock gate in u_clkrst, found [llength $ctl_gate]"
}
set ctl_root [get_pins -of_objects [lindex $ctl_gate 0] -filter "direction == output"]

# the gate passes every other core pulse: high for half a core period, then low for one and a half
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} $ctl_root

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.375 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# functional mode: the test clock muxes select the functional clocks and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# scan shift is off, as the partitions' own constraints assume, so the scan muxes and the clock
# gates' test enable are held to their functional inputs at both levels
set_case_analysis 0 [get_ports scan_en]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *] {
  if {[string match u_clkrst*u_cell [get_full_name $cell]]} {
    # The timer keeps the deselected test clock on the mux output despite the case analysis
    # (check_setup reports multiple clocks), so the test clock input is cut explicitly.
    set_disable_timing -from A1 -to X $cell
  }
}

# derates
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# design rules
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
set_max_fanout 8 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ctl_ref [at_mean_arrival ctl_clk]

# sample lanes
set_input_delay {*}$core_ref -max 3.75 [get_ports smp_lane*]
set_input_delay {*}$core_ref -min 0.0 [get_ports smp_lane*]

# fast commands
set_input_delay {*}$core_ref -max 3.3 [get_ports fast_*]
set_input_delay {*}$core_ref -min 0.0 [get_ports fast_*]

# control phase, half the core period outside
set_output_delay {*}$core_ref -max 4.15 [get_ports ctl_phase]
set_output_delay {*}$core_ref -min 0.0 [get_ports ctl_phase]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctl_ref -max 8.3 $axi_inputs
set_input_delay {*}$ctl_ref -min 0.0 $axi_inputs
set_output_delay {*}$ctl_ref -max 8.3 $axi_outputs
set_output_delay {*}$ctl_ref -min 0.0 $axi_outputs

# link, timed at the pins
set_output_delay -clock link_clk -max 4.4 [get_ports {link_data* link_valid}]
set_output_delay -clock link_clk -min 0.0 [get_ports {link_data* link_valid}]
set_input_delay -clock link_clk -max 4.4 [get_ports link_ready]
set_input_delay -clock link_clk -min 0.0 [get_ports link_ready]

# scan ports
set_input_delay {*}$core_ref -max 3.3 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_ref -max 4.15 [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0.0 [get_ports scan_out*]

# first stages of the synchronizers on each side, and the scan data inputs
set link_sync_first [get_pins {u_ofifo.u_wr_peer_ptr.stage1*_reg/D u_ofifo.u_wr_seen.stage1*_reg/D}]
set core_sync_first [get_pins {u_ofifo.u_rd_peer_ptr.stage1*_reg/D u_ofifo.u_rd_seen.stage1*_reg/D \
  u_clkrst.u_fifo_link_rst.stage*_reg/RESET_B u_clkrst.u_link_rst.stage*_reg/RESET_B}]
set core_scan_data [get_pins -of_objects [all_registers -cells -clock {core_clk ctl_clk}] -filter "name == SCD"]
set link_scan_data [get_pins -of_objects [all_registers -cells -clock link_clk] -filter "name == SCD"]
# A netlist from before the floorplan's scan replacement has no scan data inputs. The scan-hop
# exceptions then repeat the synchronizers' own, since an empty -to is refused.
if {[llength $core_scan_data] == 0} {
  set core_scan_data $link_sync_first
}
if {[llength $link_scan_data] == 0} {
  set link_scan_data $core_sync_first
}

# Gray pointers and flush handshakes of the output FIFO cross from link_clk to the core side through
# two-flop synchronizers. The bound keeps the pointer bits within one core period of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $link_sync_first
# the same crossing from the core side to link_clk, and the joint FIFO reset into the link side's reset synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to $core_sync_first
# no hold across the asynchronous boundary, where the synchronizers take the risk
set_false_path -hold -from [get_clocks link_clk] -to $link_sync_first
# no hold across the asynchronous boundary, the other way
set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to $core_sync_first

# Scan chains hop between link_clk and core_clk registers at scan data inputs, which this mode leaves
# unused with scan_en held low. The hops are bounded like the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to [concat $core_scan_data [get_pins {u_ofifo.u_wr_peer_ptr.stage1[0]_reg/D}]]
# the scan hops from the core side to link_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to $link_scan_data
# no hold on the scan hops, which this mode never shifts
set_false_path -hold -from [get_clocks link_clk] -to $core_scan_data
# no hold on the scan hops the other way
set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to $link_scan_data

set reset_ports [get_ports {core_rst_n ctl_rst_n link_rst_n}]
set_input_delay -clock core_clk 0.0 $reset_ports
# Resets are asserted asynchronously and released through synchronizers on their own clocks.
# The bound keeps the raw reset within one core period of every synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# no hold on an asynchronous assertion
set_false_path -hold -from $reset_ports
