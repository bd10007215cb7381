# IR-drop feed points where the chip's M8 straps cross the M7 supply pins
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

# The chip's M8 straps run at SUPPLY_STRAP_PITCH for each rail, VDD from half a pitch and VSS
# from a whole pitch, so the two rails alternate.
set pitch $::env(SUPPLY_STRAP_PITCH)
set lines {}
foreach {net offset} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
  set points {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      for {set y $offset} {$y <= $top} {set y [expr {$y + $pitch}]} {
        if {$y >= $bottom} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "power_sources: no M8 crossing on the M7 pins of $net"
  }
  puts "power_sources: [llength $points] points on $net"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

# The lines replace any earlier ones in the [power] table of the sign-off configuration. The file
# is written in place, because its folder is read-only.
set path $::env(SIGNOFF_CONFIG)
set file [open $path]
set kept {}
foreach line [split [string trimright [read $file] \n] \n] {
  if {![regexp {^sources\.(VDD|VSS) = } $line]} {
    lappend kept $line
  }
}
close $file
set power [lsearch -exact $kept {[power]}]
if {$power < 0} {
  error "power_sources: $path has no \[power\] table"
}
set kept [linsert $kept [expr {$power + 1}] {*}$lines]
set file [open $path w]
puts $file [join $kept \n]
close $file
