source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/route/5_1_global_route.odb
set reports $build_dir/route/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "detail route: 5_1_global_route.odb has no global routes"
}

# detailed route
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# unless the rules change.
check_antennas -report_file $reports/antennas.rpt

if {![design_is_routed]} {
  error "detail route: some nets are not routed"
}

# The database is written before any extraction, which rewrites the wires
# that it measures.
write_db $build_dir/route/5_route.odb

# parasitics for the ECO
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/5_route.spef
