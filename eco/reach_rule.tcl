# Reach rule of the metal-only steppings, sourced by a change script after it has found its free spares
# Every cell keeps eight spare gates and one spare flop within 100 um, centre to centre, and every
# spare tie cell keeps a load. take_spare skips a spare that would break either. Spares that an
# earlier stepping uses count as cells, and each spare that take_spare hands out is taken off the
# counts of the cells around it.
set reach_um 100.0
set dbu [$block getDbUnitsPerMicron]
proc point_um {inst} {
  lassign [centre_of $inst] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc bins_around {x y} {
  set column [expr {int(floor($x / $::reach_um))}]
  set row [expr {int(floor($y / $::reach_um))}]
  set keys {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      lappend keys [expr {$column + $dx}],[expr {$row + $dy}]
    }
  }
  return $keys
}
proc bin_of {x y} {
  return [expr {int(floor($x / $::reach_um))}],[expr {int(floor($y / $::reach_um))}]
}

set spare_bins [dict create]
set cell_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [regexp {^(sg13g2_(fill|decap|antennanp|Filler|Corner)|bondpad)} [$master getName]]} {
    continue
  }
  lassign [point_um $inst] x y
  if {[spare_free $inst]} {
    dict lappend spare_bins [bin_of $x $y] [list [expr {[$master isSequential] ? "flop" : "gate"}] $x $y]
  } elseif {![string match spare_* [$inst getName]] || ![string match sg13g2_tie* [$master getName]]} {
    dict lappend cell_bins [bin_of $x $y] [list [$inst getName] $x $y]
  }
}
array set gates_near {}
array set flops_near {}
dict for {key cells} $cell_bins {
  lassign [split $key ,] column row
  set nearby {}
  foreach around [bins_around [expr {($column + 0.5) * $reach_um}] [expr {($row + 0.5) * $reach_um}]] {
    if {[dict exists $spare_bins $around]} {
      lappend nearby {*}[dict get $spare_bins $around]
    }
  }
  foreach cell $cells {
    lassign $cell name x y
    set gates_near($name) 0
    set flops_near($name) 0
    foreach spare $nearby {
      lassign $spare kind spare_x spare_y
      if {hypot($spare_x - $x, $spare_y - $y) <= $reach_um} {
        incr ${kind}s_near($name)
      }
    }
  }
}

proc cells_in_reach {inst} {
  lassign [point_um $inst] x y
  set found {}
  foreach key [bins_around $x $y] {
    if {![dict exists $::cell_bins $key]} {
      continue
    }
    foreach cell [dict get $::cell_bins $key] {
      lassign $cell name cell_x cell_y
      if {hypot($cell_x - $x, $cell_y - $y) <= $::reach_um} {
        lappend found $name
      }
    }
  }
  return $found
}
proc spare_allowed {inst} {
  set flop [[$inst getMaster] isSequential]
  foreach name [cells_in_reach $inst] {
    if {$flop ? $::flops_near($name) <= 1 : $::gates_near($name) <= 8} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || ![tie_net $net]} {
      continue
    }
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        incr others
      }
    }
    if {$others == 0} {
      return 0
    }
  }
  return 1
}
proc spare_taken {inst} {
  set counts [expr {[[$inst getMaster] isSequential] ? "::flops_near" : "::gates_near"}]
  foreach name [cells_in_reach $inst] {
    incr ${counts}($name) -1
  }
}

