source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

# ABSTRACT
# The abstract is written from the database as routed, ahead of any
# extraction, and needs no timing libraries.
if {$view eq "abstract"} {
  read_db $results_dir/11_final.odb
  write_abstract_lef $views_dir/dceg.lef
  exit
}

# LIBRARIES
# One corner a session, so that no figure of another corner can reach the
# timing model.
if {$view ni {SS TT FF}} {
  error "VIEW is $view, not abstract, SS, TT or FF"
}
define_corners $view
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $library_dates {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_${date}.lib*]
  }
}
foreach macro [list $ram_master $regfile_master] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $results_dir/11_final.odb

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/dceg.$view.spef
read_spef $views_dir/dceg.$view.spef

# CONSTRAINTS
# The routed tree is timed as built, and scan_en keeps its functional
# constant. A load set by the SDC is only seen once the SPEF is read again.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(VIEW_SDC)]
set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages]
if {$misses > 0} {
  error "$misses constraints in $::env(VIEW_SDC) match no object"
}
read_spef $views_dir/dceg.$view.spef

# TIMING MODEL
write_timing_model -library_name dceg_$view -cell_name dceg $views_dir/dceg.$view.lib
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
