# A1 metal-only changes on a copy of the A0 routed database: spare cells rewired, touched nets rerouted

set ::clock_tree_built 1
source flow/setup.tcl
source eco/a1/netlist_query.tcl
source eco/spare_edit.tcl
start_change eco_a1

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

# Spare cells on the status flags' clock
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

# Flag register: the free spare flop on the status flags' clock nearest to them
set flag_flop [take_spare sg13g2_sdfrbp_1 [list [centre_of [register u_spi_regs.status_overflow]] \
  [centre_of [register u_spi_regs.read_misc\[3\]]]]]
define flag $flag_flop Q
define flag_n $flag_flop Q_N

# Spare gates placed and connected
set gate_insts [place_gates $gates $sinks]
connect_gates $gates $gate_insts $sinks
rewire [$flag_flop findITerm D] [dict get $signals flag_next]
rewire [$flag_flop findITerm RESET_B] [roomy [dict get $signals reset_n] $flag_flop]
lappend used [list saturation_flag flag $flag_flop]
route_and_write
