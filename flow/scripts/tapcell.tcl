# Well taps and end caps, with rows cut around the macro halos
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 2_1_floorplan

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_stage 2_2_tapcell
