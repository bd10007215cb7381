# Pin access of every macro
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_3_detail_place

lassign $::env(ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top

# The router stops at the first pin without an access point, so its message is a finding too.
# Its summary counts the macro pins that it found no access point for.
set report [open $::env(REPORTS)/3_4_macro_access.rpt w]
utl::redirectStringBegin
set failed [catch {pin_access} message]
set output [utl::redirectStringEnd]
puts $output
if {$failed} {
  puts $report "pin_access stopped: $message"
  close $report
  error "macro_access: a macro pin has no access point ($message)"
}
if {![regexp {#macroNoAp\s*=\s*([0-9]+)} $output -> missing]} {
  close $report
  error "macro_access: pin_access printed no count of macro pins without access"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  puts $report "[$inst getName] [$inst getOrient]: $pins connected pins"
}
puts $report "pins without access: $missing"
close $report
if {$missing} {
  error "macro_access: $missing macro pins have no access point"
}
