source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
define_corners ss ff
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {ss ff} {
  set corner_tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty -corner $corner \
        [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
    }
  }
  # The SRAMs have a typical view only, so both corners read it and the
  # second reading is reported as a repeat.
  suppress_message STA 1140
  foreach macro [list $ram_master $regfile_master] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

proc load_design {stage} {
  global platform_dir results_dir ram_master regfile_master
  if {$stage ne "netlist"} {
    read_db $results_dir/$stage.odb
    return
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$ram_master.lef
  read_lef $platform_dir/lef/$regfile_master.lef
  read_verilog $::env(NETLIST)
  link_design dceg
}

# scan_en keeps no constant in the layout, so that the shift paths get their
# hold repair too. Reading stops on a constraint that names nothing, since the
# timer only warns.
proc load_constraints {} {
  set ::scan_enable_free 1
  tee -variable messages [list read_sdc $::env(SDC)]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages]
  if {$misses > 0} {
    error "$misses constraints in $::env(SDC) match no object"
  }

  # The scan outputs pass an AND with scan_en, and the free scan_en would
  # time a path from that port to them that neither mode has: it is constant
  # in func and only shifts in shift.
  if {[llength [get_cells -quiet scan_out_gate_*]] > 0} {
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
  }
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

# An unconstrained endpoint or an unclocked register ends the run.
proc check_constraints {} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[regexp {Warning|unconstrained|unclocked|no clock} $report]} {
    error "constraints leave endpoints or registers untimed"
  }
}

# CELL CHOICE
# Repair keeps to the platform's usual cells. Scan flops and clock gates come
# only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
