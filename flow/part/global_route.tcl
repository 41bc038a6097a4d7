source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_rules.tcl

set ::clock_tree_built 1
open_stage $build/5_cts.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signals on Metal2 to Metal5, the tree's trunks on Metal4 and Metal5; Metal2 and Metal3 are
# derated hardest, since crowding them slows detailed routing most
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock Metal4-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every tree net above the leaves on the wide rule, the clock layers being the routers' range for them
separate_clock_leaves core_clk
assign_clock_rule core_clk clock_2w2s

# A net into two macros, such as the write address of both derandomizer SRAMs, ran some 357 um of
# Metal4 between their facing pin rows and charged the macros' input gates from Metal4 with no
# diode joined below it (ratio 230.7 by the strict antenna deck, limit 220). Each macro gets a
# buffer of its own on such a net, beside its pins and outside the halo, so that the long wire ends
# on the buffers' inputs, where the antenna repair joins its diodes.
proc split_macro_nets {buffer halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set by_macro [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    if {[dict size $by_macro] < 2} continue
    set name [$net getName]
    dict for {macro iterms} $by_macro {
      set box [[$block findInst $macro] getBBox]
      set xs 0
      set ys 0
      set pins {}
      foreach iterm $iterms {
        set b [$iterm getBBox]
        set xs [expr {$xs + ([$b xMin] + [$b xMax]) / 2.0}]
        set ys [expr {$ys + ([$b yMin] + [$b yMax]) / 2.0}]
        set mterm [[$iterm getMTerm] getName]
        foreach p [get_pins -of_objects [get_cells $macro]] {
          if {[get_property $p lib_pin_name] eq $mterm} {
            lappend pins $p
            set stanet [get_nets -of_objects $p]
          }
        }
      }
      set x [expr {$xs / [llength $iterms] / $dbu}]
      set y [expr {$ys / [llength $iterms] / $dbu}]
      if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
        set y [expr {[$box yMin] / double($dbu) - $halo - 2.0}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + $halo + 2.0}]
      }
      insert_buffer -buffer_cell $buffer -net $stanet -load_pins $pins -location [list $x $y] \
        -buffer_name macro_feed_$count -net_name macro_feed_net_$count
      puts "macro feed $count: $name into $macro ([llength $iterms] pins) at [format {%.1f %.1f} $x $y]"
      incr count
    }
  }
  puts "macro feeds: $count buffers"
  return $count
}
split_macro_nets sg13g2_buf_2 $::env(PART_HALO)

# a diode beside the first gate of every input, since the top sees no gate behind the abstract's
# pins and its wires would charge these gates unchecked
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set name diode_port_$diodes
    place_inst -name $name -cell sg13g2_antennanp -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -status PLACED
    [[$block findInst $name] findITerm A] connect $net
    incr diodes
  }
}
puts "input diodes $diodes"
detailed_placement
global_connect

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $build/6_1_grt_before.rpt slow 10

# repair on global-route parasitics; hold with the scan enable free and delay cells allowed.
# The routed block kept about 25 ps less hold slack than this margin gave at global route, and
# flat timing across the hierarchy read a scan hop 37 ps worse than the block alone (-0.014 ns
# against +0.023 ns at the fast corner), so the margin is 0.10 ns.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*_1]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.10 -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */sg13g2_dlygate4sd*_1]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_repair.rpt

# antennas while the guides are open to change
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_stage 6_1_grt

# reports
report_timing_summary $build/6_1_grt_timing.rpt slow 20
set out [open $build/6_1_grt.rpt w]
foreach corner {slow fast} {
  puts $out "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts $out "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_1_grt.rpt
