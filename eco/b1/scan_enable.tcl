# Scan enable hold: a chain of spare gates between the scan_en pad and its buffer tree
# The tree is short beside the clock tree, so with the tester's 0 ns minimum input delay scan_en
# reached the nearest scan enables up to 0.56 ns before the clock's hold edge. The chain delays
# every branch alike, so it starts at the pad's own net, beside the tree's first buffers. Each gate
# has all its inputs on the one signal, so that it inverts, and the count of gates is even. Spare
# gates sit close together and add little on their own, so the chain runs back and forth between
# the tree and a point detour_um to the west, and each drive-1 gate carries that length of wire.
set scan_enable_chain {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1}
set detour_um 150

set scan_enable_pad {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable_pad [$iterm getInst]
  }
}
if {$scan_enable_pad == {}} {
  error "eco: no input pad on the scan_en port"
}
set pad_net [net_of $scan_enable_pad p2c]
set tree_inputs {}
set tree_points {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_inputs $iterm
    lappend tree_points [centre_of [$iterm getInst]]
  }
}
utl::report "ECO: scan_en pad [$scan_enable_pad getName] drives [llength $tree_inputs] tree inputs on [$pad_net getName]"

set tree_x 0
set tree_y 0
foreach point $tree_points {
  set tree_x [expr {$tree_x + [lindex $point 0] / [llength $tree_points]}]
  set tree_y [expr {$tree_y + [lindex $point 1] / [llength $tree_points]}]
}
set far_x [expr {$tree_x - round($detour_um * [$block getDbUnitsPerMicron])}]

set signal $pad_net
set stage 0
foreach master $scan_enable_chain {
  incr stage
  set point [expr {$stage % 2 ? [list $tree_x $tree_y] : [list $far_x $tree_y]}]
  set inst [take_spare $master [list $point]]
  set output [odb::dbNet_create $block ${::eco_prefix}_scan_enable_delay$stage]
  rewire [$inst findITerm Y] $output
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      rewire $iterm $signal
    }
  }
  lappend used [list scan_enable delay$stage $inst]
  set signal $output
}
foreach iterm $tree_inputs {
  rewire $iterm $signal
}
