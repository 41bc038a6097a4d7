source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries slow

# The netlist keeps the black boxes' parameters, which the timer's Verilog reader refuses
# (STA-0171), so they are dropped from a copy; the partitions are views without parameters.
set file [open $build/1_synth.v]
set netlist [read $file]
close $file
regsub -all {#\((\s*\.\w+\([0-9]+'b[01]+\),?)+\s*\)\s*} $netlist {} netlist
set file [open $build/2_0_netlist.v w]
puts -nonewline $file $netlist
close $file
read_verilog $build/2_0_netlist.v
link_design $design
read_sdc $::env(SDC)

# Die with its northeast quarter notched out. The core ends at the partitions' west and north
# edges and keeps rows along the south edge for the port buffers.
set die $::env(TOP_DIE)
set core {}
foreach {x y} $::env(TOP_CORE) {
  lappend core $x $y
}
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_X) -y_offset 0 -y_pitch $::env(TRACK_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# synthesis buffers; the tie cells are shared out after this session (flow/ties.py)
remove_buffers

# scan flops, before the power grid exists
scan_replace

write_stage 2_1_floorplan
