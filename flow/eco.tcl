source [file join [file dirname [info script]] setup.tcl]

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
set hold_cells {}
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

if {[llength $hold_cells] > 0 || [misses]} {
  extract_routed 10_eco
  puts $report "after\n[slack_summary]"
}
close $report
puts [exec cat $results_dir/10_eco.rpt]
