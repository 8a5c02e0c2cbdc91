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
# Each lane's descriptor RAM (pins east) and regfile (pins west) face one
# channel of their own. The first half of the lanes stands along the north
# edge, the rest along the south edge east of the control-port corner.
set core [$block getCoreArea]
set regfile [[ord::get_db] findMaster $regfile_master]
set ram [[ord::get_db] findMaster $ram_master]
set pair_width [expr {[$ram getWidth] + [$regfile getWidth]}]
set channels {}
set index 0
foreach lane $lane_list {
  if {$index < $north_count} {
    set side north
    set slot $index
    set left [$core xMin]
    set span [$core dx]
    set count $north_count
  } else {
    set side south
    set slot [expr {$index - $north_count}]
    set left [expr {[$core xMin] + round($control_corner_width * $dbu)}]
    set span [expr {[$core xMax] - $left}]
    set count $south_count
  }
  set pitch [expr {double($span) / $count}]

  # The channel narrows where a row holds five lanes, down to what the pins
  # need for their wires.
  set channel [expr {min(round($channel_width * $dbu), int($pitch) - $pair_width - 2 * round($site_width * $dbu))}]
  if {$channel < round($min_channel_width * $dbu)} {
    error "lane $lane SRAMs leave a channel of [expr {double($channel) / $dbu}] um in a pitch of [expr {$pitch / $dbu}] um"
  }
  set group_width [expr {$pair_width + $channel}]
  set x_ram [snap_site [expr {round($left + $slot * $pitch + ($pitch - $group_width) / 2)}]]
  set x_regfile [snap_site [expr {$x_ram + [$ram getWidth] + $channel}]]
  lassign [edge_place $ram $side {MY R180}] y_ram orient_ram
  lassign [edge_place $regfile $side {R0 MX}] y_regfile orient_regfile
  foreach {inst x y orient} [list \
      [dict get $lanes $lane $ram_master] $x_ram $y_ram $orient_ram \
      [dict get $lanes $lane $regfile_master] $x_regfile $y_regfile $orient_regfile] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "  lane %d %-5s %-40s %-4s at %.3f %.3f" $lane $side [$inst getName] $orient \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # channel between the pin edges, over the regfile's height
  set y_low [expr {$side eq "north" ? $y_regfile : [$core yMin]}]
  set y_high [expr {$side eq "north" ? [$core yMax] : $y_regfile + [$regfile getHeight]}]
  lappend channels [list [expr {$x_ram + [$ram getWidth]}] $y_low $x_regfile $y_high]
  incr index
}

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

# The slivers between the north SRAMs and the core edge take no cells.
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] < [$core yMax] && [$box yMin] > [$core yMin]} {
    create_blockage -region [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  }
}

# PINS
# Root inputs enter on the west edge and enables leave on the east edge. The
# control, scan, clock and reset pins share the south edge at the southwest
# corner, clocks nearest the corner.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}
set x0 $core_llx
set_io_pin_constraint -pin_names [port_names root_*] -region left:*
set_io_pin_constraint -pin_names [port_names out_*] -region right:*
set_io_pin_constraint -pin_names {clk axi_clk} \
  -region bottom:[expr {$x0 + 0.5}]-[expr {$x0 + 1.5}]
set_io_pin_constraint -pin_names {rst_n axi_rst_n} \
  -region bottom:[expr {$x0 + 1.5}]-[expr {$x0 + 2.5}]
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region bottom:[expr {$x0 + 2.5}]-[expr {$x0 + 6.0}]
set_io_pin_constraint -pin_names [port_names s_axi_*] \
  -region bottom:[expr {$x0 + 6.0}]-[expr {$x0 + $control_corner_width}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
