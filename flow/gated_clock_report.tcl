# Insertion delay and skew of the clk sinks behind clock gates and of the free-running ones
# Run on a routed database with the flow's extracted parasitics, one corner a session (CORNERS).
# PLANT=spare_flop first hangs one spare flop behind a clock gate, which the report must refuse.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]

# Planted fault
if {[info exists ::env(PLANT)] && $::env(PLANT) == "spare_flop"} {
  set flop [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]}}] 0]
  set gate [lindex [lmap inst [$block getInsts] {expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
  if {$flop == "" || $gate == ""} {
    error "Gated clock report: nothing to plant, no spare flop or no clock gate"
  }
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect [[$gate findITerm GCLK] getNet]
  utl::report "Planted: [$flop getName] behind [$gate getName]"
}

# Sinks of clk: register clock pins, gated when a clock gate lies above them, and the memories
set gated {}
set free {}
set memories {}
set gates 0
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    incr gates
    continue
  }
  set pin [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  set behind_gate [expr {[clock_sink_of $iterm] != $iterm}]
  set name [$inst getName]/$pin
  if {$pin == "A_CLK"} {
    lappend memories $name
  } elseif {$behind_gate} {
    lappend gated $name
    if {[string match spare_* [$inst getName]]} {
      lappend faults "spare flop [$inst getName] is behind a clock gate"
    }
  } else {
    lappend free $name
  }
}

if {$faults != {}} {
  error "Gated clock report: [llength $faults] faults, such as [lindex $faults 0]"
}

# Arrivals on the extracted wires, clk sinks only
propagate_clocks
read_corner_spefs $::env(SPEF_DIR)
proc arrival_range {names} {
  set late {}
  set early {}
  set unclocked 0
  foreach name $names {
    set pin [get_pins $name]
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max == "" || $min == ""} {
      incr unclocked
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {$late == {}} {
    return [list 0 $unclocked]
  }
  return [list [llength $late] $unclocked [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set out [open $results/gated_sinks.rpt w]
puts $out "Corner $corners, mode $modes: clk arrival at the sinks with the 5% derate, late and early (ns)"
puts $out [format "%-14s %6s %10s %10s %10s %10s %10s" sinks count "late min" "late max" "late skew" "early min" "early max"]
foreach class {gated free memory} names [list $gated $free $memories] {
  set range [arrival_range $names]
  if {[lindex $range 0] == 0} {
    lappend faults "no $class clk sink has an arrival"
    continue
  }
  if {[lindex $range 1] > 0} {
    lappend faults "[lindex $range 1] $class sinks have no arrival"
  }
  lassign $range count unclocked late_min late_max early_min early_max
  puts $out [format "%-14s %6d %10.3f %10.3f %10.3f %10.3f %10.3f" $class $count $late_min $late_max \
    [expr {$late_max - $late_min}] $early_min $early_max]
}
puts $out "$gates clock gates"
foreach fault $faults {
  puts $out "FAULT: $fault"
}
close $out

if {$faults != {}} {
  error "Gated clock report: [llength $faults] faults, such as [lindex $faults 0]"
}
utl::report "Gated clock report: [llength $gated] gated and [llength $free] free-running flops, [llength $memories] memories,\
 in $results/gated_sinks.rpt"
