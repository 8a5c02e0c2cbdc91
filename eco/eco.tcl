source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

# NAMES AND PLACES
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# The database keeps the escapes of brackets that are not bus indices.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# The clock tree and repair leave clock and scan enable nets dont_touch,
# which also refuses new pins, so the mark is lifted for the connection alone.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# STATE OF THE DATABASE
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc moved_cells {start} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]
        && [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  return $moved
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
      dict set pins [$net getName] [lsort $names]
    }
  }
  return $pins
}

proc changed_nets {start} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# Length, shape count and extent of each wire
proc net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[signal_net $net] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

proc port_shapes {} {
  set shapes [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] $boxes
  }
  return $shapes
}

proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# STEPS
# Only the cells given move in legalization. Every other placed cell is
# locked meanwhile.
proc legalize {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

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
  lappend lines [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return [join $lines \n]
}

# Detailed routing, which returns the violations that it leaves
proc route_changes {} {
  global signal_layers results_dir
  lassign [split $signal_layers -] bottom_layer top_layer
  tee -variable log [list detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results_dir/12_irq_drc.rpt -verbose 1]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $log]
  if {[llength $counts] == 0} {
    error "detailed routing reports no count of violations"
  }
  return [lindex $counts end]
}

# SCAN CHAINS
# A chain is traced back from its scan output gate. Between two flops stand
# the buffers of hold repair and the buffers and inverter pairs of timing
# repair on functional nets, and ahead of the first the port's buffer.
proc scan_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [scan_source [[$inst findITerm A] getNet]]
    }
    error "scan path through [$inst getName] ([[$inst getMaster] getName]), which is no buffer or inverter"
  }
  error "scan net [$net getName] has no driver"
}

proc trace_chain {index} {
  set gate [[ord::get_db_block] findInst scan_out_gate_$index]
  set flops {}
  set flop [scan_source [[$gate findITerm A] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_source [[$flop findITerm SI] getNet]]
  }
  return [lreverse $flops]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# PLACEMENT
# The cells that drive a cell's inputs and those that its output drives,
# over signal nets other than the clock, as old and new cells
proc neighbours {inst clock_net} {
  global new_names
  set old {}
  set new {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net] || $net eq $clock_net} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $new_names [[$other getInst] getName]]} {
        lappend new [$other getInst]
      } else {
        lappend old [$other getInst]
      }
    }
  }
  return [list $old $new]
}

# START
read_db $::env(ECO_START)
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results_dir/12_irq.rpt w]
set timing [open $results_dir/12_irq_timing.rpt w]

set start_cells [cell_state]
set start_pins [net_pins]
set start_wires [net_wires]
set start_ports [port_shapes]
set start_outline [outline]

# Every flop is a scan flop, named after its register and the kind of the
# register after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
  }
}
proc find_register {name} {
  global registers
  if {![dict exists $registers [db_name $name]]} {
    error "no register $name"
  }
  return [dict get $registers [db_name $name]]
}

# INTERRUPT PORT
# irq takes the layer and size of the control port's pins, on the free pin
# track among them nearest to the read data register.
set reference [$block findBTerm s_axi_rvalid]
set reference_pin [lindex [$reference getBPins] 0]
set reference_box [lindex [$reference_pin getBoxes] 0]
set pin_layer [$reference_box getTechLayer]
set pin_width [expr {[$reference_box xMax] - [$reference_box xMin]}]

set taken {}
set control_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$reference_box yMin]} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend taken $centre
        if {[string match s_axi_* [$bterm getName]]} {
          lappend control_pins $centre
        }
      }
    }
  }
}
set control_pins [lsort -integer $control_pins]
set pin_pitch [tcl::mathfunc::min {*}[lmap a [lrange $control_pins 0 end-1] b [lrange $control_pins 1 end] {
  expr {$b > $a ? $b - $a : [continue]}}]]

set read_flop [find_register u_axi.rdata_q\[1\]]
set aim [lindex [inst_centre $read_flop] 0]
set pin_x ""
for {set x [lindex $control_pins 0]} {$x <= [lindex $control_pins end]} {incr x $pin_pitch} {
  if {[tcl::mathfunc::min {*}[lmap centre $taken {expr {abs($centre - $x)}}]] < $pin_pitch} {
    continue
  }
  if {$pin_x eq "" || abs($x - $aim) < abs($pin_x - $aim)} {
    set pin_x $x
  }
}
if {$pin_x eq ""} {
  error "no free pin track among the control port's pins"
}

set port_net [odb::dbNet_create $block irq]
set port [odb::dbBTerm_create $port_net irq]
$port setIoType OUTPUT
$port setSigType SIGNAL
set port_pin [odb::dbBPin_create $port]
odb::dbBox_create $port_pin $pin_layer [expr {$pin_x - $pin_width / 2}] [$reference_box yMin] \
  [expr {$pin_x + $pin_width / 2}] [$reference_box yMax]
$port_pin setPlacementStatus [$reference_pin getPlacementStatus]
puts $report [format "irq pin: %s, %.3f x %.3f um, centred at x = %.3f um on the south edge, %.3f um from the next pin" \
  [$pin_layer getName] [um $pin_width] [um [expr {[$reference_box yMax] - [$reference_box yMin]}]] [um $pin_x] \
  [um [tcl::mathfunc::min {*}[lmap centre $taken {expr {abs($centre - $pin_x)}}]]]]

# CONSTRAINTS
load_constraints
set_parasitics
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# START TIMING
extract_routed 12_irq_start
puts $report "\nstart, irq not yet driven\n[slack_summary]"

# NEW CELLS
# Each cell of the interrupt netlist keeps its name there, below u_axi.u_irq.
# Its ports join the nets of the registers named beside them, at their QN.
global_route -start_incremental -allow_congestion

set port_nets [dict create]
foreach {name register} {
  axi_port_reset_n axi_port_reset
  axi_logic_reset_n axi_logic_reset
  core_axi_logic_reset_n core_axi_logic_reset
  axi_state_n[0] u_axi.state[0]
  axi_state_n[1] u_axi.state[1]
  write_n u_axi.write_q
  strobe_n u_axi.strb_q[0]
  state_invalid_n u_axi.state_invalid
  break_n u_seq.break_q
  sequence_n u_seq.sequence_q
  order_n u_seq.info_valid
  sequencer_state_n[0] u_seq.state[0]
  sequencer_state_n[1] u_seq.state[1]
} {
  dict set port_nets $name $register
}
for {set bit 2} {$bit <= 13} {incr bit} {
  dict set port_nets address_n\[$bit\] u_axi.addr_q\[$bit\]
}
for {set bit 1} {$bit <= 4} {incr bit} {
  dict set port_nets write_data_n\[$bit\] u_axi.data_q\[$bit\]
}
dict for {name register} $port_nets {
  set flop [find_register $register]
  set output [$flop findITerm QN]
  if {[[$flop getMaster] findMTerm Q] ne "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    error "$register has no QN net alone"
  }
  dict set port_nets $name [$output getNet]
}
dict set port_nets axi_clk [[$read_flop findITerm CLK] getNet]

# The read data flops keep their D nets and drivers, which feed the new
# gate in front of each flop.
set read_flops {}
for {set bit 1} {$bit <= 4} {incr bit} {
  set flop [find_register u_axi.rdata_q\[$bit\]]
  lappend read_flops $flop
  dict set port_nets read_data_next\[$bit\] [[$flop findITerm D] getNet]
  dict set port_nets read_data_d\[$bit\] [odb::dbNet_create $block [db_name u_axi.u_irq.read_data_d\[$bit\]]]
}
set irq_net [odb::dbNet_create $block u_axi.u_irq.irq]
dict set port_nets irq $irq_net

set text [regsub -all {/\*.*?\*/} [exec cat $::env(ECO_CELLS)] ""]
set new_cells {}
set used [dict create]
foreach {match master name connections} [regexp -all -inline \
    {\n\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text] {
  # Flops take their scan twin, as in the scan swap.
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    set master SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no cell $master for $name"
  }
  set name [string trimleft $name \\]
  set prefix [expr {[string match u_irq.* $name] ? "u_axi." : "u_axi.u_irq."}]
  set inst [odb::dbInst_create $block $cell_master [db_name $prefix$name]]
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
      dict set used $net_name 1
    } elseif {[regexp {^[_A-Za-z]} $net_name]} {
      set net [$block findNet [db_name u_axi.u_irq.$net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name u_axi.u_irq.$net_name]]
      }
    } else {
      error "$name pin $pin is tied to $net_name"
    }
    join_net [$inst findITerm $pin] $net
  }
  lappend new_cells $inst
}
set unused [lmap name [dict keys $port_nets] {expr {[dict exists $used $name] ? [continue] : $name}}]
if {[llength $unused] > 0} {
  error "the interrupt netlist leaves [join $unused {, }] unconnected"
}

foreach flop $read_flops bit {1 2 3 4} {
  set data [$flop findITerm D]
  $data disconnect
  join_net $data [dict get $port_nets read_data_d\[$bit\]]
}

# As every output, irq has a buffer of its own.
set output_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] output_irq]
[$output_buffer findITerm A] connect $irq_net
[$output_buffer findITerm Y] connect $port_net
lappend new_cells $output_buffer

set new_flops [lmap inst $new_cells {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
puts "ECO: [llength $new_cells] cells created, [llength $new_flops] of them flops"

# PLACEMENT
# Each new cell starts at the mean of its neighbours, old and new, found in
# rounds, and the output buffer at the core edge below its pin. Legalization
# then takes the nearest free sites.
set clock_net [dict get $port_nets axi_clk]
set core [$block getCoreArea]
set pin_box [$port_pin getBBox]
set buffer_spot [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]]
set spots [dict create]
foreach inst $new_cells {
  dict set spots [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
dict set spots output_irq $buffer_spot
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    if {$inst eq $output_buffer} {
      continue
    }
    lassign [neighbours $inst $clock_net] old new
    set points [lmap other $old {inst_centre $other}]
    lappend points {*}[lmap other $new {dict get $spots [$other getName]}]
    if {[llength $points] == 0} {
      error "[$inst getName] connects to no other cell"
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set spots [$inst getName] [list $x $y]
  }
}
foreach inst $new_cells {
  lassign [dict get $spots [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize $new_cells
set moved [moved_cells $start_cells]
if {[llength $moved] > 0} {
  error "legalization moved [llength $moved] cells of the start, such as [lrange $moved 0 4]"
}

puts $report "\nplacement: how far legalization took each new cell, and its distance to the old cells that it connects to"
puts $report [format "  %-44s %-22s %7s %7s %7s" cell master moved nearest farthest]
set farthest_all 0
foreach inst $new_cells {
  set centre [inst_centre $inst]
  set shift [um [distance $centre [dict get $spots [$inst getName]]]]
  if {$inst eq $output_buffer} {
    set distances [list [distance $centre $buffer_spot]]
  } else {
    set distances [lmap other [lindex [neighbours $inst ""] 0] {distance $centre [inst_centre $other]}]
  }
  if {[llength $distances] == 0} {
    puts $report [format "  %-44s %-22s %7.2f %7s %7s" [$inst getName] [[$inst getMaster] getName] $shift - -]
    continue
  }
  set farthest_all [expr {max($farthest_all, [tcl::mathfunc::max {*}$distances])}]
  puts $report [format "  %-44s %-22s %7.2f %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] $shift \
    [um [tcl::mathfunc::min {*}$distances]] [um [tcl::mathfunc::max {*}$distances]]]
}
puts $report [format "  um between cell centres, Manhattan; the output buffer from the core edge below its pin,\
  - for cells that connect to new cells alone; farthest %.2f um" [um $farthest_all]]

# SCAN
# The new flops go into the link of chain 7 that passes closest to them, in
# the order that keeps the link shortest, and take scan_en from the net of
# the flop after the link.
set chain [trace_chain 7]
set centre [list 0 0]
foreach inst $new_flops {
  set centre [lmap sum $centre value [inst_centre $inst] {expr {$sum + $value / double([llength $new_flops])}}]
}
set best ""
for {set i 1} {$i < [llength $chain]} {incr i} {
  set a [inst_centre [lindex $chain [expr {$i - 1}]]]
  set b [inst_centre [lindex $chain $i]]
  set detour [expr {[distance $a $centre] + [distance $centre $b] - [distance $a $b]}]
  if {$best eq "" || $detour < $best} {
    set best $detour
    set link $i
  }
}
set before [lindex $chain [expr {$link - 1}]]
set after [lindex $chain $link]

set shortest ""
foreach order [permutations $new_flops] {
  set points [concat [list [inst_centre $before]] [lmap inst $order {inst_centre $inst}] [list [inst_centre $after]]]
  set length [::tcl::mathop::+ {*}[lmap a [lrange $points 0 end-1] b [lrange $points 1 end] {distance $a $b}]]
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
    set flop_order $order
  }
}

set scan_enable [[$after findITerm SE] getNet]
set scan_in [$after findITerm SI]
set previous [$scan_in getNet]
$scan_in disconnect
foreach inst $flop_order {
  join_net [$inst findITerm SI] $previous
  join_net [$inst findITerm SE] $scan_enable
  set previous [[$inst findITerm QN] getNet]
}
join_net $scan_in $previous

# CHAIN REPORT
# As the stitch writes it, traced from the netlist. Chains 0 to 6 must read
# as in the stitch's report, and each chain holds flops of its own clock.
set clock_flops [dict create]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_flops [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set lines [list [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]]
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $index]
  set clock [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  foreach inst $flops {
    if {![dict exists $clock_flops [$inst getName]] || [dict get $clock_flops [$inst getName]] ne $clock} {
      error "chain $index holds [$inst getName], which is not clocked by $clock alone"
    }
  }
  lappend lines [format "%-6d %-8s %6d  %-40s %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set start_report [split [string trimright [exec cat $::env(ECO_CHAINS)] \n] \n]
if {[lrange $lines 0 7] ne [lrange $start_report 0 7]} {
  error "chains 0 to 6 differ from $::env(ECO_CHAINS)"
}
set chain_file [open $results_dir/12_irq_scan_chains.rpt w]
puts $chain_file [join $lines \n]
close $chain_file
puts $report [format "\nscan: chain 7 has %d flops, the new ones between %s and %s in the order %s" \
  [llength [trace_chain 7]] [$before getName] [$after getName] [join [lmap inst $flop_order {$inst getName}] ", "]]

# ROUTING
# Nets whose pins changed lose their wires, and new nets have none. Every
# other wire stays as it is.
set changed [changed_nets $start_pins]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "\nrouting: [llength $changed] nets with new or changed pins"
global_connect
global_route -end_incremental
set violations [route_changes]
check_antennas

# TIMING BEFORE REPAIR
extract_routed 12_irq_route
set paths [new_cell_paths $results_dir/12_irq_paths_before.rpt [lmap inst $new_cells {$inst getName}]]
set section "routed, before repair, scan_en free as in layout\n[slack_summary]\nworst slack in ps of the new and changed endpoints:\n$paths"
puts $report \n$section
puts $timing $section

# REPAIR
# Every cell and net but the new cells and the nets whose pins changed is
# dont_touch while repair runs, so that nothing else changes.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
foreach scene {ss ff} {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    incr misses
  }
}
set repair_cells {}
if {$misses > 0} {
  set touched [dict create]
  foreach net $changed {
    dict set touched [$net getName] 1
  }
  set held_cells {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  foreach net [$block getNets] {
    if {[signal_net $net] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }

  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set repair_cells [lmap inst [$block getInsts] {expr {[dict exists $names_before [$inst getName]] ? [continue] : $inst}}]
  legalize [concat $new_cells $repair_cells]
  set moved [moved_cells $start_cells]
  if {[llength $moved] > 0} {
    error "repair moved or resized [llength $moved] cells of the start, such as [lrange $moved 0 4]"
  }

  set repaired [changed_nets $start_pins]
  foreach net $repaired {
    if {[$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  set violations [route_changes]
  check_antennas
  extract_routed 12_irq_repair
  set changed $repaired
}
lappend new_cells {*}$repair_cells
set paths [new_cell_paths $results_dir/12_irq_paths_after.rpt [lmap inst $new_cells {$inst getName}]]
puts $report "\nrepair: [llength $repair_cells] cells added [join [lmap inst $repair_cells {$inst getName}] {, }]"
set section "after repair, scan_en free as in layout\n[slack_summary]\nworst slack in ps of the new and changed endpoints:\n$paths"
puts $report $section
puts $timing \n$section
close $timing

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results_dir/12_irq_$net.rpt} message]} {
    error "supply $net is not connected: $message"
  }
}

# RESULTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 12_irq
write_verilog -remove_cells $fill_cells $results_dir/12_irq.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/12_irq.spef
set list_file [open $results_dir/12_irq_cells.txt w]
puts $list_file [join [lmap inst $new_cells {$inst getName}] \n]
close $list_file

# CHANGES
set kinds [dict create]
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set removed [lmap name [dict keys $start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set fill_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? $inst : [continue]}}]]
set end_wires [net_wires]
set rerouted 0
set length_after 0
dict for {name wire} $end_wires {
  set length_after [expr {$length_after + [lindex $wire 0]}]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    incr rerouted
  }
}
set length_before [::tcl::mathop::+ {*}[lmap {name wire} $start_wires {lindex $wire 0}]]
set end_ports [port_shapes]
set ports_changed [lmap name [dict keys $start_ports] {expr {[dict get $end_ports $name] ne [dict get $start_ports $name] ? $name : [continue]}}]

puts $report "\nchanges against [file tail $::env(ECO_START)]"
puts $report "  cells added: [llength $new_cells] ([join [lmap {kind count} [lsort -stride 2 $kinds] {string cat $count " " $kind}] {, }]), and $fill_count fillers"
puts $report "  cells moved or resized: [llength [moved_cells $start_cells]], cells removed: [llength $removed]"
puts $report "  nets with new or changed pins: [llength $changed], nets whose wires changed: $rerouted"
puts $report [format "  signal wire length: %.1f um before, %.1f um after (%+.1f um)" [um $length_before] [um $length_after] \
  [um [expr {$length_after - $length_before}]]]
puts $report "  router violations after detailed routing: $violations"
puts $report "  pins of the start changed: [llength $ports_changed], outline changed: [expr {[outline] ne $start_outline ? "yes" : "no"}]"

# CONTROL CORNER
# The added cells and every wire that changed must lie in the southwest corner
# of the core, as wide as the control-port corner and half the core high, or
# between it and the die's edges, where the pins are.
# ECO_CORNER_UM gives another width and height, to see the check fail.
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [expr {[info exists ::env(ECO_CORNER_UM)] ? $::env(ECO_CORNER_UM)
  : [list $control_corner_width [expr {[um [$core dy]] / 2}]]}] corner_width corner_height
set corner_box [list [$die xMin] [$die yMin] [expr {[$core xMin] + round($corner_width * $dbu)}] \
  [expr {[$core yMin] + round($corner_height * $dbu)}]]
set outside {}
set extent {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [lindex $corner_box 0] || [$box yMin] < [lindex $corner_box 1]
      || [$box xMax] > [lindex $corner_box 2] || [$box yMax] > [lindex $corner_box 3]} {
    lappend outside [$inst getName]
  }
}
dict for {name wire} $end_wires {
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $wire} {
    continue
  }
  lassign [lrange $wire 2 5] x_min y_min x_max y_max
  lappend extent [list $x_min $y_min $x_max $y_max]
  if {$x_min < [lindex $corner_box 0] || $y_min < [lindex $corner_box 1]
      || $x_max > [lindex $corner_box 2] || $y_max > [lindex $corner_box 3]} {
    lappend outside $name
  }
}
set extent_box [list [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 3}]]]
puts $report [format "  added cells and changed wires span x %.3f to %.3f um, y %.3f to %.3f um from the core's corner;\
  the control corner is %.1f x %.2f um; %d outside %s" \
  [um [expr {[lindex $extent_box 0] - [$core xMin]}]] [um [expr {[lindex $extent_box 2] - [$core xMin]}]] \
  [um [expr {[lindex $extent_box 1] - [$core yMin]}]] [um [expr {[lindex $extent_box 3] - [$core yMin]}]] \
  $corner_width $corner_height [llength $outside] [lrange $outside 0 4]]
close $report
if {[llength $outside] > 0} {
  error "[llength $outside] added cells or changed wires lie outside the control corner, such as [lrange $outside 0 4]"
}
puts [exec cat $results_dir/12_irq.rpt]
