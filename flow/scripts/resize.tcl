source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/3_2_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers
# Every switching port gets its own buffer at the pin, the scan ports that
# the stitch has just joined included.
buffer_ports
estimate_parasitics -placement

# electrical repair, then setup
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supply pins of the new cells
global_connect

write_db $build_dir/place/3_3_resize.odb
