source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_lef $platform_dir/lef/$regfile_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The DEF keeps no core outline, and the rows cut around the SRAMs no longer
# span it, so the core is the die less the flow's margin.
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# The outline starts placement at 52% (cells of the netlist with scan flops,
# and macros, over the core), held to within a point on the scan-swapped DEF
# (START_DEF) before any buffer is added. The placed design (CHECK_DEF), taps
# and repair buffers included, must stay under the upper bound so that the
# tree and the hold buffers fit.
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set cell_area [area_of $cells]
set macro_area [area_of $macros]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% of a %.1f x %.1f um core placed (bounds %.0f%% to %.0f%%), cells %.0f um2, macros %.0f um2" \
    [expr {100 * $utilization}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# A routed DEF holds fill, tree and repair cells, and the bounds are those of
# placement, so its utilization is printed and not judged.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {$routed} {
  puts "NOT JUDGED utilization on a routed DEF: $utilization_text"
} else {
  result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] $utilization_text
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# Starting utilization, from the COMPONENTS of the scan-swapped DEF and the
# masters' sizes in the libraries already read
if {![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)]} {
  result start_utilization 0 "no scan-swapped DEF given (START_DEF)"
} else {
  set start_cell_area 0.0
  set start_macro_area 0.0
  set unknown {}
  set in_components 0
  set def [open $::env(START_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[$master isBlock]} {
        set start_macro_area [expr {$start_macro_area + $area}]
      } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set start_cell_area [expr {$start_cell_area + $area}]
      }
    }
  }
  close $def
  set start [expr {($start_cell_area + $start_macro_area) / $core_area}]
  result start_utilization [expr {abs($start - $start_utilization) <= 0.01 && [llength $unknown] == 0}] \
    [format "%.2f%% at the start of placement (%.0f%% within a point), cells %.1f um2, macros %.1f um2; %d unknown masters" \
      [expr {100 * $start}] [expr {100 * $start_utilization}] \
      [expr {$start_cell_area / $dbu / $dbu}] [expr {$start_macro_area / $dbu / $dbu}] [llength $unknown]]
}

# MACROS
set lane_side {}
foreach inst $macros {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    result macro_lane 0 "[$inst getName] has no lane number"
    continue
  }
  dict lappend lane_side [scan $lane %d] $inst
}
set lane_count [dict size $lane_side]
set north_count [expr {($lane_count + 1) / 2}]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set flush [expr {8 * $row}]
set bad_orient {}
set bad_edge {}
set bad_grid {}
set bad_overlap {}
foreach lane [lsort -integer [dict keys $lane_side]] {
  foreach inst [dict get $lane_side $lane] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend bad_orient "$name [$inst getOrient]"
    }
    # Regfiles and the outer RAM of a stack are flush with their edge, the
    # inner RAM of a stack abuts its outer RAM.
    set north [expr {$lane < $north_count}]
    if {$north} {
      set edge_ok [expr {[$core yMax] - [$box yMax] < $flush && [$box yMax] <= [$core yMax]}]
    } else {
      set edge_ok [expr {[$box yMin] - [$core yMin] < $flush}]
    }
    if {!$edge_ok} {
      foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$o xMin] == [$box xMin] && [$o dx] == [$box dx]} {
          set gap [expr {$north ? [$o yMin] - [$box yMax] : [$box yMin] - [$o yMax]}]
          if {$gap >= 0 && $gap < $flush} {
            set edge_ok 1
          }
        }
      }
    }
    if {!$edge_ok} {
      lappend bad_edge "lane $lane $name"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
        [$box yMax] > [$core yMax] || ([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend bad_grid $name
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [$other getBBox]]} {
        lappend bad_overlap $name
      }
    }
  }
}
result macro_count [expr {[llength $macros] == 2 * $lane_count && $lane_count >= 8}] \
  "[llength $macros] SRAMs in $lane_count lanes"
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  "R0, MY, MX or R180 only; [llength $bad_orient] others [lrange $bad_orient 0 3]"
result macro_edge [expr {[llength $bad_edge] == 0}] \
  "lanes 0 to [expr {$north_count - 1}] north, the rest south, flush or stacked on a flush RAM; [llength $bad_edge] off [lrange $bad_edge 0 3]"
result macro_legal [expr {[llength $bad_grid] + [llength $bad_overlap] == 0}] \
  "inside the core and on the grid, no overlap; [llength $bad_grid] off grid, [llength $bad_overlap] overlapping"

# LANE CHANNELS
# A lane's descriptor RAM and regfile face each other across one channel of
# their own: pin edges towards each other, the RAM within the regfile's
# height give or take the track phase, and the gap no narrower than the pins need.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list east [$box xMax]]
  }
  return [list west [$box xMin]]
}
set bad_channel {}
set widths {}
set channel_centre {}
foreach lane [lsort -integer [dict keys $lane_side]] {
  set ram_inst ""
  set regfile_inst ""
  foreach inst [dict get $lane_side $lane] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      set ram_inst $inst
    } else {
      set regfile_inst $inst
    }
  }
  if {$ram_inst eq "" || $regfile_inst eq ""} {
    lappend bad_channel "lane $lane lacks an SRAM"
    continue
  }
  lassign [pin_edge $regfile_inst] regfile_side regfile_x
  lassign [pin_edge $ram_inst] ram_side ram_x
  set width [expr {$regfile_side eq "east" ? $ram_x - $regfile_x : $regfile_x - $ram_x}]
  set ram_box [$ram_inst getBBox]
  set regfile_box [$regfile_inst getBBox]
  if {$regfile_side eq $ram_side || $width < round($min_channel_width * $dbu) ||
      $width > round(($channel_width + 2 * $site_width) * $dbu) ||
      [$ram_box yMin] < [$regfile_box yMin] - $flush || [$ram_box yMax] > [$regfile_box yMax] + $flush} {
    lappend bad_channel "lane $lane: regfile pins $regfile_side, RAM pins $ram_side, [um $width] um"
  }
  lappend widths [um $width]
  dict set channel_centre $lane [expr {($regfile_x + $ram_x) / 2.0}]
}
result lane_channels [expr {[llength $bad_channel] == 0}] \
  "each lane's SRAMs face one channel of $min_channel_width to $channel_width um; widths [lsort -unique $widths]; [llength $bad_channel] faults [lrange $bad_channel 0 3]"

# KEEP-OUTS
# Every SRAM has a soft blockage against its pin edge (the lane's channel),
# and no cell stands within the halo of any SRAM.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set no_channel {}
set in_halo 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$pin_east ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage $soft {
    if {($pin_east ? [$blockage xMin] : [$blockage xMax]) == $edge &&
        [$blockage yMin] < [$box yMax] && [$box yMin] < [$blockage yMax]} {
      set found 1
    }
  }
  if {!$found} {
    lappend no_channel [$inst getName]
  }
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} {
      incr in_halo
    }
  }
}
result channels [expr {[llength $no_channel] == 0}] \
  "soft blockage against each pin edge; [llength $no_channel] SRAMs without [lrange $no_channel 0 3]"
result halos [expr {$in_halo == 0}] "no cell within [um $halo] um of an SRAM; $in_halo found"

# ROWS
set short_rows 0
foreach r [$block getRows] {
  if {[[$r getBBox] dx] < round($min_row_width * $dbu)} {
    incr short_rows
  }
}
result rows [expr {$short_rows == 0}] "row pieces of $min_row_width um or more; $short_rows shorter"

# PINS
# root_ ports on the west edge, out_ ports on the east edge, and the control,
# scan, clock and reset ports on the south edge within the control corner,
# the clocks nearest the corner.
set corner_end [expr {[$core xMin] + round($control_corner_width * $dbu)}]
set misplaced {}
set clock_x {}
set other_south_x {}
set control_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set south [expr {[$box yMin] == [$die yMin] && $x < $corner_end}]
  switch -regexp -- $name {
    {^root_} { set ok $west }
    {^out_} { set ok $east }
    {^(clk|axi_clk)$} { set ok $south; lappend clock_x $x }
    {^(s_axi_|scan_|rst_n$|axi_rst_n$)} { set ok $south; lappend other_south_x $x }
    {^irq$} { set ok $south; lappend other_south_x $x }
    default { set ok 0 }
  }
  if {[string match s_axi_* $name]} {
    lappend control_x $x
  } elseif {$name eq "irq"} {
    set irq_x $x
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "root_ west, out_ east, control, scan, clocks and resets south in the first [format %.1f $control_corner_width] um; [llength $misplaced] misplaced [lrange $misplaced 0 3]"
set clocks_first [expr {[llength $clock_x] == 2 && [tcl::mathfunc::max {*}$clock_x] < [tcl::mathfunc::min {*}$other_south_x]}]
result clock_pins $clocks_first "clk and axi_clk nearest the southwest corner"

# From release 1.3 the interrupt pin stands among the control port's pins.
if {[info exists irq_x] || ([info exists ::env(CHECK_IRQ)] && $::env(CHECK_IRQ))} {
  if {![info exists irq_x]} {
    result irq_pin 0 "no pin irq"
  } else {
    set control_min [tcl::mathfunc::min {*}$control_x]
    set control_max [tcl::mathfunc::max {*}$control_x]
    result irq_pin [expr {$irq_x > $control_min && $irq_x < $control_max && "irq" ni $misplaced}] \
      [format "irq on the south edge at x = %.3f um, s_axi_ pins from %.3f to %.3f um" \
        [expr {$irq_x / double($dbu)}] [expr {$control_min / double($dbu)}] [expr {$control_max / double($dbu)}]]
  }
}

# PIN POSITIONS
# Every pin keeps the layer and box that release 1.3 gave it, from the table
# that scripts/pin_table.tcl printed from the 1.3 final DEF (CHECK_PIN_TABLE
# names another table, for a test of this check).
set pin_table_path [expr {[info exists ::env(CHECK_PIN_TABLE)] ? $::env(CHECK_PIN_TABLE) \
  : [file join [file dirname [info script]] .. flow pins_1_3.tsv]}]
set pin_table [open $pin_table_path]
set listed [dict create]
set unread 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    incr unread
    continue
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $pin_table
set moved {}
set unlisted {}
set seen 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $listed $name]} {
    lappend unlisted $name
    continue
  }
  incr seen
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$bterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1 || [lindex $shapes 0] ne [dict get $listed $name]} {
    lappend moved $name
  }
}
set missing [expr {[dict size $listed] - $seen}]
result pin_positions [expr {$unread == 0 && [llength $moved] == 0 && [llength $unlisted] == 0 && $missing == 0}] \
  "[dict size $listed] pins of [file tail $pin_table_path] on their layer and box; [llength $moved] moved [lrange $moved 0 3], [llength $unlisted] not in the table [lrange $unlisted 0 3], $missing in the table without a port, $unread lines not understood"

# LAYERS
# Signals on M7 at most, M8 and M9 carry supply only, and M7 has a VDD and a
# VSS strap over every SRAM.
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    lappend high_signal [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}

# Routed signal wires are read from the DEF's own NETS section.
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9) } $line]} {
    lappend high_signal "a wire on [lindex [regexp -inline {M[89]} $line] 0]"
  }
}
close $def
result signal_layers [expr {$top_signal <= 7 && [llength $high_signal] == 0}] \
  "signals on $signal_layers; [llength $high_signal] above [lrange $high_signal 0 3]"

set supply_layers {}
set m7_straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result supply_$name 0 "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict set supply_layers $layer 1
      if {$layer eq "M7"} {
        dict lappend m7_straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set mesh_ok 1
foreach layer $power_layers {
  if {![dict exists $supply_layers $layer]} {
    set mesh_ok 0
  }
}
result power_layers $mesh_ok "supply straps on [lsort [dict keys $supply_layers]]"
set uncovered {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set over 0
    foreach strap [dict get $m7_straps $name] {
      lassign $strap x1 y1 x2 y2
      set cover [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $cover >= $dbu} {
        set over 1
      }
    }
    if {!$over} {
      lappend uncovered "[$inst getName] $name"
    }
  }
}
result sram_straps [expr {[llength $uncovered] == 0}] \
  "a VDD and a VSS M7 strap reaching 1 um or more over every SRAM; [llength $uncovered] missing [lrange $uncovered 0 3]"

# SCAN CHAINS
# Chains are traced from the scan_in ports through buffers and inverters to
# each SI pin, and from each QN on to the next SI or to scan_out.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan loads of a net: SI pins and ports, seen through repeaters.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[single_input $inst] || [string match scan_out_gate_* [$inst getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$out getNet]]
      }
    }
  }
  return $loads
}

# Clock port of a flop, traced back through repeaters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

set chain_count [expr {$core_chains + 1}]
set on_chain [dict create]
set chain_lengths {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set expected [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  set length 0
  set clocks {}
  set last NULL
  set ended ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended "fans out to [llength $loads] scan loads [lmap l $loads {expr {[lindex $l 0] eq "port" ? [lindex $l 1] : [[lindex $l 1] getName]}}] from [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set ended "loops at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $index
    dict set clocks [clock_port $object] 1
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend chain_lengths $length
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$ended'"
  }
  if {[dict keys $clocks] ne [list $expected]} {
    lappend chain_faults "chain $index clocked by [dict keys $clocks]"
  }
  if {$last ne "NULL"} {
    set data [[$last findITerm D] getNet]
    foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
      if {[$iterm isOutputSignal] && [regexp $sync_pattern [[$iterm getInst] getName]]} {
        lappend chain_faults "chain $index ends behind synchronizer [[$iterm getInst] getName]"
      }
    }
  }
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains, 0 to [expr {$core_chains - 1}] on clk and $core_chains on axi_clk, each from scan_in to scan_out; [lrange $chain_faults 0 3]"

set core_lengths [lrange $chain_lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result chain_lengths [expr {$spread <= 1}] "lengths $chain_lengths, clk chains within one flop ($spread)"

set off_chain {}
set plain_flops {}
set enable_faults 0
set scan_enable [$block findBTerm scan_en]
set enable_loads {}
proc enable_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend pins [$inst getName]
    } elseif {[single_input $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pins {*}[enable_pins [$out getNet]]
      }
    }
  }
  return $pins
}
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  foreach name [enable_pins [$scan_enable getNet]] {
    dict set enable_loads $name 1
  }
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp $sync_pattern $name]} {
    continue
  }
  if {[regexp {^DFF|^ASYNC} $master]} {
    lappend plain_flops $name
  }
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $name]} {
    lappend off_chain $name
  }
  if {[$inst findITerm SE] ne "NULL" && ![dict exists $enable_loads $name]} {
    incr enable_faults
  }
}
result scan_coverage [expr {[llength $off_chain] + [llength $plain_flops] == 0}] \
  "[dict size $on_chain] scan flops on chains; [llength $off_chain] off a chain, [llength $plain_flops] flops outside the synchronizers without scan"
result scan_enable [expr {$enable_faults == 0 && [dict size $enable_loads] > 0}] \
  "scan_en reaches [dict size $enable_loads] SE pins of flops and clock gates; $enable_faults SE pins not on it"

# READ PATH CUTS
# The read fan-out runs from the SRAM outputs through combinational cells and
# ends at flops, latches, clock gates, macros and ports. A net of it crosses
# the boundary between two lanes of a row when the box around its pins spans
# the boundary's x and reaches past the core's centre line into that row. It
# crosses the north drop when its box spans that centre line west of the first
# north boundary.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $library
    }
  }
}

# Cell kinds
# A cell is taken as combinational only when the Liberty gives it timing
# arcs and all of them are combinational. A cell that is missing from the
# Liberty, or has no arcs, stays unknown and fails the check.
proc cell_kind {master} {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW} ||
      [string match ENDCAP* [$master getType]]} {
    return none
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} {
    return unknown
  }
  set roles [lsort -unique [lmap arc_set [$lib_cell timing_arc_sets] {$arc_set role}]]
  if {[lsearch -regexp $roles {^(Reg |Latch |setup$|hold$)}] >= 0} {
    return sequential
  }
  if {[llength $roles] > 0 && [lsearch -not -regexp $roles {^(combinational|tristate)}] < 0} {
    return combinational
  }
  return unknown
}
set kinds {}
set unknown_cells {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    dict set kinds $name [cell_kind $master]
  }
  if {[dict get $kinds $name] eq "unknown"} {
    lappend unknown_cells "[$inst getName] ($name)"
  }
}

# Fan-out of the SRAM outputs
set fanout {}
set frontier {}
set silent {}
foreach inst $macros {
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr outputs
      if {![dict exists $fanout [$net getName]]} {
        dict set fanout [$net getName] $net
        lappend frontier $net
      }
    }
  }
  if {$outputs == 0} {
    lappend silent [$inst getName]
  }
}
set source_nets [dict size $fanout]
set passed {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![dict exists $kinds $name] ||
          [dict get $kinds $name] ne "combinational" || [dict exists $passed [$inst getName]]} {
        continue
      }
      dict set passed [$inst getName] 1
      foreach output [$inst getITerms] {
        set load_net [$output getNet]
        if {[$output isOutputSignal] && $load_net ne "NULL" && ![dict exists $fanout [$load_net getName]]} {
          dict set fanout [$load_net getName] $load_net
          lappend next $load_net
        }
      }
    }
  }
  set frontier $next
}
result read_fanout [expr {[llength $unknown_cells] + [llength $silent] == 0 && $source_nets > 0}] \
  "[dict size $fanout] nets from $source_nets SRAM output nets through [dict size $passed] combinational cells; [llength $silent] SRAMs driving none, [llength $unknown_cells] cells of unknown kind [lrange $unknown_cells 0 3]"

# Pin boxes
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set boxes {}
dict for {name net} $fanout {
  lappend boxes [pin_box $net]
}

# Lane boundaries
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set lanes [lsort -integer [dict keys $lane_side]]
set boundaries {}
foreach side {north south} row_lanes [list [lrange $lanes 0 $north_count-1] [lrange $lanes $north_count end]] {
  foreach west [lrange $row_lanes 0 end-1] east [lrange $row_lanes 1 end] {
    if {![dict exists $channel_centre $west] || ![dict exists $channel_centre $east]} {
      result read_cut_${west}_$east 0 "no channel for lane $west or lane $east"
      continue
    }
    lappend boundaries $side $west $east \
      [expr {([dict get $channel_centre $west] + [dict get $channel_centre $east]) / 2.0}]
  }
}

set read_cut_limit 32                   ;# nets, the width of the read word
set drop_x ""
foreach {side west east x} $boundaries {
  if {$side eq "north" && $west == [lindex $lanes 0]} {
    set drop_x $x
  }
  set count 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $x && $x < $x2 && ($side eq "north" ? $y2 > $centre_y : $y1 < $centre_y)} {
      incr count
    }
  }
  result read_cut_${west}_$east [expr {$count <= $read_cut_limit}] \
    "$count read nets cross x = [um $x] um in the $side row (at most $read_cut_limit)"
}
if {$drop_x eq ""} {
  result read_cut_drop 0 "no boundary between the first two north lanes to bound the drop"
} else {
  set count 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $centre_y && $centre_y < $y2 && $x1 < $drop_x} {
      incr count
    }
  }
  result read_cut_drop [expr {$count <= $read_cut_limit}] \
    "$count read nets cross y = [um $centre_y] um west of x = [um $drop_x] um (at most $read_cut_limit)"
}

# SUMMARY
if {$failures > 0} {
  puts "CHECK FAIL: $failures checks failed on $::env(CHECK_DEF)"
  exit 1
}
puts "CHECK PASS: $::env(CHECK_DEF)"
