source [file join [file dirname [info script]] setup.tcl]

load_design 4_spares
load_constraints
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# Chains never mix clocks: chains 0 to 6 take the clk flops, chain 7 the
# axi_clk flops. A flop that both clocks reach stops the run.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      set location [$inst getLocation]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
  }
  return $flops
}
set core_flops [scan_flops clk]
set axi_flops [scan_flops axi_clk]
set core_names [lmap flop $core_flops {[lindex $flop 0] getName}]
foreach flop $axi_flops {
  if {[[lindex $flop 0] getName] in $core_names} {
    error "[[lindex $flop 0] getName] is clocked by clk and axi_clk"
  }
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_count
  }
}
if {$scan_count != [llength $core_flops] + [llength $axi_flops]} {
  error "$scan_count scan flops, but only [llength $core_flops] on clk and [llength $axi_flops] on axi_clk"
}

# CHAIN ORDER
# A chain runs north through the west half of its strip and back south
# through the east half, in bands of eight rows, so that both of its ends lie
# near the scan pins on the south edge.
proc band_order {flops direction} {
  global dbu
  set band [expr {round(2.16 * $dbu)}]
  set order {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [band_order [lrange $flops 0 [expr {$half - 1}]] north] \
                 [band_order [lrange $flops $half end] south]]
}

# The chains of one clock split its flops into strips of equal count, west
# to east, so their lengths differ by one flop at most.
proc split_strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set strips {}
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend strips [strip_order [lrange $flops $first $last]]
  }
  return $strips
}
set chains [concat [split_strips $core_flops $core_chains] [split_strips $axi_flops 1]]

# A chain must not end on the flop behind a reset synchronizer, nor on a flop
# whose output already leaves the block.
proc ends_badly {inst} {
  global sync_pattern
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 1
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [regexp $sync_pattern [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Removes the cells that drove a port from a constant, once they drive nothing.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# STITCH
# The RTL leaves scan_in unread and ties scan_out low: both are rewired here.
set report [open $results_dir/5_scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
set index 0
foreach chain $chains {
  set insts [lmap flop $chain {lindex $flop 0}]
  set last [expr {[llength $insts] - 1}]
  for {set i $last} {$i > 0 && [ends_badly [lindex $insts $i]]} {incr i -1} {}
  if {$i != $last} {
    set insts [concat [lrange $insts 0 [expr {$i - 1}]] [lrange $insts [expr {$i + 1}] end] [list [lindex $insts $i]]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }

  set previous $input_net
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_drivers $tie_net
  }
  $scan_out connect $previous

  set clock [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  puts $report [format "%-6d %-8s %6d  %-40s %s" $index $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $report
puts "Scan stitch: [llength $core_flops] clk flops in $core_chains chains, [llength $axi_flops] axi_clk flops in 1"

save_stage 5_scan_stitch
