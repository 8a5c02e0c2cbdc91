source [file join [file dirname [info script]] view_libraries.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set sdc $views_dir/dceg.$mode.$grade.sdc
set project $views_dir/work/$mode.$grade.project.sdc
set failures 0

proc result {name ok detail} {
  global failures mode grade
  puts "[expr {$ok ? "PASS" : "FAIL"}] $mode $grade $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# FILE
set file [open $sdc]
set lines [split [string trimright [read $file]] \n]
close $file
set named [lsearch -all -inline $lines */opt/signoff*]
result "no sign-off path" [expr {[llength $named] == 0}] \
  [expr {[llength $named] ? "[llength $named] lines name /opt/signoff" : "no line names /opt/signoff"}]
set search_path [expr {[info exists ::env(PATH)] ? $::env(PATH) : ""}]
set command [auto_execok signoff]
result "no sign-off on the path" \
  [expr {$command eq "" && [lsearch [split $search_path :] */opt/signoff*] < 0}] \
  "PATH is $search_path, signoff command [expr {$command eq "" ? "not found" : "at $command"}]"
set given [expr {[info exists ::env(GRADE)] || [info exists ::GRADE]}]
result "no grade given" [expr {!$given}] [expr {$given ? "GRADE is set" : "GRADE is set neither in the environment nor in Tcl"}]

# VIEWS
read_kit_lefs
read_kit_libraries SS
read_verilog $views_dir/dceg.v
link_design dceg

# CONSTRAINTS
# The echo of every line read shows where reading stopped.
set code [catch {tee -quiet -variable messages [list read_sdc -echo $sdc]} error]
if {![info exists messages]} {
  set messages ""
}
result "read" [expr {$code == 0}] [expr {$code ? "stopped: $error" : "read without error"}]

set warnings [regexp -all -inline -line {^\[?(?:WARNING|ERROR|Warning|Error)\M.*$} $messages]
result "objects" [expr {[llength $warnings] == 0}] \
  [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : "no warning while reading"}]

set echoed [split $messages \n]
set position 0
set unread {}
set count 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  incr count
  set found [lsearch -exact -start $position $echoed $line]
  if {$found < 0} {
    lappend unread $line
  } else {
    set position [expr {$found + 1}]
  }
}
result "every line read" [expr {[llength $unread] == 0}] \
  [expr {[llength $unread] ? "[llength $unread] of $count lines not read, first: [lindex $unread 0]" : "all $count lines read"}]

set helpers [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
result "no helper" [expr {[llength $helpers] == 0}] \
  [expr {[llength $helpers] ? "defined: $helpers" : "at_mean_arrival and mean_clock_arrival are not defined"}]

# THE GRADE'S CONSTRAINTS
# What this session read, written out, must hold the project's constraints
# read at the grade, which the copy's own session wrote out beside the views.
# Order is the writer's own, so both lists are sorted, and the two writers
# round the last of four decimals apart (1060.7520 and 1060.7521 ps), so
# numbers are compared to 0.01 ps. Drivers and derates name their library
# cells by corner, and that session had three corners loaded, so they are left
# out here. Neither follows the grade, and the copy's session compared them in
# full.
proc constraint_commands {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [lindex [split $line] 0] in {set_driving_cell set_timing_derate}} {
      continue
    }
    set words {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[regexp {^-?[0-9]+\.[0-9]+$} $word]} {
        set word [format %.2f $word]
      }
      lappend words $word
    }
    lappend commands [join $words " "]
  }
  return [lsort $commands]
}
if {![file exists $project]} {
  result "same as project" 0 "no $project to compare with"
} else {
  set read_back $views_dir/work/check_handoff_$mode.$grade.sdc
  write_sdc $read_back
  set expected [constraint_commands $project]
  set found [constraint_commands $read_back]
  set missing [lmap command $expected {expr {$command in $found ? [continue] : $command}}]
  set extra [lmap command $found {expr {$command in $expected ? [continue] : $command}}]
  set faults {}
  if {[llength $missing] > 0} {
    lappend faults "[llength $missing] of the project's not read, first: [lindex $missing 0]"
  }
  if {[llength $extra] > 0} {
    lappend faults "[llength $extra] not the project's, first: [lindex $extra 0]"
  }
  if {[llength $faults] == 0 && $found ne $expected} {
    lappend faults "the same commands, [llength $found] against [llength $expected] in all"
  }
  result "same as project" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] :
    "[llength $found] constraints beside drivers and derates, the same as [file tail $project]"}]
}

# The open timer passes no edge through a clock gate whose test enable is
# held at 1, so in the shift mode the gated registers and the outputs that
# they drive show as unconstrained here, while sign-off times them. The
# count is printed and not judged.
tee -quiet -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set setup [string trim $setup]
puts "note $mode $grade check_setup: [expr {$setup eq "" ? "clean" : [lindex [split $setup \n] 0]}]"

# TIMING AT SS
# For comparison with sign-off's own figures at the slow corner.
read_spef $views_dir/dceg.SS.spef
puts [format "figure %s %s SS: setup %.1f ps, hold %.1f ps worst slack with dceg.SS.spef" $mode $grade \
  [worst_slack -max] [worst_slack -min]]

puts "[expr {$failures ? "FAIL" : "PASS"}] $mode $grade handoff: $failures checks failed"
exit [expr {$failures > 0}]
