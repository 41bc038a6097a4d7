source $::env(FLOW_DIR)/common.tcl

set out $::env(HANDOFF_DIR)
set view $::env(VIEW)
set database $::env(HANDOFF_DB)
file mkdir $out $out/logs

proc publish {file} {
  if {![file exists $file.tmp] || [file size $file.tmp] == 0} {
    error "no output for [file tail $file]"
  }
  file rename -force $file.tmp $file
  puts "wrote $file"
}

# die outline as rectangles, one for each band of rows over which its width stays the same
proc outline_rects {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  set edges {}
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax != $bx && $ay != $by} {
      error "die outline has a slanted edge from ($ax, $ay) to ($bx, $by)"
    }
    if {$ax == $bx} {
      lappend edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
    }
  }
  set ys [lsort -integer -unique [lmap c $corners {lindex $c 1}]]
  set bands {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs [lsort -integer [lmap e $edges {
      lassign $e x low high
      if {$low < $middle && $middle < $high} { set x } else { continue }
    }]]
    if {[llength $xs] % 2} {
      error "die outline is open between y $y0 and $y1"
    }
    set spans {}
    foreach {left right} $xs {
      lappend spans [list $left $right]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $y0} {
      lset bands end 1 $y1
    } else {
      lappend bands [list $y0 $y1 $spans]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band y0 y1 spans
    foreach span $spans {
      lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $y1]
    }
  }
  return $rects
}

proc microns {value unit} {
  set text [format %.6f [expr {double($value) / $unit}]]
  return [string trimright [string trimright $text 0] .]
}

if {$view eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set rects [outline_rects $block]
  set die [$block getDieArea]
  set lef $out/logs/$design.bare.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw

  # The bloated obstructions fill the bounding box of each layer's shapes, the notch of a notched
  # outline and the overhang of supply stripes included, so they are cut back to the die outline.
  # A notched outline is also given on the OVERLAP layer, which placers read as the block's shape.
  set in [open $lef.raw]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  file delete $lef.raw
  set overlap {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
      set overlap [$layer getName]
    }
  }
  set text {}
  set obs 0
  set size 0
  set clipped 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      if {round($width * $unit) != [$die dx] || round($height * $unit) != [$die dy]} {
        error "abstract size $width by $height is not the die's bounding box"
      }
      incr size
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obs 1
      lappend text $line
      continue
    }
    if {!$obs} {
      lappend text $line
      continue
    }
    if {[regexp {^(\s*)END\s*$} $line -> pad]} {
      if {[llength $rects] > 1 && $overlap ne ""} {
        lappend text "${pad}  LAYER $overlap ;"
        foreach rect $rects {
          lappend text "${pad}   RECT  [join [lmap v $rect {microns $v $unit}] { }] ;"
        }
      }
      set obs 0
      lappend text $line
      continue
    }
    if {[regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      lappend text $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> pad x0 y0 x1 y1]} {
      error "obstruction line not read: $line"
    }
    set box [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $unit)}}]
    set pieces {}
    foreach rect $rects {
      set piece [list [expr {max([lindex $box 0], [lindex $rect 0])}] [expr {max([lindex $box 1], [lindex $rect 1])}] \
        [expr {min([lindex $box 2], [lindex $rect 2])}] [expr {min([lindex $box 3], [lindex $rect 3])}]]
      if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
        lappend pieces $piece
      }
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} {
      incr clipped
    }
    foreach piece $pieces {
      lappend text "${pad}RECT  [join [lmap v $piece {microns $v $unit}] { }] ;"
    }
  }
  if {$size != 1 || $obs} {
    error "abstract of $design not read: $size SIZE statements, obstructions open $obs"
  }
  set file [open $lef.tmp w]
  puts $file [join $text "\n"]
  close $file
  puts "outline [join [lmap r $rects {join [lmap v $r {microns $v $unit}] { }}] {, }]"
  puts "$clipped obstruction rectangles clipped to the outline"
  publish $lef
  exit
}

if {$view eq "extract"} {
  read_libraries typ
  read_db $database

  # netlists: one without the physical-only cells for simulation and equivalence, one with every
  # cell, which the parasitics below match since they name the antenna diodes
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [string match *decap* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr count
    }
  }
  puts "physical-only cells: $count instances of [llength $physical] masters"
  write_verilog -remove_cells $physical $out/$design.v.tmp
  publish $out/$design.v
  write_verilog $out/$design.physical.v.tmp
  publish $out/$design.physical.v

  # Parasitics of the nominal rules, with the capacitance spread by 12 % up at the slow corner and
  # down at the fast one as in the flow's own extraction. The values are scaled rather than the
  # file's unit, which other readers take only as 1, 10 or 100. Each adjust_rc scales the
  # extracted values, not those of the last call.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$design.typ.spef.tmp
  publish $out/$design.typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/$design.slow.spef.tmp
  publish $out/$design.slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/$design.fast.spef.tmp
  publish $out/$design.fast.spef
  exit
}

# Constraints of one mode and corner that read without the sign-off command. The flow's constraints
# take their port budgets from the command's own helper, which refers them to the clock pin of the
# register nearest the mean arrival. The timer then counts a -max delay from that pin's late arrival
# and a -min delay from its early one, inputs and outputs alike. The constraints are read here as the
# sign-off reads them (parasitics first, clock tree built), and each budget is written against the
# plain clock with the arrival of its side added to input delays and taken off output delays,
# rounded to the picosecond towards the pessimistic side.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set source $::env(MODE_SDC)
  read_libraries $corner
  read_db $database
  read_spef $out/$design.$corner.spef
  set ::clock_tree_built 1
  read_sdc $source

  proc rise_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early <= 0 || $late < $early} {
      error "clock arrival at [get_full_name $pin] not read: early $early, late $late"
    }
    return [list $early $late]
  }

  set in [open $source]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set references {}
  foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      continue
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "$source: no reference pin for $clock at $corner, so no clock tree: $words"
    }
    set pin [lindex $words $at+1]
    set label [get_full_name $pin]
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clocks ne [list $clock]} {
      error "$source: reference pin $label of $clock is reached by [join $clocks {, }]"
    }
    lassign [rise_arrivals $pin] early late

    # The timer adds a generated clock's source latency to plain port delays itself, early or late
    # as it does for the reference pin, so the budgets count from the clock's source pin.
    set origin [lindex [get_clocks $clock] 0]
    set offset {0.0 0.0}
    if {[$origin is_generated]} {
      set sources [$origin sources]
      if {[llength $sources] != 1} {
        error "$source: generated clock $clock has [llength $sources] source pins"
      }
      set offset [rise_arrivals [lindex $sources 0]]
    }
    dict set references $name [dict create clock $clock pin $label \
      -min [expr {$early - [lindex $offset 0]}] -max [expr {$late - [lindex $offset 1]}]]
    puts [format "%s at %s at %s: early %.4f ns, late %.4f ns, source latency %.4f to %.4f ns, mean of the\
      registers %.4f ns" $clock $label $corner $early $late {*}$offset [mean_clock_arrival $clock]]
  }
  if {![dict size $references]} {
    error "$source has no port budget against a mean clock arrival"
  }

  set text [list "# generated by flow/handoff.tcl from $source for the $corner corner" \
    "# port budgets count from the clock arrival at the sign-off reference register of each clock, the late\
    arrival in -max delays and the early one in -min delays, less a generated clock's source latency"]
  set budgets 0
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend text "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      set reference [dict get $references $name]
      lappend text [format "# %s at %s beyond its source latency: early %.3f ns, late %.3f ns" $clock \
        [dict get $reference pin] [dict get $reference -min] [dict get $reference -max]]
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line \
      -> pad command name side delay objects] && [dict exists $references $name]} {
      set reference [dict get $references $name]
      set arrival [dict get $reference $side]
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set delay [expr {($side eq "-max" ? ceil($delay * 1000 - 1e-6) : floor($delay * 1000 + 1e-6)) / 1000.0}]
      lappend text [format "%s%s -clock %s %s %.3f %s" $pad $command [dict get $reference clock] $side $delay $objects]
      incr budgets
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s} $line]} {
      error "$source: line not resolved: $line"
    }
    foreach {match name} [regexp -all -inline {\$(\w+)} $line] {
      if {[dict exists $references $name]} {
        error "$source: line not resolved: $line"
      }
    }
    lappend text $line
  }
  set sdc $out/$design.$mode.$corner.sdc
  set file [open $sdc.tmp w]
  puts $file [join $text "\n"]
  close $file
  puts "$budgets port budgets resolved"
  publish $sdc
  exit
}

# Timing model of one corner, in a session with that corner alone, since with several every view
# gets the slow clock to output. The port driver is taken out of the constraints first, as it would
# add its delay to every arc of the model.
if {$view ni {slow typ fast}} {
  error "unknown view $view"
}
set ::abstract_views 1
set ::clock_tree_built 1
read_libraries $view
read_db $database

set in [open $::env(SDC)]
set lines [split [read $in] "\n"]
close $in
set kept {}
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    set continued [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
set sdc $out/logs/$design.$view.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $sdc
write_sdc $out/logs/$design.$view.written.sdc
set file [open $out/logs/$design.$view.written.sdc]
set written [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell.*$} $written line]} {
  error "a port driver is still set: $line"
}

read_spef $out/$design.$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib.tmp
publish $out/${design}_$view.lib
