source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries slow
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)

# die and core on the site grid; the core keeps off the west and east edges, where pdngen
# would otherwise turn the ends of the Metal1 rails into supply pins
set die $::env(PART_DIE)
set site_width 0.48
set row_height 3.78
set inset [expr {5 * $site_width}]
lassign $die x0 y0 x1 y1
set core [list [expr {$x0 + $inset}] $y0 \
  [expr {$x0 + $inset + floor(($x1 - $x0 - 2 * $inset) / $site_width) * $site_width}] \
  [expr {$y0 + floor(($y1 - $y0) / $row_height) * $row_height}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_X) -y_offset 0 -y_pitch $::env(TRACK_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# synthesis buffers; the tie cells are shared out after this session (flow/ties.py)
remove_buffers

# scan flops; the replacement crashes once the power grid exists, so it stays here
scan_replace

write_stage 2_1_floorplan
