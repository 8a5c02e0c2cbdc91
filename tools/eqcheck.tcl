#!/usr/bin/env tclsh

proc fail {text} {
    puts stderr "eqcheck.tcl: $text"
    exit 5
}

# ARGUMENTS
if {[llength $argv] < 2} {
    fail "usage: tclsh tools/eqcheck.tcl NETLIST WORK_DIR ?-hints DIR? ?-wall SECONDS? ?-threads N? ?-rtl DIR? ?-after_reset CYCLES? ?NAME=VALUE ..?"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set netlist [file normalize [lindex $argv 0]]
set work [lindex $argv 1]
set hints ""
set wall 3600
set threads 4
set rtl_dir rtl
set reset_cycles 0
set parameters {}
set words [lrange $argv 2 end]
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -hints { set words [lassign $words hints]; set hints [file normalize $hints] }
        -wall { set words [lassign $words wall] }
        -threads { set words [lassign $words threads] }
        -rtl { set words [lassign $words rtl_dir]; set rtl_dir [file normalize $rtl_dir] }
        -after_reset { set words [lassign $words reset_cycles] }
        default { lappend parameters $word }
    }
}
if {![file isfile $netlist]} {
    fail "no netlist at $netlist"
}
if {$hints ne "" && ![file isdirectory $hints]} {
    fail "no hints folder at $hints"
}

# WORK FOLDER
# The checker refuses paths through a link (build/ is one) and inputs in its
# own folder, so it runs in the real folder with its inputs in in/.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in
cd $root

# LIBRARIES
# SLVT is read too, because timing repair in layout may bring it in.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# REFERENCE
# The RTL ties scan_out low, and after stitching the netlist drives it from the
# chains, so the port is taken off both designs.
set sources [lsort [glob $rtl_dir/*.v]]
set command [list gatesyn ref --top dceg --remove-port scan_out -o $work/in/ref.v]
foreach library $libraries {
    lappend command --lib $library
}
foreach word $parameters {
    lappend command -G $word
}
if {[catch {exec {*}$command {*}$sources >@stdout 2>@stderr} message]} {
    fail "the reference was not written: $message"
}

# CANDIDATE
set file [open $netlist]
set text [read $file]
close $file
if {![regexp {module\s+dceg\s*\(([^;]*)\);} $text whole ports]} {
    fail "no module dceg in $netlist"
}
set kept [lmap port [split $ports ,] {
    set port [string trim $port]
    if {$port eq "scan_out"} continue
    set port
}]
set text [string map [list $whole "module dceg ([join $kept {, }]);"] $text]
set declarations [regsub -all {output\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]
if {$declarations != 1} {
    fail "scan_out is declared $declarations times as an output in $netlist"
}
set file [open $work/in/net.v w]
puts -nonewline $file $text
close $file

# Tap, filler and decap cells have no Liberty view and no logic.
set physical [lsort -unique [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*} $text]]

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'dceg'"
puts $job "verilog_design2_top: 'dceg'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
# A netlist whose registers differ from the reference's (an RTL of another
# release) is compared from the end of a reset held on both reset ports.
if {$reset_cycles > 0} {
    puts $job "mode: reset"
    puts $job "reset: {rst_n: 0, axi_rst_n: 0}"
    puts $job "reset_cycles: $reset_cycles"
} else {
    puts $job "mode: replace"
}
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'axi_clk'\]"
# The two clocks are related and timed against each other, so the checker's
# rule against pulses between clocks is off; crossings are left to sign-off.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[llength $physical]} {
    puts $job "ignored_cells: \[[join $physical {, }]\]"
}
if {$hints ne ""} {
    file copy $hints $work/in/hints
    puts $job "hints: \['in/hints'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# PROOF
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set seconds [expr {[clock seconds] - $start}]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
puts "eqcheck.tcl: exit $code after $seconds s ([expr {$code == 0 ? "equivalent" : "not proved"}])"
exit $code
