# CLOCK SINK GROUPS
# A clock's sinks fall into two groups: the clock pins of its flops, and those
# of each SRAM. Times are the late arrival of the rising edge at one scene,
# which carries the same derate on every pin, so that groups compare.

proc pin_arrival {pin scene} {
  tee -quiet -variable report [list report_arrival -scene $scene -digits 2 $pin]
  set late {}
  foreach {line low high} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $report] {
    lappend late $high
  }
  if {[llength $late] == 0} {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [tcl::mathfunc::max {*}$late]
}

proc clock_flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM clock pins by instance, for the SRAMs that the clock reaches.
proc clock_sram_pins {clock} {
  set srams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property [get_property $pin liberty_port] is_clock]} {
        continue
      }
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
        dict lappend srams [$inst getName] $pin
      }
    }
  }
  return $srams
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Figures of one clock at one scene: flop median, spread and mean, each
# SRAM's earliest pin against the flop median, insertion and skew over all
# sinks.
proc clock_figures {clock scene} {
  set flops [lmap pin [clock_flop_pins $clock] {pin_arrival $pin $scene}]
  set flop_median [median $flops]
  set flop_min [tcl::mathfunc::min {*}$flops]
  set flop_max [tcl::mathfunc::max {*}$flops]
  set flop_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
  set sram_offsets [dict create]
  set all $flops
  dict for {name pins} [clock_sram_pins $clock] {
    set times [lmap pin $pins {pin_arrival $pin $scene}]
    lappend all {*}$times
    dict set sram_offsets $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {$flop_median - [tcl::mathfunc::max {*}$times]}] [expr {$flop_median - [tcl::mathfunc::min {*}$times]}]]
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  return [dict create flops [llength $flops] median $flop_median mean $flop_mean \
    flop_low [expr {$flop_median - $flop_min}] flop_high [expr {$flop_max - $flop_median}] \
    srams $sram_offsets insertion $insertion skew $skew]
}
