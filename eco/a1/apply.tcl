# A1 metal-only changes on a copy of the A0 routed database: spare cells rewired, touched nets rerouted

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# Global routes as the route stage left them, so that only what changes below is routed again
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Registers and gates of the A0 netlist that the changes connect to
# Synthesis names a flop after its register with a suffix, and the database may escape brackets.
set anchors {
  index         {^u_datapath\.u_motion\.index\\?\[(\d)\\?\]\$}
  sum           {^u_datapath\.u_motion\.sum\\?\[(\d)\\?\]\$}
  centre_low    {^u_datapath\.u_motion\.centre_low\\?\[(\d)\\?\]\$}
  centre_ge8    {^u_datapath\.u_motion\.centre_ge8\$}
  saturation    {^u_datapath\.saturation\\?\[(\d)\\?\]\$}
  read_misc     {^u_spi_regs\.read_misc\\?\[(3)\\?\]\$}
  overflow      {^u_spi_regs\.status_overflow\$}
  status_and    {^u_spi_regs\._3418_$}
  address_nand  {^u_spi_regs\._2082_$}
  hold_nand     {^u_spi_regs\._2622_$}
}
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {key pattern} $anchors {
    if {[regexp $pattern $name -> bit]} {
      dict set found $key[expr {[info exists bit] && $bit ne "" ? $bit : ""}] $inst
    }
    unset -nocomplain bit
  }
}
proc anchor {key} {
  global found
  if {![dict exists $found $key]} {
    error "eco: no instance for $key in the start database"
  }
  return [dict get $found $key]
}

# The A0 gates that stand for the read decode, checked by master before anything changes
foreach {key master} {status_and sg13g2_and2_1 address_nand sg13g2_nand2_1 hold_nand sg13g2_nand2_1} {
  if {[[[anchor $key] getMaster] getName] ne $master} {
    error "eco: [[anchor $key] getName] is a [[[anchor $key] getMaster] getName], expected $master"
  }
}

# Signals by name: an existing pin's net, made on an unused output pin where needed
set signals [dict create]
set touched [dict create]
proc net_of {inst pin} {
  global block touched
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block eco_a1_[string map {. _ [ _ ] _ \\ {} $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  dict set touched [$net getName] $net
  return $net
}
proc define {signal inst pin} {
  global signals
  dict set signals $signal [net_of $inst $pin]
}

for {set bit 0} {$bit < 5} {incr bit} {
  # the index flop's D net carries the sum, already buffered on its way
  define sum$bit [anchor index$bit] D
}
for {set bit 2} {$bit < 5} {incr bit} {
  define sum_n$bit [anchor sum$bit] Q_N
}
for {set bit 0} {$bit < 3} {incr bit} {
  define low$bit [anchor centre_low$bit] Q
  define low_n$bit [anchor centre_low$bit] Q_N
}
define ge8_n [anchor centre_ge8] Q_N
for {set bit 0} {$bit < 10} {incr bit} {
  define sat$bit [anchor saturation$bit] Q
}
define status_read [anchor status_and] X
define not_status_address [anchor address_nand] Y
define not_read [anchor hold_nand] B
define misc3_a0 [anchor read_misc3] D
define reset_n [anchor overflow] RESET_B

# Gates of each change: name, master, input pins and their signals; the output is the signal of the name
# Blend index: index = centre_ge8 ? 31 : max(sum, {centre_low, 2'b00}). The compare of sum[4:2]
# against centre_low ripples as the carry of sum + ~low + 1, each stage a majority made of an xor2
# and a mux2. A mux2 whose select is also its A1 input is an OR gate. The first carry reads the
# buffered sum[2] so that the buffer before index[2] keeps a load.
set gates {
  blend_index carry1     sg13g2_mux2_1  {A0 low_n0 A1 sum2 S sum2}
  blend_index differ3    sg13g2_xor2_1  {A sum3 B low1}
  blend_index carry2     sg13g2_mux2_1  {A0 carry1 A1 sum3 S differ3}
  blend_index differ4    sg13g2_xor2_1  {A sum4 B low2}
  blend_index sum_ge     sg13g2_mux2_1  {A0 carry2 A1 sum4 S differ4}
  blend_index max_n2     sg13g2_mux2_1  {A0 low_n0 A1 sum_n2 S sum_ge}
  blend_index max_n3     sg13g2_mux2_1  {A0 low_n1 A1 sum_n3 S sum_ge}
  blend_index max_n4     sg13g2_mux2_1  {A0 low_n2 A1 sum_n4 S sum_ge}
  blend_index index2     sg13g2_nand2_1 {A max_n2 B ge8_n}
  blend_index index3     sg13g2_nand2_1 {A max_n3 B ge8_n}
  blend_index index4     sg13g2_nand2_1 {A max_n4 B ge8_n}
  blend_index keep_n0    sg13g2_nand2_1 {A sum_ge B sum0}
  blend_index keep_n1    sg13g2_nand2_1 {A sum_ge B sum1}
  blend_index index0     sg13g2_nand2_1 {A keep_n0 B ge8_n}
  blend_index index1     sg13g2_nand2_1 {A keep_n1 B ge8_n}
  saturation_flag none01 sg13g2_nor2_1  {A sat0 B sat1}
  saturation_flag none23 sg13g2_nor2_1  {A sat2 B sat3}
  saturation_flag none45 sg13g2_nor2_1  {A sat4 B sat5}
  saturation_flag none67 sg13g2_nor2_1  {A sat6 B sat7}
  saturation_flag none89 sg13g2_nor2_1  {A sat8 B sat9}
  saturation_flag any03  sg13g2_nand2_1 {A none01 B none23}
  saturation_flag any47  sg13g2_nand2_1 {A none45 B none67}
  saturation_flag none07 sg13g2_nor2_1  {A any03 B any47}
  saturation_flag any    sg13g2_nand2_1 {A none07 B none89}
  saturation_flag kept   sg13g2_nor2_1  {A flag_n B status_read}
  saturation_flag flag_next sg13g2_mux2_1 {A0 any A1 kept S kept}
  saturation_flag status_select sg13g2_nor2_1 {A not_read B not_status_address}
  saturation_flag misc3  sg13g2_mux2_1  {A0 misc3_a0 A1 flag S status_select}
}

# New outputs into existing pins, and the flag register's own pins
set sinks {
  index0 index0 D
  index1 index1 D
  index2 index2 D
  index3 index3 D
  index4 index4 D
  misc3 read_misc3 D
}

# Spare cells
# A spare is free while each input sits on a tie cell's net and its output drives nothing.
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
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0} {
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
    } elseif {![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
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
  foreach inst [dict get $spares $master] {
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  return $best
}

# Where a signal comes from: its driver's place
proc signal_point {signal} {
  global signals
  set net [dict get $signals $signal]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  error "eco: signal $signal has no driver"
}

# Flag register: the free spare flop nearest the status flags
set flag_flop [take_spare sg13g2_sdfrbp_1 [list [centre_of [anchor overflow]] [centre_of [anchor read_misc3]]]]
define flag $flag_flop Q
define flag_n $flag_flop Q_N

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

set gate_insts [dict create]
# A gate that drives a register goes beside it, any other one near its inputs, so that the long
# wires start at the stronger flop outputs and end at the last gate.
foreach {change name master inputs} $gates {
  set points {}
  foreach {output anchor pin} $sinks {
    if {$output eq $name} {
      lappend points [centre_of [anchor $anchor]]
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
  dict set signals $name [odb::dbNet_create $block eco_a1_$name]
  rewire [$inst findITerm $output] [dict get $signals $name]
  dict set gate_insts $name $inst
  lappend used [list $change $name [$inst getName] $master]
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
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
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
    if {[loads $candidate] >= $fanout_limit} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre_of [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
  }
  if {$best == {}} {
    error "eco: [$net getName] and its buffer tree are all at the fanout limit"
  }
  utl::report "ECO: [$inst getName] reads [$best getName] in place of [$net getName], which is at the fanout limit"
  return $best
}

foreach {change name master inputs} $gates {
  set inst [dict get $gate_insts $name]
  foreach {pin signal} $inputs {
    if {![dict exists $signals $signal]} {
      error "eco: gate $name reads $signal, which nothing drives"
    }
    rewire [$inst findITerm $pin] [roomy [dict get $signals $signal] $inst]
  }
}
foreach {signal anchor pin} $sinks {
  rewire [[anchor $anchor] findITerm $pin] [dict get $signals $signal]
}
rewire [$flag_flop findITerm D] [dict get $signals flag_next]
rewire [$flag_flop findITerm RESET_B] [roomy [dict get $signals reset_n] $flag_flop]
lappend used [list saturation_flag flag [$flag_flop getName] [[$flag_flop getMaster] getName]]
dict for {object flag} $held {
  $object setDoNotTouch 1
}

# Wires of every touched net go, and the router draws them again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "ECO: [llength $used] spare cells used, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set report [open $results/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
utl::report "Router violations: $router_violations, antenna violations: $antenna_nets"

# Spares used, one line each, for the gate count report
set listing [open $results/spares_used.tsv w]
puts $listing "change\tsignal\tinstance\tmaster"
foreach entry $used {
  puts $listing [join $entry \t]
}
close $listing

# The filler cells stay where the route stage put them. Metal fill comes with the GDS.
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells {bondpad_70x70} $results/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef

if {$router_violations > 0 || $antenna_nets > 0} {
  error "$router_violations router violations and $antenna_nets antenna violations are left"
}
