source [file join [file dirname [info script]] .. flow setup.tcl]

# SETUP BY PATH GROUP
# Times one layout database in the functional mode at the grade that GRADE
# names, and reports for each path group the worst and total negative setup
# slack at SS, the failing endpoints, and the worst paths with what they are
# made of: launch clock arrival, cell and wire delay, levels and the cells'
# threshold flavours. Hold at SS and FF is given for the whole mode.
#
#   GRADE            850 or 1000, read by the constraints
#   REPORT_DB        the database to time
#   REPORT_PARASITICS a SPEF file, or "placement" or "global_routing" for the
#                    router's estimate
#   REPORT_FILE      the report (restructured text)
#   REPORT_PATHS     worst paths listed for each group (default 5)
#   REPORT_TREE_BUILT 1 once the clock tree is built, else 0
set db $::env(REPORT_DB)
set parasitics $::env(REPORT_PARASITICS)
set report_path $::env(REPORT_FILE)
set path_count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 5}]

read_db $db
set ::clock_tree_built $::env(REPORT_TREE_BUILT)
set ::scan_enable_free 0
tee -variable messages [list read_sdc $::env(SDC)]
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages] > 0} {
  error "constraints in $::env(SDC) match no object"
}
set_parasitics
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file exists $parasitics]} {
      error "no parasitics in $parasitics"
    }
    read_spef $parasitics
  }
}

# GROUPS
# A path belongs to the first group whose rule it meets: a port at either
# end names the interface, otherwise the launch and capture clocks do.
proc port_group {name} {
  foreach {pattern group} {root_* "root port" out_* "enable output" s_axi_* "control port"
      irq "irq" scan_* "scan port" rst_n "reset" axi_rst_n "reset"} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return "other port"
}

proc path_start {path_end} {
  return [[lindex [$path_end points] 0] pin]
}

proc path_group_of {path_end} {
  set start [path_start $path_end]
  set end [$path_end pin]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[sta::Pin_is_top_level_port $start]} {
    return "[port_group $start_name] input"
  }
  if {[sta::Pin_is_top_level_port $end]} {
    return "[port_group $end_name] output"
  }
  set launch [$path_end source_clk]
  set capture [$path_end target_clk]
  set launch [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
  if {$launch eq $capture} {
    return "within $launch"
  }
  return "$launch to $capture"
}

# The cells of a path, their flavour from the master's suffix, and the split
# of its arrival into the start (the launch clock, with the clock to output of
# a register or SRAM, or a port's input delay), cell delay and wire delay.
proc path_makeup {path_end} {
  set points [$path_end points]
  set previous ""
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set launch ""
  set flavours [dict create R 0 L 0 SL 0 macro 0]
  set macros {}
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous eq ""} {
      set launch $arrival
    } else {
      set step [expr {$arrival - $previous}]
      if {[sta::Pin_is_top_level_port $pin]} {
        set wire_delay [expr {$wire_delay + $step}]
      } elseif {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set inst [sta::Pin_instance $pin]
        set master [get_property $inst ref_name]
        lappend cells $master
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
          dict incr flavours $flavour
        } else {
          dict incr flavours macro
          lappend macros $master
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  return [list launch [expr {$launch * 1e12}] cells [expr {$cell_delay * 1e12}] wires [expr {$wire_delay * 1e12}] \
    levels [llength $cells] flavours $flavours macros [lsort -unique $macros]]
}

set out [open $report_path w]
puts $out "Setup by path group at GRADE $::env(GRADE)"
puts $out "======================================="
puts $out ""
puts $out "Database [file tail $db], parasitics [file tail $parasitics], [file tail $::env(SDC)] in the"
puts $out "functional mode, setup at SS with the constraints' derates and uncertainty."
puts $out ""
foreach scene {ss ff} {
  puts $out [format "- %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
    [expr {[worst_slack -max -scene $scene]}] [expr {[total_negative_slack -max -scene $scene]}] \
    [expr {[worst_slack -min -scene $scene]}] [expr {[total_negative_slack -min -scene $scene]}]]
}
puts $out ""

# Every endpoint once, with its worst path, so that the groups that pass
# show their margin too.
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1e6 -scene ss]
set groups [dict create]
foreach path_end $ends {
  set group [path_group_of $path_end]
  dict lappend groups $group $path_end
}

puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - path group"
puts $out "     - WNS, ps"
puts $out "     - TNS, ps"
puts $out "     - failing endpoints"
puts $out "     - endpoints under +50 ps"
set order [lsort [dict keys $groups]]
foreach group $order {
  set list [dict get $groups $group]
  set wns 1e9
  set tns 0.0
  set failing 0
  set tight 0
  foreach path_end $list {
    set slack [expr {[$path_end slack] * 1e12}]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    if {$slack < 50} {
      incr tight
    }
  }
  puts $out "   * - $group"
  puts $out [format "     - %.1f" $wns]
  puts $out [format "     - %.1f" $tns]
  puts $out "     - $failing"
  puts $out "     - $tight"
}
puts $out ""

puts $out "Worst paths by group"
puts $out "--------------------"
foreach group $order {
  puts $out ""
  puts $out "$group"
  puts $out [string repeat ~ [string length $group]]
  puts $out ""
  foreach path_end [lrange [dict get $groups $group] 0 [expr {$path_count - 1}]] {
    set start [path_start $path_end]
    set makeup [path_makeup $path_end]
    set flavours [dict get $makeup flavours]
    puts $out [format "- %.1f ps: %s to %s" [expr {[$path_end slack] * 1e12}] [get_full_name $start] \
      [get_full_name [$path_end pin]]]
    puts $out [format "  start arrival %.1f ps, cells %.1f ps, wires %.1f ps, %d levels (R %d, L %d, SL %d%s)" \
      [dict get $makeup launch] [dict get $makeup cells] [dict get $makeup wires] [dict get $makeup levels] \
      [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
      [expr {[llength [dict get $makeup macros]] ? ", macro [join [dict get $makeup macros] {, }]" : ""}]]
  }
}
close $out

# The worst path of each group in full, for reading
set full_path [file rootname $report_path]_paths.rpt
close [open $full_path w]
foreach group $order {
  set path_end [lindex [dict get $groups $group] 0]
  if {[sta::Pin_is_top_level_port [$path_end pin]]} {
    set to [get_ports [get_full_name [$path_end pin]]]
  } else {
    set to [get_pins [get_full_name [$path_end pin]]]
  }
  set full [open $full_path a]
  puts $full "\n# $group"
  close $full
  report_checks -path_delay max -scenes ss -to $to -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $full_path
}
puts "wrote $report_path"
