source [file join [file dirname [info script]] .. flow settings.tcl]

# A DEF carries no dont_touch, so the spare cells' flags are taken from the
# stage's database (CHECK_ODB) and the database is cleared before the DEF
# is read.
set spare_flags [dict create]
set spare_flags_from ""
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  if {[file exists $::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        dict set spare_flags [$inst getName] [$inst isDoNotTouch]
      }
    }
    ord::clear
    set spare_flags_from "database $::env(CHECK_ODB)"
  } else {
    set spare_flags_from "the database $::env(CHECK_ODB) is missing"
  }
}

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

# SPARES
# The grid divides the core evenly, with a point at the centre of each grid
# cell and, in the control corner, at the centres of each cell's west and
# east halves. A point without room moves its group within its own cell, or
# within its own half cell in the corner.
set grid_columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
lassign $control_corner_cells corner_columns corner_rows
lassign $axi_part_cells axi_columns axi_rows
set points [dict create]
for {set grid_y 0} {$grid_y < $grid_rows} {incr grid_y} {
  set y [expr {[$core yMin] + ($grid_y + 0.5) * $pitch_y}]
  for {set grid_x 0} {$grid_x < $grid_columns} {incr grid_x} {
    set name [format spare_x%02d_y%02d $grid_x $grid_y]
    if {$grid_x < $corner_columns && $grid_y < $corner_rows} {
      set region [expr {$grid_x < $axi_columns && $grid_y < $axi_rows ? "axi" : "control"}]
      foreach half {w e} offset {0.25 0.75} {
        dict set points ${name}_$half \
          [list [expr {[$core xMin] + ($grid_x + $offset) * $pitch_x}] $y $region [expr {$pitch_x / 4}]]
      }
    } else {
      dict set points $name [list [expr {[$core xMin] + ($grid_x + 0.5) * $pitch_x}] $y core [expr {$pitch_x / 2}]]
    }
  }
}

# Spare cells by group and role
set spare_cells [dict create]
set stray_cells {}
foreach inst $cells {
  set name [$inst getName]
  if {[regexp {^(spare_x\d\d_y\d\d(?:_[we])?)_([a-z]+(?:_[a-z]+)?)$} $name -> group role]} {
    dict set spare_cells $group $role $inst
  } elseif {[string match spare_* $name]} {
    lappend stray_cells $name
  }
}
set spare_masters [dict create {*}$spare_mix {*}$spare_ties]
set spare_count 0
foreach group [dict keys $spare_cells] {
  incr spare_count [dict size [dict get $spare_cells $group]]
}

# Used spares
# A metal-only fix lists the spares it takes in CHECK_SPARES_USED (instance,
# a tab, its use). Those are held to the rules of a used spare below, and
# every other spare keeps the rules of an unused one.
set used_given [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
set used_spares [dict create]
set used_faults {}
if {$used_given} {
  if {[catch {open $::env(CHECK_SPARES_USED)} used_file]} {
    lappend used_faults "the list cannot be read"
  } else {
    while {[gets $used_file line] >= 0} {
      if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
      }
      if {![regexp {^(\S+)\t(.*\S)\s*$} $line -> name use]} {
        lappend used_faults "line not understood '$line'"
        continue
      }
      if {[dict exists $used_spares $name]} {
        lappend used_faults "$name listed twice"
      }
      dict set used_spares $name $use
    }
    close $used_file
  }
}
proc is_used {inst} {
  global used_spares
  dict exists $used_spares [$inst getName]
}

# Group outline
set footprint {}
foreach roles $spare_rows {
  set width 0
  foreach role $roles {
    set width [expr {$width + [[[ord::get_db] findMaster [dict get $spare_masters $role]] getWidth]}]
  }
  lappend footprint $width
}
set group_width [tcl::mathfunc::max {*}$footprint]

# Keep-outs
# A routed DEF may have lost the blockages, so they are then read from the
# scan-swapped DEF.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages_from "the checked DEF"
if {[llength $blockages] == 0 && (![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)])} {
  set blockages_from "neither the checked DEF nor a scan-swapped DEF (START_DEF)"
} elseif {[llength $blockages] == 0} {
  set blockages_from "$::env(START_DEF), the checked DEF having none"
  set scale 1.0
  set def [open $::env(START_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^\s*- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      lappend blockages [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
    } elseif {[regexp {^END BLOCKAGES} $line]} {
      break
    }
  }
  close $def
}
lappend keep_outs {*}$blockages

set row_pieces [dict create]
foreach r [$block getRows] {
  set box [$r getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# A group centred on x, y takes the row that holds y as its middle row and
# fits when its outline clears every keep-out and each of its cell rows lies
# on one row piece.
proc group_fits {x y} {
  global core row site footprint group_width keep_outs row_pieces
  set bottom [expr {[$core yMin] + (int(floor(($y - [$core yMin]) / $row)) - [llength $footprint] / 2) * $row}]
  set outline [list [expr {$x - $group_width / 2.0}] $bottom \
    [expr {$x + $group_width / 2.0}] [expr {$bottom + [llength $footprint] * $row}]]
  foreach box $keep_outs {
    if {[boxes_overlap $outline $box]} {
      return 0
    }
  }
  foreach width $footprint {
    set left [expr {[$core xMin] + int(floor(($x - $width / 2.0 - [$core xMin]) / $site)) * $site}]
    set on_row 0
    if {[dict exists $row_pieces $bottom]} {
      foreach piece [dict get $row_pieces $bottom] {
        lassign $piece piece_min piece_max
        if {$left >= $piece_min && $left + $width <= $piece_max} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      return 0
    }
    incr bottom $row
  }
  return 1
}

# Nearest place with room around a point, in steps of a row and of 0.54 um
proc nearest_room {x y reach_x reach_y} {
  global row site
  set step [expr {10 * $site}]
  set rows_each_way [expr {int(floor($reach_y / $row))}]
  set steps_each_way [expr {int(floor($reach_x / $step))}]
  set best {}
  set best_distance Inf
  for {set j -$rows_each_way} {$j <= $rows_each_way} {incr j} {
    for {set k -$steps_each_way} {$k <= $steps_each_way} {incr k} {
      set distance [expr {hypot($k * $step, $j * $row)}]
      if {$distance < $best_distance && [group_fits [expr {$x + $k * $step}] [expr {$y + $j * $row}]]} {
        set best [list [expr {$k * $step}] [expr {$j * $row}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Group centres, as the mean of their cells' centres
set centres [dict create]
dict for {group roles} $spare_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict values $roles] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $group [list [expr {$sum_x / [dict size $roles]}] [expr {$sum_y / [dict size $roles]}]]
}

# Grid
proc first_few {items} {
  expr {[llength $items] == 0 ? "" : " [lrange $items 0 3]"}
}
set reach_y [expr {$pitch_y / 2}]
set unmatched {}
set roomless {}
set outside {}
set moved {}
set farthest 0.0
set farthest_group ""
dict for {name point} $points {
  lassign $point x y region reach_x
  if {![dict exists $centres $name]} {
    set room [nearest_room $x $y $reach_x $reach_y]
    if {$room eq {0 0}} {
      lappend unmatched "$name (room at its point)"
    } elseif {[llength $room] > 0} {
      lappend unmatched "$name (room [um [lindex $room 0]], [um [lindex $room 1]] um off its point)"
    } else {
      lappend roomless $name
    }
    continue
  }
  lassign [dict get $centres $name] centre_x centre_y
  set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_group $name
  }
  if {abs($centre_x - $x) > $reach_x || abs($centre_y - $y) > $reach_y} {
    lappend outside "$name at [um [expr {$centre_x - $x}]], [um [expr {$centre_y - $y}]] um from its point"
  }
  if {![group_fits $x $y]} {
    lappend moved [format "%s %.2f" $name [expr {$distance / $dbu}]]
  }
}
set stray_groups [lmap group [dict keys $spare_cells] {expr {[dict exists $points $group] ? [continue] : $group}}]
set off_grid [concat $stray_groups $stray_cells]
puts "Spare points without room in their cell: $roomless"
puts "Spare groups moved off a point without room, with the distance of their centre in um: $moved"
result spare_grid [expr {[llength $unmatched] + [llength $outside] + [llength $off_grid] == 0 && [llength $blockages] > 0}] \
  [format "%d x %d grid of %.2f x %.2f um, %d points, %d groups and %d points without room in their cell; %d groups moved off a point without room, the farthest centre %.2f um from its point (%s); keep-outs SRAMs with a %s um halo and %d blockages of %s; %d points with room and no group%s, %d centres outside their cell%s, %d groups or cells off the grid%s" \
    $grid_columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [dict size $points] \
    [dict size $centres] [llength $roomless] [llength $moved] [expr {$farthest / $dbu}] $farthest_group \
    [um $halo] [llength $blockages] $blockages_from [llength $unmatched] [first_few $unmatched] \
    [llength $outside] [first_few $outside] [llength $off_grid] [first_few $off_grid]]

# Mix
set mix_faults {}
set expected_roles [lsort [dict keys $spare_masters]]
dict for {group roles} $spare_cells {
  set present [dict keys $roles]
  set lacking [lmap role $expected_roles {expr {$role in $present ? [continue] : $role}}]
  set extra [lmap role $present {expr {$role in $expected_roles ? [continue] : $role}}]
  if {[llength $lacking] + [llength $extra] > 0} {
    lappend mix_faults "$group lacks {$lacking} has {$extra}"
  }
  dict for {role inst} $roles {
    if {[dict exists $spare_masters $role] && [[$inst getMaster] getName] ne [dict get $spare_masters $role]} {
      lappend mix_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
  }
}
result spare_mix [expr {[llength $mix_faults] == 0 && [dict size $spare_cells] > 0}] \
  "$spare_count cells in [dict size $spare_cells] groups of [llength $expected_roles] ($expected_roles); [llength $mix_faults] faults[first_few $mix_faults]"

# List of used spares
# Every name of the list must be a spare of this layout other than a tie
# cell, since the ties stay with their group.
if {$used_given} {
  set used_found {}
  dict for {name use} $used_spares {
    if {![regexp {^(spare_x\d\d_y\d\d(?:_[we])?)_([a-z]+(?:_[a-z]+)?)$} $name -> group role] ||
        ![dict exists $spare_cells $group $role]} {
      lappend used_faults "$name is no spare of this layout"
    } elseif {$role in {tie_lo tie_hi}} {
      lappend used_faults "$name is a tie cell"
    } else {
      lappend used_found $name
      puts "Used spare $name ([[[dict get $spare_cells $group $role] getMaster] getName]): $use"
    }
  }
  if {[dict size $used_spares] == 0 && [llength $used_faults] == 0} {
    lappend used_faults "the list names no spare"
  }
  result spare_used [expr {[llength $used_faults] == 0}] \
    "[llength $used_found] spares used by $::env(CHECK_SPARES_USED)[expr {[llength $used_found] ? " ([join [lsort $used_found] {, }])" : ""}]; [llength $used_faults] faults[first_few $used_faults]"
}

# Places against the start of the fix
# A metal-only fix leaves every spare, used or not, on the master, place and
# orientation of the layout it started from. That is CHECK_SPARES_START, or
# else 11_final.def in the folder of the scan-swapped DEF once its links are
# followed, which is the frozen flow's folder.
proc link_target {path} {
  for {set depth 0} {$depth < 16 && [file exists $path] && [file type $path] eq "link"} {incr depth} {
    set path [file join [file dirname $path] [file readlink $path]]
  }
  return $path
}

proc def_spares {path} {
  global dbu
  set spares [dict create]
  set unread {}
  set scale 1.0
  set in_components 0
  set def [open $path]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(spare_\S+)} $line -> name]} {
      if {[regexp {^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> master x y orient]} {
        dict set spares $name [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient]
      } else {
        lappend unread $name
      }
    }
  }
  close $def
  return [list $spares $unread]
}

if {$used_given} {
  if {[info exists ::env(CHECK_SPARES_START)] && $::env(CHECK_SPARES_START) ne ""} {
    set start_layout $::env(CHECK_SPARES_START)
  } elseif {[info exists ::env(START_DEF)] && [file exists $::env(START_DEF)]} {
    set start_layout [file join [file dirname [link_target $::env(START_DEF)]] 11_final.def]
  } else {
    set start_layout ""
  }
  if {$start_layout eq "" || ![file exists $start_layout]} {
    result spare_places 0 "no layout to compare with: neither CHECK_SPARES_START nor a 11_final.def beside START_DEF ('$start_layout')"
  } else {
    lassign [def_spares $start_layout] start_spares start_unread
    lassign [def_spares $::env(CHECK_DEF)] now_spares now_unread
    set place_faults [lmap name [concat $start_unread $now_unread] {string cat $name " not understood"}]
    dict for {name place} $start_spares {
      if {![dict exists $now_spares $name]} {
        lappend place_faults "$name missing"
      } elseif {[dict get $now_spares $name] ne $place} {
        lappend place_faults "$name [dict get $now_spares $name], was $place"
      }
    }
    dict for {name place} $now_spares {
      if {![dict exists $start_spares $name]} {
        lappend place_faults "$name added"
      }
    }
    set moved_used [lmap fault $place_faults {expr {[dict exists $used_spares [lindex $fault 0]] ? $fault : [continue]}}]
    result spare_places [expr {[llength $place_faults] == 0 && [dict size $start_spares] > 0}] \
      "[dict size $now_spares] spares on the master, place and orientation of the [dict size $start_spares] in $start_layout; [llength $place_faults] faults ([llength $moved_used] of used spares)[first_few $place_faults]"
  }
}

# Size
set spare_area 0.0
set standard_area 0.0
set standard_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set standard_area [expr {$standard_area + $area}]
  incr standard_count
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "NOT JUDGED spare_size: %d groups, %d cells of %.1f um2, %.2f%% of the standard-cell area (%.1f um2) and %.2f%% of the %d placed cells (taps, fill and decaps left out of both)" \
  [dict size $spare_cells] $spare_count [expr {$spare_area / $dbu / $dbu}] \
  [expr {100 * $spare_area / max($standard_area, 1)}] [expr {$standard_area / $dbu / $dbu}] \
  [expr {100.0 * $spare_count / max($standard_count, 1)}] $standard_count]

# Flops, buffers and inverters by their Liberty
proc lib_cell_of {master} {
  lindex [get_lib_cells -quiet */[$master getName]] 0
}
set flop_masters [dict create]
proc is_flop {master} {
  global flop_masters
  set name [$master getName]
  if {![dict exists $flop_masters $name]} {
    set lib_cell [lib_cell_of $master]
    set roles [expr {$lib_cell eq "" ? {} : [lmap arc_set [$lib_cell timing_arc_sets] {$arc_set role}]}]
    dict set flop_masters $name [expr {"Reg Clk to Q" in $roles}]
  }
  dict get $flop_masters $name
}
set buffer_masters [dict create]
proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set lib_cell [lib_cell_of $master]
    dict set buffer_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  dict get $buffer_masters $name
}
set inverter_masters [dict create]
proc is_inverter {master} {
  global inverter_masters
  set name [$master getName]
  if {![dict exists $inverter_masters $name]} {
    set lib_cell [lib_cell_of $master]
    dict set inverter_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
  }
  dict get $inverter_masters $name
}

# Ties
# A used spare takes no input from a tie cell or from a net with no driver,
# directly or through buffers and inverters. Of a used flop only D is judged
# here, as SI, SE and the clock fall under the chain and clock rules.
proc tie_source {net} {
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
          return [list [$inst getName] $passed ""]
        }
        lappend drivers $inst
      }
    }
    set ports 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        incr ports
      }
    }
    if {[llength $drivers] == 0 && $ports == 0} {
      return [list "" $passed [$net getName]]
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {![single_input $driver] || !([is_buffer $master] || [is_inverter $master])} {
      return {}
    }
    lappend passed [$driver getName]
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list "no net" $passed ""]
    }
  }
  return [list "no start within 64 cells" $passed ""]
}
set tie_faults {}
dict for {group roles} $spare_cells {
  set tie_net [dict create]
  foreach role {tie_lo tie_hi} {
    dict set tie_net $role NULL
    if {[dict exists $roles $role]} {
      set out [output_iterm [dict get $roles $role]]
      if {$out ne "NULL"} {
        dict set tie_net $role [$out getNet]
      }
    }
    set net [dict get $tie_net $role]
    if {$net eq "NULL"} {
      lappend tie_faults "${group}_$role drives no net"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        lappend tie_faults "[$net getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_faults "[$net getName] reaches a port"
    }
  }
  dict for {role inst} $roles {
    if {$role in {tie_lo tie_hi}} {
      continue
    }
    if {[is_used $inst]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($role eq "flop" && $pin ne "D")} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend tie_faults "used [$inst getName]/$pin on no net"
        } else {
          lassign [tie_source $net] tie passed undriven
          if {$tie ne "" && [llength $passed] == 0} {
            lappend tie_faults "used [$inst getName]/$pin still on [$net getName]"
          } elseif {$tie ne ""} {
            lappend tie_faults "used [$inst getName]/$pin on [$net getName], from $tie through [join $passed {, }]"
          } elseif {$undriven ne "" && [llength $passed] == 0} {
            lappend tie_faults "used [$inst getName]/$pin on [$net getName], no driver"
          } elseif {$undriven ne ""} {
            lappend tie_faults "used [$inst getName]/$pin on [$net getName], from $undriven with no driver through [join $passed {, }]"
          }
        }
      }
      continue
    }
    set want [expr {$role in $spare_tie_high ? "tie_hi" : "tie_lo"}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($role eq "flop" && $pin ne "D")} {
        continue
      }
      if {[dict get $tie_net $want] eq "NULL" || [$iterm getNet] ne [dict get $tie_net $want]} {
        set net [$iterm getNet]
        lappend tie_faults "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_$want"
      }
    }
  }
}
set used_text [expr {$used_given ? ", the used spares' inputs and flop's D driven and on no tie, directly or through buffers and inverters" : ""}]
result spare_ties [expr {[llength $tie_faults] == 0 && [dict size $spare_cells] > 0}] \
  "inputs on their own group's ties ($spare_tie_high high, the rest and the flop's D low), no tie net outside its group$used_text; [llength $tie_faults] faults[first_few $tie_faults]"

# Open outputs
set loaded {}
set combinational 0
set used_combinational 0
set used_open {}
dict for {group roles} $spare_cells {
  dict for {role inst} $roles {
    if {$role in {tie_lo tie_hi flop}} {
      continue
    }
    if {[is_used $inst]} {
      incr used_combinational
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
      if {$loads == 0} {
        lappend used_open [$inst getName]
      }
      continue
    }
    incr combinational
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend loaded "[$inst getName] on [$net getName] with [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] loads"
      }
    }
  }
}
set used_text [expr {$used_given ? ", $used_combinational used ones each driving a load, [llength $used_open] driving none[first_few $used_open]" : ""}]
result spare_outputs [expr {[llength $loaded] + [llength $used_open] == 0 && $combinational > 0}] \
  "$combinational combinational spares with their outputs open; [llength $loaded] connected[first_few $loaded]$used_text"

# Dont_touch flags
# A metal-only fix leaves the flags as they were, so a used spare is held to
# the same rule as an unused one. Without a database the list written at
# insertion stands in, which gives the flags as set then and not as this
# stage holds them.
if {$spare_flags_from eq ""} {
  set list_path [file join [file dirname $::env(CHECK_DEF)] 4_spares.tsv]
  if {[file exists $list_path]} {
    set spare_list [open $list_path]
    while {[gets $spare_list line] >= 0} {
      if {[regexp {^dont_touch\t(\S+)$} $line -> name]} {
        dict set spare_flags $name 1
      }
    }
    close $spare_list
    set spare_flags_from "list $list_path (as inserted, no database given)"
  } else {
    set spare_flags_from "no database was given and the list $list_path is missing"
  }
}
set touch_faults {}
set kept 0
set flags_read [regexp {^(database|list) } $spare_flags_from]
dict for {group roles} [expr {$flags_read ? $spare_cells : {}}] {
  dict for {role inst} $roles {
    set name [$inst getName]
    set want [expr {$role ne "flop"}]
    set have [expr {[dict exists $spare_flags $name] && [dict get $spare_flags $name]}]
    if {[string match "database *" $spare_flags_from] && ![dict exists $spare_flags $name]} {
      lappend touch_faults "$name not in the database"
    } elseif {$have != $want} {
      lappend touch_faults "$name [expr {$want ? "free" : "dont_touch"}]"
    } elseif {$want} {
      incr kept
    }
  }
}
result spare_dont_touch [expr {[llength $touch_faults] == 0 && $kept > 0 && $flags_read}] \
  "$kept combinational and tie spares dont_touch, spare flops free, [expr {$flags_read ? "read from the $spare_flags_from" : "no flags read since $spare_flags_from"}]; [llength $touch_faults] faults[first_few $touch_faults]"

# Clock paths
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set buffers 0
  while {$net ne "NULL" && $buffers < 64} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $buffers ""]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $buffers "undriven [$net getName]"]
    }
    if {![is_buffer [$driver getMaster]]} {
      return [list "" $buffers "[$driver getName] ([[$driver getMaster] getName])"]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr buffers
  }
  return [list "" $buffers "no port"]
}
set clock_faults {}
set spare_flops {}
set levels {}
dict for {group roles} $spare_cells {
  if {![dict exists $roles flop] || ![dict exists $points $group]} {
    continue
  }
  set inst [dict get $roles flop]
  set want [expr {[lindex [dict get $points $group] 2] eq "axi" ? "axi_clk" : "clk"}]
  lappend spare_flops [list $inst $want]
  lassign [clock_source $inst] port buffers stop
  if {$port ne $want} {
    lappend clock_faults "[$inst getName] [expr {$port eq "" ? "stops at $stop" : "on $port"}], not $want"
  } elseif {!$routed && $buffers > 0} {
    lappend clock_faults "[$inst getName] $buffers buffers from $port before the tree"
  }
  lappend levels $buffers
}
if {$routed && [llength $levels] > 0} {
  set path_text "reached from its port through [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] buffers and no clock gate"
} else {
  set path_text "on its port net"
}
result spare_clocks [expr {[llength $clock_faults] == 0 && [llength $spare_flops] > 0}] \
  "[llength $spare_flops] spare flops, each on its region's clock ($path_text); [llength $clock_faults] faults[first_few $clock_faults]"

# Chain loads
proc scan_reach {net} {
  set reached {}
  foreach bterm [$net getBTerms] {
    lappend reached [list [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}] [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      lappend reached [list scan "[$inst getName]/$pin"]
    } elseif {[single_input $inst] && [output_iterm $inst] ne "NULL" && [[output_iterm $inst] getNet] ne "NULL"} {
      lappend reached {*}[scan_reach [[output_iterm $inst] getNet]]
    } else {
      lappend reached [list other "[$inst getName]/$pin"]
    }
  }
  return $reached
}
set chain_faults {}
set repeated 0
foreach entry $spare_flops {
  lassign $entry inst want
  set name [$inst getName]
  if {![dict exists $on_chain $name]} {
    lappend chain_faults "$name off every chain"
  } elseif {([dict get $on_chain $name] < $core_chains ? "clk" : "axi_clk") ne $want} {
    lappend chain_faults "$name on chain [dict get $on_chain $name]"
  }
  if {![dict exists $enable_loads $name]} {
    lappend chain_faults "$name SE off scan_en"
  }
  set net [[$inst findITerm QN] getNet]
  set reached [expr {$net eq "NULL" ? {} : [scan_reach $net]}]
  set others [lmap load $reached {expr {[lindex $load 0] eq "other" ? [lindex $load 1] : [continue]}}]
  # A used flop's QN also feeds its fix, beside exactly one scan load.
  if {[is_used $inst]} {
    set scan [lmap load $reached {expr {[lindex $load 0] eq "scan" ? [lindex $load 1] : [continue]}}]
    if {[llength $scan] != 1} {
      lappend chain_faults "used $name QN reaches [llength $scan] scan loads[first_few $scan]"
    } elseif {[llength [$net getBTerms]] == 0 &&
              [lindex $scan 0] ni [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]} {
      incr repeated
    }
    continue
  }
  if {[llength $reached] != 1 || [llength $others] > 0} {
    lappend chain_faults "$name QN reaches [llength $reached] loads[first_few [lmap load $reached {lindex $load 1}]]"
  } elseif {[llength [$net getBTerms]] == 0 &&
            [lindex $reached 0 1] ni [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]} {
    incr repeated
  }
}
set used_text [expr {$used_given ? ", a used one's QN to its fix and one scan input or scan-out" : ""}]
result spare_chain [expr {[llength $chain_faults] == 0 && [llength $spare_flops] > 0}] \
  "[llength $spare_flops] spare flops on a chain of their clock, SE on scan_en, QN to one scan input or scan-out only$used_text ($repeated through repeaters); [llength $chain_faults] faults[first_few $chain_faults]"

# Register reach
set reach 0.0
set reach_flop ""
set registers 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || ![is_flop [$inst getMaster]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach centre [dict values $centres] {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set reach_flop [$inst getName]
  }
}
result spare_register_reach [expr {$registers > 0 && $reach <= $spare_register_reach * $dbu}] \
  [format "%d registers, the farthest %.2f um from a group centre (%s), at most %.1f um" \
    $registers [expr {$reach / $dbu}] $reach_flop $spare_register_reach]

# SUMMARY
if {$failures > 0} {
  puts "CHECK FAIL: $failures checks failed on $::env(CHECK_DEF)"
  exit 1
}
puts "CHECK PASS: $::env(CHECK_DEF)"
