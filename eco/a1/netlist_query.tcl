# Netlist queries for the A1 change script: registers by RTL name, nets by connectivity and function

# Registers by their RTL names
# Synthesis appends a suffix such as $_DFF_PP0_ to a register's name, and the database may escape its
# brackets, so both are taken off before the names are compared.
proc register_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict lappend table $name $inst
  }
  return $table
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the start database"
  }
  set found [dict get $registers $name]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

# Driver of a net: the output pin of a cell, or empty for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# Output function of a cell pin as a Tcl expression over its input pins, from the Liberty view
proc pin_function {master pin} {
  global pin_functions
  set key $master/$pin
  if {![dict exists $pin_functions $key]} {
    set text [get_property [lindex [get_lib_pins */$key] 0] function]
    set inputs {}
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
      if {$name ni $inputs} {
        lappend inputs $name
      }
    }
    set expression [string map {! ~ * & + |} $text]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
    dict set pin_functions $key [list $inputs $expression]
  }
  return [dict get $pin_functions $key]
}
set pin_functions [dict create]

# Truth tables
# Each register of a query is a variable with an exhaustive pattern of 2^n bits, so the function of
# a net over those registers is one integer, and two nets with equal integers are equal. A net whose
# cone reaches any other register, a port or a macro has no table (empty).
proc truth_table_setup {names} {
  global table_variables table_mask table_memo
  set count [llength $names]
  set width [expr {1 << $count}]
  set table_mask [expr {(1 << $width) - 1}]
  set table_variables [dict create]
  set table_memo [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set run [expr {1 << $index}]
    set pattern [expr {((1 << $run) - 1) << $run}]
    for {set size [expr {2 * $run}]} {$size < $width} {set size [expr {2 * $size}]} {
      set pattern [expr {$pattern | ($pattern << $size)}]
    }
    dict set table_variables [register [lindex $names $index]] $pattern
  }
}

proc truth_table {net} {
  global table_variables table_mask table_memo
  if {[dict exists $table_memo $net]} {
    return [dict get $table_memo $net]
  }
  dict set table_memo $net {}
  set result {}
  set driver [net_driver $net]
  if {$driver != {}} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_tielo* [$master getName]]} {
      set result 0
    } elseif {[string match sg13g2_tiehi* [$master getName]]} {
      set result $table_mask
    } elseif {[$master isSequential]} {
      if {[dict exists $table_variables $inst]} {
        set pattern [dict get $table_variables $inst]
        set result [expr {$pin eq "Q_N" ? ~$pattern & $table_mask : $pattern}]
      }
    } elseif {[$master getType] eq "CORE"} {
      lassign [pin_function [$master getName] $pin] inputs expression
      set known 1
      foreach input $inputs {
        set input_net [pin_net $inst $input]
        set value($input) [expr {$input_net == "NULL" ? {} : [truth_table $input_net]}]
        if {$value($input) eq {}} {
          set known 0
          break
        }
      }
      if {$known} {
        set result [expr "($expression) & $table_mask"]
      }
    }
  }
  dict set table_memo $net $result
  return $result
}

# Nets in the fan-in of some pins, up to a number of cell levels
proc fanin_nets {pins levels} {
  set found [dict create]
  set front {}
  foreach iterm $pins {
    lappend front [$iterm getNet]
  }
  for {set level 0} {$level <= $levels && $front != {}} {incr level} {
    set next {}
    foreach net $front {
      if {$net == "NULL" || [dict exists $found $net]} {
        continue
      }
      dict set found $net 1
      set driver [net_driver $net]
      if {$driver == {} || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# The net among the candidates whose function over the named registers is the expression (a Tcl
# expression over $r(NAME), with ~ & | ^), in true or inverted form. Copies of a match behind
# buffers count once, as their root. Returns a list of {net inverted}.
proc nets_of_function {candidates names expression} {
  global table_mask
  truth_table_setup $names
  foreach name $names {
    set r($name) [dict get $::table_variables [register $name]]
  }
  set wanted [expr "($expression) & $table_mask"]
  set inverse [expr {~$wanted & $table_mask}]
  set matches [dict create]
  foreach net $candidates {
    set table [truth_table $net]
    if {$table eq $wanted} {
      dict set matches $net 0
    } elseif {$table eq $inverse} {
      dict set matches $net 1
    }
  }
  set roots {}
  dict for {net inverted} $matches {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {[lindex [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] 1] eq {$value(A)}} {
      set source [pin_net $inst A]
      if {[dict exists $matches $source] && [dict get $matches $source] == $inverted} {
        continue
      }
    }
    lappend roots [list $net $inverted]
  }
  return $roots
}
