source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl

open_stage $build/6_grt.odb slow
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# plain fill ahead of the router, since decap cells break Metal1 spacing in this kit
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# the router may use Metal1 as well
set_routing_layers -signal Metal1-$::env(MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
route_with_clock_guides {core_clk link_clk} -output_drc $build/6_2_route_drc.rpt -verbose 1

# antennas that the router left; each round of diodes costs another incremental route
for {set round 1} {$round <= $::env(TOP_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $build/6_2_antennas.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(TOP_DIODE) -iterations 5
  detailed_placement
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  detailed_route -output_drc $build/6_2_route_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $build/6_2_antennas.rpt]

write_db $build/6_route.odb

set out [open $build/6_2_route.rpt w]
set markers 0
if {[file exists $build/6_2_route_drc.rpt]} {
  set file [open $build/6_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $out "router_markers $markers"
puts $out "antenna_nets $antennas"
close $out
