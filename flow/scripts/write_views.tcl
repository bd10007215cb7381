# LEF abstract and netlists of the final block
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS)
file mkdir $views

# Netlists with and without the cells that carry no signal (taps and fill)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "write_views: netlist bhc.v leaves out [lsort $physical]"
write_verilog -remove_cells $physical $views/bhc.v
write_verilog -include_pwr_gnd $views/bhc_physical.v

# Abstract. Each layer that the block uses is blocked whole, and M8 and M9 stay free.
write_abstract_lef -bloat_occupied_layers $views/bhc.lef
