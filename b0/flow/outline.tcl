# B0 outline: A0's frozen core when B0 fills it within the utilization band, else the equation's core
# Sourced by the floorplan stage once it has worked out the core from the netlist (core_rows,
# core_sites). A0's core is 433 rows of 4433 sites (2127.84 x 1636.74 um) in a 2848 x 2360 um die.
# We keep it, and with it the pad ring, the package and the probe card, when the routed cell area
# that the netlist predicts fills 53% of its free core within 2 points. Otherwise the rows and sites
# of the equation stand, and the pads follow the new die edges in their A0 order.

set a0_rows 433
set a0_sites 4433
set target_pct [expr {100.0 * $::env(UTILIZATION)}]
set band_pct 2.0

set a0_height [expr {$a0_rows * $row_height}]
set a0_width [expr {$a0_sites * $site_width}]
set a0_keepout [expr {pow($keepout_share * $a0_height, 2)}]
set a0_free [expr {$a0_width * $a0_height - $a0_keepout - $blocked}]
set a0_pct [expr {100.0 * $routed_area / $a0_free}]

if {abs($a0_pct - $target_pct) <= $band_pct} {
  utl::report [format "B0 outline: %.1f%% predicted in A0's core, inside %.0f +-%.0f, so A0's outline stays" \
    $a0_pct $target_pct $band_pct]
  set core_rows $a0_rows
  set core_sites $a0_sites
} else {
  set height [expr {$core_rows * $row_height}]
  set width [expr {$core_sites * $site_width}]
  set new_free [expr {$width * $height - pow($keepout_share * $height, 2) - $blocked}]
  utl::report [format "B0 outline: %.1f%% predicted in A0's core, outside %.0f +-%.0f, so the core is derived again:\
 %d rows of %d sites (%.2f x %.2f um), %.1f%% predicted" $a0_pct $target_pct $band_pct $core_rows $core_sites \
    $width $height [expr {100.0 * $routed_area / $new_free}]]
}
