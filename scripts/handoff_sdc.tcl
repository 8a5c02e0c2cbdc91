source [file join [file dirname [info script]] view_libraries.tcl]

set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set mode $::env(VIEW_MODE)
set project_sdc $::env(VIEW_SDC)
if {![info exists ::env(GRADE)]} {
  error "GRADE is not set: the copy is written for one speed grade"
}
set grade $::env(GRADE)
set handoff_sdc $views_dir/dceg.$mode.$grade.sdc
set work_name $mode.$grade
set_thread_count $::env(THREADS)

# ROUTED BLOCK AT EVERY CORNER
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_kit_libraries $corner $corner
}
read_db $results_dir/11_final.odb
foreach corner $corners {
  read_spef -corner $corner $views_dir/dceg.$corner.spef
}

# PROJECT CONSTRAINTS
# Read as sign-off reads them at the grade that GRADE names: the trees are
# built and scan_en keeps the mode's constant.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::scan_enable_free ::GRADE
set ::clock_tree_built 1
tee -variable messages [list read_sdc $project_sdc]
if {[regexp -line {^\[WARNING STA-\d+\] .*$} $messages warning]} {
  error "$project_sdc does not read cleanly: $warning"
}
write_sdc $work_dir/$work_name.project.sdc
set periods [lmap clock {clk axi_clk} {format "%s %g ps" $clock [get_property [get_clocks $clock] period]}]

# RESOLVER
# The project's file runs again in an interpreter of its own, in which each
# SDC command writes itself out as a line of text and each object query
# stands for itself. Variables and conditions run as Tcl, with the trees
# built, so that the copy holds the commands that sign-off runs.
set resolver [interp create]
$resolver eval [list set ::GRADE $grade]
$resolver eval {
  set ::clock_tree_built 1
  set ::emitted {}

  proc word_text {word} {
    if {[regexp {^\[.*\]$} $word]} {
      return $word
    }
    return [list $word]
  }

  proc command_text {name words} {
    join [linsert [lmap word $words {word_text $word}] 0 $name]
  }

  proc query {name args} {
    return "\[[command_text $name $args]\]"
  }

  proc constraint {name args} {
    lappend ::emitted [command_text $name $args]
  }

  rename source {}
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers} {
  interp alias $resolver $name $resolver query $name
}
foreach name {create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_propagated_clock set_clock_gating_check
  set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay
  set_multicycle_path group_path set_input_delay set_output_delay set_driving_cell
  set_drive set_input_transition set_load set_max_capacitance set_max_fanout
  set_max_transition set_timing_derate set_units set_logic_zero set_logic_one} {
  interp alias $resolver $name $resolver constraint $name
}

# The sign-off helper is left out, and each reference pin that it chooses
# stands in the copy by name.
proc skip_helper {path} {
  if {![string match /opt/signoff/* [file normalize $path]]} {
    error "$::project_sdc sources $path, which the hand-off copy can't carry"
  }
}

set reference_pins [dict create]
proc resolve_mean_arrival {clock} {
  global reference_pins
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gives no reference pin: $words"
  }
  set pin [get_full_name [lindex $words $at+1]]
  dict set reference_pins $clock $pin
  lset words $at+1 "\[get_pins [list $pin]\]"
  return $words
}

proc refuse_number {args} {
  error "mean_clock_arrival gives one corner's time, which a hand-off file can't carry"
}

interp alias $resolver source {} skip_helper
interp alias $resolver at_mean_arrival {} resolve_mean_arrival
interp alias $resolver mean_clock_arrival {} refuse_number

# COPY
# Comments stay above the commands that they explain. A comment above Tcl
# that writes nothing moves down to the next command, except above a
# condition that was not taken or above the file's first command, where only
# section labels are kept.
set source [open $project_sdc]
set lines [split [string trimright [read $source]] \n]
close $source

set body {}
set pending {}
set chunk ""
set first 1
foreach line $lines {
  append chunk $line \n
  if {[string index $line end] eq "\\" || ![info complete $chunk]} {
    continue
  }
  set text [string trim $chunk]
  set chunk ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    lappend pending $text
    continue
  }

  $resolver eval {set ::emitted {}}
  $resolver eval $text
  set emitted [$resolver eval {set ::emitted}]
  if {[llength $emitted] > 0} {
    lappend body {*}$pending {*}$emitted
    set pending {}
  } elseif {$first || [regexp {^if\M} $text]} {
    set pending [lsearch -all -inline -regexp $pending {^$|^#[^a-z]*$}]
  }
  set first 0
}
if {$chunk ne ""} {
  error "$project_sdc ends inside a command"
}

# A section label with nothing of its own below it (the grade's section)
# is dropped. Blank lines are kept single, and none lead.
set label {^#[^a-z]*[A-Z][^a-z]*$}
set labelled {}
foreach line $body {
  if {[regexp $label $line]} {
    set end [llength $labelled]
    while {$end > 0 && [regexp "^\$|$label" [lindex $labelled $end-1]]} {
      incr end -1
    }
    set first [lsearch -start $end -regexp $labelled $label]
    if {$first >= 0} {
      set labelled [lrange $labelled 0 $first-1]
    }
  }
  lappend labelled $line
}
set kept {}
foreach line $labelled {
  if {$line ne "" || ([llength $kept] > 0 && [lindex $kept end] ne "")} {
    lappend kept $line
  }
}

# NOTE AND FILE
set note [list \
  "Constraints of dceg in the $mode mode at the $grade MHz speed grade" \
  "([join $periods {, }]), for the routed block as handed off." \
  "Written by scripts/handoff_sdc.tcl from $project_sdc read with GRADE $grade" \
  "and the routed database $results_dir/11_final.odb, with its parasitics at" \
  "SS, TT and FF. The clocks are propagated, and each line is one SDC command" \
  "with the grade's numbers, so the file reads without the project's scripts."]
if {[dict size $reference_pins] > 0} {
  lappend note "Port budgets count from the clock pin of the register nearest the mean" \
    "clock arrival at every corner, as sign-off's helper chose it:"
  dict for {clock pin} $reference_pins {
    lappend note [format "  %-8s %s" $clock $pin]
  }
}
lappend note "The timing models of this mode serve every grade. They are written from" \
  "the first grade's file without its set_driving_cell lines."

set out [open $handoff_sdc.tmp w]
foreach line $note {
  puts $out "# $line"
}
puts $out ""
puts $out [join $kept \n]
close $out

# SAME CONSTRAINTS
# The copy, read as a mode of its own, must write out exactly the
# constraints that the project's file gave.
# A new mode starts empty and drops the first one's constraints (STA-3451),
# which are written out already.
tee -variable messages [list read_sdc -mode handoff $handoff_sdc.tmp]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $messages]
set warnings [lsearch -all -inline -not $warnings {*STA-3451*}]
if {[llength $warnings] > 0} {
  error "the copy does not read cleanly: [lindex $warnings 0]"
}
write_sdc -mode handoff $work_dir/$work_name.handoff.sdc

proc constraint_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^#|^\s*$}]
  close $file
  return $lines
}
set project_lines [constraint_lines $work_dir/$work_name.project.sdc]
set handoff_lines [constraint_lines $work_dir/$work_name.handoff.sdc]
if {$project_lines ne $handoff_lines} {
  foreach project $project_lines handoff $handoff_lines {
    if {$project ne $handoff} {
      error "the copy differs from $project_sdc at GRADE $grade:\n  project: $project\n  copy:    $handoff"
    }
  }
}
file rename -force $handoff_sdc.tmp $handoff_sdc
puts "$handoff_sdc: [llength $kept] lines, [llength $project_lines] constraints as written out, the same as $project_sdc at GRADE $grade"
