source [file join [file dirname [info script]] view_libraries.tcl]

set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set compare_dir $views_dir/work/compare
set side $::env(COMPARE_SIDE)

# ARC KINDS
# Each difference is the model's arc minus the flat one. For setup, hold and
# the late clock to output a positive difference is pessimistic, and for the
# early clock to output it is optimistic for hold at the top.
set kinds {
  setup  {input  max flat_minus_model "setup"}
  hold   {input  min flat_minus_model "hold"}
  late   {output max flat_minus_model "clock to output, late"}
  early  {output min model_minus_flat "clock to output, early"}
}

proc read_rows {path} {
  set file [open $path]
  set rows [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $rows
}

# REPORT
# Gathers the tables of every grade, mode and corner into the views folder. A
# group fails where an arc differs by more than the bound or exists on one
# side only, and every such arc is listed.
if {$side eq "report"} {
  set bound $::env(COMPARE_BOUND)
  set rows {}
  set outliers {}
  set failures 0
  foreach path $::env(COMPARE_TABLES) {
    lassign [split [file rootname [file tail $path]] .] mode grade corner
    set worst [dict create]
    set counts [dict create]
    set beyond [dict create]
    set one_sided [dict create]
    foreach row [read_rows $path] {
      lassign [split $row \t] port clock kind flat model difference
      dict incr counts $kind
      if {$difference eq "none"} {
        dict incr one_sided $kind
        lappend outliers [list $grade $mode $corner $kind $port $clock $flat $model "one side only"]
        continue
      }
      if {abs($difference) > $bound} {
        dict incr beyond $kind
        lappend outliers [list $grade $mode $corner $kind $port $clock $flat $model [format %+.1f $difference]]
      }
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $clock]
      }
    }
    dict for {kind details} $kinds {
      set label [lindex $details 3]
      if {![dict exists $counts $kind]} {
        lappend rows [list $grade $mode $corner $label 0 "none" "" "no arcs"]
        incr failures
        continue
      }
      set figure "none"
      set where ""
      if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] difference port clock
        set figure [format "%+.1f" $difference]
        set where "$port ($clock)"
      }
      set faults {}
      if {[dict exists $beyond $kind]} {
        lappend faults "[dict get $beyond $kind] beyond"
      }
      if {[dict exists $one_sided $kind]} {
        lappend faults "[dict get $one_sided $kind] on one side only"
      }
      if {[llength $faults] > 0} {
        incr failures
      }
      set result [expr {[llength $faults] > 0 ? [join $faults ", "] : "within"}]
      lappend rows [list $grade $mode $corner $label [dict get $counts $kind] $figure $where $result]
    }
  }

  proc list_table {out header rows} {
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    foreach row [linsert $rows 0 $header] {
      puts $out "   * - [join $row "\n     - "]"
    }
    puts $out ""
  }

  set kind_labels [dict map {kind details} $kinds {lindex $details 3}]
  set out [open $views_dir/dceg.compare.rst w]
  puts $out "Timing models against flat timing"
  puts $out "================================="
  puts $out ""
  puts $out "Port slacks of each timing model (dceg.MODE.CORNER.lib, instanced in a"
  puts $out "wrapper over the abstract) against those of the routed block with its SPEF"
  puts $out "at the same corner, at each speed grade. Both sides take the clocks, case"
  puts $out "analysis, false paths, derates, drivers and loads of the grade's hand-off"
  puts $out "constraints of the mode (dceg.MODE.GRADE.sdc), and every port is timed at"
  puts $out "0 ps from each clock, without uncertainty. One set of models serves every"
  puts $out "grade. A difference is the model's arc minus the flat one, in ps, and the"
  puts $out "bound is $bound ps either way."
  puts $out ""
  list_table $out {grade mode corner "arc kind" arcs "worst difference (ps)" "at port (clock)" result} $rows
  if {[llength $outliers] > 0} {
    puts $out "Arcs beyond the bound"
    puts $out "---------------------"
    puts $out ""
    set listed [lmap row $outliers {lset row 3 [dict get $kind_labels [lindex $row 3]]}]
    list_table $out {grade mode corner "arc kind" port clock "flat slack (ps)" "model slack (ps)" "difference (ps)"} $listed
  }
  if {$failures > 0} {
    puts $out "FAIL compare: $failures of [llength $rows] groups of grade, mode, corner and arc kind have arcs beyond $bound ps or on one side only"
  } else {
    puts $out "PASS compare: every arc of all [llength $rows] groups of grade, mode, corner and arc kind within $bound ps"
  }
  close $out
  puts [exec cat $views_dir/dceg.compare.rst]
  exit
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set grade $::env(VIEW_GRADE)
set handoff_sdc $views_dir/dceg.$mode.$grade.sdc
set table $compare_dir/$mode.$grade.$corner
set_thread_count $::env(THREADS)

# CONSTRAINTS
# Clocks, case analysis, false paths, derates, drivers and loads come from
# the grade's hand-off file on both sides. Port delays and uncertainty are
# left out, so that each slack holds only the block's own arcs, and so is the
# reset's set_max_delay, whose bound ignores the clock latency that the
# model's recovery arc must carry. The model's clock-to-output arcs carry no
# derate of their own, and the cell derate leaves its setup and hold arcs
# alone, so the derates apply to the wrapper as they would at the top.
proc apply_handoff {path skip} {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [lindex [split $line] 0] in $skip} {
      continue
    }
    uplevel #0 $line
  }
  close $file
}

# Worst slack of a port in each arc kind and clock, one row each.
proc port_slacks {path} {
  global kinds
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set out [open $path w]
  dict for {kind details} $kinds {
    lassign $details direction delay
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
      foreach clock $clocks {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
        }
        if {[llength $ends] == 0} {
          continue
        }
        set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        puts $out [join [list [get_full_name $port] $clock $kind [format %.2f $slack]] \t]
      }
    }
  }
  close $out
}

set skip {set_clock_uncertainty set_input_delay set_output_delay set_max_delay set_min_delay}
read_kit_libraries $corner

# FLAT
if {$side eq "flat"} {
  read_db $results_dir/11_final.odb
  read_spef $views_dir/dceg.$corner.spef
  apply_handoff $handoff_sdc $skip

  # A load set by the SDC is only seen once the SPEF is read again.
  read_spef $views_dir/dceg.$corner.spef
  port_slacks $table.flat.tsv
  exit
}

if {$side ne "model"} {
  error "COMPARE_SIDE is $side, not flat, model or report"
}

# MODEL
# The wrapper takes its ports from the netlist view, so that the model is
# read as the top would instance it.
set source [open $views_dir/dceg.v]
set netlist [read $source]
close $source
if {![regexp {module\s+dceg\s*\(([^;]*)\);(.*?)\mendmodule} $netlist -> port_list body]} {
  error "no module dceg in $views_dir/dceg.v"
}
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;} $body]
set names [lmap {line direction range name} $declarations {set name}]
if {[llength $names] != [llength [regexp -all -inline {[^\s,]+} $port_list]]} {
  error "[llength $names] port declarations for the port list of dceg in $views_dir/dceg.v"
}
set wrapper [open $table.wrapper.v w]
puts $wrapper "module dceg_model ([join $names {, }]);"
foreach {line direction range name} $declarations {
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  dceg u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/dceg.lef
read_liberty $views_dir/dceg.$mode.$corner.lib
read_verilog $table.wrapper.v
link_design dceg_model
apply_handoff $handoff_sdc $skip
port_slacks $table.model.tsv

# DIFFERENCES
set flat [dict create]
foreach row [read_rows $table.flat.tsv] {
  lassign [split $row \t] port clock kind slack
  dict set flat [list $port $clock $kind] $slack
}
set model [dict create]
foreach row [read_rows $table.model.tsv] {
  lassign [split $row \t] port clock kind slack
  dict set model [list $port $clock $kind] $slack
}
set out [open $table.tsv w]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port clock kind
  set flat_slack [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
  if {"none" in [list $flat_slack $model_slack]} {
    set difference none
  } elseif {[lindex [dict get $kinds $kind] 2] eq "flat_minus_model"} {
    set difference [format %.2f [expr {$flat_slack - $model_slack}]]
  } else {
    set difference [format %.2f [expr {$model_slack - $flat_slack}]]
  }
  puts $out [join [list $port $clock $kind $flat_slack $model_slack $difference] \t]
}
close $out
