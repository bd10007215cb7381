# Power grid: M1 and M2 rails, M5 and M6 straps, M7 supply pins
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 2_3_scan_replace

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$pitch / 2}] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the V6 spacing rule of the deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: every macro stands upright, so its M4 supply pins run across the M5 straps of its own grid
set halo $::env(MACRO_HALO)
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
check_supplies

write_stage 2_4_pdn
