# Floorplan stage: outline, pad ring, memories, keep-out, tracks, scan flops and power grid

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

# Core and die
# The core is 1.3 wide to 1 high, and its height is worked out from the netlist so that the routed
# design fills the target share (UTILIZATION) of the free core, the core less the memories with
# their halos and the keep-out square:
#   1.3 H^2 - (H/5)^2 - B = G A / U
# A is the netlist's cell area with every flop counted as its scan twin, G the growth of that area up
# to the routed design (AREA_GROWTH, taken from the last routed run: spares, repair, clock tree,
# hold buffers and antenna diodes), and B the area of the two memory columns with their halos,
# which stand on the core's edges (macros.tcl).
set site_width 0.48
set row_height 3.78
set core_aspect 1.3
set keepout_share 0.2
set halo 40
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == "sg13g2_dfrbp_1"} {
    set master $scan_twin
  }
  if {[$master getType] == "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set line_lef [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set weight_lef [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set memory_width [expr {[$line_lef getWidth] / double($dbu)}]
set line_height [expr {[$line_lef getHeight] / double($dbu)}]
set weight_height [expr {[$weight_lef getHeight] / double($dbu)}]
set west_column [expr {($memory_width + $halo) * (3 * $line_height + 4 * $halo)}]
set east_column [expr {($memory_width + 2 * $halo) * (2 * $line_height + 4 * $weight_height + 6 * $halo)}]
set blocked [expr {$west_column + $east_column}]
set routed_area [expr {$::env(AREA_GROWTH) * $cell_area}]
set core_height_target [expr {sqrt(($routed_area / $::env(UTILIZATION) + $blocked) / ($core_aspect - $keepout_share * $keepout_share))}]
utl::report [format "Outline: netlist %.0f um2, routed %.0f um2 (x %s), memories with halos %.0f um2, core height %.1f um" \
  $cell_area $routed_area $::env(AREA_GROWTH) $blocked $core_height_target]

set core_rows [expr {int(ceil($core_height_target / $row_height))}]
set core_sites [expr {int(ceil($core_rows * $row_height * $core_aspect / $site_width))}]
stage_hook outline
set core_height [expr {$core_rows * $row_height}]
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
