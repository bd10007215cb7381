# Pin access of the turned output SRAMs
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_3_detail_place

lassign $::env(MACRO_ROUTE_LAYERS) bottom top
set_routing_layers -signal $bottom-$top

# The router stops at the first pin without an access point, so its message is the finding.
set report [open $::env(REPORTS)/3_4_macro_access.rpt w]
set failed [catch {pin_access} message]
if {$failed} {
  puts $report "pin_access stopped: $message"
  close $report
  error "macro_access: a macro pin has no access point ($message)"
}

set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isSignal]} {
      continue
    }
    incr pins
    if {![llength [$iterm getPrefAccessPoints]]} {
      puts $report "no access: [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  puts $report "[$inst getName] [$inst getOrient]: $pins connected pins"
}
puts $report "pins without access: $missing"
close $report
if {$missing} {
  error "macro_access: $missing pins of the output SRAMs have no access point"
}
