# Pad ring: pads by side in the order of the data flow, corners, fillers and bond pads

set block [ord::get_db_block]

# Ring supplies, joined before the fillers abut
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pads found by master, signal pads named by the port on their pad pin
proc pad_port {inst} {
  set pin [$inst findITerm pad]
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    return ""
  }
  set ports [[$pin getNet] getBTerms]
  if {[llength $ports] != 1} {
    return ""
  }
  return [[lindex $ports 0] getName]
}

set pad_by_port [dict create]
set supply_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    if {![regexp {^pad_(n|e|s|w)[a-z]*_} [$inst getName] -> letter]} {
      error "supply pad [$inst getName] names no side"
    }
    set side [dict get {n north e east s south w west} $letter]
    dict lappend supply_pads $side,[string tolower $kind] [$inst getName]
    continue
  }
  set port [pad_port $inst]
  if {$port == ""} {
    error "pad [$inst getName] has no port on its pad pin"
  }
  dict set pad_by_port $port [$inst getName]
}

# Order along each side
# North and south run west to east, east and west run south to north. A supply pad is written as
# its kind and is taken from the pads whose names give that side.
proc bus {name first last} {
  set bits {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set side_order [dict create]
dict set side_order west [list in_frame in_valid {*}[bus in_data 0 3] vdd {*}[bus in_data 4 5] \
  in_clk {*}[bus in_data 6 8] vss {*}[bus in_data 9 12]]
dict set side_order north [list spi_cs_n spi_sclk spi_mosi spi_miso iovdd vdd {*}[bus scan_in 0 3] \
  rst_n clk test_mode scan_en {*}[bus scan_out 0 3] vss iovss]
dict set side_order east [list out_frame out_valid {*}[bus out_data 0 3] iovdd {*}[bus out_data 4 5] \
  out_clk {*}[bus out_data 6 8] iovss {*}[bus out_data 9 12]]
dict set side_order south [list vdd vss iovdd iovss vdd vss]

set side_row [dict create north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST]
set ring_offset [expr {$bondpad_size + $seal_ring_offset}]
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

set placed_pads {}
dict for {side order} $side_order {
  set names {}
  foreach item $order {
    if {[lsearch {vdd vss iovdd iovss} $item] >= 0} {
      set left [expr {[dict exists $supply_pads $side,$item] ? [dict get $supply_pads $side,$item] : {}}]
      if {$left == {}} {
        error "no $item pad left for the $side side"
      }
      lappend names [lindex $left 0]
      dict set supply_pads $side,$item [lrange $left 1 end]
    } else {
      if {![dict exists $pad_by_port $item]} {
        error "no pad for port $item"
      }
      lappend names [dict get $pad_by_port $item]
      dict unset pad_by_port $item
    }
  }
  place_pads -row [dict get $side_row $side] $names
  lappend placed_pads {*}$names
}

# Every pad placed
set unplaced [dict keys $pad_by_port]
dict for {key names} $supply_pads {
  lappend unplaced {*}$names
}
if {$unplaced != {}} {
  error "pads without a place in the ring: $unplaced"
}

# Corners and fillers
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment

# Bond pads on the outer edge of each pad, ports on the bond pads
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bondpad_size] $placed_pads
remove_io_rows
set bond_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "bondpad_70x70"} {
    lappend bond_pins [$inst getName]/pad
  }
}
place_io_terminals $bond_pins
