source [file join [file dirname [info script]] .. flow setup.tcl]

# ENDPOINT SLACK
# Setup and hold slack at the D pins of the three sticky bits, of the lane
# and slot flops of ERROR_INFO and of the used spare flops, at SS and FF, in
# the functional mode at the grade that GRADE names, as sign-off times it
# (scan_en held at 0). One line a pin is appended to SLACK_FILE.
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
set ::scan_enable_free 0
tee -variable messages [list read_sdc $::env(SDC)]
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages] > 0} {
  error "constraints in $::env(SDC) match no object"
}
set_parasitics
read_spef $::env(SLACK_SPEF)

set registers {u_seq.info_valid* u_seq.sequence_q* u_seq.break_q* u_seq.info_lane* u_seq.info_slot*}
if {[info exists ::env(SLACK_SPARES)] && $::env(SLACK_SPARES) ne ""} {
  lappend registers {*}$::env(SLACK_SPARES)
}
set pins {}
foreach pattern $registers {
  set found [get_pins -quiet $pattern/D]
  if {[llength $found] == 0} {
    error "no D pin matches $pattern"
  }
  lappend pins {*}$found
}

proc slack_ps {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene]
  if {[llength $paths] == 0} {
    error "no $delay path ends at [get_full_name $pin] at $scene"
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack]}]]
}

set out [open $::env(SLACK_FILE) a]
foreach pin [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set row [list $::env(SLACK_LABEL) $::env(GRADE) [get_full_name $pin]]
  foreach scene {ss ff} {
    lappend row [slack_ps $pin max $scene] [slack_ps $pin min $scene]
  }
  puts $out [join $row \t]
}
close $out

# PATHS THROUGH THE NEW LOGIC
# The worst setup path at SS and hold path at FF through each new net
if {[info exists ::env(SLACK_THROUGH)] && $::env(SLACK_THROUGH) ne ""} {
  set paths [open $::env(SLACK_PATHS) w]
  close $paths
  foreach net $::env(SLACK_THROUGH) {
    report_checks -through [get_nets $net] -path_delay max -scenes ss -fields {capacitance slew} -digits 1 >> $::env(SLACK_PATHS)
    report_checks -through [get_nets $net] -path_delay min -scenes ff -fields {capacitance slew} -digits 1 >> $::env(SLACK_PATHS)
  }
}

# WHOLE DESIGN
set out [open $::env(SLACK_FILE) a]
set row [list $::env(SLACK_LABEL) $::env(GRADE) "(every endpoint)"]
foreach scene {ss ff} {
  lappend row [format %.1f [worst_slack -max -scene $scene]] [format %.1f [worst_slack -min -scene $scene]]
}
puts $out [join $row \t]
close $out
