# Liberty timing model of the final block at one corner
set corner $::env(MODEL_CORNER)
set code [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS)

# One corner a session. With both loaded, the fast model took the slow clock-to-output delays.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach flavor {RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${code}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_db $::env(RESULTS)/6_final.odb

# The model leaves out the driving cells, which would add the clock port's driver delay to
# every arc and make hold at the chip's level look better than it is.
set file [open $::env(FUNC_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
set file [file tempfile model_sdc bhc_model.sdc]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
read_spef $::env(RESULTS)/6_final.spef

# The tool drops the derates, port delays and loads of the SDC while it writes the model.
# Nothing may be timed ahead of it, because the parasitics then keep the output loads and
# every clock-to-output arc comes out 12 ps long.
set lib $views/bhc_$corner.lib
write_timing_model -library_name bhc_$corner -cell_name bhc $lib
puts [format "timing_model: mean register arrival %.1f ps on clk, %.1f ps on reg_clk" \
  [mean_clock_arrival clk] [mean_clock_arrival reg_clk]]

# Footprint as the area, and the supply pins as such
set block [ord::get_db_block]
set area [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] * [ord::dbu_to_microns [[$block getDieArea] dy]]}]
set file [open $lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
regsub {\n    area : [0-9.]+ ?\n} $text [format "\n    area : %.3f;\n" $area] text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set group "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
  if {![regsub "    pin\\(\"$name\"\\) \{\[^\}\]*\}\n" $text $group text]} {
    error "timing_model: no pin $name in $lib"
  }
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "timing_model: bhc_$corner.lib written"
