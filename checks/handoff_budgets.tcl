set dir $::env(HANDOFF_DIR)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)
set table $::env(CHECK_TABLE)
set design [expr {$level eq "top" ? "fex_top" : "fex_part"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc existing {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
  return $path
}

# A session as the sign-off runs open it: the flow's Liberty, the final database, parasitics before
# and after the constraints, clocks propagated, on-chip variation and the asynchronous checks on.
# Both files are timed on the hand-off's own parasitics, so only the constraints differ.
foreach lib $::env(FLOW_LIB_$corner) {
  read_liberty [existing $lib]
}
if {$level eq "top"} {
  read_liberty [existing $dir/fex_part_$corner.lib]
}
set database [existing $::env(CHECK_ODB_$level)]
read_db $database
if {[[ord::get_db_block] getName] ne $design} {
  fail "$database holds [[ord::get_db_block] getName], not $design"
}
set spef [existing $dir/$design.$corner.spef]
read_spef $spef

set ::clock_tree_built 1
if {$constraints eq "own"} {
  set sdc [existing $::env(CHECK_SDC_DIR)/$design.$mode.sdc]
} else {
  set sdc [existing $dir/$design.$mode.$corner.sdc]
}
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# worst setup and hold slack of every signal port
set slacks {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output inout}} {
    continue
  }
  set row {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {$slack ni {INF -INF} && ![string is double -strict $slack]} {
      fail "slack_$side of [get_full_name $port] not read: '$slack'"
    }
    lappend row $slack
  }
  dict set slacks [get_full_name $port] $row
}
set timed [llength [lmap {port row} $slacks { if {[lindex $row 0] eq "INF"} continue; set port }]]
if {!$timed} {
  fail "$sdc at $corner times no port"
}

if {$constraints eq "own"} {
  set file [open $table.tmp w]
  dict for {port row} $slacks {
    puts $file [join [concat $port $row] "\t"]
  }
  close $file
  file rename -force $table.tmp $table
  puts "$design $mode $corner: $timed of [dict size $slacks] ports timed with $sdc, slacks in $table"
  puts "PASS table"
  exit
}

# hand-off slack against sign-off slack, port by port
set own {}
set file [open [existing $table]]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || [lsearch -not -regexp [lrange $fields 1 2] {^(-?INF|-?[0-9.]+(e-?[0-9]+)?)$}] >= 0} {
    fail "$table: line not read: $line"
  }
  dict set own [lindex $fields 0] [lrange $fields 1 2]
}
close $file
if {[lsort [dict keys $own]] ne [lsort [dict keys $slacks]]} {
  fail "$table and $sdc name different ports"
}

proc finite {slack} {
  return [string map {-INF -1e30 INF 1e30} $slack]
}

set tolerance $::env(CHECK_TOLERANCE)
set largest {}
set smallest {}
set optimistic {}
dict for {port row} $slacks {
  foreach side {max min} handoff $row signoff [dict get $own $port] {
    if {$handoff eq $signoff} {
      set difference 0.0
    } else {
      set difference [expr {[finite $handoff] - [finite $signoff]}]
    }
    set entry [list $difference $port [expr {$side eq "max" ? "setup" : "hold"}] $signoff $handoff]
    if {![llength $largest] || $difference > [lindex $largest 0]} {
      set largest $entry
    }
    if {![llength $smallest] || $difference < [lindex $smallest 0]} {
      set smallest $entry
    }
    if {$difference > $tolerance} {
      lappend optimistic $entry
    }
  }
}
puts [format "budget %s %s %s: hand-off minus sign-off slack from %+.4f ns (%s %s) to %+.4f ns (%s %s) over %d timed ports" \
  $design $mode $corner [lindex $smallest 0] [lindex $smallest 1] [lindex $smallest 2] \
  [lindex $largest 0] [lindex $largest 1] [lindex $largest 2] $timed]
if {[llength $optimistic]} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $optimistic] 0 9] {
    lassign $entry difference port check signoff handoff
    puts [format "  %s %s: sign-off %s ns, hand-off %s ns" $port $check $signoff $handoff]
  }
  fail "$design.$mode.$corner.sdc reads [llength $optimistic] port slacks better than sign-off by more than\
    $tolerance ns"
}
puts "PASS budget $design $mode $corner"
