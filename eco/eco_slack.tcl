source [file join [file dirname [info script]] .. flow setup.tcl]

# ENDPOINT SLACK
# Setup and hold slack at the D pins of the three sticky bits, of the lane
# and slot flops of ERROR_INFO and of the used spare flops, at SS and FF, in
# the functional mode at the grade that GRADE names, as sign-off times it
# (scan_en held at 0). One line a pin is appended to SLACK_FILE. The used
# spares can be given by name (SLACK_SPARES, flops only) or as the list of
# used spares (SLACK_USED), whose flops then join the endpoints and whose
# output nets join SLACK_THROUGH.
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
set ::scan_enable_free 0
tee -variable messages [list read_sdc $::env(SDC)]
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages] > 0} {
  error "constraints in $::env(SDC) match no object"
}
set_parasitics
read_spef $::env(SLACK_SPEF)

set registers {u_seq.info_valid* u_seq.sequence_q* u_seq.break_q* u_seq.info_lane* u_seq.info_slot*}
if {[info exists ::env(SLACK_SPARES)] && $::env(SLACK_SPARES) ne ""} {
  lappend registers {*}$::env(SLACK_SPARES)
}

set used_cells {}
if {[info exists ::env(SLACK_USED)] && $::env(SLACK_USED) ne ""} {
  set used_file [open $::env(SLACK_USED)]
  foreach line [split [string trim [read $used_file]] \n] {
    set name [lindex [split $line \t] 0]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "$::env(SLACK_USED) names $name, which is not in $::env(SLACK_DB)"
    }
    lappend used_cells $name
    if {[[$inst getMaster] isSequential] && $name ni $registers} {
      lappend registers $name
    }
  }
  close $used_file
  if {[llength $used_cells] == 0} {
    error "$::env(SLACK_USED) names no cell"
  }
}
set pins {}
foreach pattern $registers {
  set found [get_pins -quiet $pattern/D]
  if {[llength $found] == 0} {
    error "no D pin matches $pattern"
  }
  lappend pins {*}$found
}

proc slack_ps {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene]
  if {[llength $paths] == 0} {
    error "no $delay path ends at [get_full_name $pin] at $scene"
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack]}]]
}

set out [open $::env(SLACK_FILE) a]
foreach pin [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set row [list $::env(SLACK_LABEL) $::env(GRADE) [get_full_name $pin]]
  foreach scene {ss ff} {
    lappend row [slack_ps $pin max $scene] [slack_ps $pin min $scene]
  }
  puts $out [join $row \t]
}
close $out

# PATHS THROUGH THE NEW LOGIC
# The worst setup path at SS and hold path at FF through each new net, and
# through each ordered pair of them. The pairs bring out the path from a
# spare flop through its NOR2 and inverter, which the worst path through the
# flop's output alone hides behind its scan neighbour's hold check. A path
# found more than once is written once, worst first.
set through_nets {}
if {[info exists ::env(SLACK_THROUGH)]} {
  foreach name $::env(SLACK_THROUGH) {
    if {[llength [get_nets -quiet $name]] != 1} {
      error "no net $name"
    }
    lappend through_nets $name
  }
}
foreach name $used_cells {
  set outputs 0
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        error "[get_full_name $pin] drives no net"
      }
      lappend through_nets [get_full_name $net]
      incr outputs
    }
  }
  if {$outputs == 0} {
    error "$name has no output"
  }
}
set through_nets [lsort -unique $through_nets]

proc path_pins {path} {
  return [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
}

# A register's path is asked for from its cell, a port's from the port.
proc path_start {path} {
  set name [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $name]] == 1} {
    return [list port $name]
  }
  return [list cell [get_full_name [get_cells -of_objects [get_pins $name]]]]
}

if {[llength $through_nets] > 0} {
  set found [dict create]
  foreach {delay scene} {max ss min ff} {
    foreach first $through_nets {
      foreach second [concat [list ""] $through_nets] {
        if {$second eq $first} {
          continue
        }
        set options [list -through [get_nets $first]]
        if {$second ne ""} {
          lappend options -through [get_nets $second]
        }
        set paths [find_timing_paths {*}$options -path_delay $delay -scene $scene]
        if {[llength $paths] == 0} {
          if {$second eq ""} {
            error "no $delay path passes $first at $scene"
          }
          continue
        }
        # The timer frees its paths at the next search, so only names and
        # figures are kept.
        set path [lindex $paths 0]
        set pins [path_pins $path]
        if {![dict exists $found [list $delay $pins]]} {
          dict set found [list $delay $pins] [list $delay $scene [get_property $path slack] $pins [path_start $path]]
        }
      }
    }
  }

  set paths_file [open $::env(SLACK_PATHS) w]
  close $paths_file
  set order [lsort -real -index 2 [dict values $found]]
  foreach delay {max min} {
    foreach entry $order {
      lassign $entry path_delay scene slack pins start
      if {$path_delay ne $delay} {
        continue
      }
      lassign $start kind name
      set options [list -from [expr {$kind eq "port" ? [get_ports $name] : [get_cells $name]}] -to [get_pins [lindex $pins end]]]
      foreach pin [lrange $pins 1 end-1] {
        lappend options -through [get_pins $pin]
      }
      set again [find_timing_paths {*}$options -path_delay $delay -scene $scene]
      if {[llength $again] != 1 || abs([get_property [lindex $again 0] slack] - $slack) > 0.01} {
        error "the $delay path from [lindex $pins 0] to [lindex $pins end] at $scene is not found again"
      }
      report_checks {*}$options -path_delay $delay -scenes $scene -fields {capacitance slew} -digits 1 >> $::env(SLACK_PATHS)
    }
  }
}

# WHOLE DESIGN
set out [open $::env(SLACK_FILE) a]
set row [list $::env(SLACK_LABEL) $::env(GRADE) "(every endpoint)"]
foreach scene {ss ff} {
  lappend row [format %.1f [worst_slack -max -scene $scene]] [format %.1f [worst_slack -min -scene $scene]]
}
puts $out [join $row \t]
close $out
