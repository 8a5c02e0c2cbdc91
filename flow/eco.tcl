source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

load_design 9_route
set ::clock_tree_built 1
load_constraints
set_parasitics

set block [ord::get_db_block]

proc extract_routed {name} {
  global platform_dir results_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  read_spef $results_dir/$name.spef
}

proc slack_summary {} {
  set lines {}
  foreach scene {ss ff} {
    lappend lines [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return [join $lines \n]
}

proc misses {} {
  set worst 0.0
  foreach scene {ss ff} {
    set worst [expr {min($worst, [worst_slack -max -scene $scene], [worst_slack -min -scene $scene])}]
  }
  return [expr {$worst < 0}]
}

# ROUTED TIMING
extract_routed 10_eco_before
set before_report [slack_summary]
puts "Routed timing before the ECO:\n$before_report"

set report [open $results_dir/10_eco.rpt w]
puts $report "before\n$before_report"

# SRAM CLOCK TRIM
# Routed wires move each SRAM clock a few ps from the tree's estimate. The
# buffers of an SRAM that has left its window at SS take the next threshold
# voltage of the same footprint, which needs no new wires: RVT where the
# SRAM is too early, SLVT where it is too late.
set flavors {SL L R}
proc swap_flavor {inst step} {
  global flavors
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor]} {
    return 0
  }
  set index [expr {[lsearch $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[lindex $flavors $index]]
  if {$master eq "NULL"} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  return 1
}

# Buffers that clock one SRAM, the feed buffer first.
proc sram_clock_buffers {name} {
  global block
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match sram_clock* [$net getName]]} {
      continue
    }
    set buffers {}
    while {$net ne "NULL" && [string match sram_clock* [$net getName]]} {
      set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
      if {$driver eq ""} {
        break
      }
      set buffers [linsert $buffers 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    return $buffers
  }
  return {}
}

set trimmed 0
foreach clock {clk axi_clk} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set swaps 0
    dict for {name offsets} [dict get [clock_figures $clock ss] srams] {
      lassign $offsets earliest latest lead_latest lead_earliest
      if {$lead_earliest > $sram_lead_max} {
        set step 1
      } elseif {$lead_latest < $sram_lead_min} {
        set step -1
      } else {
        continue
      }
      foreach buffer [sram_clock_buffers $name] {
        if {[swap_flavor $buffer $step]} {
          incr swaps
          break
        }
      }
    }
    incr trimmed $swaps
    if {$swaps == 0} {
      break
    }
  }
}
foreach clock {clk axi_clk} {
  set leads {}
  dict for {name offsets} [dict get [clock_figures $clock ss] srams] {
    lappend leads {*}[lrange $offsets 2 3]
  }
  if {[llength $leads] > 0} {
    set line [format "SRAM clock trim: %d buffers changed threshold voltage, %s SRAMs %.1f to %.1f ps ahead at SS" \
      $trimmed $clock [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    puts $line
    puts $report $line
  }
}

set hold_cells {}
set rerouted 0
if {![misses]} {
  puts "ECO: no setup or hold miss, nothing changed"
} else {
  # REPAIR
  # Cells that the repair leaves alone are locked, so that only new and
  # resized cells move in legalization.
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend hold_cells [$inst getName]
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  source [file join [file dirname [info script]] lane_columns.tcl]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $hold_cells] cells added, [dict size $touched] nets routed again"
  set rerouted 1
  global_connect
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results_dir/10_eco_drc.rpt -verbose 1
}
set list_file [open $results_dir/10_eco_hold_cells.txt w]
puts $list_file [join $hold_cells \n]
close $list_file

save_stage 10_eco

if {$rerouted} {
  extract_routed 10_eco
}
puts $report "after\n[slack_summary]"
close $report
puts [exec cat $results_dir/10_eco.rpt]
