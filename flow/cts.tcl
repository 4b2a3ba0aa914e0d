# Clock tree stage: trees of clk, in_clk and spi_sclk, the forwarded out_clk, then repair in every scene

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Test clock muxes
# They keep their master, because the SDC finds them by it to disable the unused input.
set clock_muxes {}
foreach pattern {*u_in_clk_mux* *u_spi_clk_mux*} {
  set mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" $pattern]
  if {[llength $mux] != 1} {
    error "no single test clock mux matches $pattern"
  }
  lappend clock_muxes [$block findInst [get_full_name $mux]]
}
set_dont_touch [get_cells [lmap mux $clock_muxes {$mux getName}]]

# Muxes beside their clock pads
# The in_clk and spi_sclk branches start at the pad, so their insertion is only as long as the
# way from pad to mux. Each mux goes to the core edge facing the pad's core pin.
set core [$block getCoreArea]
foreach mux $clock_muxes port {in_clk spi_sclk} {
  set pad_pin [[[[$mux findITerm A0] getNet] getFirstOutput] getBBox]
  set x [expr {min(max(([$pad_pin xMin] + [$pad_pin xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$pad_pin yMin] + [$pad_pin yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 10 * $dbu)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  utl::report [format "Clock mux of %s at (%.1f, %.1f) um" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# Shared parents
# Each memory and its capture band hang under one buffer, so that the read path has a common clock
# path down to that buffer. The out_clk divider and the output launch flops likewise, which balances
# the forwarded clock against its data.
dict for {name sinks} [clock_groups] {
  set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set location [list [expr {$x / [llength $sinks] / double($dbu)}] [expr {$y / [llength $sinks] / double($dbu)}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name clock_parent_[regsub -all {[^A-Za-z0-9]} $name _] -net_name clock_parent_net
}
detailed_placement

# Main tree
# Leaves drive at most eight pins, the kit's fanout limit. CTS_OPTIONS holds what the layout tool
# adds (tools/tools.mk), which keeps the clock gates of synthesis uncopied.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# Branches behind the test muxes, built again
# The main tree balances the in_clk and spi_sclk domains against clk, which makes their functional
# insertion as long as the clk tree. Their part below each mux is taken out and built anew on the
# mux output alone. The inverter that clocks the falling-edge flops (the input port's first half,
# the SPI read shifter) is split into copies of at most eight flops each and hung on the mux output
# outside the tree, so that the in_clk capture sees little more than pad, mux and inverter.
proc tree_cell {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
}

proc flatten_branch {net} {
  set block [ord::get_db_block]
  set cells {}
  set sinks {}
  set todo [list [list $net 0]]
  while {$todo != {}} {
    lassign [lindex $todo 0] current inverted
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        lappend cells $inst
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend todo [list [$output getNet] [expr {$inverted ^ $flip}]]
      } else {
        if {$inverted} {
          error "[$inst getName] sits behind an odd count of tree inverters"
        }
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set output [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $inst
  }
  return [llength $cells]
}

proc split_inverter {inverter} {
  set block [ord::get_db_block]
  set output [[$inverter findITerm Y] getNet]
  set removed [flatten_branch $output]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set copies [list $inverter]
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  for {set index 1} {$index < $count} {incr index} {
    set copy [odb::dbInst_create $block [$inverter getMaster] [$inverter getName]_copy$index]
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    [$copy findITerm Y] connect $net
    foreach iterm [lrange $loads [expr {$index * 8}] [expr {$index * 8 + 7}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [[[lindex $loads [expr {$index * 8}]] getInst] getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

set mux_nets {}
set branch_inverters {}
foreach mux $clock_muxes {
  set net [[$mux findITerm X] getNet]
  lappend mux_nets [$net getName]
  utl::report "Branch of [$mux getName]: [flatten_branch $net] tree cells taken out"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      foreach inverter [split_inverter $inst] {
        lappend branch_inverters [list $inverter $net]
      }
    }
  }
}
foreach entry $branch_inverters {
  [[lindex $entry 0] findITerm A] disconnect
}
global_connect
detailed_placement
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options -clk_nets $mux_nets
foreach entry $branch_inverters {
  lassign $entry inverter net
  [$inverter findITerm A] connect $net
}

# The SPI mux takes clk from near the root
# In the test modes the SPI read shifter launches spi_miso on the falling edge of clk, half a period
# before the tester strobes it, and the output pad alone takes 4.5 ns into the board's load. Its mux
# therefore takes clk from the highest net of the tree with the same polarity, below the root cell.
set spi_mux [lindex $clock_muxes 1]
set clock_input [$spi_mux findITerm A1]
set chain [clock_ancestors $clock_input]
set inversions 0
set tap ""
foreach cell $chain {
  if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
    incr inversions
  }
  set input [[$cell findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$inversions % 2 == 0 && $driver != "NULL" && [tree_cell [$driver getInst]]} {
    set tap $input
  }
}
if {$tap != ""} {
  set old [$clock_input getNet]
  $spi_mux setDoNotTouch 0
  $clock_input disconnect
  $clock_input connect $tap
  $spi_mux setDoNotTouch 1
  utl::report "SPI clock mux on [$tap getName], [llength $chain] cells of the tree above its old net"

  # Tree cells left without loads go
  while {$old != "NULL" && [llength [$old getITerms]] == 1} {
    set driver [[$old getFirstOutput] getInst]
    if {![tree_cell $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# A strong buffer beside each mux, whose own drive is that of a mux2_1
foreach mux $clock_muxes {
  set loads [get_pins -of_objects [get_nets [[[$mux findITerm X] getNet] getName]] -filter "direction == input"]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_mux_buffer -net_name clock_mux_net
}
detailed_placement

# Timing with the tree
# The constraints are read again on the built tree, and every clock is propagated in every mode.
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

# Repair in every scene
repair_scenes
detailed_placement
optimize_mirroring
estimate_parasitics -placement

check_placed
report_clock_trees $results/clock_trees.rpt
report_scenes $results/scenes.rpt
report_stage cts
write_db $results/$design.odb
write_def $results/$design.def
