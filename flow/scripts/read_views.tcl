# Hand-off views read back in a one-instance top at one corner, as the chip reads them
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS)
set out $::env(READ_VIEWS)

# Abstract and timing model, with the kit's buffers for the port drivers
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/bhc.lef
read_liberty $views/bhc_$corner.lib
read_liberty [lsearch -inline -glob $::env([string toupper $corner]_LIBS) *INVBUF*]

# Pins by edge and layer
set master [[ord::get_db] findMaster bhc]
set width [$master getWidth]
set height [$master getHeight]
set pins {}
set faults {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set base [regsub {\[[0-9]+\]$} $name {}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M7"} {
          lappend faults "supply pin $name on $layer"
        }
        continue
      }
      if {[$box xMin] == 0} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] == $width} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMin] == 0} {
        set edge south
        set along [$box xMin]
      } elseif {[$box yMax] == $height} {
        set edge north
        set along [$box xMin]
      } else {
        lappend faults "pin $name away from the edges"
        continue
      }
      dict lappend pins [list $edge $layer $base] $along
    }
  }
}
dict for {key places} $pins {
  lassign $key edge layer base
  puts [format "read_views: pins %-5s %s %-10s %3d from %.3f to %.3f um" $edge $layer $base [llength $places] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$places]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$places]]]
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] in {M8 M9}} {
    lappend faults "obstruction on [[$box getTechLayer] getName]"
  }
}
foreach fault $faults {
  puts "read_views: $fault"
}
if {[llength $faults]} {
  error "read_views: [llength $faults] faults in bhc.lef"
}

# Top with one instance of the block, every signal pin on a port of its own
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses [$mterm getName] [list $direction {}]
  }
}
set file [open $out/bhc_top_$corner.v w]
puts $file "module bhc_top ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  puts $file "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$name;"
}
puts $file "  bhc block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $out/bhc_top_$corner.v
link_design bhc_top

# Die and placement. The origin lies on the 0.96 um grid, where the tracks of M4 to M9 meet
# those of the block.
set margin 9.6
set right [expr {[ord::dbu_to_microns $width] + $margin}]
set top [expr {[ord::dbu_to_microns $height] + $margin}]
initialize_floorplan -die_area [list 0 0 [expr {$right + $margin}] [expr {$top + $margin}]] \
  -core_area [list $margin $margin $right $top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_inst -name block -location [list $margin $margin] -status FIRM
place_pins -hor_layers M4 -ver_layers M5

# Pin access on M2 to M7. The router stops at the first pin without an access point.
set_routing_layers -signal M2-M7
pin_access

# Chip straps on M8 at the pitch of the IR-drop analysis, with vias onto the M7 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set pitch $::env(SUPPLY_STRAP_PITCH)
define_pdn_grid -name chip
add_pdn_stripe -grid chip -layer M8 -width 1.6 -pitch $pitch -spacing [expr {$pitch / 2.0 - 1.6}] -offset [expr {$pitch / 2.0}]
define_pdn_grid -macro -name block -instances block
add_pdn_connect -grid block -layers {M7 M8}
pdngen
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
        incr vias
      }
    }
  }
  puts "read_views: $vias vias from the M8 straps of $net onto the block"
  if {!$vias} {
    error "read_views: the M8 straps of $net reach no supply pin"
  }
}

# Arcs of the model by port
set model [get_lib_cells bhc_$corner/bhc]
set arcs {}
foreach arc_set [$model timing_arc_sets] {
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] bus_name]}]
  dict lappend arcs [[$arc_set to] bus_name] "[$arc_set role] $from"
  dict lappend arcs $from "[$arc_set role] [[$arc_set to] bus_name]"
}
set bare {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $arcs [get_full_name $port]]} {
    lappend bare [get_full_name $port]
  }
}
puts "read_views: [llength $bare] ports without arcs, listed below"
puts $bare

# Port budgets of the specification. The chip clocks the registers on the other side with the
# register that the block's budgets count from, so each budget is offset by its insertion delay.
set file [open $out/block_$corner.tsv]
set block_slacks {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    insertion { set insertion([lindex $fields 1]) [lindex $fields 2] }
    port { dict set block_slacks [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $file

create_clock -name clk -period 1066.6 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

proc budget {clock budget inputs outputs} {
  set offset $::insertion($clock)
  set_input_delay -clock $clock -max [expr {$offset + $budget}] [get_ports $inputs]
  set_input_delay -clock $clock -min $offset [get_ports $inputs]
  set_output_delay -clock $clock -max [expr {$budget - $offset}] [get_ports $outputs]
  set_output_delay -clock $clock -min [expr {-$offset}] [get_ports $outputs]
}
budget clk 480 {box_valid box_data[*] hit_valid hit_data[*] node_ready} {box_ready hit_ready node_valid node_data[*]}
budget clk 420 rec_ready {rec_valid rec_data[*]}
budget reg_clk 2200 {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
budget clk 426.64 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
budget reg_clk 1600 {scan_in[7]} {scan_out[7]}

# Worst slack through each port with the chip's derates and without them
proc port_slacks {arcs} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend values [expr {![dict exists $arcs $name] || $slack eq "INF" ? "-" : $slack}]
    }
    dict set slacks $name $values
  }
  return $slacks
}
set derated [port_slacks $arcs]
unset_timing_derate
set plain [port_slacks $arcs]
set file [open $out/ports_$corner.tsv w]
puts $file "port\tblock_setup\tblock_hold\tblock_setup_no_ocv\tblock_hold_no_ocv\tmodel_setup\tmodel_hold\tmodel_setup_no_ocv\tmodel_hold_no_ocv"
dict for {port values} $derated {
  puts $file [join [concat $port [dict get $block_slacks $port] $values [dict get $plain $port]] \t]
}
close $file

# Against the block's own timing, by group of ports
set groups {
  "stream inputs" {box_valid box_data* hit_valid hit_data* node_ready}
  "stream outputs" {box_ready hit_ready node_valid node_data*}
  "packer input" {rec_ready}
  "packer outputs" {rec_valid rec_data*}
  "register inputs" {cfg_req cfg_write cfg_addr* cfg_wdata*}
  "register outputs" {cfg_ack cfg_rdata*}
  "scan inputs" {scan_in*}
  "scan outputs" {scan_out*}
}
set file [open $out/compare_$corner.tsv w]
puts $file "group\tcheck\tports\tblock\tmodel\tlowest\thighest\tblock_no_ocv\tmodel_no_ocv\tlowest_no_ocv\thighest_no_ocv"
dict for {group patterns} $groups {
  foreach side {setup hold} index {0 1} {
    set worst {block {} block_no_ocv {} model {} model_no_ocv {}}
    set apart {}
    set apart_no_ocv {}
    set count 0
    dict for {port values} $derated {
      set member 0
      foreach pattern $patterns {
        set member [expr {$member || [string match $pattern $port]}]
      }
      if {!$member} {
        continue
      }
      set block [lindex [dict get $block_slacks $port] $index]
      set block_no_ocv [lindex [dict get $block_slacks $port] [expr {$index + 2}]]
      set model [lindex $values $index]
      set model_no_ocv [lindex [dict get $plain $port] $index]
      if {($block eq "-") != ($model eq "-")} {
        error "read_views: $port has [expr {$block eq "-" ? "no" : "a"}] $side path in the block and [expr {$model eq "-" ? "none" : "one"}] in the model"
      }
      if {$block eq "-"} {
        continue
      }
      incr count
      foreach key {block block_no_ocv model model_no_ocv} {
        dict set worst $key [expr {[dict get $worst $key] eq {} ? [set $key] : min([dict get $worst $key], [set $key])}]
      }
      lappend apart [expr {$model - $block}]
      lappend apart_no_ocv [expr {$model_no_ocv - $block_no_ocv}]
    }
    if {!$count} {
      continue
    }
    set line [list $group $side $count]
    foreach value [list [dict get $worst block] [dict get $worst model] \
      [tcl::mathfunc::min {*}$apart] [tcl::mathfunc::max {*}$apart] \
      [dict get $worst block_no_ocv] [dict get $worst model_no_ocv] \
      [tcl::mathfunc::min {*}$apart_no_ocv] [tcl::mathfunc::max {*}$apart_no_ocv]] {
      lappend line [format %.1f $value]
    }
    puts $file [join $line \t]
    puts [format "read_views: %-16s %-5s %3d ports, worst %.1f ps in the block and %.1f in the model, model less block %.1f to %.1f; without OCV %.1f, %.1f, %.1f to %.1f" {*}$line]
  }
}
close $file
puts "read_views: insertion delay of clk $insertion(clk) ps, of reg_clk $insertion(reg_clk) ps, from the block at $corner"
