source $::env(FLOW_DIR)/common.tcl

read_db $build/2_floorplan.odb

# supply nets of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps over the whole die. Metal5 runs
# parallel to the rails and is left to the SRAMs, since pdngen cannot repair the rails' channels
# between the partitions with it (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 37.8 -offset 9.45 -spacing 15.62

# TopMetal2 pairs are 10 um wide and 10 um apart (5 um at least), on a pitch that puts one pair in
# each channel between the partitions. Without it the channel repair adds its own pair there at
# the minimum spacing.
set pitch $::env(TOP_TM2_PITCH)
set width 10.0
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set offset [expr {fmod($::env(TOP_TM2_FIRST) - $core_y, $pitch) + $width / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -spacing 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins joined to the TopMetal2 straps above them
define_pdn_grid -name part -macro -cells $::env(TOP_PART_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(TOP_FIFO_MACRO) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0 -spacing 4.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply check
set block [ord::get_db_block]
set report [open $build/3_pdn.rpt w]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr floating
      puts $report "floating [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "floating_supply_pins $floating"
close $report

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/3_pdn_$net.err
}

write_stage 3_pdn
