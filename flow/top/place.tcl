source $::env(FLOW_DIR)/common.tcl

open_stage $build/4_2_scan.odb slow
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUST)
estimate_parasitics -placement

# port buffers, slew, capacitance and fanout
buffer_ports -inputs -outputs

# Ports that case analysis holds get no buffer from buffer_ports, so they get theirs here.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)] ${port}_buffer]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}

# The scan enable reaches every flop, and repair leaves a net that case analysis holds alone. It
# gets a tree by location, eight loads or groups a buffer, with repeaters at a fixed pitch on the
# way to each group. The last buffer before a group of loads is a smaller cell, since its loads
# lie within one cluster. A group with a load that global placement left in the notch keeps the
# larger cell, because legalization moves that load hundreds of um and one such group of
# sg13g2_buf_2 read 1.08 ns of slew.
set enable_cell [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_BUFFER)]
set enable_leaf_cell [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_LEAF_BUFFER)]
set enable_leaves 0
set enable_pitch [expr {round($::env(TOP_SCAN_ENABLE_PITCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set enable_count 0
set enable_keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend enable_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set enable_holes $enable_keepouts
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend enable_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc enable_blocked {x y {boxes enable_keepouts}} {
  foreach box [set ::$boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc halves {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] - [lindex [pin_location $b] $axis]}
  }} $axis] $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc enable_buffer {x y input master} {
  set output [odb::dbNet_create [ord::get_db_block] scan_enable_$::enable_count]
  set inst [odb::dbInst_create [ord::get_db_block] $master scan_enable_buffer_$::enable_count]
  incr ::enable_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc enable_tree {loads net from} {
  if {[llength $loads] <= 8} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    return
  }
  set groups [list $loads]
  while {[llength $groups] < 8} {
    set next {}
    foreach group $groups {
      lappend next {*}[halves $group]
    }
    set groups $next
  }
  lassign $from x0 y0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      lassign [pin_location $load] x y
      incr sx $x
      incr sy $y
    }
    set x1 [expr {$sx / [llength $group]}]
    set y1 [expr {$sy / [llength $group]}]

    # along an L, across first unless its corner lies on a block
    set across [expr {![enable_blocked $x1 $y0]}]
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($dx + $dy) / $::enable_pitch)))}]
    set input $net
    set leaf [expr {[llength $group] <= 8}]
    foreach load $group {
      if {![[[$load getInst] getMaster] isBlock] && [enable_blocked {*}[pin_location $load] enable_holes]} {
        set leaf 0
      }
    }
    for {set i 1} {$i <= $steps} {incr i} {
      set walk [expr {($dx + $dy) * $i / $steps}]
      set first [expr {$across ? $dx : $dy}]
      set along [expr {min($walk, $first)}]
      set rest [expr {$walk - $along}]
      if {$across} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
        set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
      }
      if {$leaf && $i == $steps} {
        set input [enable_buffer $x $y $input $::enable_leaf_cell]
        incr ::enable_leaves
      } else {
        set input [enable_buffer $x $y $input $::enable_cell]
      }
    }
    enable_tree $group $input [list $x1 $y1]
  }
}


set enable_root [[$block findInst scan_en_buffer] findITerm X]
set enable_loads {}
foreach iterm [[$enable_root getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads $iterm
  }
}
enable_tree $enable_loads [$enable_root getNet] [pin_location $enable_root]
puts "scan enable tree: [llength $enable_loads] loads, $enable_count buffers, $enable_leaves of them leaves"

repair_design
detailed_placement
estimate_parasitics -placement

# again on legal places, then setup at the slow corner
repair_design
repair_timing -setup -skip_last_gasp
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 4_place

# timing at the slow corner
report_timing_summary $build/4_place_timing.rpt slow 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_drv.rpt

# slew on the scan enable tree, which repair leaves alone; the figure holds in the shift mode too,
# since both modes give the port the same driving cell
set worst 0
set worst_pin ""
foreach pin [get_pins -of_objects [get_nets {scan_en_buffered scan_enable_*}]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set out [open $build/4_place_enable.rpt w]
puts $out "enable_buffers $enable_count"
puts $out "enable_leaf_buffers $enable_leaves"
puts $out "enable_max_slew_ns [format %.3f $worst] $worst_pin"
close $out

# worst endpoints with the logic depth of their paths, repeaters left out
proc report_paths {file args} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -corner slow -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    set depth 0
    for {set i [expr {[llength $pins] - 1}]} {$i >= 0} {incr i -1} {
      if {[get_property [lindex $pins $i] is_register_clock]} {
        set start [lindex $pins $i]
        set pins [lrange $pins 0 $i]
        set depth -1
        break
      }
    }
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]
          && ![string match sg13g2_buf_* [get_property [$pin instance] ref_name]]} {
        incr depth
      }
    }
    puts $out [format "%-8.3f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $out
}
report_paths $build/4_place_paths.rpt -group_path_count 40
report_paths $build/4_place_paths_reg.rpt -group_path_count 40 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]

# cell count and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
    if {[string match sg13g2_*df* [$master getName]]} { incr flops }
  }
}
set out [open $build/4_place.rpt w]
puts $out "cells_without_buffers [expr {$cells - $buffers}]"
puts $out "cells_with_buffers $cells"
puts $out "buffers $buffers"
puts $out "flops $flops"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $out "tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
close $out

# picture
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/4_place.png
