# Setup slack of the stages that a change touches, functional mode, slow corner, on extracted wires,
# or hold slack with PATH_DELAY=min (at the fast corner, STAGE_CORNER=fast)
# Reads DB, SPEF, SDC, CLK_PERIOD and USED (a list of used spares, or none for the layout before the
# change), and writes REPORT. The endpoints are the registers that the used spares reach; the report
# before the change takes the same endpoints from a list (ENDPOINTS) that the report after it writes.

source eco/stage_timing.tcl

# Register D pins that a cell's outputs reach through logic
proc reached_registers {inst} {
  set found {}
  set front [list $inst]
  set seen [dict create $inst 1]
  while {$front != {}} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net == "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set reader [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen $reader]} {
            continue
          }
          dict set seen $reader 1
          if {[[$reader getMaster] isSequential]} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend found [$reader getName]/D
            }
          } else {
            lappend next $reader
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Endpoints by change
set endpoints [dict create]
if {$::env(USED) ne "none"} {
  set block [ord::get_db_block]
  set listing [open $::env(USED)]
  gets $listing
  while {[gets $listing line] >= 0} {
    lassign [split $line \t] change signal instance
    foreach pin [reached_registers [$block findInst $instance]] {
      dict set endpoints $change $pin 1
    }
  }
  close $listing
  set listing [open $::env(ENDPOINTS) w]
  dict for {change pins} $endpoints {
    puts $listing "$change [dict keys $pins]"
  }
  close $listing
} else {
  set listing [open $::env(ENDPOINTS)]
  while {[gets $listing line] >= 0} {
    set change [lindex $line 0]
    foreach name [lrange $line 1 end] {
      if {[get_pins -quiet $name] ne ""} {
        dict set endpoints $change $name 1
      }
    }
  }
  close $listing
}
if {[dict size $endpoints] == 0} {
  error "stage slack: no endpoint found"
}

set delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max"}]
set check [dict get {max setup min hold} $delay]
set report [open $::env(REPORT) w]
dict for {change pins} $endpoints {
  set paths [find_timing_paths -to [get_pins [dict keys $pins]] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "stage slack: no $check path ends at the $change endpoints"
  }
  set path [lindex $paths 0]
  puts $report [format "%s %d endpoints, worst %.3f ns at %s from %s" $change [dict size $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  puts $report [format "stage_%s_slack_ns %s %.3f" $check $change [get_property $path slack]]
}
close $report
