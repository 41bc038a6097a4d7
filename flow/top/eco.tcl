source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl
source $::env(FLOW_DIR)/eco_sizing.tcl

open_stage $build/6_route.odb slow
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing on the routed wires, extracted in a session of their own, since extraction in this one
# would drop the router's patches and leave wires that the router cannot read again.
read_spef $build/6_route_slow.spef
report_check_types -max_slew -max_capacitance -violators > $build/8_eco_drv_before.rpt

proc snapshot {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Slew and capacitance repair with a margin, since sign-off's slow corner takes the extracted
# capacitance 12 % higher than the rules give. test_mode and scan_en are freed for it, since repair
# leaves the nets that case analysis holds alone. Drivers are sized up on the routed parasitics
# first (flow/eco_sizing.tcl); repair_design, which buffers new nets as if they had no wire, takes
# only what sizing left.
remove_fillers
set before [snapshot]
global_route -start_incremental

# The cells in place are locked, so that only new and resized cells move in legalisation. The
# router left some clock nets with their non-default rule open when their buffers had moved.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
eco_size_drivers $::env(TOP_ECO_MARGIN) 1.2 4 $build/8_eco_sizing.rpt
# Only pins over the limit itself go on to repair_design. It would also split nets for their
# fanout, which counts the router's antenna diodes (sign-off sets them aside); one such split put a
# new sg13g2_buf_1 on the core reset at the top, which broke the slew limit once routed.
set drv_left [llength [eco_drv_violators 0 1.2 $build/8_eco_sizing_left.rpt]]
if {$drv_left} {
  puts "eco: repair_design on $drv_left pins over the limit after sizing"
  repair_design -slew_margin $::env(TOP_ECO_MARGIN) -cap_margin $::env(TOP_ECO_MARGIN)
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# setup on the routed wires, where the resets' long nets into the partitions first show their delay;
# by sizing and pin swaps only, for the same reason
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
foreach inst $locked {
  set state [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict get $before [$inst getName]] ne $state} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [snapshot]

# Wires of every net whose pins were added, moved or resized go before the incremental global route
# ends, so that it lays new guides for them and the router routes them again.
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
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $nets] nets rerouted"

# An incremental detailed route left 25 wide-rule clock nets in pieces after one added cell, so
# the whole top is routed again from its guides whenever the repair changed anything.
set_routing_layers -signal Metal1-$::env(MAX_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
if {[dict size $nets]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_with_clock_guides {core_clk link_clk} -output_drc $build/8_eco_drc.rpt -verbose 1
}
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# antennas on the rerouted nets
for {set round 1} {$round <= $::env(TOP_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $build/8_eco_antennas.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(TOP_DIODE) -iterations 5
  detailed_placement
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $build/8_eco_antennas.rpt]

write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png

set out [open $build/8_eco.rpt w]
set markers 0
if {[file exists $build/8_eco_drc.rpt]} {
  set file [open $build/8_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $out "cells_added [expr {[dict size $after] - [dict size $before]}]"
puts $out "nets_rerouted [dict size $nets]"
puts $out "router_markers $markers"
puts $out "antenna_nets $antennas"
close $out
