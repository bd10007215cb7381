# Scan flops in place of plain flops, keeping every instance name
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 2_2_tapcell

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set synchronizers [read_synchronizers]

# The kit has no scan_replace support, so each DFFHQNx is rebuilt as the SDFHx of the same
# drive. Both store the inverse of D on QN, so the function is unchanged while SE is low.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  if {[is_synchronizer $inst $synchronizers]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flops replaced, $kept synchronizer flops kept"

write_stage 2_3_scan_replace
