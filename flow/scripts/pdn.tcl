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

set halo $::env(MACRO_HALO)

# Upright stack SRAMs: M4 supply pins run across the M5 straps
define_pdn_grid -name stack_rams -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY R180 MX} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid stack_rams -layers {M4 M5}

# Turned output SRAMs: their M4 supply pins now run upright, parallel to M5, so they are
# tied to dense M6 straps through M4 to M6 via stacks.
define_pdn_grid -name output_rams -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R90 R270 MXR90 MYR90} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid output_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_connect -grid output_rams -layers {M4 M6}
add_pdn_connect -grid output_rams -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_4_pdn
