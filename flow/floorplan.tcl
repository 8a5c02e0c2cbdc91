source [file join [file dirname [info script]] setup.tcl]

load_design netlist
load_constraints
set_parasitics
check_constraints

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SRAMS BY LANE
set lanes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $ram_master && $master ne $regfile_master} {
    continue
  }
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] has no lane number in its name"
  }
  dict set lanes [scan $lane %d] $master $inst
}
set lane_list [lsort -integer [dict keys $lanes]]
set lane_count [llength $lane_list]
foreach lane $lane_list {
  if {[dict size [dict get $lanes $lane]] != 2} {
    error "lane $lane does not have one $ram_master and one $regfile_master"
  }
}
set north_count [expr {($lane_count + 1) / 2}]
set south_count [expr {$lane_count - $north_count}]
puts "Floorplan: $lane_count lanes, $north_count SRAM pairs north, $south_count south"

# Centre of the first signal pin of a master, from its lower edge.
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# SRAM pins sit on every M4 track, so each SRAM is placed where its pins meet
# the tracks as well as a row. Flipped in y (MX, R180) the pins shift by half a
# pitch, which gives the row search a second phase.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
proc on_track {master orient y} {
  global m4_origin m4_step
  set offset [pin_offset $master]
  if {$orient in {MX R180}} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  return [expr {($y + $offset - $m4_origin) % $m4_step == 0}]
}

# Highest row (north) or lowest row (south) at which the SRAM meets the tracks
# in one of the orientations that face its pins the chosen way.
proc edge_place {master side orients} {
  global block dbu core_rows row_height
  set core [$block getCoreArea]
  set row [expr {round($row_height * $dbu)}]
  set height [$master getHeight]
  set top_row [expr {([$core yMax] - [$core yMin] - $height) / $row}]
  for {set step 0} {$step <= $top_row} {incr step} {
    set r [expr {$side eq "north" ? $top_row - $step : $step}]
    set y [expr {[$core yMin] + $r * $row}]
    foreach orient $orients {
      if {[on_track $master $orient $y]} {
        return [list $y $orient]
      }
    }
  }
  error "no row puts the pins of [$master getName] on M4 tracks"
}

proc snap_site {x} {
  global block dbu site_width
  set site [expr {round($site_width * $dbu)}]
  set llx [[$block getCoreArea] xMin]
  return [expr {$llx + int(ceil(double($x - $llx) / $site)) * $site}]
}

# MACRO PLACEMENT
# Lanes 0 to 4 stand along the north edge and lanes 5 to 9 along the south
# edge east of the control-port corner, in lane order from west to east. Two
# lanes form a group: regfile, channel, a stack of the two descriptor RAMs,
# channel, regfile. The upper RAM of a stack faces one regfile and the lower
# RAM the other, so each lane's two SRAMs share a channel of their own. A
# lane left over stands as regfile, channel, descriptor RAM.
set core [$block getCoreArea]
set regfile [[ord::get_db] findMaster $regfile_master]
set ram [[ord::get_db] findMaster $ram_master]
set channel [expr {round($channel_width * $dbu)}]
if {$channel < round($min_channel_width * $dbu)} {
  error "channel of $channel_width um is under the $min_channel_width um that the pins need"
}
set stack_gap [expr {round($stack_gap * $dbu)}]

# Highest (north) or lowest (south) row at or beyond a limit at which the
# SRAM's pins meet the tracks.
proc stack_place {master side orients limit} {
  global block dbu row_height
  set core [$block getCoreArea]
  set row [expr {round($row_height * $dbu)}]
  set height [$master getHeight]
  if {$side eq "north"} {
    set r [expr {($limit - [$core yMin] - $height) / $row}]
    set step -1
  } else {
    set r [expr {($limit - [$core yMin] + $row - 1) / $row}]
    set step 1
  }
  for {set tries 0} {$tries < 40} {incr tries} {
    set y [expr {[$core yMin] + $r * $row}]
    foreach orient $orients {
      if {[on_track $master $orient $y]} {
        return [list $y $orient]
      }
    }
    incr r $step
  }
  error "no row near [expr {double($limit) / $dbu}] um puts the pins of [$master getName] on M4 tracks"
}

proc place_macro {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "  %-42s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set north_lanes [lrange $lane_list 0 [expr {$north_count - 1}]]
set south_lanes [lrange $lane_list $north_count end]
set channels {}
foreach side {north south} {
  set row_lanes [set ${side}_lanes]
  if {$side eq "north"} {
    set left [$core xMin]
  } else {
    set left [expr {[$core xMin] + round($control_corner_width * $dbu)}]
  }
  set span [expr {[$core xMax] - $left}]

  # Groups of two lanes, then one lane left over
  set groups {}
  for {set i 0} {$i < [llength $row_lanes]} {incr i 2} {
    lappend groups [lrange $row_lanes $i [expr {$i + 1}]]
  }
  set used 0
  foreach group $groups {
    if {[llength $group] == 2} {
      incr used [expr {2 * [$regfile getWidth] + [$ram getWidth] + 2 * $channel}]
    } else {
      incr used [expr {[$regfile getWidth] + [$ram getWidth] + $channel}]
    }
  }

  # The room left over is shared out between the groups and the row's ends.
  set gap [expr {($span - $used) / ([llength $groups] + 1)}]
  if {$gap < 0} {
    error "$side SRAM row needs [expr {double($used) / $dbu}] um and has [expr {double($span) / $dbu}] um"
  }
  puts [format "Floorplan: %s row of %d lanes, %.2f um of SRAMs and channels, %.2f um between groups" \
    $side [llength $row_lanes] [expr {double($used) / $dbu}] [expr {double($gap) / $dbu}]]

  lassign [edge_place $regfile $side {R0 MX}] y_west_pins orient_west_pins
  lassign [edge_place $regfile $side {MY R180}] y_east_pins orient_east_pins
  lassign [edge_place $ram $side {R0 MX}] y_outer orient_outer
  if {$side eq "north"} {
    lassign [stack_place $ram $side {MY R180} [expr {$y_outer - $stack_gap}]] y_inner orient_inner
  } else {
    lassign [stack_place $ram $side {MY R180} [expr {$y_outer + [$ram getHeight] + $stack_gap}]] y_inner orient_inner
  }

  set x [expr {$left + $gap}]
  foreach group $groups {
    set x [snap_site $x]
    set first [lindex $group 0]
    place_macro [dict get $lanes $first $regfile_master] $x $y_east_pins $orient_east_pins
    set channel_left [expr {$x + [$regfile getWidth]}]
    set x_ram [snap_site [expr {$channel_left + $channel}]]
    lappend channels [list $first $channel_left $x_ram]
    place_macro [dict get $lanes $first $ram_master] $x_ram $y_outer $orient_outer
    set x [expr {$x_ram + [$ram getWidth]}]
    if {[llength $group] == 2} {
      set second [lindex $group 1]
      place_macro [dict get $lanes $second $ram_master] $x_ram $y_inner $orient_inner
      set x_regfile [snap_site [expr {$x + $channel}]]
      lappend channels [list $second $x $x_regfile]
      place_macro [dict get $lanes $second $regfile_master] $x_regfile $y_west_pins $orient_west_pins
      set x [expr {$x_regfile + [$regfile getWidth]}]
    }
    set x [expr {$x + $gap}]
  }
}

# Each channel spans the regfile's height from the core edge.
set regfile_height [$regfile getHeight]
set boxes {}
foreach channel_entry $channels {
  lassign $channel_entry lane x1 x2
  set inst [dict get $lanes $lane $regfile_master]
  set y1 [[$inst getBBox] yMin]
  set y2 [[$inst getBBox] yMax]
  if {$lane in $north_lanes} {
    set y2 [$core yMax]
  } else {
    set y1 [$core yMin]
  }
  puts [format "  lane %d channel %.3f um wide" $lane [expr {double($x2 - $x1) / $dbu}]]
  lappend boxes [list $x1 $y1 $x2 $y2]
}
set channels $boxes

# MACRO CHECK
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
    error "[$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ROWS AND TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_width

# KEEP-OUTS
# Soft blockages keep the placer out of the pin channels but let repair put
# buffers there, which leaves room for the hold buffers of every SRAM input.
# A partial blockage would cover the channel's own taps, which the legalizer
# refuses.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  create_blockage -soft -region [list \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# The channel's nets fan out at its mouth, where global routing ran out of
# M2 and M4 tracks, so the placer also keeps a short stretch beyond the
# regfiles' inner edge free.
set mouth [expr {round($channel_mouth * $dbu)}]
foreach box $channels {
  lassign $box x1 y1 x2 y2
  if {$y2 == [$core yMax]} {
    set y2 $y1
    set y1 [expr {$y1 - $mouth}]
  } else {
    set y1 $y2
    set y2 [expr {$y2 + $mouth}]
  }
  create_blockage -soft -region [list \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# The slivers between an SRAM and the core edge, or between the two RAMs of a
# stack, take no cells.
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$box yMin] > [$core yMin] + ([$core dy] - [$box dy]) / 2}]
  if {$north && [$box yMax] < [$core yMax]} {
    create_blockage -region [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  } elseif {!$north && [$box yMin] > [$core yMin]} {
    create_blockage -region [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# PINS
# Root inputs enter on the west edge and enables leave on the east edge. The
# control, scan, clock and reset pins share the south edge at the southwest
# corner, clocks nearest the corner, and irq stands among the control port's
# pins. Every pin keeps the layer, size and place that release 1.3 gave it,
# so that the block takes the same slot in the quadrant at both grades: the
# table flow/pins_1_3.tsv holds them in database units.
set pin_table [open [file join [file dirname [info script]] pins_1_3.tsv]]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "pin table line not understood: $line"
  }
  lassign $fields name layer_name direction x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which the netlist has not"
  }
  if {[$bterm getIoType] ne $direction} {
    error "$name is [$bterm getIoType] in the netlist and $direction in the pin table"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus PLACED
  incr placed_pins
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin table"
  }
}
puts "placed $placed_pins pins from the release 1.3 table"

save_stage 1_floorplan
