source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_4_macros.odb

# taps and endcaps
# Rows stop 2 um short of each bank, which is the halo. Taps every 25 um in
# alternate rows leave every cell within about 13 um of a tap, well inside
# the 30 um rule, also in the short rows beside the banks.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 \
  -halo_width_x 2 \
  -halo_width_y 2

write_db $build_dir/floorplan/2_5_tapcell.odb
