# Clock nets above the leaf level drive clock-tree cells or a partition's clock pin; leaf nets drive
# register and macro clock pins only. Antenna diodes count as neither.
set ::clock_stages {{^sg13g2_(buf|dlygate4sd\d)_\d+$} {A} X {^sg13g2_inv_\d+$} {A} Y
  {^sg13g2_s?lgcp_\d+$} {CLK} GCLK {^sg13g2_mux2_\d+$} {A0 A1} X}
set ::clock_hardened {fex_part}

proc clock_stage_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $::clock_hardened} {
    return HARDENED
  }
  foreach {pattern inputs output} $::clock_stages {
    if {[regexp $pattern [$master getName]] && [[$iterm getMTerm] getName] in $inputs} {
      return $output
    }
  }
  return ""
}

# loads of a clock net as {tree leaf}
proc clock_loads {net} {
  set tree {}
  set leaf {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[clock_stage_output $iterm] ne ""} {
      lappend tree $iterm
    } else {
      lappend leaf $iterm
    }
  }
  return [list $tree $leaf]
}

# nets of the clock network from the given ports, through clock-tree cells
proc clock_network {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [clock_stage_output $iterm]
      if {$output eq "" || $output eq "HARDENED"} continue
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net that drives tree cells and registers is split so that no net mixes the two. Registers
# beside split buffers move to the nearest split buffer's leaf net with room, which clocks them one
# buffer later; any others go behind a buffer of their own.
proc separate_clock_leaves {ports {max_fanout 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set buffered 0
  foreach net [clock_network $ports] {
    lassign [clock_loads $net] tree leaf
    if {![llength $tree] || ![llength $leaf]} continue
    set room {}
    foreach iterm $tree {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lassign [clock_loads $output] below_tree below_leaf
      if {[llength $below_tree]} continue
      lappend room [list $output [llength $below_leaf] [iterm_centre $iterm]]
    }
    set rest {}
    foreach iterm $leaf {
      lassign [iterm_centre $iterm] x y
      set best -1
      set best_distance 0
      for {set i 0} {$i < [llength $room]} {incr i} {
        lassign [lindex $room $i] target count centre
        if {$count >= $max_fanout} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      if {$best < 0} {
        lappend rest $iterm
        continue
      }
      lassign [lindex $room $best] target count centre
      $iterm disconnect
      $iterm connect $target
      lset room $best 1 [expr {$count + 1}]
      incr moved
    }
    if {[llength $rest]} {
      estimate_parasitics -placement
      set x 0
      set y 0
      foreach iterm $rest {
        lassign [iterm_centre $iterm] ix iy
        incr x $ix
        incr y $iy
      }
      set location [list [expr {$x / [llength $rest] / double($dbu)}] [expr {$y / [llength $rest] / double($dbu)}]]
      set name clkleaf_$buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap iterm $rest {$iterm getName}] \
        -location $location -buffer_name $name -net_name $name
      [[lindex $rest 0] getNet] setSigType CLOCK
      incr buffered
    }
  }
  if {$moved || $buffered} {
    estimate_parasitics -placement
  }
  puts "clock leaves separated: $moved registers moved to split buffers, $buffered leaf buffers added"
  return [expr {$moved + $buffered}]
}

proc clear_of {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

proc in_row {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc in_column {columns x0 x1} {
  foreach column $columns {
    if {$x0 < [lindex $column 1] && [lindex $column 0] < $x1} {
      return $column
    }
  }
  return ""
}

# Clock-tree cells move out of the supply straps' via-stack columns, where no Metal2 to Metal4
# track is free and a tree net would reach Metal4 only by a jog on Metal2 or Metal3. Each is fixed
# at the nearest free place beside its column, and the other cells are legalised around them.
proc clear_strap_columns {ports layer {margin 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($margin * $dbu)}]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        if {[$wire getDY] > [$wire getDX]} {
          lappend columns [list [expr {[$wire xMin] - $gap}] [expr {[$wire xMax] + $gap}]]
        }
      }
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set cells [dict create]
  foreach net [clock_network $ports] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set cells [[$driver getInst] getName] [$driver getInst]
    }
    foreach iterm [lindex [clock_loads $net] 0] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }

  # row segments by height, and fixed cells by row, which a moved cell must not overlap
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved 0
  set left 0
  dict for {name inst} $cells {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x [$box xMin]
    if {[in_column $columns $x [expr {$x + $width}]] ne "" || ![clear_of $spans $x [expr {$x + $width}]]} {
      # nearest site on either side that is clear of the columns and of fixed cells
      set best ""
      for {set step 1} {$step < 400 && $best eq ""} {incr step} {
        foreach candidate [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
          if {![in_row [dict get $rows $y] $candidate [expr {$candidate + $width}]]} continue
          if {[in_column $columns $candidate [expr {$candidate + $width}]] eq ""
              && [clear_of $spans $candidate [expr {$candidate + $width}]]} {
            set best $candidate
            break
          }
        }
      }
      if {$best eq ""} {
        incr left
        continue
      }
      $inst setLocation $best $y
      set x $best
      incr moved
    }
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  detailed_placement
  puts "clock-tree cells: [dict size $cells], $moved moved out of the strap columns, $left left inside"
  return $left
}

# Tree nets above the leaf level keep their guides below Metal4 only around their pins, so that the
# detailed router reaches the trunk layers by via stacks and does not run along Metal2 or Metal3.
proc keep_clock_guides_at_pins {ports {reach 1.5}} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set replaced 0
  set kept 0
  set ::clock_guides_removed {}
  set ::clock_guides_kept {}
  foreach net [clock_network $ports] {
    if {![llength [lindex [clock_loads $net] 0]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] in {Metal4 Metal5}} continue
      set box [$guide getBox]
      foreach pin $pins {
        set x0 [expr {max([$box xMin], [$pin xMin] - $reach)}]
        set y0 [expr {max([$box yMin], [$pin yMin] - $reach)}]
        set x1 [expr {min([$box xMax], [$pin xMax] + $reach)}]
        set y1 [expr {min([$box yMax], [$pin yMax] + $reach)}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend ::clock_guides_kept [odb::dbGuide_create $net $layer [$guide getViaLayer] \
            [odb::new_Rect $x0 $y0 $x1 $y1] 0]
          incr kept
        }
      }
      lappend ::clock_guides_removed [list $net $layer [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
      incr replaced
    }
  }
  puts "clock guides below Metal4: $replaced replaced by $kept around pins"
}

# Detailed route with the clock guides trimmed to the pins. A guide set that the router cannot
# split into its gcells stops it before it routes anything ("genGuides_split split_indices is empty
# on Metal4", DRT-0229, seen once at the top where a Metal4 guide was joined to the rest only by
# Metal3 guides that the trimming took), or stops it with a guide apart from the net's pins ("Guide is
# not connected to design", DRT-0218, seen once on the top's clock hub net in release 2.0). On either
# error the trimmed guides give way to the global router's own and the route runs again; the
# clock-rule check then counts what that costs.
proc route_with_clock_guides {ports args} {
  keep_clock_guides_at_pins $ports
  if {![catch {detailed_route {*}$args} message]} {
    return 0
  }
  if {![string match *DRT-0229* $message] && ![string match *DRT-0218* $message] &&
      ![string match {*split_indices is empty*} $message]} {
    error $message
  }
  puts "clock guides: the router stopped on the trimmed guides ($message); their own guides restored"
  foreach guide $::clock_guides_kept {
    odb::dbGuide_destroy $guide
  }
  foreach entry $::clock_guides_removed {
    lassign $entry net layer via x0 y0 x1 y1
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  set ::clock_guides_kept {}
  set ::clock_guides_removed {}
  detailed_route {*}$args
  return 1
}

# every net above the leaf level on the wide rule, and marked as a clock net for the router
proc assign_clock_rule {ports rule} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule $rule]
  set widened 0
  foreach net [clock_network $ports] {
    $net setSigType CLOCK
    lassign [clock_loads $net] tree leaf
    if {![llength $tree]} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
      incr widened
    }
    $net setNonDefaultRule $ndr
  }
  puts "clock nets given the wide rule here: $widened"
}
