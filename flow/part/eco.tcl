source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl
source $::env(FLOW_DIR)/eco_sizing.tcl
source $::env(FLOW_DIR)/part/extract.tcl

set ::clock_tree_built 1
open_stage $build/6_2_route.odb {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock Metal4-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routed parasitics, extracted in the routing stage's session, since extraction here would drop
# the router's patches from the database that is routed again below
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_2_route_$corner.spef
}
set hold_before [sta::worst_slack -min -corner fast]
set setup_before [sta::worst_slack -max -corner slow]

proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# hold repair with the scan enable free, so that shift hops are repaired too; the cells in place
# are locked, so that only the new ones move in legalisation
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set before [snapshot]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Slew and capacitance with a margin first, since sign-off's slow corner takes the extracted
# capacitance 12 % higher than the rules give; one port buffer's input read 1.212 ns without it.
# Drivers are sized up on the routed parasitics (flow/eco_sizing.tcl); repair_design, which buffers
# new nets as if they had no wire, takes only what sizing left.
eco_size_drivers $::env(PART_ECO_SLEW_MARGIN) 1.2 4 $build/6_3_eco_sizing.rpt
# Only pins over the limit itself go on to repair_design. It would also split nets for their
# fanout, which counts the router's antenna diodes (sign-off sets them aside); one such split put a
# new sg13g2_buf_1 on the core reset at the top, which broke the slew limit once routed.
set drv_left [llength [eco_drv_violators 0 1.2 $build/6_3_eco_sizing_left.rpt]]
if {$drv_left} {
  puts "eco: repair_design on $drv_left pins over the limit after sizing"
  repair_design -slew_margin $::env(PART_ECO_SLEW_MARGIN) -cap_margin $::env(PART_ECO_SLEW_MARGIN)
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*_1]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(PART_ECO_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */sg13g2_dlygate4sd*_1]
foreach inst $locked {
  if {[dict get $before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [snapshot]

# nets whose pins were added, moved or resized lose their wires, so that the incremental global
# route lays new guides for them
set nets {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set added [expr {[dict size $after] - [dict size $before]}]
puts "eco: $added cells added, [dict size $nets] nets with new guides"

# An incremental detailed route on the routed block left wide-rule clock nets in pieces (42 of
# 274 in one trial, from 4 added cells). The whole block is routed again from its guides instead,
# which has left none open so far.
filler_placement $fillers
global_connect
check_placement -verbose
set route_args [list -output_drc $build/6_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[dict size $nets]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_with_clock_guides core_clk {*}$route_args
}

# antennas on the nets routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/6_3_antenna.rpt]

write_db $build/final.odb.tmp
write_def $build/final.def.tmp
write_verilog -remove_cells [concat $fillers sg13g2_antennanp] $build/final.v.tmp

# timing on parasitics extracted afresh
read_extracted {slow fast}
report_timing_summary $build/6_3_eco_timing.rpt slow 20
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build/6_3_eco_timing.rpt
set markers 0
if {[file exists $build/6_3_eco_drc.rpt]} {
  set drc [open $build/6_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set out [open $build/6_3_eco.rpt w]
puts $out "hold_wns_fast_before_ns [format %.3f $hold_before]"
puts $out "setup_wns_slow_before_ns [format %.3f $setup_before]"
foreach corner {slow fast} {
  puts $out "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
  puts $out "hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
}
puts $out "cells_added $added"
puts $out "nets_routed_again [dict size $nets]"
puts $out "drc_markers $markers"
puts $out "antenna_violations $antennas"
puts $out "antenna_rounds $rounds"
unset_case_analysis [get_ports scan_en]
puts $out "hold_wns_fast_scan_enable_free_ns [format %.3f [sta::worst_slack -min -corner fast]]"
set_case_analysis 0 [get_ports scan_en]
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_3_eco.rpt

foreach name {final.odb final.def final.v} {
  file rename -force $build/$name.tmp $build/$name
}
