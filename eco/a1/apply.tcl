# A1 metal-only changes on a copy of the A0 routed database: spare cells rewired, touched nets rerouted

set ::clock_tree_built 1
source flow/setup.tcl
source eco/a1/netlist_query.tcl
set block [ord::get_db_block]
propagate_clocks

# Global routes as the route stage left them, so that only what changes below is routed again
routing_layer_settings
global_route -start_incremental

# A0 registers by their RTL names
set registers [register_table]
set address {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend address u_spi_regs.access_address\[$bit\]
}
set flag_pins {}
foreach flag {overflow framing refused dropped} {
  lappend flag_pins [[register u_spi_regs.status_$flag] findITerm D]
}
set misc_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend misc_pins [[register u_spi_regs.read_misc\[$bit\]] findITerm D]
}

# A0 nets by function
# The STATUS read strobe clears the status flags, so it lies in their fan-in. The address decode of
# the read sampling lies in the fan-in of read_misc. Each must be found exactly once.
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

# Address equal to STATUS (2) over the first bits of the address register
proc status_address {bits} {
  global address
  set terms {}
  foreach name [lrange $address 0 [expr {$bits - 1}]] {
    lappend terms [expr {$name eq [lindex $address 1] ? "\$r($name)" : "~\$r($name)"}]
  }
  return [join $terms " & "]
}

set status_read_net [only_net "access_read & (access_address == STATUS)" \
  [nets_of_function [fanin_nets $flag_pins 12] [concat u_spi_regs.access_read $address] \
    "\$r(u_spi_regs.access_read) & [status_address 15]"] 0]
set not_status_address_net [only_net "~(access_address\[3:0\] == STATUS)" \
  [nets_of_function [fanin_nets [concat $misc_pins $flag_pins] 12] [lrange $address 0 3] [status_address 4]] 1]

# The index register's D pins carry the sum, through buffers of the A0 layout
for {set bit 0} {$bit < 5} {incr bit} {
  set net [pin_net [register u_datapath.u_motion.index\[$bit\]] D]
  only_net "sum\[$bit\] at index\[$bit\]" \
    [nets_of_function [list $net] u_datapath.u_motion.sum\[$bit\] "\$r(u_datapath.u_motion.sum\[$bit\])"] 0
}

# Signals of the changes: an existing pin's net, made on an unused output pin where needed
set signals [dict create]
set touched [dict create]
proc net_of {inst pin} {
  global block touched
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block eco_a1_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin]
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
  define sum$bit [register u_datapath.u_motion.index\[$bit\]] D
}
for {set bit 2} {$bit < 5} {incr bit} {
  define sum_n$bit [register u_datapath.u_motion.sum\[$bit\]] Q_N
}
for {set bit 0} {$bit < 3} {incr bit} {
  define low$bit [register u_datapath.u_motion.centre_low\[$bit\]] Q
  define low_n$bit [register u_datapath.u_motion.centre_low\[$bit\]] Q_N
}
define ge8_n [register u_datapath.u_motion.centre_ge8] Q_N
for {set bit 0} {$bit < 10} {incr bit} {
  define sat$bit [register u_datapath.saturation\[$bit\]] Q
}
dict set signals status_read $status_read_net
dict set signals not_status_address $not_status_address_net
define not_read [register u_spi_regs.access_read] Q_N
define misc3_a0 [register u_spi_regs.read_misc\[3\]] D
define reset_n [register u_spi_regs.status_overflow] RESET_B

# Gates of each change: name, master, input pins and their signals; the output is the signal of the name
# Blend index: index = centre_ge8 ? 31 : max(sum, {centre_low, 2'b00}). The compare of sum[4:2]
# against centre_low ripples as the carry of sum + ~low + 1, each stage a majority made of an xor2
# and a mux2. A mux2 whose select is also its A1 input is an OR gate. The first carry reads the
# buffered sum[2] so that the buffer before index[2] keeps a load.
# Saturation flag: set by any saturation bit, kept until a STATUS read, and put on read_misc[3]
# when the sampled address is STATUS, where A0 reads 0.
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

# New outputs into existing register pins
set sinks {
  index0 u_datapath.u_motion.index[0] D
  index1 u_datapath.u_motion.index[1] D
  index2 u_datapath.u_motion.index[2] D
  index3 u_datapath.u_motion.index[3] D
  index4 u_datapath.u_motion.index[4] D
  misc3 u_spi_regs.read_misc[3] D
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

set status_clock [clock_root [register u_spi_regs.status_overflow]]
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![spare_free $inst]} {
    continue
  }
  if {[$master isSequential] && [clock_root $inst] ne $status_clock} {
    continue
  }
  dict lappend spares [$master getName] $inst
}
dict for {master list} $spares {
  utl::report "ECO: [llength $list] free spare $master"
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
  set driver [net_driver [dict get $signals $signal]]
  if {$driver == {}} {
    error "eco: signal $signal has no driver"
  }
  return [centre_of [$driver getInst]]
}

# Flag register: the free spare flop on the status flags' clock nearest to them
set flag_flop [take_spare sg13g2_sdfrbp_1 [list [centre_of [register u_spi_regs.status_overflow]] \
  [centre_of [register u_spi_regs.read_misc\[3\]]]]]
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

# A gate that drives a register goes beside it, any other one near its inputs, so that the long
# wires start at the stronger flop outputs and end at the last gate.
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
  dict set signals $name [odb::dbNet_create $block eco_a1_$name]
  rewire [$inst findITerm $output] [dict get $signals $name]
  dict set gate_insts $name $inst
  lappend used [list $change $name $inst]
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
rewire [$flag_flop findITerm D] [dict get $signals flag_next]
rewire [$flag_flop findITerm RESET_B] [roomy [dict get $signals reset_n] $flag_flop]
lappend used [list saturation_flag flag $flag_flop]
dict for {object flag} $held {
  $object setDoNotTouch 1
}

# Wires of every touched net go, and the router draws them again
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

# The database and DEF go out before extraction, which drops the router's patches. The filler cells
# stay where the route stage put them, and metal fill comes with the GDS.
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells {bondpad_70x70} $results/$design.v

# Slow-corner parasitics, extracted as the route stage and sign-off extract them
write_corner_spef slow $results/$design.spef

if {$router_violations > 0 || $antenna_nets > 0} {
  error "$router_violations router violations and $antenna_nets antenna violations are left"
}
