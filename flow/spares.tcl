# Spare cell clusters for metal-only changes, placed after global placement and stitched with the chains

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

# Cluster contents
# Every gate input goes to a tie cell, at most eight pins a tie because of the kit's fanout limit.
# The flop keeps D low and RESET_B high, so that it shifts in test mode and holds 0 in operation.
set spare_gates {
  nand2_0 sg13g2_nand2_1 {A low_0 B low_0}
  nand2_1 sg13g2_nand2_1 {A low_0 B low_0}
  nor2_0 sg13g2_nor2_1 {A low_0 B low_0}
  nor2_1 sg13g2_nor2_1 {A low_0 B low_0}
  inv sg13g2_inv_1 {A low_1}
  mux2 sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}
  a21oi sg13g2_a21oi_1 {A1 low_1 A2 low_1 B1 low_1}
  xor2 sg13g2_xor2_1 {A high B high}
}
set spare_ties {low_0 sg13g2_tielo L_LO low_1 sg13g2_tielo L_LO high sg13g2_tiehi L_HI}
set spare_flop_master sg13g2_sdfrbp_1

# The blend index stage gets a group of extra mux2 beside it for the index change of the A1 stepping
set index_stage_pattern {^u_datapath\.u_motion\.(sum|centre_ge8|centre_low|index)\\?[[$]}
set index_gates {
  mux2_0 sg13g2_mux2_1 {A0 low_0 A1 low_0 S low_0}
  mux2_1 sg13g2_mux2_1 {A0 low_0 A1 low_0 S low_0}
  mux2_2 sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}
  mux2_3 sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}
  mux2_4 sg13g2_mux2_1 {A0 low_2 A1 low_2 S low_2}
  mux2_5 sg13g2_mux2_1 {A0 low_2 A1 low_2 S low_2}
}
set index_ties {low_0 sg13g2_tielo L_LO low_1 sg13g2_tielo L_LO low_2 sg13g2_tielo L_LO}

# Grid pitches in um, and the share of instances that must be spare gates and flops
# The clusters are planned within 80 um of every cell, which leaves 20 um of the 100 um rule for
# the spread of a cluster and for legalization.
set spare_pitch 140.0
set spare_east_pitch 72.0
set spare_reach 80.0
set spare_share 0.021

# Rows as spans per row index, in dbu
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Nearest point on a row within a square of half side `limit`, or an empty list
# A site keeps up to half a cluster line (12 um) from the ends of its row.
proc spare_snap {x y limit} {
  global row_spans row_height
  set best {}
  set best_distance inf
  set first [expr {int(floor(($y - $limit) / double($row_height)))}]
  set last [expr {int(floor(($y + $limit) / double($row_height)))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $row_spans $index]} {
      continue
    }
    set row_y [expr {$index * $row_height}]
    foreach span [dict get $row_spans $index] {
      lassign $span x0 x1
      set margin [expr {min(12000, ($x1 - $x0) / 2)}]
      set snapped_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
      if {abs($snapped_x - $x) > $limit} {
        continue
      }
      set distance [expr {hypot($snapped_x - $x, $row_y + $row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $snapped_x $row_y]
      }
    }
  }
  return $best
}

# Memories, the east strip and the row area
set core [$spare_block getCoreArea]
set east_edge [$core xMin]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set instance_count [llength [$spare_block getInsts]]

# Points on every third row, 10 um apart, stand for the row area that the clusters must cover
set row_points {}
dict for {index spans} $row_spans {
  if {$index % 3} {
    continue
  }
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + 5000}]} {$x < $x1} {incr x 10000} {
      lappend row_points [list $x [expr {($index + 0.5) * $row_height}]]
    }
  }
}

# Blend index stage
set index_flops {}
foreach inst [$spare_block getInsts] {
  if {[regexp $index_stage_pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend index_flops $inst
  }
}
if {[llength $index_flops] < 5} {
  error "spares: found [llength $index_flops] registers of the blend index stage, expected its sum, centre and index bits"
}
set index_x 0
set index_y 0
foreach inst $index_flops {
  lassign [$inst getLocation] x y
  set index_x [expr {$index_x + $x}]
  set index_y [expr {$index_y + $y}]
}
set index_x [expr {$index_x / [llength $index_flops]}]
set index_y [expr {$index_y / [llength $index_flops]}]
# A stepping's cells hook may widen the search (spare_index_reach_um); A0 looks within 50 um.
set index_reach [expr {[info exists ::spare_index_reach_um] ? $::spare_index_reach_um : 50}]
set index_site [spare_snap $index_x $index_y [expr {round($index_reach * $spare_dbu)}]]
if {$index_site == {}} {
  error "spares: no row within $index_reach um of the blend index stage"
}

# Cluster sites on two grids, the east strip at its own pitch
# A grid point that falls in a halo or on a memory moves to the nearest row within half a pitch.
proc spare_grid {x0 x1 y0 y1 pitch} {
  set sites {}
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($rows)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * $step_x)}]
      set y [expr {round($y0 + ($row + 0.5) * $step_y)}]
      set site [spare_snap $x $y [expr {round(min($step_x, $step_y) / 2)}]]
      if {$site != {}} {
        lappend sites $site
      }
    }
  }
  return $sites
}

# Row points out of reach of every site
proc spare_uncovered {sites points reach} {
  global row_height
  set bins [dict create]
  foreach site $sites {
    dict lappend bins [expr {int([lindex $site 0] / $reach)}],[expr {int([lindex $site 1] / $reach)}] $site
  }
  set left {}
  foreach point $points {
    lassign $point x y
    set bin_x [expr {int($x / $reach)}]
    set bin_y [expr {int($y / $reach)}]
    set covered 0
    foreach key [list $bin_x,$bin_y [expr {$bin_x - 1}],$bin_y [expr {$bin_x + 1}],$bin_y \
        $bin_x,[expr {$bin_y - 1}] $bin_x,[expr {$bin_y + 1}] [expr {$bin_x - 1}],[expr {$bin_y - 1}] \
        [expr {$bin_x + 1}],[expr {$bin_y - 1}] [expr {$bin_x - 1}],[expr {$bin_y + 1}] \
        [expr {$bin_x + 1}],[expr {$bin_y + 1}]] {
      if {[dict exists $bins $key]} {
        foreach site [dict get $bins $key] {
          if {hypot([lindex $site 0] - $x, [lindex $site 1] + $row_height / 2 - $y) <= $reach} {
            set covered 1
            break
          }
        }
      }
      if {$covered} {
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

# Grids first, then sites for what they leave out
# Each added site goes to the uncovered point whose site covers most of the others.
proc spare_plan {pitch east_pitch} {
  global core east_edge spare_dbu spare_reach row_points
  set main [spare_grid [$core xMin] $east_edge [$core yMin] [$core yMax] [expr {$pitch * $spare_dbu}]]
  set east [spare_grid $east_edge [$core xMax] [$core yMin] [$core yMax] [expr {$east_pitch * $spare_dbu}]]
  set reach [expr {$spare_reach * $spare_dbu}]
  set left [spare_uncovered [concat $main $east] $row_points $reach]
  set extra {}
  while {[llength $left] > 0} {
    set best {}
    set best_left $left
    set stride [expr {max(1, [llength $left] / 200)}]
    for {set index 0} {$index < [llength $left]} {incr index $stride} {
      lassign [lindex $left $index] x y
      set site [spare_snap $x $y $reach]
      if {$site == {}} {
        continue
      }
      set rest [spare_uncovered [list $site] $left $reach]
      if {$best == {} || [llength $rest] < [llength $best_left]} {
        set best $site
        set best_left $rest
      }
    }
    if {$best == {}} {
      error "spares: [llength $left] row points are out of reach of any site"
    }
    lappend extra $best
    set left $best_left
  }
  return [list $main $east $extra]
}

# Pitches shrink until the spare gates and flops reach their share of the final instance count
set cluster_gates [expr {[llength $spare_gates] / 3}]
set index_count [expr {[llength $index_gates] / 3}]
set cluster_size [expr {$cluster_gates + 1 + [llength $spare_ties] / 3}]
while 1 {
  lassign [spare_plan $spare_pitch $spare_east_pitch] main_sites east_sites extra_sites
  set clusters [expr {[llength $main_sites] + [llength $east_sites] + [llength $extra_sites]}]
  set spare_count [expr {$clusters * ($cluster_gates + 1) + $index_count}]
  set final_count [expr {$instance_count + $clusters * $cluster_size + $index_count + [llength $index_ties] / 3}]
  if {$spare_count >= $spare_share * $final_count} {
    break
  }
  set spare_pitch [expr {$spare_pitch * 0.95}]
  set spare_east_pitch [expr {$spare_east_pitch * 0.95}]
}
utl::report [format "Spares: %d clusters (%d on the %.0f um grid, %d on the east strip's %.0f um grid, %d filling gaps)" \
  $clusters [llength $main_sites] $spare_pitch [llength $east_sites] $spare_east_pitch [llength $extra_sites]]

# Clock source of a flop: the pad behind buffers and inverters, with the inversion, or gated
# The plain clk leaves are those reached from the clk pad without a clock gate or a test mux.
set clock_cache [dict create]
proc spare_clock_of {net} {
  global clock_cache
  if {[dict exists $clock_cache [$net getId]]} {
    return [dict get $clock_cache [$net getId]]
  }
  set inverted 0
  set start $net
  set result gated
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set result [list [$inst getName] $inverted]
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net == "NULL"} {
      break
    }
  }
  dict set clock_cache [$start getId] $result
  return $result
}

# The pad of the clk port
set clock_bterm [$spare_block findBTerm clk]
if {$clock_bterm == "NULL"} {
  error "spares: the design has no clk port"
}
set clock_pad {}
foreach iterm [[$clock_bterm getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set clock_pad [[$iterm getInst] getName]
  }
}

# Flops on a plain clk leaf, whose clock and enable the spare flops share
set clock_flops {}
foreach inst [$spare_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock != "NULL" && [spare_clock_of $clock] == [list $clock_pad 0]} {
    lassign [$inst getLocation] x y
    lappend clock_flops [list $x $y $inst]
  }
}
if {[llength $clock_flops] == 0} {
  error "spares: no scan flop on a plain clk leaf"
}

# Instances
proc spare_net {name} {
  global spare_block
  set net [odb::dbNet_create $spare_block $name]
  if {$net == "NULL"} {
    error "spares: net $name exists already"
  }
  return $net
}

proc spare_inst {name master x y orient} {
  global spare_block spare_db
  set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "spares: cannot create $name of $master"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Span of a row that holds x, or an empty list
proc spare_span {index x} {
  global row_spans
  if {[dict exists $row_spans $index]} {
    foreach span [dict get $row_spans $index] {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        return $span
      }
    }
  }
  return {}
}

# Cells of one group in lines of at most 24 um centred on the site, on the rows above and below it
proc spare_group {prefix site gates ties {with_flop 0}} {
  global spare_block spare_db row_height spare_flop_master
  lassign $site x y
  set cells {}
  set nets [dict create]
  foreach {tie master pin} $ties {
    dict set nets $tie [spare_net ${prefix}_$tie]
    lappend cells [list ${prefix}_tie_$tie $master [list $pin $tie] 1]
  }
  foreach {gate master pins} $gates {
    lappend cells [list ${prefix}_$gate $master $pins 1]
  }
  if {$with_flop} {
    lappend cells [list ${prefix}_flop $spare_flop_master {D low_1 RESET_B high} 0]
  }

  set base [expr {$y / $row_height}]
  set line_rows {}
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    if {[spare_span [expr {$base + $offset}] $x] != {}} {
      lappend line_rows [expr {$base + $offset}]
    }
  }
  set made {}
  set pending $cells
  foreach index $line_rows {
    if {$pending == {}} {
      break
    }
    lassign [spare_span $index $x] x0 x1 orient
    set limit [expr {min(24000, $x1 - $x0)}]
    set line {}
    set line_width 0
    while {$pending != {}} {
      set width [[$spare_db findMaster [lindex $pending 0 1]] getWidth]
      if {$line != {} && $line_width + $width > $limit} {
        break
      }
      lappend line [lindex $pending 0]
      incr line_width $width
      set pending [lrange $pending 1 end]
    }
    set cursor [expr {min(max($x - $line_width / 2, $x0), $x1 - $line_width)}]
    set cursor [expr {$cursor - ($cursor - $x0) % 480}]
    foreach cell $line {
      lassign $cell name master pins keep
      set inst [spare_inst $name $master $cursor [expr {$index * $row_height}] $orient]
      incr cursor [[$inst getMaster] getWidth]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if {$keep} {
        $inst setDoNotTouch 1
      }
      lappend made $inst
    }
  }
  if {$pending != {}} {
    error "spares: no room for $prefix at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }

  # A group inside a placement region joins the region's group, or legalization pushes it out
  foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        foreach inst $made {
          $group addInst $inst
        }
      }
    }
  }
  return $made
}

# Nearest entry of a flop list to a point
proc spare_nearest {flops x y} {
  set best {}
  set best_distance inf
  foreach entry $flops {
    lassign $entry flop_x flop_y inst
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# Clock, enable and output net of a spare flop
# The scan input stays open: the chains are stitched after the spares, so that each spare flop joins
# the chain that passes it and every chain gets its share.
proc spare_clock {flop} {
  global clock_flops
  lassign [$flop getLocation] x y
  set leaf [spare_nearest $clock_flops $x $y]
  [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
  [$flop findITerm SCE] connect [[$leaf findITerm SCE] getNet]
  [$flop findITerm Q] connect [spare_net [$flop getName]_q]
  lassign [$leaf getLocation] leaf_x leaf_y
  return [list $leaf [expr {hypot($leaf_x - $x, $leaf_y - $y)}]]
}

set spare_report [open $results/spares.rpt w]
puts $spare_report [format "%-16s %-6s %9s %9s  %s" cluster kind x_um y_um "clock as"]
set cluster_index 0
foreach {kind sites} [list grid $main_sites east $east_sites gap $extra_sites] {
  foreach site $sites {
    set prefix spare_$cluster_index
    set cells [spare_group $prefix $site $spare_gates $spare_ties 1]
    lassign [spare_clock [lindex $cells end]] leaf distance
    puts $spare_report [format "%-16s %-6s %9.1f %9.1f  %s (%.1f um)" $prefix $kind \
      [expr {[lindex $site 0] / double($spare_dbu)}] [expr {[lindex $site 1] / double($spare_dbu)}] \
      [$leaf getName] [expr {$distance / $spare_dbu}]]
    incr cluster_index
  }
}
spare_group spare_index $index_site $index_gates $index_ties
puts $spare_report [format "%-16s %-6s %9.1f %9.1f" spare_index index \
  [expr {[lindex $index_site 0] / double($spare_dbu)}] [expr {[lindex $index_site 1] / double($spare_dbu)}]]
close $spare_report

# Supplies of the new cells
global_connect
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] == "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

set total [llength [$spare_block getInsts]]
utl::report [format "Spares: %d gates and %d flops, %.2f%% of %d instances; %d mux2 by the blend index stage" \
  [expr {$clusters * $cluster_gates + $index_count}] $clusters [expr {100.0 * $spare_count / $total}] $total $index_count]
