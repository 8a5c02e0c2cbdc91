source [file join [file dirname [info script]] setup.tcl]

load_design 2_pdn
load_constraints
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SCAN SWAP
# Each flop takes the scan flop of the same drive and threshold. SDFH has QN
# only, like DFFHQN, so every chain inverts at each stage. The reset
# synchronizers keep their asynchronous flops and stay off the chains.
set swapped 0
set kept 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  # The scan flop has two more pins, so it replaces the flop under its name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  error "[llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"

global_connect
save_stage 3_scan_swap
