source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
read_db $build_dir/cts/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set reports $build_dir/route/reports
file mkdir $reports

# layers
# Signals route on M2 to M7 and the tree on M5 to M7, where it was
# estimated. M2 carries the rails and most pin escapes, so it keeps more
# of its tracks in reserve than the layers above.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

# global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
estimate_parasitics -global_routing
# the banks' inputs keep the tree stage's 10 ps more
set_clock_uncertainty -hold 18 [get_pins u_bank_ctrl.u_bank*.u_ram/clk]
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# unless the rules change.
check_antennas -report_file $reports/antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# supply pins of the new cells
global_connect

write_guides $build_dir/route/route.guide
write_db $build_dir/route/5_1_global_route.odb
