source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl
source $::env(FLOW_DIR)/top/clocks.tcl

open_stage $build/4_place.odb slow
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(TOP_CLOCK_PITCH) * $dbu)}]
set trunk_cell [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set tap_cell [$db findMaster $::env(TOP_CLOCK_TAP_BUFFER)]
set delay_cell [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_um {text} {
  lassign $text x y
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master point input output} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# blocks and the notch, where no buffer can stand
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend keepouts [lmap value $::env(TOP_NOTCH_KEEPOUT) { expr {round($value * $dbu)} }]

proc blocked {point} {
  lassign $point x y
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the nearest point beside a block, for a tap whose sinks surround it
proc clear_point {point} {
  lassign $point x y
  set margin [expr {round(10 * $::dbu)}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      set best {}
      foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                              [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {![blocked $candidate] && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $candidate]
        }
      }
      return [lindex $best 1]
    }
  }
  return $point
}

proc sink_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  return [clear_point [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]]
}

# points spaced evenly along a Manhattan path, the last at its end
proc path_points {corners count} {
  set length 0
  foreach {a} [lrange $corners 0 end-1] {b} [lrange $corners 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set left [expr {$length * $i / $count}]
    foreach {a} [lrange $corners 0 end-1] {b} [lrange $corners 1 end] {
      set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $step} {
        set t [expr {$step == 0 ? 0.0 : double($left) / $step}]
        lappend points [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set left [expr {$left - $step}]
    }
  }
  return $points
}

proc path_length {corners} {
  set length 0
  foreach {a} [lrange $corners 0 end-1] {b} [lrange $corners 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# An L from start to end, across first or upright first, whichever keeps its buffers off the blocks
proc l_path {start end count} {
  lassign $start x0 y0
  lassign $end x1 y1
  foreach corners [list [list $start [list $x1 $y0] $end] [list $start [list $x0 $y1] $end]] {
    set clear 1
    foreach point [path_points $corners $count] {
      if {[blocked $point]} {
        set clear 0
      }
    }
    if {$clear} {
      return $corners
    }
  }
  error "no clear path from $start to $end"
}

# A branch is a chain of buffers at the trunk pitch from its parent net to its loads; the last buffer
# is its tap. Delay buffers for balancing go in at its head later.
proc lay_branch {name parent corners count loads {last ""}} {
  if {$last eq ""} {
    set last $::trunk_cell
  }
  set points [path_points $corners $count]
  set input $parent
  set insts {}
  set i 0
  foreach point $points {
    incr i
    set output [clock_net clk_${name}_$i]
    set master [expr {$i == $count ? $last : $::trunk_cell}]
    lappend insts [clock_buffer clkbuf_${name}_$i $master $point $input $output]
    set input $output
  }
  move_loads $loads $input
  dict set ::branches $name [dict create head [lindex $insts 0] tap $input padding 0]
  return $input
}

proc branch_count {corners} {
  return [expr {max(1, int(ceil(double([path_length $corners]) / $::pitch)))}]
}

# channels and strips by their soft blockages
set channels {}
foreach {x0 y0 x1 y1} $::env(TOP_CHANNELS) {
  lappend channels [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}

proc channel_of {x y} {
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return [lsearch -exact $::channels $box]
    }
  }
  return -1
}

# An L, or else a Z along a channel's middle, whichever keeps its buffers off the blocks. The
# channel between the two northern partitions is reached only by a Z up the notch channel.
proc clear_path {start end} {
  if {![catch {l_path $start $end [branch_count [list $start $end]]} corners]} {
    return $corners
  }
  lassign $start x0 y0
  lassign $end x1 y1
  foreach box $::channels {
    lassign $box cx0 cy0 cx1 cy1
    set xm [expr {($cx0 + $cx1) / 2}]
    set ym [expr {($cy0 + $cy1) / 2}]
    foreach corners [list [list $start [list $xm $y0] [list $xm $y1] $end] \
                          [list $start [list $x0 $ym] [list $x1 $ym] $end]] {
      set clear 1
      foreach point [path_points $corners [branch_count $corners]] {
        if {[blocked $point]} {
          set clear 0
        }
      }
      if {$clear} {
        return $corners
      }
    }
  }
  error "no clear path from $start to $end"
}

# loads of the core clock port, sorted by kind
set port_net [[$block findBTerm core_clk] getNet]
set part_pins {}
set write_clocks {}
set column_flops {}
set band_flops {}
set channel_flops [dict create]
set gate_pin ""
set test_pin ""
set split_y [expr {round($::env(TOP_CLOCK_SPLIT) * $dbu)}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TOP_PART_MASTER)} {
    lappend part_pins $iterm
  } elseif {[$master isBlock]} {
    lappend write_clocks $iterm
  } elseif {[string match u_clkrst.u_ctl_gate.* [$inst getName]]} {
    set gate_pin $iterm
  } elseif {[string match u_clkrst.u_link_mux.* [$inst getName]]} {
    set test_pin $iterm
  } else {
    lassign [centre $iterm] x y
    set channel [channel_of $x $y]
    if {[string match spare* [$inst getName]] && $channel >= 0} {
      dict lappend channel_flops $channel $iterm
    } elseif {$y < $split_y} {
      lappend column_flops $iterm
    } else {
      lappend band_flops $iterm
    }
  }
}
puts "core clock loads: [llength $part_pins] partitions, [llength $write_clocks] SRAM clocks,\
  [llength $column_flops] column and [llength $band_flops] band sinks,\
  [llength [concat {*}[dict values $channel_flops]]] spare flops in [dict size $channel_flops] channels"
if {[llength $part_pins] != 4 || [llength $write_clocks] != 2 || $gate_pin eq "" || $test_pin eq ""} {
  error "unexpected loads on the core clock"
}

# The link clock mux and the link synchronizers of the clock and reset unit move next to the link
# clock pin, so that the link tree stays in the merge band's east part with the FIFO read side.
set link_pin [centre [$block findBTerm link_clk]]
set mux [[$test_pin getInst] getName]
set link_net [[[$block findInst $mux] findITerm X] getNet]
set link_flops {}
set read_clocks {}
foreach iterm [$link_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    lappend read_clocks $iterm
  } else {
    lappend link_flops $iterm
  }
}
lassign $link_pin link_x link_y
[$block findInst $mux] setLocation $link_x [expr {$link_y - round(20 * $dbu)}]
set moved 0
foreach iterm $link_flops {
  set inst [$iterm getInst]
  if {[string match u_clkrst.* [$inst getName]]} {
    $inst setLocation [expr {$link_x - round((20 + 10 * $moved) * $dbu)}] [expr {$link_y - round(30 * $dbu)}]
    incr moved
  }
}
puts "moved $mux and $moved link synchronizer flops to the link clock pin"

# test_mode now runs a long way to the mux select. The net is constant in every mode, so repair
# leaves it alone, and it gets a buffer halfway.
set select [[$block findInst $mux] findITerm S]
set select_net [$select getNet]
set driver [$select_net getFirstOutput]
if {$driver eq "NULL"} {
  set driver [lindex [$select_net getBTerms] 0]
}
lassign [centre $driver] x0 y0
set buffer_point [list [expr {($x0 + $link_x) / 2}] [expr {($y0 + $link_y) / 2}]]
set buffer_net [odb::dbNet_create $block ${mux}_select]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${mux}_select_buffer]
$buffer setLocation {*}[clear_point $buffer_point]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $select_net
[$buffer findITerm X] connect $buffer_net
$select disconnect
$select connect $buffer_net

# trunk from the port up the pin column to the hub
set port [centre [$block findBTerm core_clk]]
set hub [point_um $::env(TOP_CLOCK_HUB)]
set corners [list $port [list [lindex $port 0] [lindex $hub 1]] $hub]
set count [branch_count $corners]
set input $port_net
for {set i 1} {$i <= $count} {incr i} {
  set output [clock_net [expr {$i == $count ? "clk_hub" : "clk_trunk_$i"}]]
  clock_buffer clkbuf_trunk_$i [expr {$i == $count ? $tap_cell : $trunk_cell}] \
    [lindex [path_points $corners $count] [expr {$i - 1}]] $input $output
  set trunk_net $input
  set input $output
}
set hub_net $input
puts "trunk: $count buffers over [expr {[path_length $corners] / $dbu}] um"

# Partition branches, each in a lane beside the partition's clock pin and all of one length in
# buffers, that of the longest, so that only the wire differs between them.
set lane [expr {round($::env(TOP_CLOCK_LANE) * $dbu)}]
set part_corners {}
set part_count 1
foreach iterm $part_pins {
  lassign [centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set side [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? $lane : -$lane}]
  set corners [list $hub [list [expr {$x + $side}] [lindex $hub 1]] [list [expr {$x + $side}] $y]]
  dict set part_corners $iterm $corners
  set part_count [expr {max($part_count, [branch_count $corners])}]
}
set branches {}
foreach iterm $part_pins {
  set name [[$iterm getInst] getName]
  lay_branch $name $hub_net [dict get $part_corners $iterm] $part_count [list $iterm] $tap_cell
  puts "branch $name: $part_count buffers over [expr {[path_length [dict get $part_corners $iterm]] / $dbu}] um"
}

# the top's own core sinks, in two trees below a shared branch
set top_point [sink_centre [concat $column_flops $band_flops]]
set corners [l_path $hub $top_point 1]
set top_net [lay_branch top $hub_net $corners [branch_count $corners] {}]
set tree_nets {}
foreach {name flops} [list column $column_flops band $band_flops] {
  set centre [sink_centre $flops]
  set corners [l_path $top_point $centre [branch_count [list $top_point $centre]]]
  lappend tree_nets [lay_branch $name $top_net $corners [branch_count $corners] $flops]
}

# Spare flops in the channels and strips, each channel's on a branch and tree of its own, since the
# column and band trees would otherwise stretch across the partitions to reach them. The branches
# hang on one buffer at the hub, fed from the trunk net ahead of the hub's tap: the hub net already
# drives the kit's fanout of 8, and with the branches on it their wires also broke the Metal4
# antenna ratio of a partition branch's delay buffer.
set spare_flops [dict create]
if {[dict size $channel_flops]} {
  set spare_net [clock_net clk_spare]
  clock_buffer clkbuf_spare $trunk_cell $hub $trunk_net $spare_net
}
dict for {channel flops} $channel_flops {
  set corners [clear_path $hub [sink_centre $flops]]
  lappend tree_nets [lay_branch spare_$channel $spare_net $corners [branch_count $corners] $flops]
  dict set spare_flops spare_$channel $flops
}

# control clock gate, FIFO write clocks and the link mux's test input
foreach {name loads} [list gate [list $gate_pin] fifo_write $write_clocks link_test [list $test_pin]] {
  set target [sink_centre $loads]
  set count [branch_count [list $hub $target]]
  lay_branch $name $hub_net [l_path $hub $target $count] $count $loads
}

# link tree below the mux, and the FIFO read clocks on a branch of their own
set mux_out [centre [[$block findInst $mux] findITerm X]]
foreach {name loads} [list link $link_flops fifo_read $read_clocks] {
  set target [sink_centre $loads]
  set count [branch_count [list $mux_out $target]]
  set net [lay_branch $name $link_net [l_path $mux_out $target $count] $count $loads]
  if {$name eq "link"} {
    lappend tree_nets $net
  }
}
set ctl_net [[[$gate_pin getInst] findITerm GCLK] getNet]
set ctl_flops {}
foreach iterm [$ctl_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ctl_flops $iterm
  }
}
lappend tree_nets $ctl_net

global_connect
detailed_placement
estimate_parasitics -placement

# sink trees below the taps
set cts_nets {}
foreach net $tree_nets {
  lappend cts_nets [$net getName]
}
clock_tree_synthesis -clk_nets $cts_nets {*}$::env(TOP_CTS_ARGS)

# The tree builder can give a net more loads than the kit's fanout of 8 (16 level-4 buffers on the
# ctl_clk root), so such a net's loads are split in halves by place until each group fits, and each
# group gets a buffer of its own at its centre.
proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [centre $iterm] 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

set fanout_limit 8
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set groups [load_groups $loads $fanout_limit]
  if {[llength $groups] > $fanout_limit} {
    error "clock net [$net getName]: [llength $loads] loads need more than one level of split buffers"
  }
  set index 0
  foreach group $groups {
    set output [clock_net [$net getName]_split$index]
    clock_buffer clkbuf_split_[$net getName]_$index $trunk_cell [sink_centre $group] $net $output
    move_loads $group $output
    incr index
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $index buffers"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [part_insertion slow]

proc late {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The arrival that each branch gives its registers, late at the slow corner: partitions with their
# insertion, the SRAMs' clocks with their early margin added back, and the link registers as the
# shift mode clocks them, through the mux's test input. An estimate from the mux's functional input
# read that path 0.32 ns late, and the link registers then arrived 0.82 ns before the partitions'
# latest in the shift mode.
proc shift_link_arrival {} {
  set cell [get_cells $::mux]
  unset_disable_timing -from A1 -to X $cell
  set_case_analysis 1 [get_ports test_mode]
  set arrival [late $::link_flops]
  set_case_analysis 0 [get_ports test_mode]
  set_disable_timing -from A1 -to X $cell
  return $arrival
}

proc branch_arrivals {} {
  set early $::env(TOP_SRAM_EARLY)
  set core {}
  foreach iterm $::part_pins {
    dict set core [[$iterm getInst] getName] [expr {[late [list $iterm]] + $::insertion}]
  }
  dict set core column [late $::column_flops]
  dict set core band [late $::band_flops]
  dict set core gate [late $::ctl_flops]
  dict set core fifo_write [expr {[late $::write_clocks] + $early}]
  dict set core link_test [shift_link_arrival]
  dict for {name flops} $::spare_flops {
    dict set core $name [late $flops]
  }
  dict set link link [late $::link_flops]
  dict set link fifo_read [expr {[late $::read_clocks] + $early}]
  return [list $core $link]
}

# Delay buffers stand a step apart on the way back to the branch's driver, so that the nets between
# them are long enough to go up to the trunk layers.
proc pad_branch {name count} {
  set head [dict get $::branches $name head]
  set input_pin [$head findITerm A]
  set input [$input_pin getNet]
  set done [dict get $::branches $name padding]
  lassign [centre $head] x0 y0
  lassign [centre [$input getFirstOutput]] x1 y1
  set distance [expr {max(1.0, hypot($x1 - $x0, $y1 - $y0))}]
  set step [expr {$::env(TOP_CLOCK_DELAY_STEP) * $::dbu}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {min($distance, $step * ($done + $i))}]
    set point [list [expr {round($x0 + ($x1 - $x0) * $along / $distance)}] \
      [expr {round($y0 + ($y1 - $y0) * $along / $distance)}]]
    set output [clock_net clk_${name}_delay[expr {$done + $i}]]
    # The first delay buffer ends the branch's long wire from its driver, on trunk layers that the
    # antenna repairs hold, so it is a trunk buffer: sg13g2_buf_2's gate broke the Metal4 ratio there
    # (463 against 200), and a diode beside it was joined to the net above Metal4.
    set master [expr {$done == 0 && $i == 1 ? $::trunk_cell : $::delay_cell}]
    clock_buffer clkbuf_${name}_delay[expr {$done + $i}] $master [clear_point $point] $input $output
    set input $output
  }
  $input_pin disconnect
  $input_pin connect $input
  dict set ::branches $name padding [expr {$done + $count}]
}

# Balancing: delay buffers at the head of each branch that arrives early, until every branch is
# within the tolerance of the latest one as built. The target stays fixed, and the gain of a delay
# buffer is measured after each round.
set tolerance $::env(TOP_CLOCK_TOLERANCE)
set step $::env(TOP_CLOCK_DELAY_GAIN)
# The spare branches are padded up to the target but never set it, since their flops time no path
# until an ECO uses them.
set arrivals [branch_arrivals]
set targets [lmap hub $arrivals {
  tcl::mathfunc::max {*}[dict values [dict filter $hub script {name arrival} {expr {![string match spare_* $name]}}]]
}]
set report [open $build/5_cts_balance.rpt w]
for {set round 0} {1} {incr round} {
  puts $report [format "round %d, delay buffer gain %.3f ns" $round $step]
  set padded {}
  foreach hub $arrivals target $targets {
    dict for {name arrival} $hub {
      set gap [expr {$target - $arrival}]
      puts $report [format "  %-10s arrival %6.3f gap %6.3f delay buffers %d" $name $arrival $gap \
        [dict get $branches $name padding]]
      if {$gap > $tolerance && $round < $::env(TOP_CLOCK_ROUNDS)} {
        set count [expr {max(1, round($gap / $step))}]
        pad_branch $name $count
        dict set padded $name [list $count $arrival]
      }
    }
  }
  if {![dict size $padded]} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
  set gains {}
  dict for {name entry} $padded {
    lassign $entry count before
    set now [dict get [expr {[dict exists [lindex $arrivals 0] $name] ? [lindex $arrivals 0] : [lindex $arrivals 1]}] $name]
    lappend gains [expr {($now - $before) / $count}]
  }
  set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  if {$gain > 0.01} {
    set step $gain
  }
}
close $report

# no net drives both tree cells and registers, and no tree cell stands under a supply strap
separate_clock_leaves {core_clk link_clk}
detailed_placement
clear_strap_columns {core_clk link_clk} TopMetal1

# clock nets above the leaf level at double width and spacing on Metal4 and Metal5
create_ndr -name clock_2w2s -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
assign_clock_rule {core_clk link_clk} clock_2w2s

report_clock_tree $build/5_1_tree_clock_slow.rpt slow
write_stage 5_1_tree
