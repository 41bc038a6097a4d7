set partitions {u_part0 u_part1 u_part2 u_part3}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set path_limit 100000
set start_limit 1000

foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_TOP_NETLIST) $::env(CHECK_SDC)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# libraries, netlist and the partitions as their timing views
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design fex_top
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"
      || [get_property $cell ref_name] ne "fex_part"} {
    error "$name is not the partition's timing view"
  }
}

# Every exception command is recorded with the SDC line that ends it and is applied only after
# its paths have been listed, so that the list shows what each one covers on its own.
set recorded {}
foreach command $exception_commands {
  rename $command ::real_$command
  proc $command {args} [format {
    if {[info level] != 1} {
      error "%1$s called from [lindex [info level -1] 0], outside the SDC's own lines"
    }
    lappend ::recorded [list %1$s $::sta::include_line $args]
  } $command]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc object_name {object} {
  if {[regexp {_p_(Clock|Port|Pin|Instance|Net)$} $object -> type]} {
    if {$type eq "Clock"} {
      return [get_name $object]
    }
    return [get_full_name $object]
  }
  return $object
}

proc names {objects} {
  return [join [lsort [lmap object $objects {object_name $object}]] ","]
}

# -from, -through and -to of an exception, and the sides it applies to
proc spec {command arguments} {
  set sides {}
  set throughs {}
  set from {}
  set to {}
  set value_seen 0
  set index 0
  set length [llength $arguments]
  while {$index < $length} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        incr index
        if {$index >= $length} {
          error "$command: $word without a value"
        }
        set objects [lindex $arguments $index]
        if {[string match *through $word]} {
          lappend throughs $word $objects
        } elseif {[string match *from $word]} {
          lappend from $word $objects
        } else {
          lappend to $word $objects
        }
      }
      -setup {
        lappend sides max
      }
      -hold {
        lappend sides min
      }
      -start - -end - -ignore_clock_latency - -reset_path {
      }
      -comment {
        incr index
      }
      default {
        if {[string match -* $word] || $value_seen || $command eq "set_false_path"} {
          error "$command: option $word is not read by this check"
        }
        set value_seen 1
      }
    }
    incr index
  }
  if {[llength $from] > 2 || [llength $to] > 2} {
    error "$command: more than one -from or -to"
  }
  switch -- $command {
    set_max_delay {
      set sides max
    }
    set_min_delay {
      set sides min
    }
    default {
      if {![llength $sides]} {
        set sides {max min}
      }
    }
  }
  return [list $sides [concat $from $throughs $to] [lindex $to 1]]
}

# clock groups: every ordered pair of distinct groups, both sides
proc group_specs {arguments} {
  set groups {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -- $word {
      -group {
        incr index
        lappend groups [lindex $arguments $index]
      }
      -name {
        incr index
      }
      -asynchronous - -logically_exclusive - -physically_exclusive {
      }
      default {
        error "set_clock_groups: option $word is not read by this check"
      }
    }
    incr index
  }
  if {[llength $groups] == 1} {
    set rest [lmap clock [all_clocks] {
      if {[get_name $clock] in [lmap c [lindex $groups 0] {object_name $c}]} { continue } else { set clock }
    }]
    lappend groups $rest
  }
  set specs {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend specs [list -from [get_clocks $one] -to [get_clocks $other]]
      }
    }
  }
  return $specs
}

proc path_ends {side spec} {
  return [find_timing_paths -path_delay $side {*}$spec -group_path_count $::path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc has_check {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold recovery removal}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Objects named in -to, as scan data inputs of registers and anything else. A name given as text
# rather than as an object counts as anything else.
proc target_counts {objects} {
  set scan_data 0
  set other 0
  foreach object $objects {
    if {[regexp {_p_Pin$} $object] && [$object port_name] eq "SCD" && [has_check $object]} {
      incr scan_data
    } else {
      incr other
    }
  }
  return [list $scan_data $other]
}

# A pin without a timing check ends a path only where the case analysis holds its gate's output.
proc pin_kind {pin role} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[has_check $pin]} {
    if {$role in {recovery removal}} {
      return async
    }
    # a scan data input whose register is held to its functional input
    set enable [[$pin instance] find_pin SCE]
    if {[$pin port_name] eq "SCD" && $enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"} {
      return SCD_unselected
    }
    return [$pin port_name]
  }
  set outputs 0
  set held 0
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other direction] eq "output"} {
      incr outputs
      incr held [expr {[sta::pin_sim_logic_value $other] in {0 1}}]
    }
  }
  $pins finish
  return [expr {$outputs > 0 && $held == $outputs ? "held" : "unchecked"}]
}

# One line for each end found by a search. The path ends are released by the next search, so they
# are read out first; asynchronous and held pins then get the start points of every path into them.
proc list_ends {index side spec ends source} {
  set found {}
  foreach end $ends {
    set pin [$end pin]
    set state [expr {[$end is_path_delay] ? "bound" : "timed"}]
    lappend found [list $pin [string map {" " _} [$end check_role]] $state \
      [get_full_name [[[$end path] start_path] pin]]]
  }
  foreach entry $found {
    lassign $entry pin role state start
    if {$source eq "applied" && $state ne "bound"} {
      continue
    }
    set instance -
    set cell -
    if {![$pin is_top_level_port]} {
      set instance [get_full_name [$pin instance]]
      set cell [get_property [$pin instance] ref_name]
    }
    set kind [pin_kind $pin $role]
    set starts -
    if {$kind in {async held unchecked}} {
      set all [find_timing_paths -path_delay $side {*}$spec -to $pin -group_path_count $::start_limit \
        -endpoint_path_count $::start_limit -unique_paths_to_endpoint]
      if {[llength $all] >= $::start_limit} {
        error "exception $index: more than $::start_limit paths into [get_full_name $pin]"
      }
      set starts [join [lsort -unique [lmap end $all {
        get_full_name [[[$end path] start_path] pin]
      }]] ","]
    }
    puts "endpoint $index $side [get_full_name $pin] $role $kind $instance $cell $start $starts $source"
  }
  return [lmap entry $found {list [get_full_name [lindex $entry 0]] [lindex $entry 2]}]
}

# paths of each exception, before any is applied
set queries {}
set index 0
foreach entry $recorded {
  lassign $entry command line arguments
  incr index
  if {$command eq "set_clock_groups"} {
    set sides {max min}
    set specs [group_specs $arguments]
    set targets {}
  } else {
    lassign [spec $command $arguments] sides spec targets
    set specs [list $spec]
  }
  set shown [lmap word $arguments {
    if {[regexp {_p_} $word]} { names $word } else { set word }
  }]
  puts "exception $index $line $command [join $sides ,] [join $shown { }]"
  puts "target $index [join [target_counts $targets] { }]"
  foreach side $sides {
    foreach spec $specs {
      lappend queries [list $index $command $side $spec]
      set ends [path_ends $side $spec]
      if {[llength $ends] >= $path_limit} {
        error "exception $index reaches the listing limit of $path_limit endpoints"
      }
      list_ends $index $side $spec $ends bare
    }
  }
}

# The exceptions as the tool applies them. A delay bound without -to also ends paths at pins that
# have no check, so its bound ends are listed again. Every end of a cut path must be gone, and every
# end of a bound one timed against a bound. A multicycle path leaves an ordinary check, so it is not
# judged here.
foreach entry $recorded {
  lassign $entry command line arguments
  ::real_$command {*}$arguments
}
foreach query $queries {
  lassign $query index command side spec
  if {$command eq "set_multicycle_path"} {
    continue
  }
  set ends [path_ends $side $spec]
  if {$command in {set_max_delay set_min_delay}} {
    set states [list_ends $index $side $spec $ends applied]
  } else {
    set states [lmap end $ends {list [get_full_name [$end pin]] [expr {[$end is_path_delay] ? "bound" : "timed"}]}]
  }
  foreach state $states {
    puts "applied $index $side [join $state { }]"
  }
}
puts "done [llength $recorded] exceptions"
