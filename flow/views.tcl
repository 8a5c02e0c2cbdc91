source [file join [file dirname [info script]] .. scripts view_libraries.tcl]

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

set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER is $corner, not SS, TT or FF"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the files of the three corners
# hold the same parasitics.
if {$view eq "parasitics"} {
  read_db $results_dir/11_final.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/dceg.$corner.spef
  exit
}

if {$view ne "model"} {
  error "VIEW is $view, not abstract, parasitics or model"
}

# TIMING MODEL
# One corner and one mode a session, so that no figure of another corner can
# reach the model. The constraints are the mode's hand-off file of the first
# grade without its drivers, since the model would count the clock driver
# into every arc. The period enters no arc, so the model serves every grade.
set mode $::env(VIEW_MODE)
read_kit_libraries $corner
read_db $results_dir/11_final.odb
read_spef $views_dir/dceg.$corner.spef

tee -variable messages [list read_sdc $::env(VIEW_SDC)]
set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages]
if {$misses > 0} {
  error "$misses constraints in $::env(VIEW_SDC) match no object"
}

# A load set by the SDC is only seen once the SPEF is read again.
read_spef $views_dir/dceg.$corner.spef

write_timing_model -library_name dceg_${mode}_$corner -cell_name dceg $views_dir/dceg.$mode.$corner.lib
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
