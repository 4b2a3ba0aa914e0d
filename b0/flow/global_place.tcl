# B0 after global placement: clock gates moved to their groups, and spare gates added where few reach
# Sourced by the global placement stage after the spares and the scan chains, before legalization.

set b0_block [ord::get_db_block]
set b0_dbu [$b0_block getDbUnitsPerMicron]

# Clock gates at the centre of their flops
# A0 leaves a gate where the placer puts it, near its enable logic. B0 has a gate for every datapath
# group, and a gate at the centroid of its flops keeps its subtree local and short.
set moved 0
set farthest 0.0
foreach inst [$b0_block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output == "NULL"} {
    error "clock gate [$inst getName] drives no net"
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set master [$inst getMaster]
  set new_x [expr {round($x / $count - [$master getWidth] / 2.0)}]
  set new_y [expr {round($y / $count - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set farthest [expr {max($farthest, hypot($new_x - $old_x, $new_y - $old_y) / $b0_dbu)}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::report [format "B0 clock gates: %d moved to the centroid of their flops, the farthest by %.1f um" $moved $farthest]

# Spare gates within reach of every cell
# A0's clusters leave some cells with exactly eight spare gates within 100 um, so a change there
# could take every one of them. B0 wants nine. Cells that have fewer than nine within a planning
# reach of 85 um get pairs of spare gates, each pair where it serves the most such cells; the 15 um
# left of the rule cover legalization and the cells that repair and the tree add later. Cells that
# global placement left off the rows (in a halo or on a memory) are counted where they are legalized.
set wanted_gates 9
set plan_reach [expr {85.0 * $b0_dbu}]
set extra_gates {
  nand2 sg13g2_nand2_1 {A low B low}
  nor2 sg13g2_nor2_1 {A low B low}
}
set extra_ties {low sg13g2_tielo L_LO}

proc b0_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc b0_bin {point} {
  global plan_reach
  return [expr {int(floor([lindex $point 0] / $plan_reach))}],[expr {int(floor([lindex $point 1] / $plan_reach))}]
}

proc b0_near {bins point} {
  global plan_reach
  lassign [split [b0_bin $point] ,] bin_x bin_y
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach other [dict get $bins $key] {
        if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) <= $plan_reach} {
          incr count
        }
      }
    }
  }
  return $count
}

set gate_bins [dict create]
set cells {}
foreach inst [$b0_block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$type != "CORE" && ![string match CORE_* $type]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {![regexp {^sg13g2_(tielo|tiehi|sdfrbp_1)$} $master]} {
      set centre [b0_centre $inst]
      dict lappend gate_bins [b0_bin $centre] $centre
    }
  } elseif {![regexp {^sg13g2_(fill|decap|antennanp)} $master]} {
    set centre [b0_centre $inst]
    if {[spare_span [expr {int([lindex $centre 1] / $row_height)}] [lindex $centre 0]] != {}} {
      lappend cells $centre
    }
  }
}

# Row points on a 20 um grid count as well, so that the tree and repair buffers that later stages
# add (the clk tree's root buffers by the north pad, say) find nine gates in reach too.
set grid_step [expr {20.0 * $b0_dbu}]
set core [$b0_block getCoreArea]
for {set y [expr {[$core yMin] + $grid_step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $grid_step}]} {
  for {set x [expr {[$core xMin] + $grid_step / 2}]} {$x < [$core xMax]} {set x [expr {$x + $grid_step}]} {
    if {[spare_span [expr {int($y / $row_height)}] $x] != {}} {
      lappend cells [list $x $y]
    }
  }
}

set short {}
set fewest inf
foreach cell $cells {
  set near [b0_near $gate_bins $cell]
  set fewest [expr {min($fewest, $near)}]
  if {$near < $wanted_gates} {
    lappend short [list {*}$cell $near]
  }
}
utl::report [format "B0 spares: %d of %d cells and row points have fewer than %d spare gates within %.0f um (fewest %s)" \
  [llength $short] [llength $cells] $wanted_gates [expr {$plan_reach / $b0_dbu}] $fewest]

# Greedy cover: each pair goes to the row site near a short cell that serves most short cells
set pairs 0
set gates_per_pair [expr {[llength $extra_gates] / 3}]
while {$short != {}} {
  set best {}
  set best_gain 0
  set stride [expr {max(1, [llength $short] / 150)}]
  for {set index 0} {$index < [llength $short]} {incr index $stride} {
    lassign [lindex $short $index] x y
    set site [spare_snap [expr {round($x)}] [expr {round($y)}] [expr {round($plan_reach)}]]
    if {$site == {}} {
      continue
    }
    set centre [list [lindex $site 0] [expr {[lindex $site 1] + $row_height / 2.0}]]
    set gain 0
    foreach entry $short {
      if {hypot([lindex $entry 0] - [lindex $centre 0], [lindex $entry 1] - [lindex $centre 1]) <= $plan_reach} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $site
      set best_gain $gain
    }
  }
  if {$best == {}} {
    error "B0 spares: [llength $short] cells are short of spare gates and no row site near them is free"
  }
  spare_group spare_extra_$pairs $best $extra_gates $extra_ties
  incr pairs
  set centre [list [lindex $best 0] [expr {[lindex $best 1] + $row_height / 2.0}]]
  set left {}
  foreach entry $short {
    lassign $entry x y near
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $plan_reach} {
      incr near $gates_per_pair
    }
    if {$near < $wanted_gates} {
      lappend left [list $x $y $near]
    }
  }
  set short $left
}
global_connect
utl::report [format "B0 spares: %d pairs of spare gates added (%d gates)" $pairs [expr {$pairs * $gates_per_pair}]]

# Spare flops beside their nearest flop in the chains
# The chains are stitched before the incremental placement, which then moves the functional flops,
# the gated groups most, toward their gates, while the spares stay put. In B0 that left spare flops
# more than 100 um from both chain neighbours, on chains that held none of the flops nearest to
# them, which the spare check refuses. Each spare flop that does not end a chain is therefore taken
# out of its chain and put back behind the functional flop nearest to it. A flop whose scan output
# does not go straight to a scan input (a buffered hop or a chain end) takes no spare. The cells are
# legalized first, because legalization moves flops that the placer left in a memory's halo by up
# to 200 um.
detailed_placement

proc b0_scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net == "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "SCD"} {
      return $iterm
    }
  }
  return {}
}

set spare_flops {}
set functional {}
foreach inst [$b0_block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_*_flop [$inst getName]]} {
    if {[b0_scan_successor $inst] != {}} {
      lappend spare_flops $inst
    }
  } else {
    lappend functional $inst
  }
}

# Out of the chains: the spare's successors move to the spare's scan input net
foreach spare $spare_flops {
  set input [[$spare findITerm SCD] getNet]
  set output [[$spare findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$spare findITerm SCD] disconnect
  [$spare findITerm Q] disconnect
  odb::dbNet_destroy $output
}

# Back in, behind the nearest functional flop with a plain scan hop
# Falling-edge flops head the chains, and a rising-edge spare between two of them would take the
# same bit as the flop after it, so no spare goes behind one.
set anchors {}
foreach flop $functional {
  set next [b0_scan_successor $flop]
  if {$next != {} && ![inverted_clock $flop] && ![inverted_clock [$next getInst]]} {
    lassign [$flop getLocation] x y
    lappend anchors [list $x $y $flop]
  }
}
set farthest 0.0
foreach spare $spare_flops {
  lassign [$spare getLocation] spare_x spare_y
  set best [spare_nearest $anchors $spare_x $spare_y]
  lassign [$best getLocation] x y
  set farthest [expr {max($farthest, hypot($x - $spare_x, $y - $spare_y) / $b0_dbu)}]
  set next [b0_scan_successor $best]
  set hop [odb::dbNet_create $b0_block [$spare getName]_scan]
  $next disconnect
  $next connect $hop
  [$spare findITerm Q] connect $hop
  [$spare findITerm SCD] connect [[$best findITerm Q] getNet]
}
utl::report [format "B0 spare flops: %d put behind their nearest functional flop, the farthest %.1f um away" \
  [llength $spare_flops] $farthest]
