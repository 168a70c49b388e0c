source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/3_2_scan_stitch.odb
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

# port buffers
# Every switching port gets its own buffer at the pin, the scan ports that
# the stitch has just joined included.
buffer_ports
estimate_parasitics -placement

# electrical repair
repair_design
estimate_parasitics -placement

# Vt by slack, then sizing and buffering
# The placement estimate reads setup up to 20 ps better than the routed
# parasitics, so cells on paths within 25 ps take SLVT first, which keeps
# their footprint. Repair then sizes and buffers what is left, with 10 ps in
# hand for the tree.
source [file join [file dirname [info script]] vt_swap.tcl]
swap_to_slvt 25 0.20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supply pins of the new cells
global_connect

write_db $build_dir/place/3_3_resize.odb
