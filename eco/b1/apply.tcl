# B1 metal-only changes on a copy of B0's routed database: spare cells rewired, touched nets rerouted

set ::clock_tree_built 1
source flow/setup.tcl
source eco/a1/netlist_query.tcl
source eco/spare_edit.tcl
start_change eco_b1

# Registers by their RTL names
# A register with reset value 1 is kept inverted by synthesis (name ending in _PP1_ and the like),
# so its value is on Q_N.
set registers [register_table]
proc value_pin {name} {
  return [expr {[regexp {_P[PN]1P?_$} [[register $name] getName]] ? "Q_N" : "Q"}]
}
proc define_register {signal name pin} {
  define $signal [register $name] $pin
}

set signals [dict create]
set touched [dict create]

# Read sampling decode
# The misc read register loads in every read, from a mux on the address's low four bits, so a new
# field of CONTROL (1) or STATUS (2) is selected by the read strobe and that decode.
set address {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address u_spi_regs.access_address\[$bit\]
}
set misc_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend misc_pins [[register u_spi_regs.read_misc\[$bit\]] findITerm D]
}
set misc_cone [fanin_nets $misc_pins 12]
proc address_not {value} {
  set terms {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set name [lindex $::address $bit]
    lappend terms [expr {($value >> $bit) & 1 ? "\$r($name)" : "~\$r($name)"}]
  }
  return [only_net "~(access_address\[3:0\] == $value)" [nets_of_function $::misc_cone $::address [join $terms " & "]] 1]
}
dict set signals not_control_address [address_not 1]
dict set signals not_status_address [address_not 2]

# The STATUS clear strobe: the read strobe with the whole address equal to STATUS, as the other flags
# read it
set strobe_names [list u_spi_regs.access_read]
set strobe_terms [list {$r(u_spi_regs.access_read)}]
for {set bit 0} {$bit < 15} {incr bit} {
  set name u_spi_regs.access_address\[$bit\]
  lappend strobe_names $name
  lappend strobe_terms [expr {$bit == 1 ? "\$r($name)" : "~\$r($name)"}]
}
set flag_pins [lmap flag {overflow framing refused dropped saturated} {[register u_spi_regs.status_$flag] findITerm D}]
dict set signals status_read [only_net "the STATUS read strobe" \
  [nets_of_function [fanin_nets $flag_pins 6] $strobe_names [join $strobe_terms " & "]] 0]

# Slot tokens
# The datapath is busy while any tap of its token line (slot_start and tokens 1 to 40) is set. The
# weight access condition already ORs them in groups, so every group net in its cone whose function
# is the OR or NOR of its own taps, possibly with the sequencer's idle flag, is a candidate. The
# largest groups cover the taps, and taps left over are read at their registers.
set taps [list u_sequencer.slot_start]
for {set tap 1} {$tap <= 40} {incr tap} {
  lappend taps u_datapath.tokens\[$tap\]
}
set idle_name u_sequencer.idle
proc support {net} {
  global support_memo
  if {[info exists support_memo($net)]} {
    return $support_memo($net)
  }
  set support_memo($net) {}
  set driver [net_driver $net]
  if {$driver == {}} {
    set found PORT
  } elseif {[[[$driver getInst] getMaster] isSequential]} {
    set name [string map {\\ {}} [[$driver getInst] getName]]
    regsub {\$.*$} $name {} name
    set found [list $name]
  } else {
    set found {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend found {*}[support [$iterm getNet]]
      }
    }
    set found [lsort -unique $found]
  }
  set support_memo($net) $found
  return $found
}
proc idle_value {} {
  return [expr {[value_pin $::idle_name] eq "Q" ? "\$r($::idle_name)" : "(~\$r($::idle_name))"}]
}
set access_pins [list [[register u_spi_regs.weight_refused_event] findITerm D] [[register u_spi_regs.weight_access] findITerm D]]
proc outside {names list} {
  set found {}
  foreach name $names {
    if {$name ni $list} {
      lappend found $name
    }
  }
  return $found
}
set groups {}
foreach net [fanin_nets $access_pins 8] {
  set names [support $net]
  set group_taps [outside $names [list $idle_name]]
  if {[llength $group_taps] < 2 || [llength $names] > 18 || [outside $group_taps $taps] != {}} {
    continue
  }
  set any "([join [lmap name $group_taps {set _ "\$r($name)"}] { | }])"
  set with_idle [expr {[llength $names] > [llength $group_taps]}]
  set quiet [expr {$with_idle ? "[idle_value] & ~$any" : "~$any"}]
  foreach match [nets_of_function [list $net] $names $quiet] {
    lassign $match found inverted
    lappend groups [list $found [expr {$inverted ? "b" : "q"}] $group_taps $with_idle]
  }
}
set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $groups]
set uncovered $taps
set idle_covered 0
set quiet_terms {}
set term_index 0
foreach group $groups {
  lassign $group net polarity group_taps with_idle
  if {[outside $group_taps $uncovered] != {}} {
    continue
  }
  set uncovered [outside $uncovered $group_taps]
  set idle_covered [expr {$idle_covered || $with_idle}]
  dict set signals group$term_index $net
  lappend quiet_terms group$term_index $polarity
  utl::report "ECO: [$net getName] ([expr {$polarity eq "q" ? "quiet" : "busy"}] when true) covers [llength $group_taps] taps[expr {$with_idle ? " and idle" : ""}]"
  incr term_index
}
foreach name $uncovered {
  define_register tap$term_index $name [value_pin $name]
  lappend quiet_terms tap$term_index b
  incr term_index
}
if {!$idle_covered} {
  define_register idle $idle_name [value_pin $idle_name]
  lappend quiet_terms idle q
}
utl::report "ECO: [llength $groups] token groups found, [llength $uncovered] taps read at their registers"

# Output port
# The holding FIFO is empty when its count is 0, and no word is on the pins while out_valid is 0.
set count_names {u_out_port.count[0] u_out_port.count[1]}
set count_pins [lmap name [concat $count_names u_out_port.out_valid] {[register $name] findITerm D}]
lassign [lmap name $count_names {set _ "\$r($name)"}] c0 c1
dict set signals fifo_empty [only_net "the output FIFO's empty term" \
  [nets_of_function [fanin_nets $count_pins 6] $count_names "~$c0 & ~$c1"] 0]

# Other signals of the changes
define_register control_write u_spi_regs.control_write [value_pin u_spi_regs.control_write]
define_register data5 u_spi_regs.access_data\[5\] [value_pin u_spi_regs.access_data\[5\]]
define_register not_read u_spi_regs.access_read [expr {[value_pin u_spi_regs.access_read] eq "Q" ? "Q_N" : "Q"}]
define_register misc5_b0 u_spi_regs.read_misc\[5\] D
define_register register_reset_n u_spi_regs.run RESET_B
for {set bit 0} {$bit < 12} {incr bit} {
  set product u_datapath.u_temporal.product\[[expr {$bit + 8}]\]
  define_register weighted$bit $product D
  define_register difference$bit u_datapath.u_temporal.difference_delayed\[$bit\] \
    [value_pin u_datapath.u_temporal.difference_delayed\[$bit\]]
}

# Spare cells
# Every spare flop hangs on the free-running clk tree. The new registers take those nearest the
# register file's write strobe and read sampling.
set register_clock [clock_root [register u_spi_regs.control_write]]
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![spare_free $inst]} {
    continue
  }
  if {[$master isSequential]} {
    if {[clock_root $inst] eq $register_clock} {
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

# New registers
set flops [dict create]
set register_point [list [centre_of [register u_spi_regs.control_write]] [centre_of [register u_spi_regs.read_misc\[5\]]] \
  [centre_of [register u_spi_regs.status_overflow]]]
dict set flops bypass [list temporal_bypass [take_spare register_flop $register_point] register_reset_n]
dict set flops active [list frame_done [take_spare register_flop $register_point] register_reset_n]
dict set flops flag [list frame_done [take_spare register_flop $register_point] register_reset_n]
dict for {name entry} $flops {
  define $name [lindex $entry 1] Q
  define ${name}_n [lindex $entry 1] Q_N
}

# Relays
# A long wire gets inverters along its way, each taken nearest its share of the line from the
# source's driver to the destination, so that no drive-1 output carries the whole length. A relay
# at share 0 sits at the source and keeps the source's own net short.
proc relay {change signal destination shares} {
  global signals block used
  lassign [signal_point $signal] from_x from_y
  lassign $destination to_x to_y
  set step 0
  foreach share $shares {
    incr step
    set point [list [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]]
    set inst [take_spare sg13g2_inv_1 [list $point]]
    set name ${signal}_relay$step
    dict set signals $name [odb::dbNet_create $block ${::eco_prefix}_$name]
    rewire [$inst findITerm Y] [dict get $signals $name]
    rewire [$inst findITerm A] [roomy [dict get $signals $signal] $inst]
    lappend used [list $change $name $inst]
    set signal $name
  }
  return $signal
}

# Gates of each change: name, master, input pins and their signals; the output is the signal of the name
# Temporal bypass: CONTROL[5] with its write and read-back, and a mux per product bit that takes the
# difference, which lands as the whole difference once the sum drops the product's eight low bits.
# The select reaches the filter through two relays, halfway and three quarters of the way, so half
# the muxes see it inverted and take their inputs the other way round.
set temporal_point [centre_of [register u_datapath.u_temporal.product\[13\]]]
set bypass_far_n [relay temporal_bypass bypass $temporal_point 0.5]
set bypass_far [relay temporal_bypass $bypass_far_n $temporal_point 0.5]
set gates {
  temporal_bypass bypass_next    sg13g2_mux2_1 {A0 bypass A1 data5 S control_write}
  temporal_bypass control_select sg13g2_nor2_1 {A not_read B not_control_address}
  temporal_bypass misc5_bypass   sg13g2_mux2_1 {A0 misc5_b0 A1 bypass S control_select}
}
# The high bits end the multiplier's longest carry paths, so they take the nearest muxes first.
set sinks {}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  if {$bit % 2} {
    lappend gates temporal_bypass product$bit sg13g2_mux2_1 [list A0 weighted$bit A1 difference$bit S $bypass_far]
  } else {
    lappend gates temporal_bypass product$bit sg13g2_mux2_1 [list A0 difference$bit A1 weighted$bit S $bypass_far_n]
  }
  lappend sinks product$bit u_datapath.u_temporal.product\[[expr {$bit + 8}]\] D
}

# Frame done: the quiet term is an AND tree of the token groups and leftover taps, the idle flag,
# the FIFO's empty term and out_valid, in whichever polarity each net carries. active holds the
# complement of quiet, so that its reset value 0 reads as quiet and a reset starts nothing. The flag
# follows the other STATUS flags.
# out_valid is read at Q_N, away from the pad's net, and its relays keep its polarity.
set status_point [centre_of [register u_spi_regs.status_overflow]]
define_register out_valid_n u_out_port.out_valid [expr {[value_pin u_out_port.out_valid] eq "Q" ? "Q_N" : "Q"}]
lappend quiet_terms [relay frame_done fifo_empty $status_point 0.0] b
lappend quiet_terms [relay frame_done out_valid_n $status_point {0.0 0.5}] q
proc term_names {terms polarity} {
  set found {}
  foreach {name own} $terms {
    if {$own eq $polarity} {
      lappend found $name
    }
  }
  return $found
}
set tree 0
while {[llength $quiet_terms] > 4} {
  set busy [term_names $quiet_terms b]
  set quiet [term_names $quiet_terms q]
  set node tree$tree
  incr tree
  if {[llength $busy] >= 2} {
    lappend gates frame_done $node sg13g2_nor2_1 [list A [lindex $busy 0] B [lindex $busy 1]]
    set busy [lrange $busy 2 end]
    lappend quiet $node
  } elseif {[llength $quiet] >= 2} {
    lappend gates frame_done $node sg13g2_nand2_1 [list A [lindex $quiet 0] B [lindex $quiet 1]]
    set quiet [lrange $quiet 2 end]
    lappend busy $node
  } else {
    lappend gates frame_done $node sg13g2_inv_1 [list A [lindex $busy 0]]
    set busy [lrange $busy 1 end]
    lappend quiet $node
  }
  set quiet_terms {}
  foreach name $busy {
    lappend quiet_terms $name b
  }
  foreach name $quiet {
    lappend quiet_terms $name q
  }
}
lassign $quiet_terms first first_polarity second second_polarity
if {$first_polarity eq $second_polarity} {
  set master [expr {$first_polarity eq "b" ? "sg13g2_nor2_1" : "sg13g2_nand2_1"}]
  lappend gates frame_done quiet_root $master [list A $first B $second]
  set root_polarity [expr {$first_polarity eq "b" ? "q" : "b"}]
} else {
  set busy_term [expr {$first_polarity eq "b" ? $first : $second}]
  set quiet_term [expr {$first_polarity eq "b" ? $second : $first}]
  lappend gates frame_done quiet_invert sg13g2_inv_1 [list A $busy_term]
  lappend gates frame_done quiet_root sg13g2_nand2_1 [list A quiet_invert B $quiet_term]
  set root_polarity b
}
if {$root_polarity eq "q"} {
  lappend gates frame_done quiet_n sg13g2_inv_1 {A quiet_root}
  set quiet_n quiet_n
} else {
  set quiet_n quiet_root
}
lappend gates {*}[subst {
  frame_done event          sg13g2_nor2_1  {A $quiet_n B active_n}
  frame_done hold           sg13g2_nor2_1  {A flag_n B status_read}
  frame_done flag_next_n    sg13g2_nor2_1  {A event B hold}
  frame_done flag_next      sg13g2_inv_1   {A flag_next_n}
  frame_done status_select  sg13g2_nor2_1  {A not_read B not_status_address}
  frame_done misc5          sg13g2_mux2_1  {A0 misc5_bypass A1 flag S status_select}
}]
lappend sinks misc5 u_spi_regs.read_misc\[5\] D

# Spare gates placed and connected
set gate_insts [place_gates $gates $sinks]
connect_gates $gates $gate_insts $sinks
dict set signals active_next [dict get $signals $quiet_n]
dict for {name entry} $flops {
  lassign $entry change flop reset
  rewire [$flop findITerm D] [dict get $signals ${name}_next]
  rewire [$flop findITerm RESET_B] [roomy [dict get $signals $reset] $flop]
  lappend used [list $change $name $flop]
}
source eco/b1/scan_enable.tcl
source eco/b1/ring_spacing.tcl
route_and_write

# The ring's supply net goes on the XOR's list with the touched nets
set listing [open $results/touched_nets.txt a]
puts $listing [join [dict keys $ring_nets] \n]
close $listing

# Fast-corner parasitics for the hold report of the changed stages
write_corner_spef fast $results/$design.fast.spef
