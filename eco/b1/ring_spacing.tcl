# Core ring spacing on TopMetal2
# The ring's TopMetal2 sides (north and south) stand 3 um apart, while the kit asks 5 um beside a
# TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR). The outer side of each pair
# gives up the missing width on its inner edge, and every via array under it loses the rows of cuts
# that no longer fit. TopMetal1 keeps its shapes, so the vertical stripes and pad straps still reach
# the outer side.

set ring_space_um 5.0
set via_enclosure_um 0.5
set dbu [$block getDbUnitsPerMicron]
set ring_space [expr {round($ring_space_um * $dbu)}]
set via_enclosure [expr {round($via_enclosure_um * $dbu)}]
set top_metal2 [[$block getTech] findLayer TopMetal2]
set ring_nets {}

# Horizontal ring sides on TopMetal2
set ring_sides {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getWireShapeType] eq "RING"
          && [$box getDX] > [$box getDY]} {
        lappend ring_sides [list $net $swire $box]
      }
    }
  }
}
set ring_sides [lsort -command {apply {{a b} {expr {[[lindex $a 2] yMin] - [[lindex $b 2] yMin]}}}} $ring_sides]

# Via arrays of one net under a strip of a ring side, rebuilt to fit the side's new extent
proc fit_vias {swire low high strip_low strip_high x_low x_high} {
  global block via_enclosure
  set rebuilt 0
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box yMax] <= $strip_low || [$box yMin] >= $strip_high
        || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set via [$box getBlockVia]
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "TopVia2"} {
      continue
    }
    set cut [$params getYCutSize]
    set spacing [$params getYCutSpacing]
    set rows [expr {($high - $low - 2 * $via_enclosure + $spacing) / ($cut + $spacing)}]
    set rows [expr {min($rows, [$params getNumCutRows])}]
    set array_height [expr {$rows * $cut + ($rows - 1) * $spacing}]
    set top_enclosure [expr {($high - $low - $array_height) / 2}]
    set width [expr {[$box getDX]}]
    set name [format "via6_7_%d_%d_%d_%d_%d_%d" $width [expr {$high - $low}] $rows [$params getNumCutCols] \
      [expr {[$params getXCutSize] + [$params getXCutSpacing]}] [expr {$cut + $spacing}]]
    set fitted [$block findVia $name]
    if {$fitted == "NULL"} {
      set fitted [odb::dbVia_create $block $name]
      $fitted setViaGenerateRule [$via getViaGenerateRule]
      $params setNumCutRows $rows
      $params setYTopEnclosure $top_enclosure
      $params setYBottomEnclosure [expr {min([$params getYBottomEnclosure], $top_enclosure)}]
      $fitted setViaParams $params
    }
    lassign [$box getViaXY] x y
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $fitted $x [expr {($low + $high) / 2}] $type
    incr rebuilt
  }
  return $rebuilt
}

# Pairs of sides closer than the rule, the outer one narrowed
# Every pair is judged on the sides as they were before any edit, and the edits follow, so that no
# side is read after it has been replaced.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set narrowings {}
for {set index 0} {$index + 1 < [llength $ring_sides]} {incr index} {
  lassign [lindex $ring_sides $index] lower_net lower_swire lower
  lassign [lindex $ring_sides [expr {$index + 1}]] upper_net upper_swire upper
  set gap [expr {[$upper yMin] - [$lower yMax]}]
  if {$lower_net eq $upper_net || $gap >= $ring_space || $gap < 0} {
    continue
  }
  set shortfall [expr {$ring_space - $gap}]
  if {[$lower yMax] < $die_middle} {
    lappend narrowings [list $lower_net $lower_swire $lower [$lower yMin] [expr {[$lower yMax] - $shortfall}] $upper_net]
  } else {
    lappend narrowings [list $upper_net $upper_swire $upper [expr {[$upper yMin] + $shortfall}] [$upper yMax] $lower_net]
  }
}
if {[llength $narrowings] == 0} {
  error "no ring side on TopMetal2 closer than $ring_space_um um to the other net's"
}

foreach narrowing $narrowings {
  lassign $narrowing net swire side low high other_net
  set old_low [$side yMin]
  set old_high [$side yMax]
  set x_low [$side xMin]
  set x_high [$side xMax]
  set rebuilt [fit_vias $swire $low $high $old_low $old_high $x_low $x_high]
  odb::dbSBox_destroy $side
  odb::dbSBox_create $swire $top_metal2 $x_low $low $x_high $high RING
  dict set ring_nets [$net getName] 1
  utl::report [format "ECO: %s ring side on TopMetal2 at y %.2f um now %.2f um wide, %.2f um from %s, %d via arrays rebuilt" \
    [$net getName] [expr {double($old_low + $old_high) / 2 / $dbu}] [expr {double($high - $low) / $dbu}] \
    [expr {double($ring_space) / $dbu}] [$other_net getName] $rebuilt]
}
