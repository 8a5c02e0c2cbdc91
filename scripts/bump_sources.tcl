source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_lef $platform_dir/lef/$regfile_master.lef
read_def $::env(BUMP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMPS OVER THE MESH
# The chip's bumps of each rail stand 40 um apart both ways, VSS half a pitch
# from VDD, and the M9 straps run under the bump columns and the M8 straps
# under the bump rows. Each rail is fed where its own M9 and M8 straps cross.
lassign [lrange $power_layers end-1 end] row_layer column_layer
foreach name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq $column_layer && [$box getDY] > [$box getDX]} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq $row_layer && [$box getDX] > [$box getDY]} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $columns] {
    foreach y [lsort -real -unique $rows] {
      lappend points [format {["%s", %.3f, %.3f]} $column_layer $x $y]
    }
  }
  if {[llength $points] == 0} {
    error "$name has no crossing of $column_layer and $row_layer straps"
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
