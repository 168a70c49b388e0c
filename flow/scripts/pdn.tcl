source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_5_tapcell.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows, and M5/M6 carry them at the platform's 5.4 um
# pitch. The mesh above is at 10.8 um, with VDD and VSS 5.4 um apart. At
# 21.6 um the cells and bank beside the east edge lay 21 um from the nearest
# VDD strap and dropped 3.6%. M6 and M8 both run horizontally, so M7 straps
# under every M9 strap join them, taking 10% of the M7 tracks. The chip
# connects on the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.688
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck
# wants, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank grid
# The bank supply pins are M4 rails across the whole bank, met by the M5
# straps that pass over it.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# checks
# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/floorplan/2_6_pdn.odb
