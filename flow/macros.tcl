# Memories in two columns, and the process-monitor keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_memory {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Memories by master and instance name
set line_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set weight_master RM_IHPSG13_1P_64x64_c2_bm_bist
set memory [dict create]
foreach name {u_lb_image u_lb_hidden1 u_lb_hidden2 u_state_delay u_diff_lines} {
  dict set memory $name [find_memory $line_master *${name}*]
}
foreach name {u_weight0 u_weight1 u_weight2 u_weight3} {
  dict set memory $name [find_memory $weight_master *${name}*]
}

set line_master_db [[dict get $memory u_lb_image] getMaster]
set weight_master_db [[dict get $memory u_weight0] getMaster]
set column_width [expr {[$line_master_db getWidth] / double($dbu)}]
set line_height [expr {[$line_master_db getHeight] / double($dbu)}]
set weight_height [expr {[$weight_master_db getHeight] / double($dbu)}]

# Places in core coordinates
# R0 has the pins at the bottom edge, MX at the top. Every pin edge faces a channel of at least
# pin_channel; the weight memories stand back to back in pairs. x snaps to the sites, y to the
# manufacturing grid.
proc place_memory {name x y orient} {
  global memory core_x core_y site_width
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {round($y * 200) / 200.0}]
  place_macro -macro_name [[dict get $memory $name] getName] -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient
}

set pin_channel 150
set column_gap 100
set east_x [expr {$column_width + $column_gap}]
# The top memories stand one grid step below the core's top edge, so that a reader that adds their
# height to their origin in floating point still finds them inside the core.
set top_y [expr {$core_height - $line_height - 0.005}]

# West column
place_memory u_lb_image 0 $top_y R0
place_memory u_lb_hidden2 0 0 MX
place_memory u_lb_hidden1 0 [expr {$line_height + $pin_channel}] MX

# East column
place_memory u_state_delay $east_x $top_y R0
set weight_top_y [expr {$top_y - $pin_channel - $weight_height}]
place_memory u_weight0 $east_x $weight_top_y MX
place_memory u_weight1 $east_x [expr {$weight_top_y - $weight_height}] R0
place_memory u_diff_lines $east_x 0 MX
set weight_bottom_y [expr {$line_height + $pin_channel}]
place_memory u_weight3 $east_x $weight_bottom_y R0
place_memory u_weight2 $east_x [expr {$weight_bottom_y + $weight_height}] MX

# The channels that take the rest of the height, C1 in the west column and the MAC channel C3
set west_channel [expr {$top_y - 2 * $line_height - $pin_channel}]
set mac_channel [expr {$weight_top_y - $weight_height - $weight_bottom_y - 2 * $weight_height}]
utl::report [format "Channels: C1 %.1f um, C3 %.1f um, others %.1f um" $west_channel $mac_channel $pin_channel]
if {min($west_channel, $mac_channel) < $pin_channel} {
  error "the core is too low for channels of $pin_channel um"
}

dict for {name inst} $memory {
  $inst setPlacementStatus FIRM
}

# Halos: no rows within 40 um of a memory
set halo 40
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-out square in the south-east corner of the core, a fifth of the core's shorter side
# No rows, no cells, no routing and no supply wires on any layer inside it. The rows stop
# rail_clearance short of it, so that their Metal1 rails stay whole.
set keepout_side [expr {min($core_width, $core_height) / 5.0}]
set rail_clearance 0.5
set keepout_x0 [expr {$core_x + floor(($core_width - $keepout_side) / $site_width) * $site_width}]
set keepout_y1 [expr {$core_y + ceil($keepout_side / $row_height) * $row_height - $rail_clearance}]
set keepout [list $keepout_x0 $core_y [expr {$core_x + $core_width}] $keepout_y1]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
set rows_end [expr {round(($keepout_x0 - $site_width) * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout_dbu 3] || [$box xMax] <= $rows_end} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($rows_end - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}
