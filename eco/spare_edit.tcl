# Spare cell edits shared by the change scripts of the metal-only steppings
# A script calls start_change with the prefix of the nets it creates, and sets signals and touched
# (dicts of nets) and spares (free spare cells by master) before it calls the rest. A script may define spare_allowed
# and spare_taken to screen the spares that take_spare chooses from.

# Start of a change: the routed database with its clocks, and the global routes as the route stage
# left them, so that only what changes is routed again
proc start_change {prefix} {
  set ::eco_prefix $prefix
  set ::block [ord::get_db_block]
  propagate_clocks
  routing_layer_settings
  global_route -start_incremental
}

# The one net among matches of nets_of_function in the wanted polarity
proc only_net {description matches inverted} {
  set found {}
  foreach match $matches {
    if {[lindex $match 1] == $inverted} {
      lappend found [lindex $match 0]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] nets carry $description: [lmap net $found {$net getName}]"
  }
  utl::report "ECO: $description is [[lindex $found 0] getName]"
  return [lindex $found 0]
}

# Signals of the changes: an existing pin's net, made on an unused output pin where needed
proc net_of {inst pin} {
  global block touched
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block ${::eco_prefix}_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin]
    $iterm connect $net
  }
  dict set touched [$net getName] $net
  return $net
}
proc define {signal inst pin} {
  global signals
  dict set signals $signal [net_of $inst $pin]
}

# Spare cells
# A spare is a cell whose inputs all sit on tie cells' nets and whose output drives nothing. A spare
# flop's clock and scan pins stay on its tree and chain.
proc tie_net {net} {
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc spare_free {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SCD SCE Q}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] != "NULL"} {
        return 0
      }
    } elseif {[tie_net [$iterm getNet]]} {
      incr inputs
    } else {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

# Clock root of a pin: the first net up its tree that no buffer or inverter drives
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == {}} {
      break
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getType] ne "CORE"} {
      break
    }
    set function [lindex [pin_function [[$cell getMaster] getName] [[$driver getMTerm] getName]] 1]
    if {$function ni {{$value(A)} {~$value(A)} {~($value(A))}}} {
      break
    }
    set net [pin_net $cell A]
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_spare {master points} {
  global spares
  if {![dict exists $spares $master] || [llength [dict get $spares $master]] == 0} {
    error "eco: no free spare $master is left"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best {}
  set best_distance inf
  set screened [expr {[info procs spare_allowed] ne ""}]
  foreach inst [dict get $spares $master] {
    if {$screened && ![spare_allowed $inst]} {
      continue
    }
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == {}} {
    error "eco: every free spare $master is screened out"
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  if {$screened} {
    spare_taken $best
  }
  return $best
}

# Where a signal comes from: its driver's place
proc signal_point {signal} {
  global signals
  set driver [net_driver [dict get $signals $signal]]
  if {$driver == {}} {
    error "eco: signal $signal has no driver"
  }
  return [centre_of [$driver getInst]]
}

# Cut the tie from a spare's input and put the pin on its signal
# Spares and their tie nets are dont_touch. The mark comes off for the edit and goes back after it.
set used {}
set held [dict create]
proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set held $object 1
  }
}
proc rewire {iterm net} {
  global touched
  release [$iterm getInst]
  release $net
  set old [$iterm getNet]
  if {$old != "NULL"} {
    release $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# A gate that drives a register goes beside it, any other one near its inputs, so that the long
# wires start at the stronger flop outputs and end at the last gate.
proc place_gates {gates sinks} {
  global block signals used
  set gate_insts [dict create]
  foreach {change name master inputs} $gates {
    set points {}
    foreach {output register pin} $sinks {
      if {$output eq $name} {
        lappend points [centre_of [register $register]]
      }
    }
    if {$points == {}} {
      foreach {pin signal} $inputs {
        if {[dict exists $signals $signal]} {
          lappend points [signal_point $signal]
        }
      }
    }
    set inst [take_spare $master $points]
    set output [expr {[string match sg13g2_mux2* $master] || [string match sg13g2_xor2* $master] ? "X" : "Y"}]
    dict set signals $name [odb::dbNet_create $block ${::eco_prefix}_$name]
    rewire [$inst findITerm $output] [dict get $signals $name]
    dict set gate_insts $name $inst
    lappend used [list $change $name $inst]
  }
  return $gate_insts
}

# A net at the kit's fanout limit passes the new load to the nearest net of its buffer tree that
# has room, since every copy there carries the same signal.
set fanout_limit 8
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc buffer_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver == {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [pin_net $inst X]
        if {$output != "NULL" && [lsearch -exact $tree $output] < 0} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}
proc roomy {net inst} {
  global fanout_limit
  if {[loads $net] < $fanout_limit} {
    return $net
  }
  lassign [centre_of $inst] x y
  set best {}
  set best_distance inf
  foreach candidate [buffer_tree $net] {
    set driver [net_driver $candidate]
    if {[loads $candidate] >= $fanout_limit || $driver == {}} {
      continue
    }
    lassign [centre_of [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best == {}} {
    error "eco: [$net getName] and its buffer tree are all at the fanout limit"
  }
  utl::report "ECO: [$inst getName] reads [$best getName] in place of [$net getName], which is at the fanout limit"
  return $best
}

proc connect_gates {gates gate_insts sinks} {
  global signals
  foreach {change name master inputs} $gates {
    set inst [dict get $gate_insts $name]
    foreach {pin signal} $inputs {
      if {![dict exists $signals $signal]} {
        error "eco: gate $name reads $signal, which nothing drives"
      }
      rewire [$inst findITerm $pin] [roomy [dict get $signals $signal] $inst]
    }
  }
  foreach {signal register pin} $sinks {
    rewire [[register $register] findITerm $pin] [dict get $signals $signal]
  }
}

# Wires of every touched net go, the router draws them again, and the results go out
proc route_and_write {} {
  global block held touched used results design
  dict for {object flag} $held {
    $object setDoNotTouch 1
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [llength $used] spare cells used, [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt
  lassign [detailed_route_counted] router_violations antenna_nets

  # Spares used, one line each, for the gate count report
  set listing [open $results/spares_used.tsv w]
  puts $listing "change\tsignal\tinstance\tmaster\tx_um\ty_um"
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $used {
    lassign $entry change name inst
    lassign [$inst getOrigin] x y
    puts $listing [join [list $change $name [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
  }
  close $listing

  # Nets that the change touched, for the metal XOR
  set listing [open $results/touched_nets.txt w]
  puts $listing [join [lsort [dict keys $touched]] \n]
  close $listing

  # The database and DEF go out before extraction, which drops the router's patches. The filler
  # cells stay where the route stage put them, and metal fill comes with the GDS.
  write_db $results/$design.odb
  write_def $results/$design.def
  write_verilog -remove_cells {bondpad_70x70} $results/$design.v

  # Slow-corner parasitics, extracted as the route stage and sign-off extract them
  write_corner_spef slow $results/$design.spef

  if {$router_violations > 0 || $antenna_nets > 0} {
    error "$router_violations router violations and $antenna_nets antenna violations are left"
  }
}
