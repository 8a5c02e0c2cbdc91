# PATHS OF THE INTERRUPT LOGIC
# The worst setup path at SS and hold paths at SS and FF of each group of
# endpoints that the ECO added or changed, as a table and in full.
proc pins_of {cells name} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] eq $name} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_path {arguments delay scene} {
  tee -quiet -variable paths [list report_checks {*}$arguments -path_delay $delay -scenes $scene \
    -group_path_count 1 -fields {slew capacitance fanout} -digits 1]
  set slacks [lmap {line value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack} $paths] {set value}]
  if {[llength $slacks] == 0} {
    return [list "" "no path\n"]
  }
  return [list [tcl::mathfunc::min {*}$slacks] $paths]
}

proc new_cell_paths {file names} {
  set cells [get_cells $names]
  set flops [lmap cell $cells {expr {[llength [pins_of [list $cell] SI]] > 0 ? $cell : [continue]}}]
  set read_flops [get_cells {u_axi.rdata_q\[1\]$* u_axi.rdata_q\[2\]$* u_axi.rdata_q\[3\]$* u_axi.rdata_q\[4\]$*}]
  set groups [list \
    "irq port" [list -to [get_ports irq]] \
    "new flops, D" [list -to [pins_of $flops D]] \
    "new flops, SI and SE" [list -to [concat [pins_of $flops SI] [pins_of $flops SE]]] \
    "from the new flops" [list -from [pins_of $flops CLK]] \
    "rdata_q\[4:1\], D" [list -to [pins_of $read_flops D]]]

  set output [open $file w]
  set lines [list [format "  %-22s %10s %10s %10s" "endpoints" "setup SS" "hold SS" "hold FF"]]
  foreach {label arguments} $groups {
    set row [format "  %-22s" $label]
    foreach {delay scene} {max ss min ss min ff} {
      lassign [worst_path $arguments $delay $scene] slack paths
      if {$slack eq ""} {
        append row [format " %10s" -]
      } else {
        append row [format " %10.1f" $slack]
      }
      puts $output "$label, [string map {max setup min hold} $delay] at [string toupper $scene]\n$paths"
    }
    lappend lines $row
  }
  close $output
  return [join $lines \n]
}
