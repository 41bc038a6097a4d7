set dir $::env(HANDOFF_DIR)
set level $::env(CHECK_LEVEL)
set part fex_part
set top fex_top

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc view {name} {
  set path [file join $::dir $name]
  if {![file exists $path]} {
    fail "missing view $name"
  }
  if {[file size $path] == 0} {
    fail "empty view $name"
  }
  return $path
}

proc table {name} {
  set file [open [view $name]]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      fail "$name: line not read: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    fail "$name has no rows"
  }
  return $rows
}

# every view of both levels, whatever this session reads
foreach design [list $part $top] {
  foreach name [list $design.gds $design.lef $design.v $design.physical.v $design.scan_chains.tsv \
    $design.scan_order.tsv] {
    view $name
  }
  foreach corner $::env(CORNERS) {
    view ${design}_$corner.lib
    view $design.$corner.spef
    foreach mode {func shift} {
      view $design.$mode.$corner.sdc
    }
  }
}

# Statements of a LEF abstract: the macro's own, its pins with their shapes, and its obstructions,
# with lengths in database units, and each pin's antenna data apart. A line not read fails.
proc read_abstract {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set unit 0
  set section library
  set macro ""
  set statements {}
  set pins {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} {
      continue
    }
    set key [lindex $words 0]
    set ended [expr {[lindex $words end] eq ";"}]
    set values [lrange $words 1 end-1]
    switch -- $section {
      library {
        if {$key in {VERSION BUSBITCHARS DIVIDERCHAR} && $ended} {
          continue
        } elseif {$key eq "UNITS" && [llength $words] == 1} {
          set section units
          continue
        } elseif {$key eq "MACRO" && [llength $words] == 2 && $unit > 0} {
          set macro [lindex $words 1]
          set section macro
          continue
        } elseif {$words eq {END LIBRARY}} {
          set section done
          continue
        }
      }
      units {
        if {[lrange $words 0 1] eq {DATABASE MICRONS} && $ended && [string is integer -strict [lindex $words 2]]} {
          set unit [lindex $words 2]
          continue
        } elseif {[llength $words] == 1 && $ended} {
          continue
        } elseif {$words eq {END UNITS}} {
          set section library
          continue
        }
      }
      macro {
        if {$key in {FOREIGN CLASS ORIGIN SYMMETRY SITE} && $ended} {
          lappend statements [join $words " "]
          continue
        } elseif {$key eq "SIZE" && [llength $words] == 5 && [string is double -strict [lindex $words 1]] \
          && [string is double -strict [lindex $words 3]]} {
          lappend statements "SIZE [expr {round([lindex $words 1] * $unit)}] [expr {round([lindex $words 3] * $unit)}]"
          continue
        } elseif {$key eq "PIN" && [llength $words] == 2} {
          set pin [lindex $words 1]
          dict set pins $pin [dict create direction "" use SIGNAL gate {} diff {} model OXIDE1 layers {}]
          set section pin
          continue
        } elseif {$key eq "OBS" && [llength $words] == 1} {
          set owner OBS
          set section shapes
          set layer ""
          continue
        } elseif {$words eq [list END $macro]} {
          set section library
          continue
        }
      }
      pin {
        if {$key in {DIRECTION USE SHAPE} && [llength $words] == 3 && $ended} {
          dict set pins $pin [string tolower $key] [lindex $words 1]
          lappend statements "PIN $pin $key [lindex $words 1]"
          continue
        } elseif {$key eq "ANTENNAMODEL" && [llength $words] == 3 && $ended} {
          dict set pins $pin model [lindex $words 1]
          continue
        } elseif {$key in {ANTENNAGATEAREA ANTENNADIFFAREA} && $ended && [llength $values] in {1 3}
            && [string is double -strict [lindex $values 0]]
            && ([llength $values] == 1 || [lindex $values 1] eq "LAYER")} {
          set kind [expr {$key eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          if {$kind eq "gate" && [dict get $pins $pin model] ne "OXIDE1"} {
            fail "$path line $number: gate area of pin $pin under the model [dict get $pins $pin model],\
              which the kit does not define"
          }
          dict with pins $pin {
            lappend $kind [list [lindex $values 0] [lindex $values 2]]
          }
          continue
        } elseif {[string match ANTENNA* $key] && $ended} {
          continue
        } elseif {$key eq "PORT" && [llength $words] == 1} {
          set owner "PIN $pin"
          set section shapes
          set layer ""
          continue
        } elseif {$words eq [list END $pin]} {
          set section macro
          continue
        }
      }
      shapes {
        if {$key eq "LAYER" && [llength $words] == 3 && $ended} {
          set layer [lindex $words 1]
          if {$owner ne "OBS"} {
            dict with pins $pin {
              lappend layers $layer
            }
          }
          continue
        } elseif {$key in {RECT POLYGON} && $ended && $layer ne "" && [llength $values] >= 4
            && [llength $values] % 2 == 0 && [lsearch -not [lmap v $values {string is double -strict $v}] 1] < 0} {
          lappend statements "$owner $layer $key [lmap v $values {expr {round($v * $unit)}}]"
          continue
        } elseif {$words eq {END}} {
          set section [expr {$owner eq "OBS" ? "macro" : "pin"}]
          continue
        }
      }
    }
    fail "$path line $number not read: [string trim $line]"
  }
  if {$section ne "done" || $macro eq ""} {
    fail "$path ends inside $section"
  }
  return [dict create macro $macro statements $statements pins $pins]
}

if {$level eq "abstract"} {
  read_lef $::env(KIT_TECH_LEF)
  set tech [[ord::get_db] getTech]

  # antenna data on every signal pin of both abstracts, from the pin's own layer upwards
  foreach design [list $part $top] {
    set abstract [read_abstract [view $design.lef]]
    if {[dict get $abstract macro] ne $design} {
      fail "$design.lef holds the macro [dict get $abstract macro]"
    }
    set signals 0
    set layered 0
    dict for {pin data} [dict get $abstract pins] {
      if {[dict get $data use] in {POWER GROUND}} {
        continue
      }
      incr signals
      set direction [dict get $data direction]
      if {![llength [dict get $data layers]]} {
        fail "$design.lef: pin $pin has no shape"
      }
      set lowest [tcl::mathfunc::min {*}[lmap name [dict get $data layers] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          fail "$design.lef: pin $pin has a shape on $name, which the kit does not define"
        }
        $layer getRoutingLevel
      }]]
      foreach kind {gate diff} {
        foreach entry [dict get $data $kind] {
          lassign $entry area name
          set layer [expr {$name eq "" ? "NULL" : [$tech findLayer $name]}]
          if {$area <= 0} {
            fail "$design.lef: pin $pin has a $kind area of $area um2"
          }
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest} {
            fail "$design.lef: the $kind area of pin $pin is given on '$name', not on a routing layer at or above\
              the pin's own"
          }
        }
        if {[llength [dict get $data $kind]] > 1} {
          incr layered
        }
      }
      if {$direction eq "INPUT" && ![llength [dict get $data gate]]
          || $direction eq "OUTPUT" && ![llength [dict get $data diff]]
          || $direction eq "INOUT" && ![llength [concat [dict get $data gate] [dict get $data diff]]]} {
        fail "$design.lef: $direction pin $pin has no\
          [expr {$direction eq "OUTPUT" ? "ANTENNADIFFAREA" : "ANTENNAGATEAREA"}]"
      }
      if {$direction ni {INPUT OUTPUT INOUT}} {
        fail "$design.lef: pin $pin has no direction"
      }
    }
    if {!$signals} {
      fail "$design.lef has no signal pin"
    }
    dict set abstracts $design $abstract
    puts "abstract $design: antenna data on every one of $signals signal pins, $layered areas given on more than\
      one layer"
  }

  # The partition's abstract must stay that of release 1.0, since the top was built on it; its
  # antenna data are new.
  set reference [read_abstract $::env(CHECK_PART_LEF_REFERENCE)]
  set counts {}
  foreach statement [dict get $abstracts $part statements] {
    dict incr counts $statement 1
  }
  foreach statement [dict get $reference statements] {
    dict incr counts $statement -1
  }
  set added {}
  set missing {}
  dict for {statement count} $counts {
    if {$count > 0} {
      lappend added $statement
    } elseif {$count < 0} {
      lappend missing $statement
    }
  }
  if {[llength $added] || [llength $missing]} {
    fail "$part.lef differs from $::env(CHECK_PART_LEF_REFERENCE) in pins, shapes or obstructions:\
      [llength $added] statements added ([join [lrange $added 0 2] {; }]), [llength $missing] missing\
      ([join [lrange $missing 0 2] {; }])"
  }
  puts "abstract $part: pins, pin shapes and obstructions as in $::env(CHECK_PART_LEF_REFERENCE)\
    ([llength [dict get $reference statements]] statements)"

  # and as a LEF reader takes them
  foreach design [list $part $top] {
    read_lef -library [view $design.lef]
    set modelled 0
    foreach term [[[ord::get_db] findMaster $design] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
        if {![$term hasDefaultAntennaModel]} {
          fail "$design.lef read without a gate area on [$term getName]"
        }
        incr modelled
      }
    }
    puts "abstract $design: gate areas of $modelled inputs read by the LEF reader"
  }
  puts "PASS abstract"
  exit
}

if {$level eq "outline"} {
  read_db $::env(CHECK_TOP_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne $top} {
    fail "$::env(CHECK_TOP_ODB) holds [$block getName], not $top"
  }
  set unit [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set polygon {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend polygon [list [$point getX] [$point getY]]
  }
  set die [$block getDieArea]

  read_lef -library [view $top.lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "$top.lef has no macro $top"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "$top.lef size [expr {[$master getWidth] / double($unit)}] by [expr {[$master getHeight] / double($unit)}]\
      is not the die's bounding box"
  }

  proc outside {x y polygon} {
    set crossings 0
    foreach a $polygon b [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx && $x < $ax && $y > min($ay, $by) && $y < max($ay, $by)} {
        incr crossings
      }
    }
    return [expr {$crossings % 2 == 0}]
  }

  # A rectangle lies inside the die when every cell of the grid through its corners and the
  # outline's corners is inside, judged by a ray from the cell's centre. The first cell outside,
  # or an empty list.
  proc reaches_out {x0 y0 x1 y1 polygon} {
    set xs [lsort -integer -unique [concat $x0 $x1 [lmap p $polygon {
      set x [lindex $p 0]; if {$x > $x0 && $x < $x1} { set x } else { continue } }]]]
    set ys [lsort -integer -unique [concat $y0 $y1 [lmap p $polygon {
      set y [lindex $p 1]; if {$y > $y0 && $y < $y1} { set y } else { continue } }]]]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      foreach c [lrange $ys 0 end-1] d [lrange $ys 1 end] {
        if {[outside [expr {($a + $b) / 2.0}] [expr {($c + $d) / 2.0}] $polygon]} {
          return [list $a $c $b $d]
        }
      }
    }
    return {}
  }

  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ne "OVERLAP"} {
      lappend shapes [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list "pin [$term getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    set cell [reaches_out $x0 $y0 $x1 $y1 $polygon]
    if {[llength $cell]} {
      fail "$top.lef: $kind on $layer ([join [lmap v [list $x0 $y0 $x1 $y1] {expr {$v / double($unit)}}] { }])\
        reaches outside the die at ([join [lmap v $cell {expr {$v / double($unit)}}] { }])"
    }
  }

  set notch 0
  set xs [lsort -integer -unique [lmap p $polygon {lindex $p 0}]]
  set ys [lsort -integer -unique [lmap p $polygon {lindex $p 1}]]
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      if {[outside [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $polygon]} {
        set notch [expr {$notch + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }

  # pins on an edge that the notch shares with the die, which are reached from the notch
  set inner {}
  foreach shape $shapes {
    lassign $shape kind layer sx0 sy0 sx1 sy1
    if {![string match "pin *" $kind]} {
      continue
    }
    foreach {x y} [list [expr {($sx0 + $sx1) / 2.0}] [expr {$sy1 + 1}] [expr {($sx0 + $sx1) / 2.0}] [expr {$sy0 - 1}] \
      [expr {$sx1 + 1}] [expr {($sy0 + $sy1) / 2.0}] [expr {$sx0 - 1}] [expr {($sy0 + $sy1) / 2.0}]] {
      if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] && [outside $x $y $polygon]} {
        lappend inner [lindex $kind 1]
      }
    }
  }
  set obstructed [lsort -unique [lmap shape $shapes {
    if {[lindex $shape 0] eq "obstruction"} { lindex $shape 1 } else { continue }
  }]]
  if {![llength $obstructed]} {
    fail "$top.lef has no obstructions"
  }
  puts "outline of $top: [llength $polygon] corners, notch [expr {$notch / double($unit) / $unit}] um2 free of\
    obstructions and pins; obstructions on [join $obstructed {, }]"
  puts "[llength [lsort -unique $inner]] pins on the notch's inner edges: [join [lrange [lsort -unique $inner] 0 9] { }]\
    [expr {[llength $inner] > 10 ? {...} : {}}]"
  puts "PASS outline"
  exit
}

# An integrator's session: the kit's views, the partition's abstract and model, and one of the
# level's netlists. The parasitics name the antenna diodes, so they are read with the netlist that
# holds every cell; the other netlist is linked on its own.
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set mode $::env(CHECK_MODE)
set design [expr {$level eq "top" ? $top : $part}]
set source [expr {$netlist eq "physical" ? "$design.physical.v" : "$design.v"}]
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_MACRO_LEF) {
  read_lef $lef
}
foreach lib $::env(KIT_LIB_$corner) {
  read_liberty $lib
}
if {$level eq "top"} {
  read_lef [view $part.lef]
  read_liberty [view ${part}_$corner.lib]
}
read_verilog [view $source]
if {[catch {link_design $design} message]} {
  fail "$source does not link at $corner: $message"
}
set block [ord::get_db_block]

set leaves 0
set unlinked {}
foreach inst [get_cells *] {
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "$source at $corner: [llength $unlinked] instances without a Liberty cell: [join [lrange $unlinked 0 9] {, }]"
}
if {$leaves == 0 || $leaves != [llength [$block getInsts]]} {
  fail "$source: $leaves instances in the timing network, [llength [$block getInsts]] in the database"
}

set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
    incr physical
  }
}
if {$netlist eq "logical" && $physical} {
  fail "$source holds $physical physical-only cells"
}
if {$netlist eq "physical" && !$physical} {
  fail "$source holds no physical-only cell"
}

if {$netlist eq "physical"} {
  # parasitics of every signal net that joins two pins
  read_spef [view $design.$corner.spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set open {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      fail "unannotated driver $name not found"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fail "$design.$corner.spef leaves [llength $open] loaded nets without parasitics: [join [lrange $open 0 9] {, }]"
  }

  # The constraints are read as at an integrator's site, where nothing outside the hand-off can be
  # sourced, so a file that still leans on the sign-off command's own helper fails here.
  rename ::source ::handoff_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[file dirname $file] ne [file normalize $::dir]} {
      fail "$::design.$::mode.$::corner.sdc sources $file, outside the hand-off"
    }
    uplevel 1 [list ::handoff_source {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc [view $design.$mode.$corner.sdc]
  puts "$design at $corner: $source linked ($leaves instances), parasitics on every loaded net,\
    $mode constraints of $corner read"
  puts "PASS $design $corner $netlist $mode"
  exit
}
puts "$design at $corner: $source linked ($leaves instances, no physical-only cell)"

# scan flops against the chains table, the spare islands' flops aside since they stay off the chains
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"
      && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
set chained 0
foreach row [table $design.scan_chains.tsv] {
  incr chained [dict get $row own_flops]
}
if {$chained != $flops} {
  fail "$design.scan_chains.tsv chains $chained flops, the netlist holds $flops"
}

# the top's own abstract and model have the netlist's ports, with their directions
if {$level eq "top"} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  read_lef -library [view $top.lef]
  set lef {}
  set supplies {}
  foreach term [[[ord::get_db] findMaster $top] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
      continue
    }
    dict set lef [$term getName] [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
  }

  # The timing model lists the supplies as plain input pins; they are set aside here.
  read_liberty [view ${top}_$corner.lib]
  set lib {}
  set supply_pins {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {[$pin is_bus]} {
      continue
    }
    if {[get_full_name $pin] in $supplies} {
      lappend supply_pins [get_full_name $pin]
      continue
    }
    dict set lib [get_full_name $pin] [get_property $pin direction]
  }
  if {[llength $supply_pins]} {
    puts "note: ${top}_$corner.lib has the supplies [join $supply_pins { }] as signal pins"
  }
  foreach {name found} [list $top.lef $lef ${top}_$corner.lib $lib] {
    foreach port [lsort [dict keys $ports]] {
      if {![dict exists $found $port]} {
        fail "$name has no pin $port"
      }
      if {[dict get $found $port] ne [dict get $ports $port]} {
        fail "$name gives $port as [dict get $found $port], the netlist as [dict get $ports $port]"
      }
    }
    if {[dict size $found] != [dict size $ports]} {
      fail "$name has [dict size $found] signal pins, the netlist [dict size $ports] ports"
    }
  }
  puts "$top.lef and ${top}_$corner.lib have the netlist's [dict size $ports] ports"
}
puts "PASS $design $corner $netlist"
