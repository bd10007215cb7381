# Registers of the intensity floor, by their names in the synthesized netlist
added:
merge.fetch_keep
merge.loop_drop
regs.config_intensity_floor[*]

changed:
merge.loop_valid
merge.hit_error
merge.slot_hits[*]
merge.slot_finished[*]
regs.read_hold[*]
