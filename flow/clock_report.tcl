# Clock groups, and the report of every clock tree: insertion, skew, fanout and the shared parents

# Flop behind a net, through buffers, inverters and delay cells, or NULL
proc flop_behind {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Flops that capture a memory's read data, through buffers and inverters
proc capture_flops {macro} {
  set flops {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {$nets != {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] == "D"} {
        lappend flops $inst
      }
    }
  }
  return [lsort -unique $flops]
}

# Sink that a flop's clock pin hangs under: the clock input of the nearest clock gate above it, or
# the pin itself on a free-running branch. A band behind a gate shares its parent through the gate.
proc clock_sink_of {iterm} {
  foreach cell [clock_ancestors $iterm] {
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
      return [$cell findITerm CLK]
    }
  }
  return $iterm
}

# Flop that drives an output port through its pad
proc port_flop {port} {
  set flop [flop_behind [pad_core_net $port c2p]]
  if {$flop == "NULL"} {
    error "no flop launches $port"
  }
  return $flop
}

# Groups that share one parent buffer: each memory with its capture band, and the out_clk divider with
# the output port's launch flops. Each group is a dict of sink pins (odb) by name.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set flops [capture_flops $inst]
    if {$flops == {}} {
      error "memory [$inst getName] has no capture flops"
    }
    set name [regsub {\.u_(sram|macro)$} [regsub {\.u_macro$} [$inst getName] {}] {}]
    set pins [list [$inst findITerm A_CLK]]
    foreach flop $flops {
      set sink [clock_sink_of [$flop findITerm CLK]]
      if {[lsearch -exact $pins $sink] < 0} {
        lappend pins $sink
      }
    }
    dict set groups $name $pins
  }
  set ports [list out_clk out_valid out_frame]
  for {set bit 0} {$bit < 13} {incr bit} {
    lappend ports "out_data\[$bit\]"
  }
  set flops [lsort -unique [lmap port $ports {port_flop $port}]]
  dict set groups out_port [lmap flop $flops {$flop findITerm CLK}]
  return $groups
}

# Clock inputs of a cell of the clock network
proc clock_inputs {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_slgcp* {return CLK}
    sg13g2_mux2* {return {A0 A1}}
    default {return A}
  }
}

# Cells of the clock network above a pin, from the pin's driver up to a pad or register
proc clock_ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|dlygate)} $master]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm [lindex [clock_inputs $inst] end]] getNet]
  }
  return $chain
}

# Minimum and maximum of the numbers on the lines of a report that start with a word
proc report_range {text word} {
  set values {}
  foreach line [split $text \n] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)?\\s*$word\\M" $line -> first second]} {
      lappend values $first
      if {$second != ""} {
        lappend values $second
      }
    } elseif {[regexp "^\\s*(-?\[0-9.\]+)\\s+$word\\M" $line -> first]} {
      lappend values $first
    }
  }
  if {$values == {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Insertion and skew of each clock in each scene, fanout of the clock nets, and the groups' parents
# A clock whose report can't be read stops the stage, as does a clock net over the fanout limit or a
# group that does not hang under one buffer.
proc report_clock_trees {file} {
  global modes
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-14s %-10s %9s %9s %9s" scene clock "min (ns)" "max (ns)" "skew (ns)"]
  set faults 0
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set mode [regsub {_[a-z]+$} $scene {}]
    set_mode $mode
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      if {[get_property [get_clocks $clock] is_generated]} {
        continue
      }
      utl::teeStringBegin
      report_clock_latency -clock $clock -scenes $scene -digits 3
      set latency [utl::teeStringEnd]
      utl::teeStringBegin
      report_clock_skew -clock $clock -scenes $scene -digits 3
      set skew [utl::teeStringEnd]
      set range [report_range $latency "network latency"]
      set skew_value [report_range $skew "setup skew"]
      if {$range == {} || $skew_value == {}} {
        puts $out [format "%-14s %-10s unread report" $scene $clock]
        incr faults
        continue
      }
      puts $out [format "%-14s %-10s %9.3f %9.3f %9.3f" $scene $clock {*}$range [lindex $skew_value 1]]
    }
  }
  set_mode [lindex $modes 0]

  # Fanout of every net of the clock networks, found up from the clock pins
  set clock_nets [dict create]
  foreach inst [$block getInsts] {
    foreach pin {CLK A_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [dict exists $clock_nets [[$iterm getNet] getName]]} {
        continue
      }
      dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
      foreach cell [clock_ancestors $iterm] {
        foreach pin [clock_inputs $cell] {
          set net [[$cell findITerm $pin] getNet]
          if {$net != "NULL"} {
            dict set clock_nets [$net getName] $net
          }
        }
      }
    }
  }
  set worst 0
  set over {}
  dict for {name net} $clock_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set worst [expr {max($worst, $loads)}]
    if {$loads > 8} {
      lappend over "$name ($loads)"
    }
  }
  puts $out "\n[dict size $clock_nets] clock nets, the largest fanout $worst"
  if {$over != {}} {
    puts $out "Clock nets over 8 loads: [lrange $over 0 19]"
    incr faults
  }

  # Each group under its own parent: the deepest cell that every sink's path passes must be the
  # group's parent buffer (clock_parent_<group>) or a cell below it
  puts $out [format "\n%-24s %6s  %-40s %s" group sinks parent "levels below"]
  dict for {name sinks} [clock_groups] {
    set chains [lmap sink $sinks {clock_ancestors $sink}]
    set shared [lindex $chains 0]
    foreach chain [lrange $chains 1 end] {
      set shared [lmap inst $shared {expr {[lsearch -exact $chain $inst] >= 0 ? $inst : [continue]}}]
    }
    set parent [lindex $shared 0]
    set own "clock_parent_[regsub -all {[^A-Za-z0-9]} $name _]*"
    set above [expr {$parent == "" ? {} : [concat [list $parent] [clock_ancestors [$parent findITerm [lindex [clock_inputs $parent] end]]]]}]
    if {$parent == "" || [lsearch -glob [lmap inst $above {$inst getName}] $own] < 0} {
      puts $out [format "%-24s %6d  %-40s not under its own parent" $name [llength $sinks] \
        [expr {$parent == "" ? "none" : [$parent getName]}]]
      incr faults
      continue
    }
    set depths [lmap chain $chains {lsearch -exact $chain $parent}]
    puts $out [format "%-24s %6d  %-40s %d to %d" $name [llength $sinks] [$parent getName] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  }
  close $out
  if {$faults} {
    error "$faults clock tree faults (see $file)"
  }
  utl::report "Clock trees: reported in $file"
}
