# LANE COLUMNS
# Each lane's read fan-out (the cells from its SRAM outputs up to the first
# flops, with those flops and its read tap) is moved into the lane's own
# column of its row after global placement, so that only the row's read chain
# crosses between lanes. The router's regions would close the columns to all
# other cells, so the cells are moved instead, and legalized after. Every
# stage that adds, moves or resizes cells runs this after its last
# legalization: placement and its repair, the clock tree stage, the repair on
# global routes and the routed repair. Only cells in the PLACED state move, so
# the routed repair's locked cells stay where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set microns [$block getDbUnitsPerMicron]

proc lane_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return ""
}

# Channel centre of each lane, from its two SRAMs
set pin_x {}
set lane_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set lane [lane_of [$inst getName]]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  dict lappend pin_x $lane [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set outline [$inst getBBox]
  dict set lane_y $lane [expr {([$outline yMin] + [$outline yMax]) / 2}]
}
set channel {}
dict for {lane xs} $pin_x {
  if {[llength $xs] != 2} {
    error "lane $lane has [llength $xs] SRAMs, not 2"
  }
  dict set channel $lane [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}

# Columns between the midpoints of neighbouring channels, each over its
# row's half of the core
set regions {}
foreach side {north south} {
  set row {}
  dict for {lane x} $channel {
    if {([dict get $lane_y $lane] > $centre_y) == ($side eq "north")} {
      lappend row [list $lane $x]
    }
  }
  set row [lsort -real -index 1 $row]
  set left [$core xMin]
  for {set index 0} {$index < [llength $row]} {incr index} {
    lassign [lindex $row $index] lane x
    if {$index + 1 < [llength $row]} {
      set right [expr {($x + [lindex $row $index+1 1]) / 2}]
    } else {
      set right [$core xMax]
    }
    if {$side eq "north"} {
      dict set regions $lane [list $left $centre_y $right [$core yMax]]
    } else {
      dict set regions $lane [list $left [$core yMin] $right $centre_y]
    }
    set left $right
  }
}

# Members: cells that the SRAM fan-out of one lane alone reaches, and the tap
# Flops, latches and clock gates end the fan-out.
proc ends_fanout {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}
set owner {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set lane [lane_of [$inst getName]]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set name [$load getName]
        if {![$iterm isInputSignal] || [dict exists $seen $name] || [[$load getMaster] isBlock]} {
          continue
        }
        dict set seen $name 1
        if {[ends_fanout [$load getMaster]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach name [dict keys $seen] {
    dict set owner $name $lane 1
  }
}
set members {}

dict for {name lanes} $owner {
  set tap_lane ""
  regexp {^g_lane\\?\[(\d+)\\?\]\.u_tap/} $name -> tap_lane
  if {$tap_lane ne ""} {
    dict lappend members $tap_lane $name
  } elseif {[dict size $lanes] == 1} {
    dict lappend members [lindex [dict keys $lanes] 0] $name
  }
}

# Cells outside their column are mirrored into it at the boundary, 2 um
# further in, so that they keep their order and do not pile up at one line.
# A cell that lands on an SRAM goes to the SRAM's side that faces the middle
# of the core. Legalization can push a few back out, so the move is repeated.
set margin [expr {int(2.0 * $microns)}]
set halo [expr {int($macro_halo * $microns)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    lappend keep_outs [list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
      [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  dict for {lane box} $regions {
    lassign $box x1 y1 x2 y2
    foreach name [dict get $members $lane] {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set cell [$inst getBBox]
      set x [$cell xMin]
      set y [$cell yMin]
      set width [expr {[$cell xMax] - $x}]
      set height [expr {[$cell yMax] - $y}]
      if {$x < $x1} {
        set x [expr {min(2 * $x1 - $x + $margin, $x2 - $width)}]
      } elseif {$x + $width > $x2} {
        set x [expr {max(2 * $x2 - $x - 2 * $width - $margin, $x1)}]
      }
      if {$y < $y1} {
        set y [expr {min(2 * $y1 - $y + $margin, $y2 - $height)}]
      } elseif {$y + $height > $y2} {
        set y [expr {max(2 * $y2 - $y - 2 * $height - $margin, $y1)}]
      }
      foreach keep_out $keep_outs {
        lassign $keep_out kx1 ky1 kx2 ky2
        if {$x + $width > $kx1 && $x < $kx2 && $y + $height > $ky1 && $y < $ky2} {
          set y [expr {$ky1 > $centre_y ? $ky1 - $margin - $height : $ky2 + $margin}]
        }
      }
      if {$x != [$cell xMin] || $y != [$cell yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "lane columns, round $round: $moved cells moved in"
  if {$moved == 0} {
    break
  }
  detailed_placement
}
dict for {lane box} $regions {
  lassign $box x1 y1 x2 y2
  puts [format "lane %d column (%.2f %.2f) (%.2f %.2f) um, %d cells" $lane \
    [expr {double($x1) / $microns}] [expr {double($y1) / $microns}] \
    [expr {double($x2) / $microns}] [expr {double($y2) / $microns}] \
    [llength [dict get $members $lane]]]
}
