source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/part/extract.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_ODB) {slow fast}

# final views
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build/final.odb.tmp
write_def $build/final.def.tmp
write_verilog -remove_cells $physical $build/final.v.tmp

set antennas [check_antennas -report_file $build/eco_antenna.rpt]
set out [open $build/eco_final.rpt w]
puts $out "antenna_violations $antennas"

# Timing on parasitics extracted afresh, functional mode. The top is timed by its own report
# script instead, which creates the clocks that its tree needs.
if {$::env(ECO_TIMING)} {
  read_extracted {slow fast}
  report_timing_summary $build/eco_timing.rpt slow 20
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build/eco_timing.rpt
  foreach corner {slow fast} {
    puts $out "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $out "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
  }
  report_check_types -max_slew -max_capacitance -violators > $build/eco_drv.rpt
}
close $out

foreach name {final.odb final.def final.v} {
  file rename -force $build/$name.tmp $build/$name
}
