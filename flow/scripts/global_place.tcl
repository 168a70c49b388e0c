source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/floorplan/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# Function and shift both hold scan_en by case analysis, which leaves its
# 9,000 loads on one unbuffered net. Here it switches, so that repair builds
# its tree, bounded to one core period like a crossing because it also
# reaches the apb_clk registers.
unset_case_analysis [get_ports scan_en]
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair for slew alone strings the scan_en loads on one chain of buffers,
# 23 deep. A fanout limit makes repair build a tree by location.
set_max_fanout 20 [current_design]

# The synthesized buffers go, so that timing-driven placement and repair
# buffer the placed nets afresh.
remove_buffers

# placement
# The target density is the level's (flow/levels.mk): a little above the
# share of the rows that the cells fill, to keep the lanes compact around
# the stall and broadcast nets without crowding the routing. 0.62 for the
# slot's outline at 56%, 0.69 for the compact slot at 62%.
set density $::env(PLACE_DENSITY)
puts "global_place: level $::env(LEVEL), density $density"
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supply pins of the new cells
global_connect

write_db $build_dir/place/3_1_global_place.odb
