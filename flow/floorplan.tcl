# Floorplan stage: outline, pad ring, memories, keep-out, tracks, scan flops and power grid

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

# Core and die
# The core is 1.3 wide to 1 high. Its height holds the east column of memories and channels, and
# it is recomputed whenever the netlist's area changes.
set site_width 0.48
set row_height 3.78
set core_height_target $::env(CORE_HEIGHT)
set core_aspect 1.3
set core_rows [expr {int(ceil($core_height_target / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($core_height * $core_aspect / $site_width))}]
set core_width [expr {$core_sites * $site_width}]

# Ring depth from the die edge: seal ring offset, bond pad, pad cell, then room for the core's supply ring
set seal_ring_offset 70
set bondpad_size 70
set pad_depth 180
set ring_margin 40
set core_offset [expr {$seal_ring_offset + $bondpad_size + $pad_depth + $ring_margin}]
set core_x [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y [expr {ceil($core_offset / $row_height) * $row_height}]
set die_width [expr {ceil($core_x + $core_width + $core_offset)}]
set die_height [expr {ceil($core_y + $core_height + $core_offset)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl

# Routing tracks
# Metal1 to Metal5 follow the cells' grid rather than the kit's pitches.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks
set_routing_layers -signal Metal1-Metal5

# Scan flops before the grid
source $flow_dir/scan.tcl
swap_scan_flops

source $flow_dir/pdn.tcl

# Checks, then the stage's database
check_floorplan
report_stage floorplan
write_db $results/$design.odb
write_def $results/$design.def
