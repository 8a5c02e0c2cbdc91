source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_lef $platform_dir/lef/$regfile_master.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUPS BY REGION
# Highlight groups: green for the core, magenta for the control corner and
# cyan for its AXI part, as in the placed picture's colours.
lassign $control_corner_cells corner_columns corner_rows
lassign $axi_part_cells axi_columns axi_rows
set centres [dict create]
set colour_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x(\d+)_y(\d+)(?:_[we])?)_} [$inst getName] -> group column row]} {
    continue
  }
  set column [scan $column %d]
  set row [scan $row %d]
  if {$column < $axi_columns && $row < $axi_rows} {
    set colour 2
  } elseif {$column < $corner_columns && $row < $corner_rows} {
    set colour 3
  } else {
    set colour 0
  }
  dict set colour_of [$inst getName] $colour
  set box [$inst getBBox]
  dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
}

# GRID POINTS
set columns [expr {max(1, round(double([$core dx]) / ($spare_pitch * $um)))}]
set grid_rows [expr {max(1, round(double([$core dy]) / ($spare_pitch * $um)))}]
set pitch_x [expr {double([$core dx]) / $columns / $um}]
set pitch_y [expr {double([$core dy]) / $grid_rows / $um}]
set x0 [expr {[$core xMin] / double($um)}]
set y0 [expr {[$core yMin] / double($um)}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
    if {$column < $corner_columns && $row < $corner_rows} {
      lappend points [list [expr {$x0 + ($column + 0.25) * $pitch_x}] $y]
      lappend points [list [expr {$x0 + ($column + 0.75) * $pitch_x}] $y]
    } else {
      lappend points [list [expr {$x0 + ($column + 0.5) * $pitch_x}] $y]
    }
  }
}

# The supply straps and the signal wiring would hide the cells, so this copy
# keeps neither.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set die [$block getDieArea]
gui::show {
  foreach control {Instances/Physical/* Misc/Instances/* Blockages/*} {
    gui::set_display_controls $control visible false
  }
  dict for {name colour} $colour_of {
    gui::highlight_inst $name $colour
  }
  gui::set_display_controls "Layers/*" visible false
  foreach point $points {
    add_label -position $point -color gray -size 9 "+"
  }
  dict for {group points} $centres {
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    regsub {^spare_} $group {} label
    set offset [expr {[string match *_w $group] ? -1.4 : 1.4}]
    add_label -position [list $x [expr {$y + $offset}]] -color white -size 6 $label
  }
  set die_x [expr {[$die xMax] / double($um)}]
  set die_y [expr {[$die yMax] / double($um)}]
  add_label -position [list $die_x [expr {$die_y + 2.0}]] -anchor "right center" -size 9 -color gray \
    "spare groups and grid points (+), [file rootname [file tail $::env(PICTURE_DEF)]]"
  save_image -width $::env(PICTURE_WIDTH) -area [list -2.0 -2.0 [expr {$die_x + 2.0}] [expr {$die_y + 4.0}]] \
    $::env(PICTURE_PNG)
} false

# Qt writes every blend of the cell fills, so the file is reduced to a small
# palette.
exec magick $::env(PICTURE_PNG) -strip -dither None -colors 64 PNG8:$::env(PICTURE_PNG)
