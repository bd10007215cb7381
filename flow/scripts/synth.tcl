# Stock synthesis, with registers named after the bits they drive

# The stock script calls 'renames -wire', which this Yosys lacks. In its place, split the
# buses and name each flop after its output bit, so that registers keep their RTL names.
proc renames {args} {
  splitnets
  yosys rename -wire t:*DFF*

  # Synchronizer instances, which the scan step leaves out
  set scopes [tee -q -s result.string select -list t:\$scopeinfo a:module=*bhc_sync* %i t:\$scopeinfo a:module_hdlname=*bhc_sync* %i %u t:\$scopeinfo a:module=*bhc_reset_sync* %i %u t:\$scopeinfo a:module_hdlname=*bhc_reset_sync* %i %u]
  set file [open $::env(RESULTS_DIR)/1_synth_synchronizers.txt w]
  foreach scope $scopes {
    puts $file [string range $scope [expr {[string first / $scope] + 1}] end]
  }
  close $file
}

source $::env(SCRIPTS_DIR)/synth.tcl
