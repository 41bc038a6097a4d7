# Slew and capacitance repair on a routed database by sizing drivers up, one drive step a round.
#
# A repair session on a routed block reads the extracted parasitics; it has no estimate for a net
# that it creates (EST-0027, "no estimated parasitics. Using wire load models"), so repair_design
# buffered as if new nets had no wire: at the top a buffer it added (sg13g2_buf_1) drove 222 fF of
# the core reset once routed, at 1.41 ns against the limit of 1.2. Sizing adds no net, so every wire
# keeps its extracted parasitics and the slews that this loop sees are the routed ones. Clock nets
# are left to the tree. Whatever sizing cannot mend is listed and left to repair_design.

# pins over the slew limit or the capacitance limit, each less MARGIN percent, as
# {pin kind} pairs; the design's data limit LIMIT stands in the SDC and is put back afterwards
proc eco_drv_violators {margin limit report} {
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_transition $limit [current_design]
  set file [open $report]
  set kind ""
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> k]} {
      set kind $k
    } elseif {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend found [list $pin $kind]
    }
  }
  close $file
  return $found
}

# the next larger drive of a cell's family that the library has and the flow may use
proc eco_next_size {master} {
  if {![regexp {^(.+_)(\d+)$} $master -> family size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set name $family$next
    set skip 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    if {[llength [get_lib_cells -quiet */$name]]} {
      return $name
    }
  }
  return ""
}

proc eco_size_drivers {margin limit rounds report} {
  set sized 0
  set left {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [eco_drv_violators $margin $limit $report]
    set drivers [dict create]
    set left {}
    foreach entry $violators {
      lassign $entry name kind
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        # a port
        lappend left "$name ($kind, a port)"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set dbnet [sta::sta_to_db_net $net]
      if {[$dbnet getSigType] eq "CLOCK"} {
        lappend left "$name ($kind, clock net)"
        continue
      }
      set driver ""
      foreach p [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver [get_cells -of_objects $p]
      }
      if {$driver eq ""} {
        lappend left "$name ($kind, no cell drives it)"
        continue
      }
      dict set drivers [get_full_name $driver] [list $driver $name]
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {driver entry} $drivers {
      lassign $entry cell name
      set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
      set next [eco_next_size $master]
      if {$next eq ""} {
        lappend left "$name (driver $driver is already $master)"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      puts "eco sizing round $round: $driver $master -> $next for $name"
      incr sized
      incr changed
    }
    if {!$changed} break
  }
  set remaining [eco_drv_violators $margin $limit $report]
  puts "eco sizing: $sized drivers sized up, [llength $remaining] pins still within the margin of a limit"
  foreach entry $left {
    puts "eco sizing left: $entry"
  }
  return [llength $remaining]
}
