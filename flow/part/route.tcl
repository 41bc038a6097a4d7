source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl
source $::env(FLOW_DIR)/part/extract.tcl

set ::clock_tree_built 1
open_stage $build/6_1_grt.odb {slow fast}
set block [ord::get_db_block]

# fill cells only, placed ahead of routing; decap cells break Metal1 spacing in this kit
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock Metal4-$::env(MAX_LAYER)
set route_args [list -output_drc $build/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
route_with_clock_guides core_clk {*}$route_args

# antennas left by the router: the fill gives way to diodes and the changed nets are routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/6_2_antenna.rpt]

# the database before extraction, which drops the router's patches
write_db $build/6_2_route.odb.tmp

# timing on extracted parasitics, the capacitance spread over the nominal rules at each corner;
# the hold repair that follows reads them
read_extracted {slow fast} $build/6_2_route

report_timing_summary $build/6_2_route_timing.rpt slow 20
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build/6_2_route_timing.rpt
set markers 0
if {[file exists $build/6_2_route_drc.rpt]} {
  set drc [open $build/6_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set out [open $build/6_2_route.rpt w]
foreach corner {slow fast} {
  puts $out "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts $out "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
  puts $out "hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
}
puts $out "drc_markers $markers"
puts $out "antenna_violations $antennas"
puts $out "antenna_rounds $rounds"
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_2_route.rpt

file rename -force $build/6_2_route.odb.tmp $build/6_2_route.odb
