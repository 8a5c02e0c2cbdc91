source [file join [file dirname [info script]] setup.tcl]

load_design 4_place
load_constraints
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# KEEP-OUTS
# Groups stay off every SRAM and its halo, the pin channels and their mouths
# (the soft blockages of the floorplan) and the slivers beside the SRAMs.
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Taps and other fixed cells by their row
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Row pieces by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# MASTERS
set masters [dict create]
foreach {role name} [concat $spare_mix $spare_ties] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  dict set masters $role $master
}
foreach row_roles $spare_rows {
  foreach role $row_roles {
    if {![dict exists $masters $role]} {
      error "spare row names $role, which the mix has not"
    }
  }
}
set row_widths [lmap row_roles $spare_rows {
  ::tcl::mathop::+ {*}[lmap role $row_roles {[dict get $masters $role] getWidth}]
}]
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_rows [llength $spare_rows]

# Places of a group's rows, centred on a point: a list of row lower edge,
# first x and orientation, or nothing where the group would not fit.
proc group_rows_at {x y} {
  global core rows fixed row_step site_step row_widths group_rows group_width keep_outs
  set centre_row [expr {([$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step)}]
  set first_row [expr {$centre_row - ($group_rows / 2) * $row_step}]
  set outline [list [expr {$x - $group_width / 2}] $first_row \
    [expr {$x + $group_width / 2}] [expr {$first_row + $group_rows * $row_step}]]
  foreach box $keep_outs {
    if {[overlaps $outline $box]} {
      return {}
    }
  }
  set places {}
  for {set index 0} {$index < $group_rows} {incr index} {
    set row_y [expr {$first_row + $index * $row_step}]
    set width [lindex $row_widths $index]
    set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
    set found 0
    if {[dict exists $rows $row_y]} {
      foreach piece [dict get $rows $row_y] {
        lassign $piece piece_min piece_max orient
        if {$left >= $piece_min && $left + $width <= $piece_max} {
          set found 1
          break
        }
      }
    }
    if {$found && [dict exists $fixed $row_y]} {
      foreach span [dict get $fixed $row_y] {
        if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
          set found 0
        }
      }
    }
    if {!$found} {
      return {}
    }
    lappend places [list $row_y $left $orient]
  }
  return $places
}

# GRID
# The grid divides the core evenly, with each point at the centre of its
# cell. A control-corner cell holds two points, at the centres of its west
# and east halves.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round(double($core_height) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $grid_rows}]
lassign $control_corner_cells corner_columns corner_rows
lassign $axi_part_cells axi_columns axi_rows

set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format "spare_x%02d_y%02d" $column $row]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {$column < $corner_columns && $row < $corner_rows} {
      set clock [expr {$column < $axi_columns && $row < $axi_rows ? "axi_clk" : "clk"}]
      set region [expr {$clock eq "axi_clk" ? "axi" : "control"}]
      foreach {half offset} {w 0.25 e 0.75} {
        lappend points [list ${name}_$half [expr {round([$core xMin] + ($column + $offset) * $pitch_x)}] $y $region $clock]
      }
    } else {
      lappend points [list $name [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] $y core clk]
    }
  }
}

# GROUPS
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set clock_nets [dict create]
foreach clock {clk axi_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "no net on the $clock port"
  }
  dict set clock_nets $clock $net
}

# Each group is placed on legal sites clear of the taps and held FIRM, so
# that detailed placement legalizes the other cells around it. Left movable,
# spares drifted by up to 0.9 um, one group out of its grid cell.
#
# A point without room moves to the nearest place with room in its own grid
# cell (half a cell each way around a control-corner point), in steps of a
# row and of 0.54 um.
proc nearest_room {x y reach_x reach_y} {
  global row_step site_step
  set step_x [expr {10 * $site_step}]
  set best {}
  set best_distance Inf
  for {set dy [expr {-($reach_y / $row_step) * $row_step}]} {$dy <= $reach_y} {incr dy $row_step} {
    for {set dx [expr {-($reach_x / $step_x) * $step_x}]} {$dx <= $reach_x} {incr dx $step_x} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance >= $best_distance} {
        continue
      }
      set places [group_rows_at [expr {$x + $dx}] [expr {$y + $dy}]]
      if {[llength $places] > 0} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}] $places]
        set best_distance $distance
      }
    }
  }
  return $best
}

set groups {}
set skipped {}
set moved {}
set combinational {}
foreach point $points {
  lassign $point group grid_x grid_y region clock
  set reach_x [expr {round($pitch_x / ($region eq "core" ? 2 : 4))}]
  set reach_y [expr {round($pitch_y / 2)}]
  set found [nearest_room $grid_x $grid_y $reach_x $reach_y]
  if {[llength $found] == 0} {
    lappend skipped $group
    continue
  }
  lassign $found x y places
  if {$x != $grid_x || $y != $grid_y} {
    lappend moved [list $group [um [expr {hypot($x - $grid_x, $y - $grid_y)}]]]
  }
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  foreach row_roles $spare_rows place $places {
    lassign $place row_y left orient
    foreach role $row_roles {
      set master [dict get $masters $role]
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]
      switch $role {
        tie_lo { [$inst findITerm L] connect $low }
        tie_hi { [$inst findITerm H] connect $high }
        flop {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        }
        default {
          set tie [expr {$role in $spare_tie_high ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
          lappend combinational $inst
        }
      }
      if {$role in {tie_lo tie_hi}} {
        lappend combinational $inst
      }
    }
  }
  lappend groups [list $group [um $x] [um $y] $region $clock [um $grid_x] [um $grid_y]]
}
if {[llength $skipped] > 0} {
  puts "Spares: no room in the grid cells of [llength $skipped] points: [join $skipped {, }]"
}
foreach entry $moved {
  puts [format "Spares: %s moved %.2f um from its grid point" {*}$entry]
}

# The supply connection skips dont_touch cells, so it comes first. Spare
# flops stay free, because the tree builder stops on a dont_touch sink.
global_connect
foreach inst $combinational {
  $inst setDoNotTouch 1
}

# REPORT
# The list of groups also names every dont_touch cell, for the floorplan check.
set list_file [open $results_dir/4_spares.tsv w]
puts $list_file "# group\tx_um\ty_um\tregion\tclock\tgrid_x_um\tgrid_y_um"
foreach group $groups {
  lassign $group name x y region clock grid_x grid_y
  puts $list_file [join [list $name [format %.3f $x] [format %.3f $y] $region $clock \
    [format %.3f $grid_x] [format %.3f $grid_y]] \t]
}
foreach inst $combinational {
  puts $list_file "dont_touch\t[$inst getName]"
}
close $list_file

set spare_area 0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set standard_area 0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr standard_cells
    set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight]}]
  }
}
set area_scale [expr {double($dbu) * $dbu}]

# Distance from every register to its nearest group
set reach 0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest Inf
  foreach group $groups {
    set distance [expr {hypot([um $x] - [lindex $group 1], [um $y] - [lindex $group 2])}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
puts [format "Spares: %d groups on a %d x %d grid of %.2f x %.2f um, %d points without room" \
  [llength $groups] $columns $grid_rows [um $pitch_x] [um $pitch_y] [llength $skipped]]
puts [format "Spares: %d cells, %.1f um2, %.2f%% of the standard-cell area and %.2f%% of the cells" \
  $spare_cells [expr {$spare_area / $area_scale}] [expr {100.0 * $spare_area / $standard_area}] \
  [expr {100.0 * $spare_cells / $standard_cells}]]
puts [format "Spares: farthest register %.2f um from a group (%s)" $reach $farthest]
if {$reach > $spare_register_reach} {
  puts [format "Spares: %.2f um is more than the %.1f um aimed at" $reach $spare_register_reach]
}

save_stage 4_spares
