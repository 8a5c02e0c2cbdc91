source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

load_design 6_place_repair
load_constraints
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc port_location {bterm} {
  global block
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# SCAN OUTPUTS
# The RTL ties scan_out low and the chains end on it, so each scan output
# passes an AND with scan_en and stays low outside shift, as in the RTL. A
# buffer then drives the port.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set chain_end [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_gated_$index]
  $bterm disconnect
  $bterm connect $port_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[port_location $bterm]
  $gate setPlacementStatus PLACED
  insert_buffer -buffer_cell $port_buffer -net [get_nets scan_out_gated_$index] \
    -buffer_name scan_out_buffer -net_name scan_out_port
}

# PORT BUFFERS
# Every input that switches reaches its logic through a buffer of its own,
# and every output is driven by one. Two control-port outputs repeat others
# in the RTL (s_axi_wready, s_axi_rresp[1]), and on a shared net each port's
# timing model would count the other's load. The scan outputs have their
# buffers already, so their nets are held out.
buffer_ports -inputs -buffer_cell $port_buffer
set scan_port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend scan_port_nets [$bterm getNet]
  }
}
foreach net $scan_port_nets {
  $net setDoNotTouch 1
}
buffer_ports -outputs -buffer_cell $port_buffer
foreach net $scan_port_nets {
  $net setDoNotTouch 0
}
detailed_placement
global_connect

# CLOCK GATES BESIDE THEIR FLOPS
# A gate that stands away from the flops it drives goes to their centre, so
# that its branch is short and the tree can balance it against free ones.
set gates_moved 0
set gate_distances {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set cx [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  set distance [um [expr {abs($x - $cx) + abs($y - $cy)}]]
  lappend gate_distances $distance
  if {$distance > $gate_distance_max} {
    $inst setLocation $cx $cy
    incr gates_moved
  }
}
puts [format "Clock gates: %d, median distance to the centre of their flops %.1f um, largest %.1f um, %d moved" \
  [llength $gate_distances] [median $gate_distances] [tcl::mathfunc::max {*}$gate_distances] $gates_moved]
if {$gates_moved > 0} {
  detailed_placement
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the flops, so their clock pins are taken off before it runs.
set sram_clock_pins {}
foreach clock_port {clk axi_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName] $clock_port]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# TREES
# Options that only the router's own tree builder takes (a skew bound, so
# that it spends no skew on timing) come from the tool layer's hook.
set tree_options {}
if {[info exists ::env(PNR_CTS_HOOK)]} {
  source $::env(PNR_CTS_HOOK)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}$tree_options
estimate_parasitics -placement

# Clock tree nets of a domain behind buffers only, so that a gated branch is
# never a tap.
proc tree_nets {clock_port} {
  global block
  set nets {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lappend nets [list $net $iterm]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a strong clock buffer beside its pins, fed by a small one
# from the tree net whose arrival puts the SRAM pins the chosen lead ahead of
# the flop median at SS. The small input keeps the taps' own flops where the
# tree put them.
set srams [dict create]
foreach entry $sram_clock_pins {
  lassign $entry inst pin clock_port
  dict lappend srams [$inst getName] $pin
  dict set sram_domain [$inst getName] $clock_port
}

set sram_buffers [dict create]
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [iterm_centre [$inst findITerm $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set px [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set outside [expr {round($sram_buffer_gap * $dbu)}]
  set bx [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - $outside : [$box xMax] + $outside}]

  # hung on the domain's root net first, then moved to its tap
  set root [[$block findBTerm [dict get $sram_domain $name]] getNet]
  foreach pin $pins {
    [$inst findITerm $pin] connect $root
  }
  set load_pins [lmap pin $pins {get_pins "$name/$pin"}]
  set driver [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins \
    -location [list [um $bx] [um $py]] -buffer_name sram_clock -net_name sram_clock]
  set feed [insert_buffer -buffer_cell $sram_feed_buffer -load_pins [get_pins "[get_full_name $driver]/A"] \
    -location [list [um $bx] [um $py]] -buffer_name sram_clock_feed -net_name sram_clock_feed]
  dict set sram_buffers $name [$block findInst [get_full_name $feed]]
  dict set sram_drivers $name [$block findInst [get_full_name $driver]]
}
estimate_parasitics -placement

proc sram_arrival {name scene} {
  global srams
  return [tcl::mathfunc::max {*}[lmap pin [dict get $srams $name] {pin_arrival [get_pins "$name/$pin"] $scene}]]
}

# The feed buffer stands beside the tap's load nearest the SRAM, so that the
# tap gains no long wire that would make its own flops late, and the wire
# runs on to the SRAM's buffer. A tap's estimate is the arrival at that load,
# the wire and the two buffers as last measured: the SRAM clock pins weigh
# 25 fF each. Once a tap has been tried, its measured arrival replaces the
# estimate.
set measured [dict create]
for {set round 1} {$round <= $sram_rounds} {incr round} {
  set targets [dict create]
  set taps [dict create]
  foreach clock_port [lsort -unique [dict values $sram_domain]] {
    dict set targets $clock_port [expr {[median [lmap pin [clock_flop_pins $clock_port] {pin_arrival $pin ss}]] - $sram_lead}]
    foreach tap [tree_nets $clock_port] {
      lassign $tap net driver
      if {[string match sram_clock* [$net getName]]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sram_clock* [[$iterm getInst] getName]]} {
          lappend loads [list [pin_arrival [iterm_pin $iterm] ss] {*}[iterm_centre $iterm]]
        }
      }
      dict lappend taps $clock_port [list $net $loads]
    }
  }

  set worst 0.0
  set moves 0
  dict for {name buffer} $sram_buffers {
    set clock_port [dict get $sram_domain $name]
    set target [dict get $targets $clock_port]
    set arrival [sram_arrival $name ss]
    set input [$buffer findITerm A]
    set current [$input getNet]
    lassign [[dict get $sram_drivers $name] getLocation] dx dy
    lassign [$buffer getLocation] fx fy
    set feed_length [um [expr {abs($fx - $dx) + abs($fy - $dy)}]]
    set stage_delay [expr {$arrival - [pin_arrival [iterm_pin $input] ss] - $sram_wire_delay * $feed_length}]
    set error [expr {$arrival - $target}]
    dict set measured $name $current [list $error $fx $fy]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $sram_lead_tolerance} {
      continue
    }

    set best $current
    set best_gap [expr {abs($error)}]
    foreach tap [dict get $taps $clock_port] {
      lassign $tap net loads
      if {[dict exists $measured $name $net]} {
        lassign [dict get $measured $name $net] tried_error place_x place_y
        set estimate [expr {$target + $tried_error}]
      } else {
        set nearest 1e9
        foreach load $loads {
          lassign $load load_arrival lx ly
          set length [um [expr {abs($lx - $dx) + abs($ly - $dy)}]]
          if {$length < $nearest} {
            set nearest $length
            set estimate [expr {$load_arrival + $sram_wire_delay * $length + $stage_delay}]
            set place_x $lx
            set place_y $ly
          }
        }
        if {$nearest > $sram_tap_reach} {
          continue
        }
      }
      set gap [expr {abs($estimate - $target)}]
      if {$gap < $best_gap} {
        set best [list $net $place_x $place_y]
        set best_gap $gap
      }
    }
    if {$best ne $current} {
      lassign $best net place_x place_y
      $input disconnect
      $input connect $net
      $buffer setLocation $place_x $place_y
      incr moves
    }
  }
  puts [format "SRAM clocks, round %d: worst error %.1f ps from a lead of %.0f ps, %d moved" \
    $round $worst $sram_lead $moves]
  if {$moves == 0} {
    break
  }
  estimate_parasitics -placement
}

# Taps interact through their loads, so each SRAM ends on the tap that
# measured best.
dict for {name buffer} $sram_buffers {
  set input [$buffer findITerm A]
  set best [$input getNet]
  set best_gap 1e9
  dict for {net tried} [dict get $measured $name] {
    lassign $tried error place_x place_y
    if {abs($error) < $best_gap} {
      set best $net
      set best_place [list $place_x $place_y]
      set best_gap [expr {abs($error)}]
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    $buffer setLocation {*}$best_place
  }
}
estimate_parasitics -placement

# The last few ps come from the size of each SRAM's feed buffer.
set trims [dict create]
dict for {name buffer} $sram_buffers {
  set clock_port [dict get $sram_domain $name]
  dict set trims $name [list [$buffer getMaster] [expr {abs([sram_arrival $name ss] - [dict get $targets $clock_port])}]]
}
foreach size $sram_trim_buffers {
  set master [[ord::get_db] findMaster $size]
  dict for {name buffer} $sram_buffers {
    if {[lindex [dict get $trims $name] 1] > $sram_lead_tolerance} {
      $buffer swapMaster $master
    }
  }
  estimate_parasitics -placement
  foreach clock_port [dict keys $targets] {
    dict set targets $clock_port [expr {[median [lmap pin [clock_flop_pins $clock_port] {pin_arrival $pin ss}]] - $sram_lead}]
  }
  dict for {name buffer} $sram_buffers {
    lassign [dict get $trims $name] best gap
    set error [expr {abs([sram_arrival $name ss] - [dict get $targets [dict get $sram_domain $name]])}]
    if {[$buffer getMaster] eq $master && $error < $gap} {
      dict set trims $name [list $master $error]
    }
  }
}
dict for {name buffer} $sram_buffers {
  $buffer swapMaster [lindex [dict get $trims $name] 0]
}
estimate_parasitics -placement
dict for {name buffer} $sram_buffers {
  set target [dict get $targets [dict get $sram_domain $name]]
  puts [format "  %-42s %-20s %5.1f ps ahead of the flop median at SS" $name \
    [[$buffer getMaster] getName] [expr {$target + $sram_lead - [sram_arrival $name ss]}]]
}

# AXI TREE TO THE CORE MEAN
# Paths between the domains see little skew when both trees reach their
# registers at the same mean time, so the earlier root gets delay buffers.
proc flop_mean {clock scene} {
  set times [lmap pin [clock_flop_pins $clock] {pin_arrival $pin $scene}]
  return [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
}
set core_mean [flop_mean clk ss]
for {set stage 0} {$stage < 16} {incr stage} {
  set axi_mean [flop_mean axi_clk ss]
  if {$axi_mean >= $core_mean - $axi_mean_tolerance} {
    break
  }
  set root [[$block findBTerm axi_clk] getNet]
  insert_buffer -buffer_cell $axi_delay_buffer -net [get_nets [$root getName]] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  estimate_parasitics -placement
}
puts [format "Mean flop arrival at SS: clk %.1f ps, axi_clk %.1f ps after %d delay buffers" \
  $core_mean [flop_mean axi_clk ss] $stage]
detailed_placement

# TREE KEPT
# Timing repair would otherwise spend the skew bound of the tree on data
# paths, which leaves the flops beyond 20 ps of their median.
set tree_cells {}
set tree_nets {}
set queue [lmap port {clk axi_clk} {[$block findBTerm $port] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend tree_cells [$inst getName]
      lappend queue [$output getNet]
    }
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "Clock network kept: [llength $tree_cells] cells, [llength $tree_nets] nets"

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired at SS and FF together. The cells that this adds are listed
# for the hold-buffer area check.
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
set known [dict create]
foreach name $before {
  dict set known $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set list_file [open $results_dir/7_cts_hold_cells.txt w]
puts $list_file [join $hold_cells \n]
close $list_file
puts "Hold repair added [llength $hold_cells] cells"

detailed_placement
source [file join [file dirname [info script]] lane_columns.tcl]
check_placement -verbose
global_connect

# CLOCK FIGURES
estimate_parasitics -placement
set report [open $results_dir/7_cts_clocks.rpt w]
foreach scene {ss ff} {
  foreach clock {clk axi_clk} {
    set figures [clock_figures $clock $scene]
    puts $report [format "%-8s %-3s insertion %6.1f ps  skew %5.1f ps  flop median %6.1f ps, -%.1f/+%.1f ps" \
      $clock $scene [dict get $figures insertion] [dict get $figures skew] [dict get $figures median] \
      [dict get $figures flop_low] [dict get $figures flop_high]]
    dict for {name offsets} [dict get $figures srams] {
      puts $report [format "%-8s %-3s   %-42s %5.1f to %5.1f ps ahead" $clock $scene $name \
        [lindex $offsets 2] [lindex $offsets 3]]
    }
  }
}
foreach scene {ss ff} {
  puts $report [format "setup wns %.1f ps, hold wns %.1f ps at %s" \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] $scene]
}
close $report
puts [exec cat $results_dir/7_cts_clocks.rpt]

save_stage 7_cts
