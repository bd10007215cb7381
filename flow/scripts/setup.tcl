# Libraries and parasitic estimates shared by every stage

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

proc read_stage {name} {
  read_db $::env(RESULTS)/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform's barred cells, and DFFHQx4, which has no scan twin
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7_75t_L}]
}

proc write_stage {name} {
  write_db $::env(RESULTS)/$name.odb
}

proc read_synchronizers {} {
  set file [open $::env(RESULTS)/1_synth_synchronizers.txt]
  set scopes [split [string trim [read $file]] \n]
  close $file
  return $scopes
}

# Flops inside a synchronizer keep their plain cells and stay out of the chains.
proc is_synchronizer {inst scopes} {
  set name [string map {\\ ""} [$inst getName]]
  foreach scope $scopes {
    if {[string first "$scope." $name] == 0} {
      return 1
    }
  }
  return 0
}
