# Pins whose nets are routed again from scratch in the ECO's detailed routing. The router stopped
# on each of them with DRT-1231 (no access point) when a later pass ripped up its net, which the
# patch does not touch, in runs eco_trial_a, eco_trial_b and the first two routings of signoff_j.
merge.work_range[0][45]$_DFF_P_/SE
merge.slot[1].list_intensity[1][24]$_DFF_P_/SE
classify.stage1_entry[1][101]$_DFF_P_/SE
stack.subray[45].top_entry[10]$_DFF_P_/SE
