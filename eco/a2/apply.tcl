# A2 metal-only changes on a copy of the A1 routed database: spare cells rewired, touched nets rerouted

set ::clock_tree_built 1
source flow/setup.tcl
source eco/a1/netlist_query.tcl
source eco/spare_edit.tcl
start_change eco_a2

# Registers by their RTL names
# Synthesis keeps a register whose reset value is 1 inverted (its name ends in _PP1 or _PN1), with the
# value on Q_N and its complement on Q.
set registers [register_table]
proc inverted {name} {
  return [regexp {_P[PN]1P?_$} [[register $name] getName]]
}
proc value_pin {name} {
  return [expr {[inverted $name] ? "Q_N" : "Q"}]
}
proc complement_pin {name} {
  return [expr {[inverted $name] ? "Q" : "Q_N"}]
}
proc value_of {name} {
  return [expr {[inverted $name] ? "(~\$r($name))" : "\$r($name)"}]
}

set since_slot {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend since_slot u_sequencer.since_slot\[$bit\]
}
set address {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address u_spi_regs.access_address\[$bit\]
}
set misc_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend misc_pins [[register u_spi_regs.read_misc\[$bit\]] findITerm D]
}

# Nets by function
# The slot counter's ready term (since_slot >= 7) feeds the slot starts, so it lies in the fan-in of
# the counter itself. Synthesis may build it more than once, so every copy is gated.
lassign [lmap name $since_slot {value_of $name}] s0 s1 s2 s3 s4
set ready_true {}
foreach match [nets_of_function [fanin_nets [lmap name $since_slot {[register $name] findITerm D}] 10] \
    $since_slot "$s4 | $s3 | ($s2 & $s1 & $s0)"] {
  lassign $match net complement
  if {$complement} {
    error "eco: [$net getName] carries the inverted ready term, which this script does not gate"
  }
  utl::report "ECO: since_slot >= 7 is [$net getName]"
  lappend ready_true $net
}
if {$ready_true == {}} {
  error "eco: no net carries since_slot >= 7"
}

# The CONTROL address decode of the read sampling, as the A1 script finds the STATUS decode
set control_terms [lmap name $address {expr {$name eq [lindex $address 0] ? "\$r($name)" : "~\$r($name)"}}]
set not_control_address_net [only_net "~(access_address\[3:0\] == CONTROL)" \
  [nets_of_function [fanin_nets $misc_pins 12] $address [join $control_terms " & "]] 1]

# Load enable of the line period register: the period's two low bits load the constant 1, so each
# bit's D pin is a NOR of the bit's own value and the load enable. That net is at the fanout limit in
# A1, so the change reads the complement at the input of the inverter that drives it.
proc period_load_n {bit} {
  set name u_sequencer.line_period\[$bit\]
  if {![inverted $name]} {
    error "eco: $name is not kept inverted, so its D pin is not the expected NOR"
  }
  set driver [net_driver [pin_net [register $name] D]]
  set inst [$driver getInst]
  if {![string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
    error "eco: $name is driven by [[$inst getMaster] getName], not a NOR"
  }
  set own [pin_net [register $name] Q_N]
  set others {}
  foreach pin {A B} {
    if {[pin_net $inst $pin] ne $own} {
      lappend others [pin_net $inst $pin]
    }
  }
  if {[llength $others] != 1} {
    error "eco: the NOR before $name does not read the register's own value"
  }
  set load [lindex $others 0]
  set driver [net_driver $load]
  set function [lindex [pin_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] 1]
  if {$function ni {{~$value(A)} {~($value(A))}}} {
    error "eco: the load enable of $name, [$load getName], is not driven by an inverter"
  }
  set load_n [pin_net [$driver getInst] A]
  utl::report "ECO: the load enable of $name is [$load getName], its complement [$load_n getName]"
  return $load_n
}

# Signals of the changes
set signals [dict create]
set touched [dict create]
proc define_register {signal name pin} {
  define $signal [register $name] $pin
}
define_register s3 u_sequencer.since_slot\[3\] [value_pin u_sequencer.since_slot\[3\]]
define_register s4 u_sequencer.since_slot\[4\] [value_pin u_sequencer.since_slot\[4\]]
define_register line_active u_sequencer.line_active [value_pin u_sequencer.line_active]
for {set bit 0} {$bit < 3} {incr bit} {
  define_register edge$bit u_sequencer.edge_remaining\[$bit\] [value_pin u_sequencer.edge_remaining\[$bit\]]
}
define_register slot_start u_sequencer.slot_start [value_pin u_sequencer.slot_start]
define_register t0 u_sequencer.line_timer\[0\] [value_pin u_sequencer.line_timer\[0\]]
define_register t0_n u_sequencer.line_timer\[0\] [complement_pin u_sequencer.line_timer\[0\]]
define_register t1 u_sequencer.line_timer\[1\] [value_pin u_sequencer.line_timer\[1\]]
define_register t1_n u_sequencer.line_timer\[1\] [complement_pin u_sequencer.line_timer\[1\]]
define_register period_n0 u_sequencer.line_period\[0\] Q
define_register period_n1 u_sequencer.line_period\[1\] Q
dict set signals load_n0 [period_load_n 0]
dict set signals load_n1 [period_load_n 1]
define_register control_write u_spi_regs.control_write [value_pin u_spi_regs.control_write]
define_register data3 u_spi_regs.access_data\[3\] [value_pin u_spi_regs.access_data\[3\]]
define_register data4 u_spi_regs.access_data\[4\] [value_pin u_spi_regs.access_data\[4\]]
define_register not_read u_spi_regs.access_read [complement_pin u_spi_regs.access_read]
dict set signals not_control_address $not_control_address_net
define_register misc3_a1 u_spi_regs.read_misc\[3\] D
define_register misc4_a1 u_spi_regs.read_misc\[4\] D
dict set signals ready [lindex $ready_true 0]
define_register sequencer_reset_n u_sequencer.since_slot\[0\] RESET_B
define_register register_reset_n u_spi_regs.run RESET_B

# Gates of each change: name, master, input pins and their signals; the output is the signal of the name
# Padding stretch: the phase register steps while a slot starts in the padding (one cycle later), and
# a nonzero phase holds the ready term for one cycle at since_slot = 7 (the only ready value without
# bit 3 or 4) while padding_stretch is set and padding runs. A mux2 with its select on a register's
# write strobe is that register's write.
# Exact period: the two low bits of the period load the line timer's two low bits instead of 1 when
# exact_period is set and those bits are not both 0, kept inverted as the register is: bit 0 stores
# exact & ~t0 & t1, bit 1 stores exact & t0 & ~t1.
# Both bits read back through read_misc when the sampled address is CONTROL, where A1 reads 0.
set gates {
  padding_stretch ns43           sg13g2_nor2_1  {A s3 B s4}
  padding_stretch active_a       sg13g2_nor2_1  {A line_active B edge0}
  padding_stretch active_b       sg13g2_nor2_1  {A edge1 B edge2}
  padding_stretch padding        sg13g2_nand2_1 {A active_a B active_b}
  padding_stretch started_n      sg13g2_nand2_1 {A slot_start B padding}
  padding_stretch feedback       sg13g2_nor2_1  {A phase1 B phase2}
  padding_stretch phase0_next    sg13g2_mux2_1  {A0 feedback A1 phase0 S started_n}
  padding_stretch phase1_next    sg13g2_mux2_1  {A0 phase0 A1 phase1 S started_n}
  padding_stretch phase2_next    sg13g2_mux2_1  {A0 phase1 A1 phase2 S started_n}
  padding_stretch phase_zero     sg13g2_nor2_1  {A phase0 B phase2}
  padding_stretch stretch_off    sg13g2_nand2_1 {A stretch B padding}
  padding_stretch stretch_due    sg13g2_nor2_1  {A stretch_off B phase_zero}
  padding_stretch hold_n         sg13g2_nand2_1 {A stretch_due B ns43}
  padding_stretch ready_n        sg13g2_nand2_1 {A ready B hold_n}
  padding_stretch ready_held     sg13g2_inv_1   {A ready_n}
  padding_stretch stretch_next   sg13g2_mux2_1  {A0 stretch A1 data3 S control_write}
  padding_stretch control_select sg13g2_nor2_1  {A not_read B not_control_address}
  padding_stretch misc3          sg13g2_mux2_1  {A0 misc3_a1 A1 stretch S control_select}
  exact_period    exact_next     sg13g2_mux2_1  {A0 exact A1 data4 S control_write}
  exact_period    only1_n        sg13g2_nand2_1 {A t0_n B t1}
  exact_period    low0           sg13g2_nor2_1  {A exact_n B only1_n}
  exact_period    period0        sg13g2_mux2_1  {A0 low0 A1 period_n0 S load_n0}
  exact_period    only0_n        sg13g2_nand2_1 {A t0 B t1_n}
  exact_period    low1           sg13g2_nor2_1  {A exact_n B only0_n}
  exact_period    period1        sg13g2_mux2_1  {A0 low1 A1 period_n1 S load_n1}
  exact_period    misc4          sg13g2_mux2_1  {A0 misc4_a1 A1 exact S control_select}
}

# New outputs into existing register pins
set sinks {
  period0 u_sequencer.line_period[0] D
  period1 u_sequencer.line_period[1] D
  misc3 u_spi_regs.read_misc[3] D
  misc4 u_spi_regs.read_misc[4] D
}

# Spare cells
# Flops are kept apart by clock root, so that each new register sits on the tree of its neighbours.
# Spares that the reach rule needs (a list made from the A1 layout) are left alone.
set reserved [dict create]
if {[info exists ::env(RESERVED_SPARES)]} {
  set listing [open $::env(RESERVED_SPARES)]
  foreach name [split [read $listing] \n] {
    if {$name ne ""} {
      dict set reserved $name 1
    }
  }
  close $listing
  utl::report "ECO: [dict size $reserved] spares are reserved for the reach rule"
}
set sequencer_clock [clock_root [register u_sequencer.since_slot\[0\]]]
set register_clock [clock_root [register u_spi_regs.control_write]]
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![spare_free $inst] || [dict exists $reserved [$inst getName]]} {
    continue
  }
  if {[$master isSequential]} {
    set root [clock_root $inst]
    if {$root eq $sequencer_clock} {
      dict lappend spares sequencer_flop $inst
    }
    if {$root eq $register_clock} {
      dict lappend spares register_flop $inst
    }
    continue
  }
  dict lappend spares [$master getName] $inst
}
dict for {master list} $spares {
  utl::report "ECO: [llength $list] free spare $master"
}

# Reach rule
source eco/reach_rule.tcl

# New registers: the phase beside the slot counter, the two CONTROL bits beside the write strobe and
# the read sampling
set flops [dict create]
set sequencer_point [list [centre_of [register u_sequencer.since_slot\[3\]]] [centre_of [register u_sequencer.line_active]]]
foreach phase {phase0 phase1 phase2} {
  dict set flops $phase [list padding_stretch [take_spare sequencer_flop $sequencer_point] sequencer_reset_n]
}
set register_point [list [centre_of [register u_spi_regs.control_write]] [centre_of [register u_spi_regs.read_misc\[3\]]]]
dict set flops stretch [list padding_stretch [take_spare register_flop $register_point] register_reset_n]
dict set flops exact [list exact_period [take_spare register_flop $register_point] register_reset_n]
dict for {name entry} $flops {
  define $name [lindex $entry 1] Q
  define ${name}_n [lindex $entry 1] Q_N
}

# Spare gates placed and connected
set gate_insts [place_gates $gates $sinks]
connect_gates $gates $gate_insts $sinks
dict for {name entry} $flops {
  lassign $entry change flop reset
  rewire [$flop findITerm D] [dict get $signals ${name}_next]
  rewire [$flop findITerm RESET_B] [roomy [dict get $signals $reset] $flop]
  lappend used [list $change $name $flop]
}

# Every reader of the ready term moves to the held copy, except the gate that holds it
set ready_gate [dict get $gate_insts ready_n]
foreach net $ready_true {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $ready_gate} {
      continue
    }
    rewire $iterm [dict get $signals ready_held]
  }
}
route_and_write
