# Scan flops: every flip-flop becomes sg13g2_sdfrbp_1, with its enable on scan_en

# Swap each flop for its scan twin, keeping name and connections
# The scan data input takes the flop's own output until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
  set enable [pad_core_net scan_en p2c]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "sg13g2_dfrbp_1"} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    set output [[$flop findITerm Q] getNet]
    if {$output == "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_q]
      [$flop findITerm Q] connect $output
    }
    [$flop findITerm SCD] connect $output
    incr swapped
  }

  # Any other flip-flop master left is an error
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
      error "flop [$inst getName] of $master has no scan twin in this flow"
    }
  }
  utl::report "Scan flops: $swapped swapped to sg13g2_sdfrbp_1"
}

# Clock polarity at a flop in test mode: 1 where its clock pin sees the falling edge of clk
# The walk goes back through inverters, buffers, clock gates and the test clock muxes (whose A1
# input carries clk under test_mode) to a pad or a register.
proc inverted_clock {flop} {
  set inverted 0
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $inverted
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {set inverted [expr {!$inverted}]; set input A}
      sg13g2_buf_* {set input A}
      sg13g2_slgcp_* {set input CLK}
      sg13g2_mux2_* {set input A1}
      default {return $inverted}
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net == "NULL"} {
      return $inverted
    }
  }
  return $inverted
}

# Core net of a scan input pad, made where synthesis left the pad's output open
proc scan_in_net {index} {
  set output [[port_pad "scan_in\[$index\]"] findITerm p2c]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "scan_in_core\[$index\]"]
  }
  return [$output getNet]
}

# Four chains by location, scan_in[i] to scan_out[i]
# Flops are taken in a serpentine over bands of the core, so that each chain's neighbours sit
# close together. Flops clocked on the falling edge head the chains, and no chain ends on the
# first stage of a synchronizer. Flops whose names match tail_pattern (the spare flops) are
# stitched like the rest, and each chain then ends on the one nearest to its last flop.
proc stitch_scan_chains {report {tail_pattern {}}} {
  set chain_count 4
  set band_height 60.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set falling {}
  set rising {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set position [expr {$band % 2 ? -$x : $x}]
    set entry [list $band $position $inst]
    if {[inverted_clock $inst]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  set falling [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $falling]] {lindex $entry 2}]
  set rising [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rising]] {lindex $entry 2}]

  # Falling-edge flops first, dealt over the chains; the rising-edge ones in runs after them
  set chains {}
  set per_chain [expr {int(ceil([llength $rising] / double($chain_count)))}]
  for {set index 0} {$index < $chain_count} {incr index} {
    set head {}
    for {set next $index} {$next < [llength $falling]} {incr next $chain_count} {
      lappend head [lindex $falling $next]
    }
    set run [lrange $rising [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    lappend chains [concat $head $run]
  }

  # Ends off synchronizer first stages
  set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [regexp {stage\[0\]} [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    set chain
  }]

  # Spare flops at the ends
  # A spare flop holds 0 from the first clk edge on, so scan_out is known in operation even where the
  # last functional flop has no reset. Taking it from another chain moves a length by one.
  if {$tail_pattern != {}} {
    set tails {}
    for {set index 0} {$index < $chain_count} {incr index} {
      lassign [[lindex $chains $index end] getLocation] x y
      set best {}
      set best_distance inf
      for {set other 0} {$other < $chain_count} {incr other} {
        foreach flop [lindex $chains $other] {
          if {![string match $tail_pattern [$flop getName]] || [lsearch -exact $tails $flop] >= 0} {
            continue
          }
          lassign [$flop getLocation] flop_x flop_y
          set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $other $flop]
          }
        }
      }
      if {$best == {}} {
        error "no flop matching $tail_pattern is left for the end of chain $index"
      }
      lassign $best other flop
      set position [lsearch -exact [lindex $chains $other] $flop]
      lset chains $other [lreplace [lindex $chains $other] $position $position]
      lset chains $index [concat [lindex $chains $index] [list $flop]]
      lappend tails $flop
    }
  }

  # Wiring: scan_in to the head, each Q to the next scan input, the tail to the scan_out pad
  set file [open $report w]
  puts $file [format "%-6s %7s %7s  %-40s %s" chain flops spares head tail]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set source [scan_in_net $index]
    foreach flop $chain {
      set pin [$flop findITerm SCD]
      $pin disconnect
      $pin connect $source
      set source [[$flop findITerm Q] getNet]
    }
    set pad_input [[port_pad "scan_out\[$index\]"] findITerm c2p]
    set tie_net [$pad_input getNet]
    $pad_input disconnect
    $pad_input connect $source
    if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1
        && [string match sg13g2_tie* [[[[$tie_net getFirstOutput] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
    set spares [llength [lmap flop $chain {expr {[string match $tail_pattern [$flop getName]] ? 1 : [continue]}}]]
    puts $file [format "%-6d %7d %7d  %-40s %s" $index [llength $chain] $spares [[lindex $chain 0] getName] \
      [[lindex $chain end] getName]]
  }
  close $file
  utl::report "Scan chains: [llength $falling] falling-edge and [llength $rising] rising-edge flops in $chain_count chains"
}
